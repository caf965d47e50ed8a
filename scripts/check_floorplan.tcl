# Floorplan and scan check of the slice: SLICE_DEF=DEF openroad -exit -no_init scripts/check_floorplan.tcl

source [file dirname [info script]]/../flow/common/platform.tcl

set utilization_target 63.0
set utilization_tolerance 3.0
set aspect_target 1.3
set aspect_tolerance 0.05
set macro_halo 2.0
set depth_clearance 10.0
set flush_gap 0.1
set chains 16
set top_layer M6
set pin_layers {M4 M6}
set supply_layer M6
set spine_layers_allowed {M1 M2 M3 M4 M5 M6}

read_platform_lef
read_def $::env(SLICE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set passed 0
set failed 0
proc verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] aspect \
  [format "%.2f x %.2f um, height to width %.3f, target %.2f +- %.2f" $die_width $die_height $aspect $aspect_target $aspect_tolerance]

# Utilization: cells, taps and macros over the core, without fill and decap
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
  [format "%.1f%% of %.0f um2, target %.0f%% +- %.0f points" $utilization $core_area $utilization_target $utilization_tolerance]

# Macros: pins toward the spine, column flush east, keep-outs
set expected {fakeram7_64x256 2 fakeram_256x64 1 fakeram7_256x32 1}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master count} $expected {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  verdict [expr {$found == $count}] macro_count "$master: $found, expected $count"
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set pin_side_west 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box xMin] != 0} {
          set pin_side_west 0
        }
      }
    }
  }
  verdict [expr {$pin_side_west && $orient in {R0 MX}}] macro_orientation \
    "$name ($master) $orient, pins on the master's left edge: $pin_side_west"

  set box [$inst getBBox]
  if {$master ne "fakeram7_256x32"} {
    set gap [expr {[um [$core xMax]] - [um [$box xMax]]}]
    verdict [expr {$gap >= 0 && $gap <= $flush_gap}] macro_column \
      [format "%s %.3f um from the east core edge" $name $gap]
  } else {
    set room [expr {[um [$box xMin]] - [um [$core xMin]]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax] \
            && [$other_box xMax] <= [$box xMin]} {
        set room [expr {min($room, [um [$box xMin]] - [um [$other_box xMax]])}]
      }
    }
    verdict [expr {$room >= $depth_clearance}] depth_clearance \
      [format "%s has %.1f um free on its pin side, at least %.0f" $name $room $depth_clearance]
  }

  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  set first ""
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
      if {$first eq ""} {
        set first [$cell getName]
      }
    }
  }
  verdict [expr {$intruders == 0}] macro_keepout \
    "$name: $intruders cells inside the $macro_halo um halo $first"
}

# Pins on the spine edge, clk in its middle, supplies on M6
set misplaced {}
set clk_y ""
foreach term [$block getBTerms] {
  set net [$term getNet]
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_layer} {
          lappend misplaced "[$term getName] on $layer"
        }
      } elseif {$layer ni $pin_layers || [$box xMin] != [$die xMin]} {
        lappend misplaced "[$term getName] on $layer at x [um [$box xMin]]"
      }
      if {[$term getName] eq "clk"} {
        set clk_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] pins \
  "[llength $misplaced] ports off the west edge, off $pin_layers or, for supplies, off $supply_layer [lrange $misplaced 0 4]"
verdict [expr {$clk_y ne "" && abs($clk_y - $die_height / 2) <= 1.0}] clock_pin \
  "clk at y $clk_y um, edge middle [format %.2f [expr {$die_height / 2}]] um"

# Routing layers, read from the DEF text
set channel [open $::env(SLICE_DEF)]
set high 0
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS)\s} $line -> section]} {
    continue
  }
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section ""
  }
  if {$section ne "" && [regexp {\m(M7|M8|M9|Pad)\M} $line]} {
    incr high
  }
}
close $channel
verdict [expr {$high == 0}] routing_layers "$high wire lines above $top_layer"

# Scan chains, traced through buffers and inverters
proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}
proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# Scan inputs and scan outputs reached from a net through repeaters alone
proc scan_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 12} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      lappend found {*}[scan_loads [repeater_output $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flop_count
  }
}
set visited [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    lappend broken "no scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      lappend broken "chain $chain after $length flops reaches [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $visited [$object getId]]} {
      lappend broken "chain $chain loops at [$object getName]"
      break
    }
    dict set visited [$object getId] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
set on_chains [dict size $visited]
verdict [expr {[llength $broken] == 0 && $on_chains == $flop_count && $flop_count > 0}] scan_chains \
  "$on_chains of $flop_count scan flops on $chains chains [lrange $broken 0 3]"
if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  verdict [expr {[llength $lengths] == $chains && $longest - $shortest <= 1}] scan_balance \
    "chain lengths $shortest to $longest"
} else {
  verdict 0 scan_balance "no chain traced"
}

# Every scan enable comes from scan_en through repeaters, not inverted.
# Returns the number of inverters on the way, or -1.
proc inversions_from_port {net port depth} {
  if {$net eq "NULL" || $depth > 100} {
    return -1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set count [inversions_from_port [$input getNet] $port [expr {$depth + 1}]]
          if {$count < 0} {
            return -1
          }
          return [expr {$count + [is_inverter $inst]}]
        }
      }
    }
  }
  return -1
}
set enables 0
set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] || [string match ICG* [[$inst getMaster] getName]]} {
    incr enables
    set count [inversions_from_port [[$inst findITerm SE] getNet] scan_en 0]
    if {$count < 0 || $count % 2 != 0} {
      lappend loose [$inst getName]
    }
  }
}
verdict [expr {[llength $loose] == 0 && $enables > 0}] scan_enable \
  "[expr {$enables - [llength $loose]}] of $enables SE pins follow scan_en [lrange $loose 0 3]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
