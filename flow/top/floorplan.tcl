# Top floorplan: die, slices, pin field, link regions, taps and scan flops

source [file dirname [info script]]/load.tcl

read_verilog $::env(TOP_NETLIST)
link_design dcr_top
read_top_constraints
set_platform_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the slice abstract
set slice_master [[ord::get_db] findMaster dcr_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# The edge is a whole number of sites and rows, so that the core does not
# move when snapped, and the core height a whole number of rows. The
# slices stand on the south edge of the core and every pin sits under the
# spine, so there is no band below them. TOP_BAND_HEIGHT (um) draws the
# earlier outline with a band across the south edge (44 um up to release
# 1.0.1), for the floorplan check's bad case only.
set edge 2.7
set spine_width 125.0
set band_height [expr {[info exists ::env(TOP_BAND_HEIGHT)] ? $::env(TOP_BAND_HEIGHT) : 0.0}]
set channel 5.0
proc on_grid {value pitch} { return [expr {round($value / $pitch) * $pitch}] }
proc up_to_grid {value pitch} { return [expr {ceil($value / $pitch - 1e-6) * $pitch}] }

set die_width [expr {2 * $edge + [up_to_grid [expr {2 * $slice_width + $spine_width}] 0.054]}]
set die_height [expr {2 * $edge + [up_to_grid [expr {$band_height + 2 * $slice_height + $channel}] 0.27]}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$die_width - $edge}] [expr {$die_height - $edge}]] \
  -site $::platform_site
source $::platform_dir/openRoad/make_tracks.tcl

# Slices
# West slices are mirrored so that every pin edge faces the spine. Rows
# of the slices' own tracks repeat every 0.192 um (M4 and M6), so their
# lower edges go on that grid, the south ones at the first grid line
# inside the core. The north slices stand flush with the top of the core
# and the channel takes what rounding leaves.
set core_top [expr {$die_height - $edge}]
set south_y [up_to_grid [expr {$edge + $band_height}] 0.192]
set north_y [expr {floor(($core_top - $slice_height) / 0.192) * 0.192}]
set channel [expr {$north_y - $south_y - $slice_height}]
if {$channel > 10.0 || $channel < 2.0} {
  error "floorplan: channel of $channel um between stacked slices"
}
set west_x $edge
set east_x [expr {$die_width - $edge - $slice_width}]
set spine_left [expr {$west_x + $slice_width}]
set spine_right $east_x
set spine_center [expr {$die_width / 2.0}]

place_macro -macro_name u_slice_sw -location [list $west_x $south_y] -orientation MY
place_macro -macro_name u_slice_nw -location [list $west_x $north_y] -orientation MY
place_macro -macro_name u_slice_se -location [list $east_x $south_y] -orientation R0
place_macro -macro_name u_slice_ne -location [list $east_x $north_y] -orientation R0
foreach slice [slice_instances] {
  $slice setPlacementStatus FIRM
}

# Pin field
# Every top-level pin is on the south edge under the spine, the only part
# of that edge whose wires can reach the spine. Manager port 0 serves the
# west slices and goes west of the centre, port 1 east of it, and the
# narrow ports, scan, resets and clk in between. Each stretch is as wide as
# its share of the pins, so that every stretch uses the same share of its
# places.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set west_pins [ports_matching {m0_axi_*}]
set east_pins [ports_matching {m1_axi_*}]
set middle_pins [ports_matching {bar_* s_axil_* scan_* slice_scan_* rst_n cfg_rst_n cfg_clk_phase clk}]
set all_pins [expr {[llength $west_pins] + [llength $east_pins] + [llength $middle_pins]}]
set middle_half [expr {$spine_width * [llength $middle_pins] / $all_pins / 2.0}]
set middle_left [expr {$spine_center - $middle_half}]
set middle_right [expr {$spine_center + $middle_half}]
set_io_pin_constraint -pin_names $west_pins -region bottom:$spine_left-$middle_left
set_io_pin_constraint -pin_names $east_pins -region bottom:$middle_right-$spine_right
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $middle_pins clk] \
  -region bottom:$middle_left-$middle_right
set_io_pin_constraint -pin_names clk \
  -region bottom:[expr {$spine_center - 1.0}]-[expr {$spine_center + 1.0}]
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*

# Taps
# The halo removes the rows in the channel between stacked slices and along
# their outer edges, which would be too short for taps.
tapcell -distance 25 \
  -tapcell_master $::platform_tap \
  -endcap_master $::platform_tap \
  -halo_width_x 2.0 \
  -halo_width_y [expr {$channel / 2.0 + 0.3}]

# Scan flops
source [file dirname [info script]]/../common/scan_swap.tcl
scan_swap

# Link regions
# The registers on each slice's pins are held in a narrow strip of the
# spine against that slice's pin field, so that the wires into every slice
# are equally short and one port budget serves all four. A strip a few
# registers wide keeps them at their pins; a wider one let the placer pull
# them towards the middle of the spine.
proc clock_root {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name] && [[$inst findITerm GCLK] getNet] ni $::slice_clock_nets} {
      return [clock_root [[$inst findITerm CLK] getNet]]
    }
  }
  return $net
}

set slice_clock_nets {}
foreach slice [slice_instances] {
  lappend slice_clock_nets [[$slice findITerm clk] getNet]
}

set region_width 8.0
set region_gap 1.0
set link_report [open $results/reports/link_regions.txt w]
foreach slice [slice_instances] {
  set registers {}
  set pin_low 1e9
  set pin_high -1e9
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set box [$iterm getBBox]
    set pin_low [expr {min($pin_low, [um [$box yMin]])}]
    set pin_high [expr {max($pin_high, [um [$box yMax]])}]
    if {[$iterm isInputSignal]} {
      lappend registers {*}[driver_registers $net 2]
    } else {
      lappend registers {*}[load_registers $net 2]
    }
  }
  # Only registers on the slice's own gated clock, directly or behind the
  # clock gates that synthesis added, belong to its link.
  set clock_net [[$slice findITerm clk] getNet]
  set link_registers {}
  foreach register [lsort -unique $registers] {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_root [$clock_pin getNet]] eq $clock_net} {
      lappend link_registers $register
    }
  }
  set registers $link_registers

  set box [$slice getBBox]
  if {[um [$box xMax]] < $spine_center} {
    set x0 [expr {[um [$box xMax]] + $region_gap}]
    set x1 [expr {$x0 + $region_width}]
  } else {
    set x1 [expr {[um [$box xMin]] - $region_gap}]
    set x0 [expr {$x1 - $region_width}]
  }
  set y0 [expr {max($pin_low - 5.0, [um [$box yMin]])}]
  set y1 [expr {min($pin_high + 5.0, [um [$box yMax]])}]

  set name link_[$slice getName]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach register $registers {
    $group addInst $register
  }
  puts $link_report [format "%-12s %5d registers  x %.1f-%.1f  y %.1f-%.1f" \
    [$slice getName] [llength $registers] $x0 $x1 $y0 $y1]
}
close $link_report

report_design_area
save_stage 1_floorplan
