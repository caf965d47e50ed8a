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
set flat_top_sdc $flat_root/constraints/dcr_top.$flat_mode.sdc
if {[info exists ::env(FLAT_TOP_SDC)]} {
  set flat_top_sdc $::env(FLAT_TOP_SDC)
}
if {![file isfile $flat_top_sdc]} {
  flunk "missing the top SDC $flat_top_sdc"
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
figure top_sdc $flat_top_sdc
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

# Port limits
# Each [[timing.port]] entry of the sign-off files becomes one Tcl list:
# names, modes, then the delay keys that it sets.
set flat_toml_reader {
import sys, tomllib
for path in sys.argv[1:]:
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    for entry in entries:
        names = [entry["name"]] if isinstance(entry["name"], str) else entry["name"]
        words = ["names", "{%s}" % " ".join(names), "modes", "{%s}" % " ".join(entry.get("modes", []))]
        for key in ("input_ns", "output_ns", "input_pct", "output_pct"):
            if key in entry:
                words += [key, "{%s}" % " ".join(repr(float(value)) for value in entry[key])]
        print(" ".join(words))
}
proc read_port_limits {paths} {
  if {[catch {exec python3 -c $::flat_toml_reader {*}$paths} text]} {
    flunk "cannot read the port limits of $paths: $text"
    return {}
  }
  split [string trim $text] \n
}
set flat_limits [dict create \
  top [read_port_limits [list $flat_root/signoff/dcr_top.limits.toml $flat_root/signoff/dcr_top.toml]] \
  slice [read_port_limits [list $flat_root/signoff/dcr_slice.limits.toml $flat_root/signoff/dcr_slice.toml]]]
foreach level {top slice} {
  if {![llength [dict get $flat_limits $level]]} {
    flunk "no \[\[timing.port\]\] entry for the $level"
  }
}
if {$::flat_failed} {
  finish
}

# Outside delay (ps) that the limits give a port in this mode: "none" for a
# port whose entries set no delay, "" for a port that no entry names. Two
# entries that bind different values fail the run.
proc outside_limit {level port direction period} {
  set found ""
  set named 0
  foreach entry [dict get $::flat_limits $level] {
    set modes [dict get $entry modes]
    if {[llength $modes] && $::flat_mode ni $modes} {
      continue
    }
    set matched 0
    foreach pattern [dict get $entry names] {
      if {[string match $pattern $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    set named 1
    set value ""
    if {[dict exists $entry ${direction}_ns]} {
      set value [format %.1f [expr {1000.0 * [lindex [dict get $entry ${direction}_ns] 1]}]]
    } elseif {[dict exists $entry ${direction}_pct]} {
      set value [format %.1f [expr {$period * [lindex [dict get $entry ${direction}_pct] 1] / 100.0}]]
    }
    if {$value eq ""} {
      continue
    }
    if {$found ne "" && $found != $value} {
      flunk "$level port $port has two $direction limits in $::flat_mode mode: $found and $value ps"
    }
    set found $value
  }
  if {$found eq "" && $named} {
    return none
  }
  return $found
}

# Reference for the top's port delays
# The top's sign-off times its own layout with the slices as macros, so its
# port delays count from the mean clock arrival (midway between early and
# late) at the top's own rising-edge registers of that clock, clock gates
# and macros left out, at the register nearest that mean at every corner.
# Read flat, the SDC's own helper would take in the slices' registers as
# well and move the reference late, so the helper's at_mean_arrival is
# replaced, right after the SDC sources it, by top_reference.
set flat_slice_pattern "^([join $flat_slices |])/"
set flat_references {}

proc top_sinks {clock} {
  set ::flat_sink_pins {}
  set rise [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp $::flat_slice_pattern $name]} {
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    dict set ::flat_sink_pins $name $pin
    foreach corner {slow fast} {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set found $corner $name [expr {($early + $late) / 2 - $rise}]
      }
    }
  }
  return $found
}

proc top_reference {clock} {
  if {!$::clock_tree_built} {
    dict set ::flat_references $clock {}
    return [list -clock $clock]
  }
  foreach other [all_clocks] {
    if {![$other is_virtual] && ![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set sinks [top_sinks $clock]
  if {[dict size $sinks] != 2} {
    error "no clock arrival at the top's registers of $clock at both corners"
  }
  set means {}
  dict for {corner pins} $sinks {
    dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  set ranked {}
  dict for {name time} [dict get $sinks slow] {
    if {![dict exists $sinks fast $name]} {
      continue
    }
    set offset 0.0
    foreach corner {slow fast} {
      set offset [expr {max($offset, abs([dict get $sinks $corner $name] - [dict get $means $corner]))}]
    }
    lappend ranked [list $offset $name]
  }
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  dict set ::flat_references $clock [dict create registers [dict size [dict get $sinks slow]] pin $name \
    slow_mean [dict get $means slow] fast_mean [dict get $means fast] \
    slow_pin [dict get $sinks slow $name] fast_pin [dict get $sinks fast $name]]
  list -clock $clock -reference_pin [dict get $::flat_sink_pins $name]
}

proc take_reference {command code result operation} {
  if {[info commands ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {
      top_reference $clock
    }
  }
}

# Design
# The parasitics go in ahead of the SDC, as at sign-off, so that the
# reference is measured on the routed wires.
if {[catch {
  source $flat_root/flow/common/platform.tcl
  read_platform_liberty {slow fast}
  read_verilog [dict get $flat_inputs TOP_NETLIST]
  read_verilog [dict get $flat_inputs SLICE_NETLIST]
  link_design -hier dcr_top
  read_spef [dict get $flat_inputs TOP_SPEF]
  foreach slice $flat_slices {
    read_spef -path $slice [dict get $flat_inputs SLICE_SPEF]
  }
  set ::clock_tree_built [expr {!$flat_ideal}]
  trace add execution source leave take_reference
  read_sdc $flat_top_sdc
  trace remove execution source leave take_reference
  if {!$flat_ideal} {
    set_propagated_clock [all_clocks]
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
if {![dict size $flat_references]} {
  flunk "the top SDC takes no port reference from the mean clock arrival"
}
dict for {clock reference} $flat_references {
  if {![dict size $reference]} {
    figure reference.$clock ideal
    continue
  }
  figure reference.$clock.registers [dict get $reference registers]
  figure reference.$clock.pin [dict get $reference pin]
  foreach corner {slow fast} {
    figure reference.$clock.$corner.mean_ps [format %.1f [dict get $reference ${corner}_mean]]
    figure reference.$clock.$corner.pin_ps [format %.1f [dict get $reference ${corner}_pin]]
  }
}
if {$::flat_failed} {
  finish
}

# Paths by class
proc worst {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  return [list [$path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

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

proc worst_port {arguments} {
  set found {}
  foreach ends [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] {
    set path [worst [concat $arguments $ends]]
    if {[llength $path] && (![llength $found] || [lindex $path 0] < [lindex $found 0])} {
      set found $path
    }
  }
  return $found
}

# A path from a top port through a slice counts both as a boundary path and
# as a top port path.
set flat_classes [list all {all paths} register {register to register}]
# The enables of the slices' root clock gates have the period less the
# insertion below the gate, so they are reported as a class of their own.
set root_enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  if {[string match {u_clocks.g_slice_gate*u_icg} [get_name $cell]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "ENA"} { lappend root_enables $pin }
    }
  }
}
if {[llength $root_enables] != [llength $flat_slices]} {
  flunk "[llength $root_enables] root clock gate enables found, expected [llength $flat_slices]"
} else {
  lappend flat_classes root_gate {root gate enables}
}
foreach slice $flat_slices {
  lappend flat_classes boundary.$slice "boundary $slice"
}
lappend flat_classes top_port {top ports}

set flat_summary {}
foreach {check delay scene} {setup max slow hold min fast} {
  foreach {class label} $flat_classes {
    set arguments [list -path_delay $delay -scenes $scene]
    switch -glob $class {
      all { set found [worst $arguments] }
      register { set found [worst_internal $arguments] }
      root_gate { set found [worst [concat $arguments [list -to $root_enables]]] }
      boundary.* { set found [worst [concat $arguments [list -through [get_pins [lindex [split $class .] 1]/*]]]] }
      top_port { set found [worst_port $arguments] }
    }
    if {![llength $found]} {
      flunk "no $check path in class $label at the $scene corner"
      dict set flat_summary $class $check none
      continue
    }
    lassign $found slack start end
    figure $check.$class.slack_ps [ps $slack]
    figure $check.$class.path $start>$end
    dict set flat_summary $class $check [ps $slack]
    if {$slack < 0} {
      flunk "$check slack of $label is [ps $slack] ps at the $scene corner, on $start>$end"
    }
  }
}

# Skew across both levels: late clock arrival at every rising-edge register
# of clk, top and slices alike, at the slow corner
set flat_skew ""
if {$flat_mode eq "func"} {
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
      set flat_skew [format %.1f [expr {[lindex $high 0] - [lindex $low 0]}]]
      figure skew.earliest_ps [format %.1f [lindex $low 0]]
      figure skew.earliest_register [lindex $low 1]
      figure skew.latest_ps [format %.1f [lindex $high 0]]
      figure skew.latest_register [lindex $high 1]
      figure skew_ps $flat_skew
      figure skew_limit_ps $flat_skew_limit
      if {$flat_skew > $flat_skew_limit} {
        flunk "skew of $flat_skew ps over the limit of $flat_skew_limit ps"
      }
    }
  }
}

# Budget against slack
# Every port of each slice instance and of the top, buses as one, with its
# outside delay from the sign-off limits, the inside budget that leaves of
# the period, and the worst flat slack of the paths through it. The slack
# is timed against the SDC's outside delay, which sign-off holds to at
# least the limit.
proc port_groups {objects} {
  set groups {}
  foreach object $objects {
    set name [regsub {\[\d+\]$} [lindex [split [get_full_name $object] /] end] ""]
    dict set groups $name [get_property $object direction]
  }
  return $groups
}

proc budget_columns {level port direction period} {
  set outside [outside_limit $level $port $direction $period]
  if {$outside eq ""} {
    return {}
  }
  if {$outside eq "none"} {
    return {none none}
  }
  list $outside [format %.1f [expr {$period - $outside}]]
}

proc slacks {arguments} {
  set slacks {}
  foreach {delay scene} {max slow min fast} {
    set found [worst [concat $arguments [list -path_delay $delay -scenes $scene]]]
    lappend slacks [expr {[llength $found] ? [ps [lindex $found 0]] : "none"}]
  }
  return $slacks
}

set report_path [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : "flat_budgets_$flat_mode.txt"}]
set report [open $report_path w]
set columns "%-12s %-18s %-6s %-8s %10s %10s %10s %10s"
set clock_period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
puts $report "# written by scripts/flat_timing.tcl, $flat_mode mode: port budgets against flat slack (ps, setup at SS, hold at FF)"
puts $report ""
puts $report [format $columns instance port dir clock outside_ps budget_ps setup_ps hold_ps]
set unbudgeted 0
set pathless 0
set groups [port_groups [get_pins [lindex $flat_slices 0]/*]]
foreach port [lsort [dict keys $groups]] {
  set direction [dict get $groups $port]
  set budget [budget_columns slice $port $direction $clock_period]
  if {![llength $budget]} {
    flunk "slice port $port has no budget entry in $flat_mode mode"
    set budget {none none}
    incr unbudgeted
  }
  foreach slice $flat_slices {
    set pins [get_pins -quiet "$slice/$port $slice/$port\[*\]"]
    set slack [slacks [list -through $pins]]
    if {[lindex $slack 0] eq "none" && [lindex $budget 0] ne "none"} {
      incr pathless
    }
    puts $report [format $columns $slice $port $direction clk {*}$budget {*}$slack]
  }
}

puts $report ""
puts $report [format $columns top port dir clock outside_ps budget_ps setup_ps hold_ps]
# A port without a path has no clock to take a period from, so its budget
# is left out.
set groups [port_groups [get_ports *]]
foreach port [lsort [dict keys $groups]] {
  set direction [dict get $groups $port]
  set ports [get_ports "$port $port\[*\]"]
  set ends [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
  set paths [find_timing_paths {*}$ends -path_delay max -scenes slow -group_path_count 1]
  set clock -
  if {[llength $paths]} {
    set edge [get_property [lindex $paths 0] [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
    if {$edge ne ""} {
      set clock [get_name $edge]
    }
  }
  set period $clock_period
  if {$clock ne "-"} {
    set period [sta::time_sta_ui [[lindex [get_clocks $clock] 0] period]]
  }
  set budget [budget_columns top $port $direction $period]
  if {![llength $budget]} {
    flunk "top port $port has no budget entry in $flat_mode mode"
    set budget {none none}
    incr unbudgeted
  }
  if {$clock eq "-" && [lindex $budget 1] ne "none"} {
    lset budget 1 -
  }
  set slack [slacks $ends]
  if {[lindex $slack 0] eq "none" && [lindex $budget 0] ne "none"} {
    incr pathless
  }
  puts $report [format $columns - $port $direction $clock {*}$budget {*}$slack]
}
close $report
figure budget_report $report_path
figure ports_without_budget_entry $unbudgeted
figure budgeted_ports_without_path $pathless

# Summary
puts ""
puts "summary $flat_mode mode (ps, setup at SS, hold at FF)"
puts [format "%-22s %10s %10s  %s" class setup hold result]
foreach {class label} $flat_classes {
  set setup [dict get $flat_summary $class setup]
  set hold [dict get $flat_summary $class hold]
  set result pass
  foreach slack [list $setup $hold] {
    if {$slack eq "none" || $slack < 0} {
      set result FAIL
    }
  }
  puts [format "%-22s %10s %10s  %s" $label $setup $hold $result]
}
if {$flat_mode eq "func"} {
  set result [expr {$flat_skew eq "" || $flat_skew > $flat_skew_limit ? "FAIL" : "pass"}]
  puts [format "%-22s %10s %10s  %s" "skew, limit $flat_skew_limit" [expr {$flat_skew eq "" ? "none" : $flat_skew}] - $result]
}
puts ""

finish
