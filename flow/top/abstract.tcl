# Hand-off views of the routed top: a timing view of one mode and corner a
# session, and the LEF

source [file dirname [info script]]/../common/platform.tcl

set results $::env(TOP_RESULTS)
set corner $::env(ABSTRACT_CORNER)
set mode $::env(ABSTRACT_MODE)
set sdc_file [dict get [list func $::env(TOP_SDC) shift $::env(TOP_SHIFT_SDC)] $mode]
set view $results/dcr_top_${mode}_$corner
set_thread_count $::env(TOP_THREADS)

# Sign-off's parasitics
# The views are timed on the parasitics that sign-off extracted for this
# corner, not on the flow's own extraction, which sets no via resistance.
read_platform_liberty [list $corner]
read_liberty -corner $corner $::env(SLICE_LIB)
read_db $results/7_eco.odb
read_spef $::env(SIGNOFF_SPEF)
set ::clock_tree_built 1

# Timing view
# Each mode and corner has a session of its own, since with several corners
# loaded every view gets the slow clock-to-output. The SDC is read here
# without its driving cell on clk, because the model would add its delay to
# every arc and the chip puts its own driver on the macro's clock pin.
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
read_sdc $sdc_file
set_propagated_clock [all_clocks]
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Inputs of one gate that carry one signal are timed one by one, as
# sign-off's timer times them; the tool's hook (VIEW_TIMING_HOOK) sets
# that. The layout's own stages time them as switching together, which on
# the early side is faster: an AO32x1 whose A2 and A3 share a net read
# 12.1 ps faster there than at sign-off (R17), and that arc alone put the
# view's input hold 12.2 ps below sign-off's.
source $::env(VIEW_TIMING_HOOK)

write_timing_model -corner $corner -library_name dcr_top_${mode}_$corner $view.lib

if {$corner eq "slow" && $mode eq "func"} {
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
}

# Shift-mode constraints, as the layout and sign-off read them
if {$corner eq "slow" && $mode eq "shift"} {
  set_mode shift
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  write_sdc -mode shift -no_timestamp $results/dcr_top.shift.sdc
}

# Early pin loads
# Last, since it adds a probe port to the session's database.
source [file dirname [info script]]/../common/view_pin_loads.tcl
write_min_pin_loads $view.lib BUFx2_ASAP7_75t_R Y A
