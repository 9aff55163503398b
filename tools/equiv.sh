#!/bin/sh
# Equivalence of a netlist of the flow against the RTL: equiv.sh NETLIST WORKDIR
# The work folder must be a real path (no symbolic link) and the inputs sit one
# folder below it, as the checker requires.
set -eu

netlist=$1
work=$(realpath -m "$2")
root=$(pwd)
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
threads=${THREADS:-8}

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
libs=""
for vt in LVT SLVT RVT; do
  for part in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gunzip -c $lib_dir/asap7sc7p5t_$part.lib.gz > in/$part.lib
    libs="$libs in/$part.lib"
  done
  cp $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib in/
  libs="$libs in/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
cp $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib in/
libs="$libs in/fakeram_256x128.lib in/fakeram7_256x32.lib"

# REFERENCE
# Scan outputs are tied low in the RTL and driven by the chains in the layout, so they are not compared.
files=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  cp "$root/$file" in/
  sources="$sources in/$(basename $file)"
done
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top grazer $lib_flags --remove-port scan_out \
  -o in/ref.v --findings in/ref.findings $sources > ref.log 2>&1
# The copy of the netlist keeps scan_out as an inner wire.
sed -e '0,/scan_in, scan_out)/s/scan_in, scan_out)/scan_in)/' -e 's/^  output \[15:0\] scan_out;/  wire [15:0] scan_out;/' \
  "$root/$netlist" > in/net.v
grep -q '^  wire \[15:0\] scan_out;' in/net.v

lib_list=$(echo $libs | sed "s/ /', '/g")
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: grazer
verilog_design2_top: grazer
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: [core_clk, reg_clk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
threads: $threads
budget_wall_s: 3000
report_json: report.json
log_file: equiv.log
JOB

eqcheck --config job.yaml
