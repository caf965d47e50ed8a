# Hand-off views of the routed top: LEF, and a timing view of one corner a session

source [file dirname [info script]]/../common/platform.tcl

set results $::env(TOP_RESULTS)
set corner $::env(ABSTRACT_CORNER)
set_thread_count $::env(TOP_THREADS)

read_platform_liberty [list $corner]
read_liberty -corner $corner $::env(SLICE_LIB)
read_db $results/7_eco.odb
read_spef $results/dcr_top.spef

set ::clock_tree_built 1

# Clock pin latency
# The port budgets count from the mean clock arrival at the registers. The
# register that the SDC takes for it, with its early and late arrival from
# an edge at the clk port, goes beside the model (ps). This is read with
# the SDC as sign-off reads it, driving cell on clk included.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set latency [open $results/dcr_top_$corner.latency w]
foreach clock {clk cfg_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  with_output_to_variable report [list report_arrival -digits 3 $reference]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $reference]"
  }
  puts $latency [format "%s %s %.1f %.1f" $clock [get_full_name $reference] $early $late]
}
close $latency

# Timing view
# Each corner has a session of its own, since with several loaded every view
# gets the slow clock-to-output. The SDC is read again without its driving
# cell on clk, because the model would add its delay to every arc and the
# chip puts its own driver on the macro's clock pin. The new mode replaces
# the first one and its constraints.
set_mode func
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ne "clk"} { lappend kept $port }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -corner $corner -library_name dcr_top_$corner $results/dcr_top_$corner.lib

if {$corner eq "slow"} {
  # Supply pins
  # The top has no supply ports of its own. The M8 and M9 straps of the mesh
  # become the VDD and VSS pins of the abstract, and the layers below stay
  # blocked.
  set block [ord::get_db_block]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} { continue }
        set layer [$wire getTechLayer]
        if {[$layer getName] ni {M8 M9}} { continue }
        odb::dbBox_create $bpin $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      }
    }
  }

  # Only the mesh lies on M8 and M9, so they stay open for the chip's
  # connections to it: their blockages are taken out of the abstract.
  write_abstract_lef -bloat_occupied_layers $results/dcr_top.lef.full
  set input [open $results/dcr_top.lef.full]
  set output [open $results/dcr_top.lef w]
  set in_obstruction 0
  set skip 0
  while {[gets $input line] >= 0} {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer in {M8 M9}}]
    }
    if {!$skip || !$in_obstruction} {
      puts $output $line
    }
  }
  close $input
  close $output
  file delete $results/dcr_top.lef.full

  # Shift-mode constraints, as the layout and sign-off read them
  set_mode shift
  read_sdc $::env(TOP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -mode shift -no_timestamp $results/dcr_top.shift.sdc
}
