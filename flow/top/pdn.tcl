# Top power grid: rails to M5 and M7, mesh on M8 and M9, slices joined from M7

source [file dirname [info script]]/load.tcl
load_stage 1_floorplan

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps on M5, M6 and M7 are 10.8 um apart for each rail, which leaves
# the spine about 90% of its M5 and M7 tracks for the links. M8 and M9
# carry only the mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5

# Cut pitches
# pdngen's default via arrays break the cut spacing of V6 and V8, so the
# M6 to M7 and M8 to M9 arrays are spread out.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Each slice brings its supplies out on M6 straps, which the core grid's
# M7 straps cross and join.
define_pdn_grid -name slices -macro -cells dcr_slice -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Bumps
# VDD and VSS bumps alternate along rows 50 um apart, each rail's bumps
# 50 um apart in the row, and the pattern shifts by one bump from row to
# row. The grid takes as many rows and columns as fit with at least 12.5 um
# (half a bump step) from the die's edges, and is centred on the die. Each
# bump sits on the nearest M9 strap of its rail and is given to the drop
# analysis as points along that strap under a 16 um pad.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set strap_x {}
foreach net_name {VDD VSS} {
  set xs {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} { continue }
      lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  dict set strap_x $net_name [lsort -real -unique $xs]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} { set best $value }
  }
  return $best
}

set row_pitch 50.0
set bump_step [expr {$row_pitch / 2.0}]
set edge_clearance [expr {$bump_step / 2.0}]
set rows [expr {int(floor(($die_height - 2 * $edge_clearance) / $row_pitch)) + 1}]
set columns [expr {int(floor(($die_width - 2 * $edge_clearance) / $bump_step)) + 1}]
set y0 [expr {($die_height - ($rows - 1) * $row_pitch) / 2.0}]
set x0 [expr {($die_width - ($columns - 1) * $bump_step) / 2.0}]
set sources [open $results/reports/power_sources.txt w]
set bump_report [open $results/reports/bumps.txt w]
set counts {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y0 + $row * $row_pitch}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + $column * $bump_step}]
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    dict incr counts $net_name
    set strap [nearest [dict get $strap_x $net_name] $x]
    foreach dy {-7.5 -2.5 2.5 7.5} {
      puts $sources [format "%s M9 %.3f %.3f" $net_name $strap [expr {$y + $dy}]]
    }
  }
}
close $sources
puts $bump_report [format "die %.3f x %.3f um" $die_width $die_height]
puts $bump_report [format "rows %d, %.1f um apart, first at y %.3f um" $rows $row_pitch $y0]
puts $bump_report [format "columns %d, %.1f um apart, first at x %.3f um (before snapping to a strap)" \
  $columns $bump_step $x0]
puts $bump_report [format "bumps %d: VDD %d, VSS %d" [expr {$rows * $columns}] \
  [dict get $counts VDD] [dict get $counts VSS]]
close $bump_report

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -dont_require_terminals \
    -error_file $results/reports/grid_$net_name.rpt
}
save_stage 2_pdn
