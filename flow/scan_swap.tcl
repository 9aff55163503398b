set flow_dir [file dirname [info script]]
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb
source $flow_dir/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, keeping its
# name and connections. The synchronizers are flops with asynchronous clear,
# which have no scan twin, so they stay off the chains.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin of $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept flops kept"

# The chains are stitched after the first global placement, so SI is left
# open until then.
write_db $build/4_scan.odb
