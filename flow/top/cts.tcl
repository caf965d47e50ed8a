# Top clock tree: root gates at the slices, one tree over both levels, port registers at the mean

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/../common/scan_stitch.tcl
source [file dirname [info script]]/scan_order.tcl
load_stage 3_place
set_platform_dont_use

source [file dirname [info script]]/clock_balance.tcl
set block [ord::get_db_block]

# Root gates
# Each slice's root gate stands beside the slice's clk pin, and the
# register that makes its enable beside the gate. That register stays on
# the balanced tree, so its other loads in the link see no early clock and
# it can stay on its scan chain. The enable path then has the period less
# the insertion below the gate, which is enough for a wire of a few
# microns.
set root_gates {}
foreach slice [slice_instances] {
  set slice_pin [$slice findITerm clk]
  set gate ""
  foreach iterm [[$slice_pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_gate [$iterm getInst]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "clock: no clock gate drives [$slice getName]/clk"
  }
  lassign [center $slice_pin] pin_x pin_y
  set side [expr {$pin_x < $spine_center ? 1 : -1}]
  put $gate [expr {$pin_x + $side * 3.0}] $pin_y
  set enables [driver_registers [[$gate findITerm ENA] getNet] 2]
  set row 0
  foreach register $enables {
    put $register [expr {$pin_x + $side * 6.0}] [expr {$pin_y + 0.27 * $row}]
    incr row
  }
  dict set root_gates [$slice getName] [list $gate $enables]
}
detailed_placement
dict for {slice entry} $root_gates {
  foreach inst [concat [lindex $entry 0] [lindex $entry 1]] {
    $inst setPlacementStatus FIRM
  }
}

# Tree
# One tree from clk covers the spine's registers, the link registers, every
# gate and the four slice pins. The tree builder balances gated branches
# against the rest and counts the slices' insertion delay from their slow
# view, so the spine's registers meet the slices' latest registers.
set ::clock_tree_built 1
read_top_constraints
clock_tree_synthesis -buf_list $::platform_clock_buffers -root_buf BUFx12f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port registers
set registers [port_registers]
balance_port_registers $registers $results/reports/port_registers.txt

# The slice pins are matched after global route, on routed clock wires.
# Matched on the estimate here, they came out 25 ps apart once routed.

# Scan order
# The chains were stitched by location before the tree existed, so they
# cross between branches at every few flops. Stitched again along the
# leaves, a hop joins two flops on one leaf net almost everywhere.
scan_order 8 16
estimate_parasitics -placement

report_clock_balance $results/reports/clock_balance.txt

# Timing repair
read_top_constraints
estimate_parasitics -placement
report_worst_slack -min
report_tns -min
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/cts_hold_before.txt
source [file dirname [info script]]/port_buffers.tcl
keep_port_buffers cts
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_latency
report_checks -path_delay max -corner slow -group_path_count 5 > $results/reports/cts_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 > $results/reports/cts_hold_paths.txt
save_stage 4_cts
