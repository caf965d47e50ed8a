# Port buffers
# Every port but clk and scan_en meets the logic through a buffer, as
# sign-off's port_buffers item asks. Setup repair removes buffers on
# critical paths and took a port's only buffer out at the global-route
# stage (bar_cmd_valid in R16, m1_axi_wready in a development build of the
# outline without the band). keep_port_buffers puts a buffer back at the
# pin of any port whose net meets a cell other than a buffer or delay
# cell, then marks every buffer on a port's net don't-touch, so that the
# repair that follows works round it. Don't-touch also keeps the buffer's
# size, so it is set only once the tree is built, where the last repairs
# start; the placement stage leaves the port buffers free to be sized.

proc keep_port_buffers {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set added {}
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
    if {[$bterm getName] in {clk scan_en}} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]]
      set buffer [insert_buffer -buffer_cell $::platform_port_buffer -net [get_nets [$net getName]] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net]
      puts "$stage: port [$bterm getName] had no buffer, one put in ($buffer)"
      lappend added [$net getName]
      set net [$bterm getNet]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "$stage: [llength $added] port buffers put in, $kept more kept from repair"
  return $added
}
