set check $::env(CHECK)
set count $::env(COUNT)
set out $::env(OUT)
if {$check ni {setup hold}} {
  puts "FAIL unknown check '$check'"
  exit 1
}
set failures 0

proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# JSON READER
# The timer's path report and sign-off's report.json are read as JSON. Objects
# become dicts and arrays lists; anything else in the text is an error.
proc json_read {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set ::json_tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|-?[0-9][-+.eE0-9]*|true|false|null|[][{}:,]|\S} $text]
  set ::json_at 0
  set value [json_value]
  if {$::json_at != [llength $::json_tokens]} {
    error "text after the end of the JSON value"
  }
  return $value
}

proc json_take {expected} {
  set token [lindex $::json_tokens $::json_at]
  if {$token ne $expected} {
    error "JSON: '$expected' expected at token $::json_at, found '$token'"
  }
  incr ::json_at
}

proc json_value {} {
  if {$::json_at >= [llength $::json_tokens]} {
    error "JSON: the text ends inside a value"
  }
  set token [lindex $::json_tokens $::json_at]
  incr ::json_at
  if {$token eq "\{"} {
    set object {}
    if {[lindex $::json_tokens $::json_at] eq "\}"} {
      incr ::json_at
      return $object
    }
    while 1 {
      set key [json_value]
      json_take :
      dict set object $key [json_value]
      if {[lindex $::json_tokens $::json_at] eq ","} {
        incr ::json_at
        continue
      }
      json_take "\}"
      return $object
    }
  }
  if {$token eq "\["} {
    set array {}
    if {[lindex $::json_tokens $::json_at] eq "\]"} {
      incr ::json_at
      return $array
    }
    while 1 {
      lappend array [json_value]
      if {[lindex $::json_tokens $::json_at] eq ","} {
        incr ::json_at
        continue
      }
      json_take "\]"
      return $array
    }
  }
  if {[string index $token 0] eq "\""} {
    return [subst -nocommands -novariables [string range $token 1 end-1]]
  }
  if {[string is double -strict $token] || $token in {true false null}} {
    return $token
  }
  error "JSON: unexpected '$token' at token [expr {$::json_at - 1}]"
}

source [file join [file dirname [info script]] timing_view.tcl]

# PATHS
set side [expr {$check eq "setup" ? "max" : "min"}]
set other [expr {$check eq "setup" ? "min" : "max"}]
set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
  -sort_by_slack] 0 [expr {$count - 1}]]
file mkdir $out
set report_file $out/${check}_${mode}_$corner.json
report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format json > $report_file
if {[catch {json_read [need_file $report_file]} report]} {
  puts "FAIL cannot parse $report_file: $report"
  exit 1
}
if {![dict exists $report checks]} {
  puts "FAIL no checks in $report_file"
  exit 1
}
set reported [lrange [dict get $report checks] 0 [expr {$count - 1}]]
if {[llength $ends] == 0 || [llength $ends] != [llength $reported]} {
  puts "FAIL [llength $ends] paths found and [llength $reported] reported"
  exit 1
}

# Clock path points on cell pins. The clock port's own arrival is the edge
# before its driver's delay, which the path report adds at the port.
proc cell_points {points} {
  return [lmap point $points {
    if {[dict get $point instance] eq ""} {
      continue
    }
    set point
  }]
}

# Arrival at a clock path pin, in ps, as the timer holds it now.
proc clock_arrival {name side edge} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name"
  }
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value]} {
    error "no $side arrival at $name"
  }
  return $value
}

# The RTL instance of a flat name: the first u_ level, with the index of the
# generate block above it, so g_lane[3].u_lane gives u_lane[3].
proc unit_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set parts [split [string range $name 0 [expr {$slash - 1}]] .]
  if {[llength $parts] < 2} {
    return top
  }
  set index ""
  foreach part [lrange $parts 0 end-1] {
    if {[string match u_* $part]} {
      return $part$index
    }
    regexp {(\[[0-9]+\])$} $part -> index
  }
  return [lindex $parts 0]
}

set rows {}
foreach end $ends entry $reported {
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  foreach key {endpoint slack source_path} {
    if {![dict exists $entry $key]} {
      puts "FAIL the path to $end_name has no $key in $report_file"
      exit 1
    }
  }
  if {[dict get $entry endpoint] ne $end_name} {
    puts "FAIL path order differs: $end_name found, [dict get $entry endpoint] reported"
    exit 1
  }
  set slack [get_property $end slack]
  if {abs($slack - [dict get $entry slack] * 1e12) > 0.01 + 1e-3 * abs($slack)} {
    fail "slack to $end_name differs between the path ([format %.3f $slack] ps) and its report"
  }

  # Depth: cells between the launching and the capturing instance.
  set points [dict get $entry source_path]
  set first [dict get [lindex $points 0] instance]
  set last [dict get [lindex $points end] instance]
  set seen {}
  set logic 0
  set inverters 0
  set buffers 0
  foreach point $points {
    set instance [dict get $point instance]
    if {$instance in [list "" $first $last] || [dict exists $seen $instance]} {
      continue
    }
    dict set seen $instance 1
    set cell [dict get $point cell]
    if {[regexp {^(BUF|HB)} $cell]} {
      incr buffers
    } elseif {[regexp {^INV} $cell]} {
      incr inverters
    } else {
      incr logic
    }
  }

  # Clock paths, with the derated arrivals as timed. A path under
  # set_max_delay -ignore_clock_latency has no clock path in the check.
  set launch_points {}
  set capture_points {}
  if {![$end is_path_delay]} {
    if {[dict exists $entry source_clock_path]} {
      set launch_points [cell_points [dict get $entry source_clock_path]]
    }
    if {[dict exists $entry target_clock_path]} {
      set capture_points [cell_points [dict get $entry target_clock_path]]
    }
  }
  set launch_pins [lmap point $launch_points { dict get $point pin }]
  set capture_pins [lmap point $capture_points { dict get $point pin }]
  set launch_edge [expr {[dict exists $entry source_clock_edge] ? [dict get $entry source_clock_edge] : "rise"}]
  set capture_edge [expr {[dict exists $entry target_clock_edge] ? [dict get $entry target_clock_edge] : "rise"}]
  set common -1
  foreach launch_pin $launch_pins capture_pin $capture_pins {
    if {$launch_pin ne $capture_pin} {
      break
    }
    incr common
  }
  set clock [dict create launch_pins $launch_pins capture_pins $capture_pins common $common \
    launch_edge $launch_edge capture_edge $capture_edge]
  foreach kind {launch capture} path_side [list $side $other] points [list $launch_points $capture_points] {
    set arrivals {}
    foreach pin [dict get $clock ${kind}_pins] point $points {
      if {[catch {clock_arrival $pin $path_side [dict get $clock ${kind}_edge]} arrival]} {
        puts "FAIL $arrival"
        exit 1
      }
      set listed [expr {[dict get $point arrival] * 1e12}]
      if {abs($arrival - $listed) > 0.1 + 1e-3 * abs($arrival)} {
        puts "FAIL $kind clock arrival at $pin: [format %.2f $arrival] ps held, [format %.2f $listed] ps reported"
        exit 1
      }
      lappend arrivals $arrival
    }
    dict set clock ${kind}_timed $arrivals
  }
  lappend rows [dict create start $start_name end $end_name slack $slack crpr [expr {[$end crpr] * 1e12}] \
    logic $logic inverters $inverters buffers $buffers clock $clock role [$end check_role]]
}

# UNDERATED CLOCK ARRIVALS
# The derates scale delays alone, so the same pins without them give the
# nominal clock paths.
unset_timing_derate
set index 0
foreach row $rows {
  set clock [dict get $row clock]
  foreach kind {launch capture} path_side [list $side $other] {
    set arrivals {}
    foreach pin [dict get $clock ${kind}_pins] {
      if {[catch {clock_arrival $pin $path_side [dict get $clock ${kind}_edge]} arrival]} {
        puts "FAIL $arrival"
        exit 1
      }
      lappend arrivals $arrival
    }
    dict set clock ${kind}_nominal $arrivals
  }
  lset rows $index [dict set row clock $clock]
  incr index
}

# LOSS TO THE CLOCK DERATES
# For setup the launch clock is late and the capture clock early, for hold
# the reverse. Beyond the common point the derated spread is lost outright.
# On the common stretch it is lost only where the reconvergence credit falls
# short of it, as on port paths, whose budgets count from a reference
# register and get no credit.
proc spread {arrivals nominal from sign} {
  if {![llength $arrivals]} {
    return 0.0
  }
  set base [expr {$from < 0 ? 0.0 : [lindex $arrivals $from] - [lindex $nominal $from]}]
  return [expr {$sign * ([lindex $arrivals end] - [lindex $nominal end] - $base)}]
}

proc stretch {arrivals from} {
  if {![llength $arrivals]} {
    return 0.0
  }
  return [expr {[lindex $arrivals end] - ($from < 0 ? 0.0 : [lindex $arrivals $from])}]
}

set launch_sign [expr {$check eq "setup" ? 1 : -1}]
puts [format "WORST %s PATHS, mode %s, corner %s" [string toupper $check] $mode $corner]
puts "layout $::env(ODB), parasitics $spef"
puts "units ps; depth = logic cells, inverters, buffers between the launching and capturing cells;"
puts "insertion = launch and capture clock arrival without derates; beyond = the same beyond the common point;"
puts "loss = slack lost to the clock derates beyond the common point; timed = the same and any derate on the common stretch that the CRPR credit leaves"
puts [format "%3s %8s %-14s %-14s %9s %7s %7s %7s %7s %6s %6s %6s" "#" slack "start unit" "end unit" depth \
  "ins L" "ins C" "beyond L" "beyond C" crpr loss timed]
set rank 0
set losses {}
foreach row $rows {
  incr rank
  set clock [dict get $row clock]
  set common [dict get $clock common]
  set launch [dict get $clock launch_timed]
  set launch_nominal [dict get $clock launch_nominal]
  set capture [dict get $clock capture_timed]
  set capture_nominal [dict get $clock capture_nominal]
  set beyond_loss [expr {[spread $launch $launch_nominal $common $launch_sign] \
    + [spread $capture $capture_nominal $common [expr {-$launch_sign}]]}]
  set common_loss [expr {[spread $launch $launch_nominal -1 $launch_sign] \
    + [spread $capture $capture_nominal -1 [expr {-$launch_sign}]] - $beyond_loss}]
  set timed_loss [expr {$beyond_loss + max(0.0, $common_loss - abs([dict get $row crpr]))}]
  set launch_insertion [expr {[llength $launch_nominal] ? [lindex $launch_nominal end] : 0.0}]
  set capture_insertion [expr {[llength $capture_nominal] ? [lindex $capture_nominal end] : 0.0}]
  puts [format "%3d %8.2f %-14s %-14s %9s %7.1f %7.1f %7.1f %7.1f %6.2f %6.2f %6.2f" $rank [dict get $row slack] \
    [unit_of [dict get $row start]] [unit_of [dict get $row end]] \
    "[dict get $row logic]/[dict get $row inverters]/[dict get $row buffers]" \
    $launch_insertion $capture_insertion [stretch $launch_nominal $common] [stretch $capture_nominal $common] \
    [dict get $row crpr] $beyond_loss $timed_loss]
  set common_pin [expr {$common < 0 ? "none" : [lindex [dict get $clock launch_pins] $common]}]
  puts "    [dict get $row role]: [dict get $row start] -> [dict get $row end], common point $common_pin"
  lappend losses [list $beyond_loss [expr {[stretch $launch_nominal $common] + [stretch $capture_nominal $common]}]]
}

# Loss per 100 ps of insertion beyond the common point, taken off launch and
# capture alike, over the paths listed.
set loss_sum 0.0
set stretch_sum 0.0
foreach pair $losses {
  lassign $pair loss length
  set loss_sum [expr {$loss_sum + $loss}]
  set stretch_sum [expr {$stretch_sum + $length}]
}
if {$stretch_sum > 0} {
  puts [format "derate loss per 100 ps of insertion beyond the common point, launch and capture alike: %.2f ps" \
    [expr {200.0 * $loss_sum / $stretch_sum}]]
}

# AGAINST SIGN-OFF
set report_json [need_file $signoff_run/report.json]
if {[catch {json_read $report_json} signoff]} {
  puts "FAIL cannot parse $report_json: $signoff"
  exit 1
}
set figure ${check}_slack_${mode}_${corner}_ns
if {![dict exists $signoff figures $figure]} {
  puts "FAIL $report_json has no figure $figure"
  exit 1
}
set signoff_slack [expr {[dict get $signoff figures $figure] * 1000.0}]
set signoff_text "no item $check/$mode/$corner"
if {[dict exists $signoff checks slack items]} {
  foreach item [dict get $signoff checks slack items] {
    if {[dict get $item name] eq "$check/$mode/$corner"} {
      set signoff_text [dict get $item text]
    }
  }
}
set worst [dict get [lindex $rows 0] slack]
puts [format "worst %s slack %.2f ps, sign-off %.2f ps (%s), difference %+.2f ps" $check $worst $signoff_slack \
  $figure [expr {$worst - $signoff_slack}]]
puts "sign-off's worst: $signoff_text"

if {$failures} {
  puts "WORST PATHS FAILED: $failures"
  exit 1
}
puts "WORST PATHS DONE"
