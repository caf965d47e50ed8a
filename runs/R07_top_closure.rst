R07: top closure
================

R05 left the routed top at -95.4 ps with 135 ps of skew across both levels.
Two causes were fixed, one in the RTL and one in the clock structure.

Ready inputs fed deep logic. ``bar_done_ready`` reached the 32-bit
completion counters and ``m0_axi_wready`` reached the write order queue and
the enables of clock gates, whose clock pins are about 200 ps early. The
spine now sends AR, AW and W through two-entry output registers that fill
whenever they have room, so every ready input only pops a register, and the
counters count from a registered handshake one cycle later.

The port registers were clocked about 75 ps before the mean register arrival
that the port budgets count from, and the buffers that level the south slice
clock pins with the north ones were sized on estimated wires. After the tree,
a buffer now goes in front of the clock pin of any port register more than
10 ps early; the slice pins are matched after the first global route and
trimmed by threshold swap after detailed routing.

============  ================  =============  ============  =================
stage         setup WNS / TNS   hold WNS (FF)  hold buffers  note
============  ================  =============  ============  =================
placement     -52.9 / -0.39 ns  ideal          0             72% utilization
tree          -13.2 / -0.11     +4.5           6,175
global route  -1.06 / -0.002    +2.0           +2,791        6 edges over by 1
routed        +0.46 / 0         +6.28          8,560 total   0 violations
============  ================  =============  ============  =================

The slice clock pins read 283.5 to 288.6 ps after routing, and register clock
arrivals across both levels 529.8 to 644.0 ps, a skew of 114.2 ps. The worst
setup paths start at ``bar_cmd_valid``; the worst hold is a scan hop into the
south-west link at +6.3 ps.

Left open: ``m0_axi_rvalid`` and ``m1_axi_rvalid`` still reach the nine
clock gates of each port's read-data register through the port buffer. A
change that loaded that register every cycle made the top bench fail with
tile writes on port 1 shifted by two beats, while the same RTL passed when
built with assertions on; we suspect an ordering race in simulation between
registers on ``clk`` and the link stages on the gated slice clocks, and have
not proved it. Several port registers sit up to 48 ps after the mean arrival,
which the sign-off port skew check (30 ps on ASAP7) may reject. Not run here:
sign-off, flat timing, GDS merge, drop.
