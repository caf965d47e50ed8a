# Slice floorplan: outline, rows, macros, pins, taps and power grid

source [file dirname [info script]]/load.tcl

read_platform_lef
read_platform_liberty $corners
read_verilog $::env(SLICE_NETLIST)
link_design dcr_slice
read_constraints 0
set_platform_rc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# Scan, clock tree and repair add about 30% to the synthesized cell area, and
# the core is sized so that cells, taps and macros then fill 63% of it.
set growth 1.30
set utilization 0.63
set aspect 1.3
set site_width 0.054
set row_height 0.270
set margin_x 1.080
set margin_y 2.160
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
if {[info exists ::env(SLICE_OUTLINE)]} {
  lassign $::env(SLICE_OUTLINE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
} else {
  set core_width [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
  set core_height [snap_up [expr {$aspect * $core_width}] $row_height]
}

# The macro column sets a floor on the height: 2 um halos and an 8 um band
# of rows above the column.
set halo 2.0
set staging_height 46.8
set color_height 42.0
set column_height [expr {2 * $staging_height + $color_height + 4 * $halo + 2 * 2.16}]
if {$core_height < $column_height + 8.0} {
  puts "floorplan: core height [format %.1f $core_height] um cannot hold the macro column, raised"
  set core_height [snap_up [expr {$column_height + 8.0}] $row_height]
  set core_width [snap_up [expr {$core_area / $core_height}] $site_width]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $platform_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Macros
# SRAM pins sit on M4 tracks when the origin is a multiple of 2.16 um in y,
# which is also a whole number of rows.
set macro_grid_y 2.16
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
proc place_macro_at {inst x y} {
  $inst setOrient R0
  $inst setOrigin [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s (%s) at %.3f %.3f R0" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set staging [macros_of fakeram7_64x256]
set color [macros_of fakeram_256x64]
set depth [macros_of fakeram7_256x32]

# Column against the east edge, pins facing west
set y [snap_up $core_y0 $macro_grid_y]
foreach inst [concat $staging $color] {
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {$core_x0 + [snap_down [expr {$core_x1 - $width - $core_x0}] $site_width]}]
  place_macro_at $inst $x $y
  set y [snap_up [expr {$y + $height + 2 * $halo}] $macro_grid_y]
}

# Depth metadata beside the link input, 20 um of rows on its pin side
set depth_clearance 20.0
set x [expr {$core_x0 + [snap_up $depth_clearance $site_width]}]
foreach inst $depth {
  place_macro_at $inst $x [snap_up $core_y0 $macro_grid_y]
}

# Channel in front of the column
# A soft blockage keeps the placer's logic out of the strip before the pins,
# so the hold buffers of the SRAM inputs, placed later by the legalizer, can
# stand next to them. Taps and end caps in the strip stay legal.
set channel 6.0
foreach inst [concat $staging $color] {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - [dbu [expr {$halo + $channel}]]}] [$box yMin] \
    [expr {[$box xMin] - [dbu $halo]}] [$box yMax]]
  $blockage setSoft
}

# Pins on the spine edge
# Each slot of 0.384 um holds one M6 and one M4 pin, both on their tracks,
# so a group of n pins takes n/2 slots. Groups run south and north from clk.
set slot 0.384
set group_gap 2.0
proc port_bits {pattern} {
  set names {}
  foreach term [$::block getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return [lsort -dictionary $names]
}
proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[port_bits $pattern]
  }
  return $names
}
proc place_group {names edge direction} {
  set span [expr {([llength $names] + 1) / 2 * $::slot}]
  if {$direction < 0} {
    set edge [expr {$edge - $span}]
  }
  set base [expr {0.016 + [snap_up [expr {$edge - 0.016}] 0.192]}]
  set k 0
  foreach name $names {
    set y [expr {$base + ($k / 2) * $::slot}]
    if {$k % 2 == 0} {
      place_pin -pin_name $name -layer M6 -location [list 0.1 $y] -pin_size {0.2 0.032} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list 0.1 [expr {$y + 0.092}]] -pin_size {0.2 0.024} -force_to_die_boundary
    }
    incr k
  }
  list $base [expr {$base + $span}]
}

set middle [expr {$die_height / 2.0}]
place_pin -pin_name clk -layer M6 -location [list 0.1 [expr {0.016 + [snap_down $middle 0.064]}]] \
  -pin_size {0.2 0.032} -force_to_die_boundary

set south {
  {rst_n}
  {rsp_valid rsp_error}
  {req_valid req_addr* req_len* req_credit}
  {in_valid in_kind* in_last in_credit in_data*}
  {scan_en scan_in*}
}
set y [expr {$middle - $group_gap}]
foreach patterns $south {
  set y [expr {[lindex [place_group [group_ports $patterns] $y -1] 0] - $group_gap}]
}

set north {
  {out_valid out_first out_last out_credit out_len* out_addr* out_strb* out_data*}
  {st_busy st_done st_done_seq st_error}
  {scan_out*}
}
set y [expr {$middle + $group_gap}]
foreach patterns $north {
  set y [expr {[lindex [place_group [group_ports $patterns] $y 1] 1] + $group_gap}]
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [[$term getNet] getSigType] eq "SIGNAL"} {
    puts "floorplan: port [$term getName] was left out of the pin groups"
    exit 1
  }
}

# Taps
# Rows are cut 2 um around each macro, the same halo the placer keeps.
tapcell -distance 25 -tapcell_master $platform_tap -endcap_master $platform_tap \
  -halo_width_x $halo -halo_width_y $halo

# Power grid
# M5 and M6 straps at a 5.4 um pitch keep the static drop well inside the
# slice's 1% share (6.3 mV). The M6 straps are the supply pins that the top
# joins from M7.
set strap_pitch 5.4
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells $platform_macros -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

save_stage 1_floorplan
write_def $results/1_floorplan.def
