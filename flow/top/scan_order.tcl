# Scan order by clock branch, after the tree is built

# Every flop is stitched again in the order of the tree's leaf nets, so
# that neighbours on a chain almost always share a leaf and a hop between
# leaves joins two that lie side by side. The leaves are visited in a
# serpentine over the core, in bands of equal flop count, and the walk is
# cut into chains of equal length. Ports and output buffers stay as the
# first stitch left them.
proc scan_order {chains bands} {
  set block [ord::get_db_block]

  set leaves {}
  set falling {}
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^SDF([HL])x} [[$inst getMaster] getName] -> edge]} { continue }
    lassign [$inst getLocation] x y
    if {$edge eq "L"} {
      lappend falling [list $inst $x $y]
    } else {
      dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y]
    }
    incr count
  }

  set groups {}
  dict for {net flops} $leaves {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
      set sx [expr {$sx + [lindex $flop 1]}]
      set sy [expr {$sy + [lindex $flop 2]}]
    }
    set n [llength $flops]
    lappend groups [list $flops [expr {$sx / $n}] [expr {$sy / $n}] $n]
  }

  set groups [lsort -real -index 2 $groups]
  set order $falling
  set band_size [expr {double($count) / $bands}]
  set band {}
  set band_count 0
  set band_index 0
  foreach group [concat $groups [list {}]] {
    if {$group eq "" || $band_count >= $band_size} {
      set direction [expr {$band_index % 2 ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -real $direction -index 1 $band] {
        lappend order {*}[lsort -integer $direction -index 1 [lindex $entry 0]]
      }
      set band {}
      set band_count 0
      incr band_index
    }
    if {$group ne ""} {
      lappend band $group
      incr band_count [lindex $group 3]
    }
  }

  set enable [[$block findBTerm scan_en] getNet]
  set hops 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set buffer [$block findInst "scan_out_${chain}_buffer"]
    if {$input eq "NULL" || $buffer eq "NULL"} {
      error "scan_order: chain $chain has no port or output buffer"
    }
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set previous [$input getNet]
    set previous_leaf ""
    foreach flop [lrange $order $first $last] {
      set inst [lindex $flop 0]
      set pin [$inst findITerm SI]
      set old [$pin getNet]
      $pin disconnect
      $pin connect $previous
      if {$old ne "NULL" && $old ne $previous} { drop_unloaded $old }
      [$inst findITerm SE] connect $enable
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops }
      set previous_leaf $leaf
      set previous [scan_net $inst QN]
    }
    set pin [$buffer findITerm A]
    set old [$pin getNet]
    $buffer setDoNotTouch 0
    $pin disconnect
    $pin connect $previous
    $buffer setDoNotTouch 1
    if {$old ne "NULL" && $old ne $previous} { drop_unloaded $old }
  }
  puts "scan_order: $count flops on [dict size $leaves] leaf nets in $chains chains, $hops hops between leaves"
  return $hops
}

# Repair may have buffered the old chain. A buffer left without loads is
# removed, and so is its input net if nothing else reads it.
proc drop_unloaded {net} {
  if {[has_loads $net]} { return }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} { return }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    if {[llength $inputs] != 1} { return }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    drop_unloaded [lindex $inputs 0]
    return
  }
}
