# Flow gate figures of a finished layout, printed as "name value" lines.
# The level's own check script loads the database and constraints first.

proc flow_check {drc_report} {
  set block [ord::get_db_block]

  # Timing
  foreach {figure kind} {setup_wns_ps max hold_wns_ps min} {
    with_output_to_variable text { report_worst_slack -$kind }
    if {[regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
      puts "$figure $slack"
    } else {
      puts "$figure unread"
    }
  }
  # An input port that drives nothing is listed too; it is counted apart as
  # an unread input, which the sign-off structure check judges.
  with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
  set count 0
  set unread 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)} $line -> name]} { continue }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
      incr unread
    } else {
      incr count
    }
  }
  puts "unconstrained_endpoints $count"
  puts "unread_inputs $unread"
  with_output_to_variable text { check_setup -loops -verbose }
  puts "timing_loops [llength [regexp -all -inline {loop} $text]]"

  # Placement and macros
  if {[catch {check_placement} message]} {
    puts "placement_errors 1"
    puts "placement_message [string map {\n { }} $message]"
  } else {
    puts "placement_errors 0"
  }

  # Supplies
  set open_supply 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open_supply
      }
    }
  }
  puts "unconnected_supply_pins $open_supply"

  # Routing
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  puts "unrouted_nets $unrouted"
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    puts "router_violations $violations"
  } else {
    puts "router_violations missing"
  }
}
