R05: top on the routed slice views
==================================

The top was redrawn around the routed slice's LEF (155.7 by 204.1 um) and
timed with its slow and fast views. The die grew to 441.8 by 462.8 um.

The stand-in run (R02) had built a tree for each of about 3,500 synthesis
clock gates. Their arrivals spread from 534 to 633 ps, and the scan chains
joined neighbouring flops across those groups, so hold repair placed 16,358
buffers and still left -152 ps. We replaced that with one tree from ``clk``
that counts the slices' insertion from their slow view, re-stitched the spine
chains along the tree's leaves, and narrowed the link strips to 8 um beside
each slice's pins.

================  ====================  =========  ============  ==============
stage             setup WNS / TNS       hold       hold buffers  other
================  ====================  =========  ============  ==============
placement         -81.7 ps / -0.58 ns                            ideal clocks
clock tree        -145.7 / -13.8        +4.5 ps    6,169
global route      -116.4 / -10.3        +7.7       9,963         overflow 1
routed            -95.4 / -8.58         +7.6       9,963         0 violations
================  ====================  =========  ============  ==============

Where the spine leaves the south band, global route uses 41.6% of M5 and
36.3% of M7, so the 125 um spine stands.

Two things fail. The worst paths start at ready inputs: ``bar_done_ready``
(390 ps outside) into the completion counters, and ``m0_axi_wready``
(320 ps) into clock-gate enables and the write order queue. The port
registers are clocked about 75 ps before the mean register arrival that the
budgets count from, which takes that time off every input path. And the
skew across both levels is 135 ps after routing, over the 120 ps limit,
because the buffers that bring the south slice pins level with the north
ones were sized on estimated wires and leave the south pins 25 ps late.

The earlier stand-in run also reported routed slack without wire delay,
because extraction did not feed timing; that is mended in the route stage
and the layout gate. Not run on this layout: GDS merge, drop, flat timing,
sign-off.
