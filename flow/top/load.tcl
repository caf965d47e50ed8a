# Views of the top level, read by every stage

source [file dirname [info script]]/../common/platform.tcl

set results $::env(TOP_RESULTS)
set sdc_file $::env(TOP_SDC)
file mkdir $results/reports

set_thread_count $::env(TOP_THREADS)

read_platform_lef
read_lef $::env(SLICE_LEF)

read_platform_liberty {slow fast}
read_liberty -corner slow $::env(SLICE_LIB_SLOW)
read_liberty -corner fast $::env(SLICE_LIB_FAST)

# Constraints after the tree
# The clocks are propagated from the clock stage on, and the SDC is read
# again so that its port delays count from the built tree.
proc read_top_constraints {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $::sdc_file
  }
  set_platform_rc

  # The platform gives M8 and M9 no resistance, which stops the drop
  # analysis; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
}

proc load_stage {stage} {
  read_db $::results/$stage.odb
  read_top_constraints
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dcr_slice"} {
      lappend slices $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Registers reached from a net through at most depth gates, such as a reset
# or credit gate in front of a capture register, or an inverter behind a
# clock gate's enable register
proc driver_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend registers {*}[driver_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc load_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[load_registers [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $registers]
}
