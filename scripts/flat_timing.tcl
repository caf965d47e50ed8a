# Flat timing of the top with its four slices, one mode (FLAT_MODE) a run
# FLAT_IDEAL_CLOCKS=1 times a layout without a clock tree, which leaves the
# skew unmeasured and so fails the run.

# The SDCs run in the global scope and set names of their own, so every
# global here starts with flat_.
set flat_root [file normalize [file dirname [info script]]/..]
set flat_slices {u_slice_sw u_slice_nw u_slice_se u_slice_ne}
set flat_skew_limit 120.0
set flat_mode func
if {[info exists ::env(FLAT_MODE)]} {
  set flat_mode $::env(FLAT_MODE)
}
set flat_ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]

set ::flat_failed 0
proc flunk {message} {
  puts "error $message"
  set ::flat_failed 1
}

proc finish {} {
  if {$::flat_failed} {
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

proc figure {name value} {
  puts "$name $value"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Inputs
if {$flat_mode ni {func shift}} {
  flunk "FLAT_MODE must be func or shift, not $flat_mode"
  finish
}
set flat_inputs {}
foreach name {TOP_NETLIST TOP_SPEF SLICE_NETLIST SLICE_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    flunk "missing $name"
    continue
  }
  dict set flat_inputs $name $::env($name)
}
if {$::flat_failed} {
  finish
}

# Parasitics estimated from placement carry a first line that says so.
proc parasitics_kind {path} {
  set handle [open $path]
  set first [gets $handle]
  close $handle
  if {[string match "// estimated*" $first]} {
    return estimated
  }
  if {[string match {\*SPEF*} $first]} {
    return extracted
  }
  return unknown
}

figure mode $flat_mode
foreach level {TOP SLICE} {
  set kind [parasitics_kind [dict get $flat_inputs ${level}_SPEF]]
  figure parasitics.[string tolower $level] $kind
  if {$kind eq "unknown"} {
    flunk "[dict get $flat_inputs ${level}_SPEF] is no SPEF"
  }
}
figure clocks [expr {$flat_ideal ? "ideal" : "propagated"}]
if {$::flat_failed} {
  finish
}

# Design
if {[catch {
  source $flat_root/flow/common/platform.tcl
  read_platform_liberty {slow fast}
  read_verilog [dict get $flat_inputs TOP_NETLIST]
  read_verilog [dict get $flat_inputs SLICE_NETLIST]
  link_design -hier dcr_top
  set ::clock_tree_built [expr {!$flat_ideal}]
  read_sdc $flat_root/constraints/dcr_top.$flat_mode.sdc
  if {!$flat_ideal} {
    set_propagated_clock [all_clocks]
  }
  read_spef [dict get $flat_inputs TOP_SPEF]
  foreach slice $flat_slices {
    read_spef -path $slice [dict get $flat_inputs SLICE_SPEF]
  }
} message]} {
  flunk "cannot load the design: $message"
  finish
}

foreach slice $flat_slices {
  if {[llength [get_cells -quiet $slice]] != 1 || [llength [get_pins -quiet $slice/*]] == 0} {
    flunk "no slice instance $slice"
  }
}
if {$::flat_failed} {
  finish
}

# Whole design
proc worst {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [$path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The top's port budgets count from the mean clock arrival at its own
# registers, as in its own sign-off. Read flat, that mean takes in the
# slices' registers as well and moves, so paths from and to the top's ports
# are reported here but judged at the top's own run.
proc is_port {name} {
  expr {[llength [get_ports -quiet $name]] == 1}
}

proc worst_internal {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![is_port $start] && ![is_port $end]} {
      return [list [$path slack] $start $end]
    }
  }
  return {}
}

foreach {check delay scene} {setup max slow hold min fast} {
  set found [worst [list -path_delay $delay -scenes $scene]]
  if {![llength $found]} {
    flunk "no $check path at the $scene corner"
    continue
  }
  figure ${check}_wns_with_top_ports_ps [ps [lindex $found 0]]
  figure ${check}_worst_path_with_top_ports [lindex $found 1]>[lindex $found 2]
  set found [worst_internal [list -path_delay $delay -scenes $scene]]
  if {![llength $found]} {
    flunk "no $check path between registers among the 5000 worst endpoints at the $scene corner"
    continue
  }
  figure ${check}_wns_ps [ps [lindex $found 0]]
  figure ${check}_worst_path [lindex $found 1]>[lindex $found 2]
  if {[lindex $found 0] < 0} {
    set ::flat_failed 1
  }
}

# Paths across each slice boundary
foreach slice $flat_slices {
  foreach {check delay scene} {setup max slow hold min fast} {
    set found [worst [list -through [get_pins $slice/*] -path_delay $delay -scenes $scene]]
    if {![llength $found]} {
      flunk "no $check path through the pins of $slice"
      continue
    }
    lassign $found slack start end
    figure $check.$slice.slack_ps [ps $slack]
    figure $check.$slice.path $start>$end
    if {$slack < 0} {
      set ::flat_failed 1
    }
  }
}

if {$flat_mode ne "func"} {
  finish
}

# Skew across both levels: late clock arrival at every rising-edge register
# of clk, top and slices alike, at the slow corner
if {$flat_ideal} {
  flunk "skew not measured: ideal clocks"
} else {
  set low {}
  set high {}
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    incr count
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  figure skew.registers $count
  if {$count == 0} {
    flunk "no register clock arrival found"
  } else {
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    figure skew.earliest_ps [format %.1f [lindex $low 0]]
    figure skew.earliest_register [lindex $low 1]
    figure skew.latest_ps [format %.1f [lindex $high 0]]
    figure skew.latest_register [lindex $high 1]
    figure skew_ps [format %.1f $skew]
    figure skew_limit_ps $flat_skew_limit
    if {$skew > $flat_skew_limit} {
      set ::flat_failed 1
    }
  }
}

# Port budgets of the slice SDC. The SDC runs in a child interpreter in
# which every command but the port delays and the clock is a no-op, so
# its own arithmetic gives each port's outside delay.
set sdc [interp create]
$sdc eval {
  set ::delays {}
  set ::period ""
  rename source read_file
  proc unknown {args} { return "" }
  proc source {args} { return "" }
  proc get_ports {patterns} { return $patterns }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc create_clock {args} { set ::period [lindex $args [expr {[lsearch $args -period] + 1}]] }
  proc record {direction arguments} {
    set at [lsearch $arguments -max]
    if {$at < 0} { return }
    set value [lindex $arguments [expr {$at + 1}]]
    foreach pattern [lindex $arguments end] { lappend ::delays [list $direction $pattern $value] }
  }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
}
if {[catch {$sdc eval [list read_file $flat_root/constraints/dcr_slice.func.sdc]} message]} {
  flunk "cannot read the slice SDC: $message"
  finish
}
set period [$sdc eval {set ::period}]
set delays [$sdc eval {set ::delays}]
interp delete $sdc
if {![string is double -strict $period] || ![llength $delays]} {
  flunk "no clock period or port delay in the slice SDC"
  finish
}
figure slice_period_ps $period

# Ports by name, buses as one
set ports {}
foreach pin [get_pins [lindex $flat_slices 0]/*] {
  set name [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
  dict set ports $name [get_property $pin direction]
}

set report_path [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "flat_budgets.txt"}]
set report [open $report_path w]
puts $report [format "%-12s %-12s %-6s %10s %12s %12s" instance port dir budget_ps setup_ps hold_ps]
set listed 0
set missing 0
set pathless 0
dict for {port direction} $ports {
  set budget ""
  foreach entry $delays {
    lassign $entry sdc_direction pattern value
    if {$sdc_direction eq $direction && [string match $pattern $port]} {
      set budget [format %.1f [expr {$period - $value}]]
    }
  }
  foreach slice $flat_slices {
    set pins [get_pins -quiet "$slice/$port $slice/$port\[*\]"]
    set slacks {}
    foreach {delay scene} {max slow min fast} {
      set found [worst [list -through $pins -path_delay $delay -scenes $scene]]
      lappend slacks [expr {[llength $found] ? [ps [lindex $found 0]] : "none"}]
    }
    puts $report [format "%-12s %-12s %-6s %10s %12s %12s" $slice $port $direction \
      [expr {$budget eq "" ? "none" : $budget}] {*}$slacks]
    incr listed
    if {$port in {clk scan_en}} {
      continue
    }
    if {$budget eq ""} {
      incr missing
    }
    if {[lindex $slacks 0] eq "none"} {
      incr pathless
    }
  }
}
close $report
figure budget_report $report_path
figure budget_rows $listed
figure ports_without_budget $missing
figure ports_without_path $pathless
if {$missing} {
  set ::flat_failed 1
}

finish
