# Floorplan check of the top:
#   TOP_DEF=DEF SLICE_LEF=LEF openroad -exit -no_init scripts/check_top_floorplan.tcl
# It holds a placed or routed top to the outline of the top-level floorplan
# (Outline, Pin field): the die area, the spine's width, the slices' places
# and orientations, the channel between stacked slices, every port under
# the spine on M5 or M7 at two tracks or more, the four link regions and no
# signal wire above M7. Each line says PASS or FAIL; any FAIL, or a DEF
# without slices or ports, fails the check.

source [file dirname [info script]]/../flow/common/platform.tcl

set die_area_max 186000.0
set edge 2.7
set spine_width_max 125.02
set channel_min 2.0
set channel_max 10.0
set grid 0.192
set pin_layers {M5 M7}
set pin_spacing_tracks 2
set top_signal_layer M7
set slices_expected 4
set regions_expected 4

read_platform_lef
read_lef $::env(SLICE_LEF)
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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
# The core is the die less the edge. A routed DEF's rows stop short of it,
# since the taps' halo takes out the rows beside and between the slices.
set die [$block getDieArea]
set inset [expr {round($edge * $dbu)}]
set core [odb::new_Rect [expr {[$die xMin] + $inset}] [expr {[$die yMin] + $inset}] \
  [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
verdict [expr {$die_area <= $die_area_max}] die_area \
  [format "%.3f x %.3f um, %.0f um2, at most %.0f" $die_width $die_height $die_area $die_area_max]

# Slices: two columns facing the spine, standing on the core's south edge
# and reaching its north edge, with a narrow channel between them
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcr_slice"} {
    lappend slices $inst
  }
}
verdict [expr {[llength $slices] == $slices_expected}] slices \
  "[llength $slices] dcr_slice instances, expected $slices_expected"
if {[llength $slices] != $slices_expected} {
  puts "check_top_floorplan: $passed passed, $failed failed"
  exit 1
}

set center [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_left [$die xMin]
set spine_right [$die xMax]
set columns {west {} east {}}
foreach slice $slices {
  set box [$slice getBBox]
  set side [expr {[$box xMax] <= $center ? "west" : "east"}]
  dict lappend columns $side $slice
  set expected_orient [expr {$side eq "west" ? "MY" : "R0"}]
  verdict [expr {[$slice getOrient] eq $expected_orient}] slice_orientation \
    "[$slice getName] [$slice getOrient], $side column, expected $expected_orient"
  if {$side eq "west"} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
    set gap [um [expr {[$box xMin] - [$core xMin]}]]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
  }
  verdict [expr {$gap >= 0 && $gap < $grid}] slice_outer_edge \
    [format "%s %.3f um from the core's %s edge" [$slice getName] $gap $side]
}
foreach side {west east} {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [dict get $columns $side]]
  if {[llength $stack] != 2} {
    verdict 0 slice_columns "[llength $stack] slices in the $side column, expected 2"
    continue
  }
  lassign $stack south north
  set south_gap [um [expr {[[$south getBBox] yMin] - [$core yMin]}]]
  set north_gap [um [expr {[$core yMax] - [[$north getBBox] yMax]}]]
  set channel [um [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
  verdict [expr {$south_gap >= 0 && $south_gap < $grid}] south_edge \
    [format "%s %.3f um above the core's south edge (no band)" [$south getName] $south_gap]
  verdict [expr {$north_gap >= 0 && $north_gap < $grid}] north_edge \
    [format "%s %.3f um below the core's north edge" [$north getName] $north_gap]
  verdict [expr {$channel >= $channel_min && $channel <= $channel_max}] channel \
    [format "%s to %s %.3f um, %.0f to %.0f" [$south getName] [$north getName] $channel $channel_min $channel_max]
}
set spine_width [um [expr {$spine_right - $spine_left}]]
verdict [expr {$spine_width > 0 && $spine_width <= $spine_width_max}] spine_width \
  [format "%.3f um between the columns, at most %.2f" $spine_width $spine_width_max]

# Pin field: every signal port on the south edge under the spine, on M5 or
# M7, at least two tracks from its neighbour on the same layer
set misplaced {}
set ports 0
set by_layer {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$layer ni $pin_layers || [$box yMin] != [$die yMin] || $x < $spine_left || $x > $spine_right} {
        lappend misplaced [format "%s on %s at (%.3f, %.3f)" [$term getName] $layer [um $x] [um [$box yMin]]]
      } else {
        dict lappend by_layer $layer $x
      }
    }
  }
}
verdict [expr {$ports > 0}] ports "$ports signal ports"
verdict [expr {[llength $misplaced] == 0}] pin_side \
  "[llength $misplaced] ports off the south edge under the spine or off $pin_layers [lrange $misplaced 0 3]"
set crowded {}
foreach layer $pin_layers {
  if {![dict exists $by_layer $layer]} { continue }
  set pitch [[$tech findLayer $layer] getPitch]
  set xs [lsort -integer [dict get $by_layer $layer]]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set step [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
    if {$step < $pin_spacing_tracks * $pitch} {
      lappend crowded [format "%s at x %.3f" $layer [um [lindex $xs $i]]]
    }
  }
}
verdict [expr {[llength $crowded] == 0}] pin_spacing \
  "[llength $crowded] ports closer than $pin_spacing_tracks tracks to the next [lrange $crowded 0 3]"
set places 0.0
foreach layer $pin_layers {
  set pitch [um [[$tech findLayer $layer] getPitch]]
  set places [expr {$places + $spine_width / ($pin_spacing_tracks * $pitch)}]
}
puts [format "INFO pin_places: %d ports on %.0f places at %d tracks under the spine, %.0f%% used" \
  $ports $places $pin_spacing_tracks [expr {100.0 * $ports / $places}]]

# Link regions, one beside each slice
set regions [llength [$block getRegions]]
verdict [expr {$regions == $regions_expected}] link_regions "$regions regions, expected $regions_expected"

# Routing layers: no signal wire above M7, read from the DEF text
set channel [open $::env(TOP_DEF)]
set high 0
set section ""
while {[gets $channel line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS)\s} $line -> section]} {
    continue
  }
  if {[regexp {^END (NETS|SPECIALNETS)} $line]} {
    set section ""
  }
  if {$section eq "NETS" && [regexp {\m(M8|M9|Pad)\M} $line]} {
    incr high
  }
}
close $channel
verdict [expr {$high == 0}] routing_layers "$high signal wire lines above $top_signal_layer"

puts "check_top_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
