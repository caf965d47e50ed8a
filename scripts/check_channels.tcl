# Slice placement at the top: channels between stacked slices, orientations
# TOP_DB names a database, or TOP_DEF a DEF read with the platform LEFs
# and SLICE_LEF. Prints one figure a line and ends with PASS or FAIL.

set max_channel 10.0
set slices {
  west u_slice_sw u_slice_nw MY
  east u_slice_se u_slice_ne R0
}

set failed 0
proc flunk {message} {
  puts "error $message"
  set ::failed 1
}

proc finish {} {
  if {$::failed} {
    puts FAIL
    exit 1
  }
  puts PASS
  exit 0
}

if {[catch {
  if {[info exists ::env(TOP_DB)] && $::env(TOP_DB) ne ""} {
    read_db $::env(TOP_DB)
    puts "database $::env(TOP_DB)"
  } else {
    source [file dirname [info script]]/../flow/common/platform.tcl
    read_platform_lef
    read_lef $::env(SLICE_LEF)
    read_def $::env(TOP_DEF)
    puts "def $::env(TOP_DEF)"
  }
} message]} {
  flunk "cannot read the layout: $message"
  finish
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  flunk "no block in the layout"
  finish
}
set dbu [$block getDbUnitsPerMicron]

foreach {side south_name north_name orient} $slices {
  set boxes {}
  foreach name [list $south_name $north_name] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      flunk "no instance $name"
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      flunk "$name is not a block"
    }
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} {
      flunk "$name is not placed"
    }
    set placed [$inst getOrient]
    puts "orient.$name $placed"
    if {$placed ne $orient} {
      flunk "$name placed $placed, not $orient"
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[dict size $boxes] != 2} {
    continue
  }

  lassign [dict get $boxes $south_name] south_x0 south_y0 south_x1 south_y1
  lassign [dict get $boxes $north_name] north_x0 north_y0 north_x1 north_y1
  set channel [expr {double($north_y0 - $south_y1) / $dbu}]
  set offset [expr {double($north_x0 - $south_x0) / $dbu}]
  puts [format "channel_%s_um %.3f" $side $channel]
  puts [format "offset_%s_um %.3f" $side $offset]
  if {$channel < 0.0} {
    flunk "$north_name does not stand above $south_name"
  } elseif {$channel > $max_channel} {
    flunk [format "channel on the %s side %.3f um, above %.1f um" $side $channel $max_channel]
  }
  if {$north_x0 >= $south_x1 || $south_x0 >= $north_x1} {
    flunk "$north_name and $south_name are not stacked"
  }
}

finish
