# Static drop of the top's grid, with each slice's current on its power pins
# Reads TOP_DB, TOP_SPEF, TOP_SDC, IR_SOURCES and SLICE_POWER_W, and writes
# NET.voltage.csv for VDD and VSS into IR_WORK. IR_PROBES=centre draws each
# slice's current at the middle of its pin straps instead, as sign-off does.

source [file dirname [info script]]/../flow/common/platform.tcl

set work $::env(IR_WORK)
set supply 0.7
set slice_power [expr {double($::env(SLICE_POWER_W))}]
set probe_mode [expr {[info exists ::env(IR_PROBES)] ? $::env(IR_PROBES) : "pins"}]
if {$probe_mode ni {pins centre}} {
  error "IR_PROBES is $probe_mode, expected pins or centre"
}
file mkdir $work

# Scratch database
# The probes below are added to a copy, and nothing is written back.
file copy -force $::env(TOP_DB) $work/top.odb
read_platform_liberty typical
read_db $work/top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Spine power
# Each spine cell's power comes from the timer at the typical corner, with
# the routed parasitics and the default activity (vectorless) unless
# POWER_VCD gives a dump of the nets under top_tb/dut.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
if {[info exists ::env(POWER_VCD)] && $::env(POWER_VCD) ne ""} {
  read_vcd -nets -scope top_tb/dut -begin_time $::env(POWER_BEGIN_PS) -end_time $::env(POWER_END_PS) $::env(POWER_VCD)
  puts "spine activity from $::env(POWER_VCD)"
} else {
  puts "spine activity vectorless"
}
report_power -corner typical

# Layer resistances
# Ohms a square for routing layers and ohms a cut for vias. M1 to M7 and the
# vias are the platform's RC settings (ohms a micron) times each layer's
# minimum width in the technology LEF, which itself gives no resistance.
# The platform has none for M8 and M9 either. Theirs are the extraction
# rules' 8.4 and 8.9 ohms a micron at the 0.04 um minimum width.
set sheet {
  M1 1.2675 M2 0.8322 M3 0.6539 M4 0.4874 M5 0.4632 M6 0.3796 M7 0.4010
  M8 0.336 M9 0.356
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}

# Supplies
foreach net_name {VDD VSS} voltage [list $supply 0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage -corner typical
}

# Bumps
# The sign-off configuration's points on the M9 straps, each fed over the
# strap's 1.6 um width.
set handle [open $::env(IR_SOURCES)]
set text [read $handle]
close $handle
foreach net_name {VDD VSS} {
  if {![regexp -line "^$net_name = \\\[(.*)\\\]\$" $text -> list]} {
    error "no $net_name sources in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["M9", *([0-9.]+), *([0-9.]+)\]} $list]
  if {[llength $points] == 0} {
    error "no M9 point among the $net_name sources"
  }
  set handle [open $work/$net_name.vsrc w]
  foreach {- x y} $points {
    puts $handle "$x, $y, 1.6, [expr {$net_name eq "VDD" ? $supply : 0}]"
  }
  close $handle
  puts "sources $net_name [expr {[llength $points] / 3}]"
}

# Probe cell
# A made-up abstract with both supply pins on one M6 square, placed on a
# slice's pin strap. Only the pin of the strap's rail is joined, so the
# analysis of the other rail warns that these probes draw nothing from it.
set probe_size 0.288
set handle [open $work/ir_probe.lef w]
puts $handle "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO ir_probe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE $probe_size BY $probe_size ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 0 $probe_size $probe_size ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 0 $probe_size $probe_size ;
    END
  END VSS
END ir_probe
END LIBRARY"
close $handle
read_lef $work/ir_probe.lef
set probe_master [[ord::get_db] findMaster ir_probe]

# Slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcr_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances, expected 4"
}

# Landings
# The V6 via arrays of each rail whose M6 end lies inside a slice, counted
# to see that the top joins every slice.
foreach net_name {VDD VSS} {
  foreach slice $slices {
    set landings($net_name,[$slice getName]) 0
  }
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      if {[[$via getBottomLayer] getName] ne "M6"} { continue }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach slice $slices {
        set bbox [$slice getBBox]
        if {$x > [$bbox xMin] && $x < [$bbox xMax] && $y > [$bbox yMin] && $y < [$bbox yMax]} {
          incr landings($net_name,[$slice getName])
        }
      }
    }
  }
}

# Slice pins as wires
# Each slice's M6 pin shapes become plain M6 straps of the top's rail, and
# the slice itself leaves the rail, so that its current reaches the top's
# vias only along its own pins, from the probes.
set straps {}
foreach slice $slices {
  set transform [$slice getTransform]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$slice getMaster] findMTerm $net_name] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M6"} { continue }
        set rect [$geometry getBox]
        $transform apply $rect
        odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        dict lappend straps "$net_name [$slice getName]" [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    [$slice findITerm $net_name] disconnect
  }
  set_pdnsim_inst_power -inst [$slice getName] -power 0 -corner typical
}

# Probes
# Pins mode spreads a slice's current evenly along its pin straps, a probe
# every 2.7 um. Centre mode puts it at the middle of each strap, which is
# where the sign-off analysis joins a slice's one node to its pins.
set pitch [expr {round(2.7 * $dbu)}]
set half [expr {round($probe_size * $dbu / 2)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach slice $slices {
    set name [$slice getName]
    if {$landings($net_name,$name) == 0} {
      error "no $net_name via lands on $name"
    }
    set points {}
    foreach strap [dict get $straps "$net_name $name"] {
      lassign $strap x_min y_min x_max y_max
      set y [expr {($y_min + $y_max) / 2}]
      if {$probe_mode eq "centre"} {
        lappend points [list [expr {($x_min + $x_max) / 2}] $y]
        continue
      }
      for {set x [expr {$x_min + $pitch / 2}]} {$x < $x_max} {incr x $pitch} {
        lappend points [list $x $y]
      }
    }
    set share [expr {$slice_power / [llength $points]}]
    set index 0
    foreach point $points {
      lassign $point x y
      set probe [odb::dbInst_create $block $probe_master ${name}_ir_probe_${net_name}_$index]
      $probe setLocation [expr {$x - $half}] [expr {$y - $half}]
      $probe setPlacementStatus FIRM
      [$probe findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$probe getName] -power $share -corner typical
      incr index
    }
    puts [format "probes %s %s %d of %.4g mW on %d straps, %d vias land" $net_name $name $index \
      [expr {1000 * $share}] [llength [dict get $straps "$net_name $name"]] $landings($net_name,$name)]
  }
}

# Analysis
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner typical -vsrc $work/$net_name.vsrc \
    -voltage_file $work/$net_name.voltage.csv
}
puts "IR ANALYSIS DONE"
