# Port budgets of the routed top at its clk pin, one mode and corner a session
#
# The SDC counts each budget from the mean register's clock arrival, with
# the common-path credit that the sign-off timer gives between that
# register and the port's own. A chip times the macro from its clk pin, so
# each budget is moved to the clk pin here, by the sign-off timer, and the
# move keeps every port's worst slack.

source [file dirname [info script]]/../common/platform.tcl

set results $::env(TOP_RESULTS)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set sdc_file [dict get [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] $mode]

# Sign-off's database and parasitics of the routed top
read_platform_liberty [list $corner]
read_liberty -corner $corner $::env(SLICE_LIB)
read_db $::env(SIGNOFF_DB)
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1

# The SDC sources the helper itself. With use_reference 0 its
# at_mean_arrival is replaced right after, and every budget counts from
# the clock's edge at the clock's own source.
set ::use_reference 1
rename source tcl_source
proc source {args} {
  uplevel 1 [list tcl_source {*}$args]
  if {!$::use_reference && [file tail [lindex $args end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      return [list -clock $clock]
    }
  }
}

# Budgets as the SDC gives them, by port and side
set ::budgets [dict create]
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} [format {
    set ports [lindex $args end]
    set value [lindex $args end-1]
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set sides [expr {"-max" in $args ? "max" : ("-min" in $args ? "min" : "max min")}]
    foreach port $ports {
      foreach side $sides {
        dict set ::budgets [get_full_name $port] $side [list $clock $value]
      }
    }
    sdc_%s {*}$args
  } $command]
}

# Shift mode's scan enable
# This timer passes no rising edge through a clock gate whose SE is held
# at 1, so every register behind a gate would go untimed and the mean
# register would move. The constant is put on the scan flops' SE pins and
# the slices' scan_en pins instead, and the gates pass clk as in sign-off.
if {$mode eq "shift"} {
  rename set_case_analysis sdc_set_case_analysis
  proc set_case_analysis {value objects} {
    if {[llength $objects] != 1 || [get_full_name $objects] ne "scan_en"} {
      sdc_set_case_analysis $value $objects
      return
    }
    set flops [get_cells -filter "ref_name =~ SDF*"]
    set slices [get_cells -filter "ref_name == dcr_slice"]
    set flop_pins [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    set slice_pins [get_pins -of_objects $slices -filter "lib_pin_name == scan_en"]
    if {![llength $flop_pins] || [llength $slice_pins] != 4} {
      error "scan_en loads not found: [llength $flop_pins] scan flops, [llength $slice_pins] slices"
    }
    sdc_set_case_analysis $value [concat $flop_pins $slice_pins]
  }
}

proc constrain {} {
  read_sdc $::sdc_file
  foreach clock [all_clocks] { set_propagated_clock $clock }
  sta::set_analysis_type_cmd on_chip_variation
}

proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# Against the mean register, as sign-off times them
# The timer cannot take a second set of clocks in one session, so this
# pass has a session of its own and leaves its slacks beside the budgets.
set slack_file $results/dcr_top_${mode}_$corner.referenced
if {$::env(BUDGET_PASS) eq "referenced"} {
  constrain
  set output [open $slack_file w]
  dict for {port slacks} [port_slacks] {
    puts $output [list $port {*}$slacks]
  }
  close $output
  exit
}
set referenced [dict create]
set input [open $slack_file]
while {[gets $input line] >= 0} {
  dict set referenced [lindex $line 0] [lrange $line 1 2]
}
close $input

# Against the clock's edge at its source
# A generated clock's source is its gate inside the unit, and the timer
# counts its budgets from the master's arrival there, late at the launch,
# with the common path up to the gate credited. The clock's own arrival
# there, early and late from the edge at the clk port, moves them on to
# the clk pin.
set ::use_reference 0
set ::budgets [dict create]
constrain
set pinned [port_slacks]

set source_arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  set pin [lindex $sources 0]
  if {[llength $sources] != 1} {
    error "$name has [llength $sources] sources"
  }
  if {[get_property $pin is_port]} {
    dict set source_arrival $name {0 0}
    continue
  }
  with_output_to_variable report [list report_arrival -digits 3 $pin]
  set head "($name ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $name at its source, [get_full_name $pin]"
  }
  dict set source_arrival $name [list $early $late]
}

# Each budget moves by the difference of the two slacks and by the source's
# arrival: an input's latest arrival by the early one and its earliest by
# the late one, an output's required times the other way round.
set output [open $results/dcr_top_${mode}_$corner.budgets w]
puts $output "# dcr_top port budgets ($mode mode, $corner corner) in ps from the clock's rising edge at the clk pin"
puts $output "# port direction clock max min; written by flow/top/port_budgets.tcl, - where no path is timed"
foreach port [lsort [dict keys $::budgets]] {
  set direction [get_property [get_ports $port] direction]
  set row [list $port $direction]
  set clock ""
  foreach side {max min} referenced_slack [dict get $referenced $port] pinned_slack [dict get $pinned $port] {
    if {![dict exists $::budgets $port $side]} {
      error "$port has no -$side budget in $sdc_file"
    }
    lassign [dict get $::budgets $port $side] budget_clock budget
    if {$clock ne "" && $budget_clock ne $clock} {
      error "$port has budgets on two clocks"
    }
    set clock $budget_clock
    if {![string is double -strict $referenced_slack] || ![string is double -strict $pinned_slack]
        || abs($referenced_slack) > 1e6 || abs($pinned_slack) > 1e6} {
      lappend row -
      continue
    }
    lassign [dict get $source_arrival $clock] early late
    set shift [expr {$referenced_slack - $pinned_slack}]
    switch $direction,$side {
      input,max { set moved [expr {$budget - $shift + $early}] }
      input,min { set moved [expr {$budget + $shift + $late}] }
      output,max { set moved [expr {$budget - $shift - $late}] }
      output,min { set moved [expr {$budget + $shift - $early}] }
    }
    lappend row [format %.2f $moved]
  }
  puts $output [join [linsert $row 2 $clock] " "]
}
close $output
