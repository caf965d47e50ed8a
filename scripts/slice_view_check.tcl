# Port slacks of the slice at one mode and corner, from its routed netlist
# or from its Liberty view in a wrapper (CHECK_SESSION netlist or view)

source [file dirname [info script]]/../flow/common/platform.tcl

set check_started [clock milliseconds]
set check_session $::env(CHECK_SESSION)
set check_mode $::env(CHECK_MODE)
set check_corner $::env(CHECK_CORNER)
set check_work $::env(CHECK_WORK)
file mkdir $check_work
if {$check_session ni {netlist view}} {
  error "CHECK_SESSION must be netlist or view, not $check_session"
}
set check_process [dict get {slow SS typical TT fast FF} $check_corner]

# Port budgets from the clk port
# The SDC's port delays count from a register's clock pin, which the view
# has no copy of. Both sessions read a copy of the SDC without the helper's
# source line and take this at_mean_arrival, so every budget counts from
# the clock edge at the clk port.
proc at_mean_arrival {clock} {
  list -clock $clock
}

proc sdc_copy {path copy} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    error "$path sources the sign-off helper $dropped times, expected once"
  }
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
}

# Derates on nothing
# In the wrapper the SDC's SRAM derates get an empty list of library cells.
# The timer here warns and derates nothing, but one that took the empty
# list for no list would derate the whole design a second time, so such a
# call is dropped and counted.
set check_dropped_derates 0
rename set_timing_derate check_set_timing_derate
proc set_timing_derate {args} {
  set words {}
  foreach word $args {
    if {![string match -* $word]} {
      lappend words $word
    }
  }
  if {[llength $words] == 2 && [llength [lindex $words 1]] == 0} {
    incr ::check_dropped_derates
    puts "slice_view_check: set_timing_derate $args names no object, left out"
    return
  }
  uplevel 1 [list check_set_timing_derate {*}$args]
}

# Design
# The clock port has no driving cell, as in the sessions that write the views.
set ::env(CLOCK_PORT_DRIVER) ""
if {$check_session eq "netlist"} {
  read_platform_liberty [list $check_corner]
  read_verilog $::env(CHECK_NETLIST)
  link_design dcr_slice
  read_spef $::env(CHECK_SPEF)
  report_parasitic_annotation
} else {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(CHECK_LEF)
  read_liberty [lindex [glob $::platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${check_process}_nldm_*.lib*] 0]
  read_liberty $::env(CHECK_LIB)

  # Wrapper
  # One dcr_slice at the origin, each signal pin joined to a port of its name
  set master [[ord::get_db] findMaster dcr_slice]
  if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) has no macro dcr_slice"
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    }
  }
  set def_file $check_work/wrapper_${check_mode}_$check_corner.def
  set def [open $def_file w]
  puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN dcr_slice_wrapper ;"
  puts $def "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( [$master getWidth] [$master getHeight] ) ;"
  puts $def "COMPONENTS 1 ;\n    - u_slice dcr_slice + PLACED ( 0 0 ) N ;\nEND COMPONENTS"
  puts $def "PINS [llength $pins] ;"
  foreach pin $pins {
    lassign $pin name direction use
    puts $def "    - $name + NET $name + DIRECTION $direction + USE $use ;"
  }
  puts $def "END PINS\nNETS [llength $pins] ;"
  foreach pin $pins {
    puts $def "    - [lindex $pin 0] ( PIN [lindex $pin 0] ) ( u_slice [lindex $pin 0] ) ;"
  }
  puts $def "END NETS\nEND DESIGN"
  close $def
  read_def $def_file
}

# Constraints
# The view's delay arcs are written without derates, and its setup and hold
# arcs with them, so the SDC's design-wide cell derates must reach the
# instance's delay arcs here once, as they do at the top.
set sdc_file $check_work/${check_mode}_${check_session}_$check_corner.sdc
sdc_copy $::env(CHECK_SDC) $sdc_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The routed netlist's gates whose inputs carry one signal are timed with
# those inputs one at a time, as sign-off's timer times them, through the
# layout tool's view hook (VIEW_TIMING_HOOK). The views are written with
# the tool's default; on R17's build the port groups read the same either way.
if {$check_session eq "netlist"} {
  source $::env(VIEW_TIMING_HOOK)
}

# Port slacks
# An input's slack is that of the worst path that starts at it, an
# output's that of the path that ends at it.
proc ps {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

set slacks [open $::env(CHECK_SLACKS) w]
puts $slacks "# session $check_session"
puts $slacks "# mode $check_mode"
puts $slacks "# corner $check_corner"
puts $slacks "# dropped_derates $check_dropped_derates"
set worst {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set setup [ps [get_property $port slack_max]]
  set hold [ps [get_property $port slack_min]]
  puts $slacks [join [list $name $direction $setup $hold] \t]

  set bus [regsub {\[\d+\]$} $name ""]
  foreach check {setup hold} value [list $setup $hold] {
    if {$value eq "none"} {
      continue
    }
    if {![dict exists $worst $bus $check] || $value < [lindex [dict get $worst $bus $check] 0]} {
      dict set worst $bus $check [list $value $name $direction]
    }
  }
}

# Worst path of each bus
set paths $::env(CHECK_PATHS)
file delete $paths
dict for {bus checks} $worst {
  dict for {check found} $checks {
    lassign $found value name direction
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set handle [open $paths a]
    puts $handle "\n#### $bus $check $name $value"
    close $handle
    report_checks $side [get_ports $name] -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 2 >> $paths
  }
}

# Session cost
set peak none
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  if {[regexp {^VmHWM:\s+(\d+)\s+kB} $line -> kilobytes]} {
    set peak [format %.2f [expr {$kilobytes / 1048576.0}]]
  }
}
close $status
puts $slacks "# seconds [format %.2f [expr {([clock milliseconds] - $check_started) / 1000.0}]]"
puts $slacks "# peak_gb $peak"
close $slacks
puts "slice_view_check: $check_session session, $check_mode mode, $check_corner corner, slacks in $::env(CHECK_SLACKS)"
