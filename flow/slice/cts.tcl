# Clock tree, then timing and hold repair against the built tree

source [file dirname [info script]]/load.tcl

load_stage 5_resize.odb 0

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs an early tree of their own. They are
# taken off the clock before the tree is built, and each then joins the leaf
# net of the nearest register that shared its clock net, so it is clocked
# with the flops around it.
proc is_register {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set peers {}
  foreach iterm [$net getITerms] {
    if {[is_register [$iterm getInst]]} {
      lappend peers [$iterm getInst]
    }
  }
  lappend sram_clocks [list $pin $net $peers]
  $pin disconnect
}

set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
# Sign-off holds clock pins to 60 ps of slew at the typical corner, and
# the registers at ports to 5% of the period (35 ps) around their mean
# arrival. The aims below are taken at the slow corner, so both keep a margin.
clock_tree_synthesis -buf_list $platform_clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -max_sink_slew 50 -max_skew 30 {*}$cts_args

proc nearest {pin insts} {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  return $best
}

# An SRAM clock pin loads 25 fF, as much as some forty flops. Hung on a
# leaf net as it is, it slows that net's edge past the slew limit for every
# flop on it. Each SRAM therefore gets a buffer of its own, a twin of the
# leaf net's driver fed from the same net, so that it is clocked with the
# flops of that leaf and loads no flop's net.
proc sram_clock_buffer {pin leaf index} {
  set block [ord::get_db_block]
  set driver [$leaf getFirstOutput]
  set master [odb::dbDatabase_findMaster [ord::get_db] BUFx4_ASAP7_75t_L]
  set source $leaf
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set master [[$driver getInst] getMaster]
    set source [[[$driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

set index 0
foreach entry $sram_clocks {
  lassign $entry pin net peers
  if {[llength $peers]} {
    set leaf [[[nearest $pin $peers] findITerm CLK] getNet]
    set net [sram_clock_buffer $pin $leaf $index]
    incr index
  }
  $pin connect $net
  puts "cts: [[$pin getInst] getName]/clk on [$net getName]"
}
global_connect

# Repair against the tree
read_constraints 1
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Flat timing reads hold inside a block a few ps worse than the block alone,
# and extraction after routing takes a few more.
set hold_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
save_stage 6_cts
