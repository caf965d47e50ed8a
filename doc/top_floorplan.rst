Top-level floorplan
===================

``dcr_top`` is four copies of the hardened slice in two columns, with the
spine between them. The west slices (``u_slice_sw``, ``u_slice_nw``) are
mirrored (MY) and the east slices (``u_slice_se``, ``u_slice_ne``) stand in
R0, so that every slice's pin edge faces the spine. The south slices stand
on the south edge of the core and the north slices directly over them.
Every top-level pin is on the south edge under the spine. The scripts are
in ``flow/top/`` and the make rules in ``flow/top.mk``. Every size below is
computed by ``flow/top/floorplan.tcl`` from the slice's LEF, so the die
follows the real slice outline.

Up to release 1.0.1 a band 44 um tall ran across the south edge under the
slices for the pin field and the port logic. The placer left its parts
under the slices empty, about 13,900 um2 or 6.8% of the die (Design
review, C7), so release 1.1 takes it off (Design review, A3).

.. image:: pictures/top_floorplan.png
   :width: 60%

Outline
-------

============================  ================  ======================================
item                          size (um)         reason
============================  ================  ======================================
slice                         155.682 x 204.12  routed slice's LEF
spine                         125               worst cut and the pin field, see below
edge (die to core)            2.7               whole number of sites and rows
channel between slices        4.776             spacing of the abstracts, see below
die                           441.774 x 418.77  185,002 um2 (release 1.0.1: 204,444)
============================  ================  ======================================

The die width is two slices, the spine and two edges, rounded up to the site
width of 0.054 um (2 x 155.682 + 125 = 436.364, which rounds to 436.374). The
height is two slices, the channel and two edges, rounded up to the row
height of 0.27 um (2 x 204.12 + 5 = 413.24, which rounds to 413.37). The
slices' lower edges sit on a 0.192 um grid (the common pitch of M4 and M6):
the south slices at the first grid line inside the core (y = 2.88 um) and
the north ones as high as the core allows (y = 211.776 um), so the channel
takes what that rounding leaves. The floorplan stops with an error if the
channel falls outside 2 to 10 um.

``make top-check`` holds a placed or routed top to this outline: the die
at most 186,000 um2, the spine at most 125 um, the slices against the
core's edges in their orientations, the channel, every port under the
spine on M5 or M7 at two tracks or more, the four link regions and no
signal wire above M7. It fails on the outline of release 1.0.1 (a case in
``tests/cases``).

Spine width
~~~~~~~~~~~

The spine is busiest where the south slices' pin fields begin, because every
link crosses that line: the north slices' links run past the south slices, and
the south slices' links run down from their pin fields. The routed slice is
larger than planned, but its port list is not, so the width stays. A slice
has 684 ports, so 4 x 684 = 2,736 signals cross the cut. They run north and south,
on the vertical layers M5 (0.048 um pitch, 20.8 tracks a micron) and M7
(0.064 um pitch, 15.6 tracks a micron), 36.5 tracks a micron together. At
60% use of those tracks a micron carries 21.9 signals, so the cut needs
2,736 / 21.9 = 125 um. The other 40% is left for the supply straps (M5 at
about 4% and M7 at about 13% of their tracks), for the local wiring of the
link stages and for detours.

Global route confirms the width. The flow counts the route guides on M5 and
M7 that cross four horizontal lines through the spine and writes
``reports/spine_cut.txt``: the south slices' lower edge, where the pin field
enters the spine, 20 um above it, the south slices' clock pins and the
channel between stacked slices. In run R19 the guides used:

============================  =====  =====
cut                           M5     M7
============================  =====  =====
pin field (y = 3.4 um)        21.8%  29.6%
20 um above it                39.6%  36.3%
south slices' clock pins      35.2%  33.1%
channel between slices        46.0%  39.9%
============================  =====  =====

The router also carries north-south wires on M3, which the estimate leaves
out. A spine narrower than 125 um would not hold the pin field (below), so
the width stays although every cut is under 60%.

Channel between stacked slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No slice has a pin on its north or south edge, and the top routes nothing
through the channel below M7. The channel only separates the two abstracts'
edge shapes, so it is kept small (4.78 um, under the 10 um limit). The tap
halo removes every row in it, since rows that short would get no tap cell.

Pin field
~~~~~~~~~

The top has 1,752 pins. They sit on the south edge under the spine, the
only part of that edge whose wires reach the spine without crossing a
slice, on M5 and M7 with at least two tracks between pins, 0.096 um on M5
and 0.128 um on M7. That is 18.2 pins a micron, so 96 um would hold them
all, and the 125 um spine has 2,279 places, 77% of them used (release
1.0.1: a 280 um field under the band, 32% to 45% used). A spine narrower
than 125 um would leave too few places once the straps take theirs. Each
interface has a stretch as wide as its share of the pins, in the order of
the data flow:

============================  =====  ===============  =====================
interface                     pins   stretch (um)     share of its places
============================  =====  ===============  =====================
``m0_axi_*`` (west slices)    698    49.8, west       77%
barrier, register, scan,      356    25.4, centre     77%
clock and reset ports
``m1_axi_*`` (east slices)    698    49.8, east       77%
============================  =====  ===============  =====================

``clk`` sits at the centre. The pins escape north into the south end of
the spine, where the port logic stands and the north slices' links arrive.
Global route judges that escape by the two lowest cuts above, by its
congestion report and by the picture: in run R19 the second global route
ends with 2 gcell edges one track over their adjusted capacity, both with
free tracks, and its tightest area, 2 um across at (170, 154) um beside the
west link strips, at 101% of what detailed routing can fill, none of it
within 150 um of the south edge. The detailed
router then finished with no violation. The fallback, a band only as tall
as the pin escape needs, was not needed.

Link regions
------------

The registers on each slice's pins (those that drive a slice input, and
those that capture a slice output, through at most two gates, on that
slice's gated clock) are fenced into a strip of the spine beside that
slice's pin field. The wires into every slice are then equally short, so
one port budget serves all four. The strips are fences, so the rest of the
spine's logic stays out of the slices' pin escapes.

Each strip is 8 um wide, 1 um from the slice's edge, and runs 5 um past the
pin field at both ends (157 um). It holds 648 registers, about 20% of its
area. The first runs used strips 30 um wide, and the placer pulled the
registers to the strips' inner edges, where the east strips met the
crowded middle of the spine. Global route then had 111 congested spots.
With the narrow strips it has one.

Power grid
----------

=========  =================  =================  ==================================
layer      width (um)         pitch a rail (um)  role
=========  =================  =================  ==================================
M1, M2     0.018              0.54               rails along the rows
M5         0.12               10.8               spine, over the rails
M6         0.288              10.8               spine, joins M5 to M7
M7         0.544              10.8               whole die, joins the slices' M6 pins
M8         1.6                10.0               mesh
M9         1.6                10.0               mesh, fed by the bumps
=========  =================  =================  ==================================

The slices bring their supplies out on M6 straps, which the top's M7 straps
cross and join through a macro grid. The M6 to M7 vias are spread to a cut
pitch of 0.078 um and the M8 to M9 vias to 0.114 um, because pdngen's
default arrays break the cut spacing of V6 and of V8 on ASAP7. The platform
gives M8 and M9 no resistance, so every stage sets theirs (8.4e-3 and
8.9e-3) before any drop analysis.

Bumps
~~~~~

Bumps stand in rows 50 um apart. Along a row VDD and VSS alternate every
25 um, so each rail's bumps are 50 um apart, and the pattern shifts by one
bump from row to row. The grid stage takes as many rows and columns as fit
with at least 12.5 um between a bump's centre and the die's edge, and
centres them on the die:

=====================  ==============================  ==========================
item                   release 1.1 (441.8 x 418.8 um)  release 1.0.1 (441.8 x 462.8)
=====================  ==============================  ==========================
rows                   8, first at y = 34.385 um       9, first at y = 25 um
columns                17, first at x = 20.887 um      17, first at x = 12.5 um
bumps                  136: 68 VDD, 68 VSS             153: 77 VDD, 76 VSS
die area a bump        1,360 um2                       1,336 um2
=====================  ==============================  ==========================

The pitch stays at 50 um, so the shorter die loses a row, and each bump
serves nearly the same area as before. Each bump lands on the nearest M9
strap of its rail, and the drop analysis is fed at four points along that
strap under a 16 um pad. The grid stage writes the bumps to
``reports/bumps.txt`` and the points to ``reports/power_sources.txt``;
``make top-sources`` turns them into the sign-off configuration's
``power.sources`` (``signoff/dcr_top.sources.toml``), and ``make
check-sources`` fails when that file differs from the grid stage's list.

Drop share
~~~~~~~~~~

The static drop limit of 3% a rail is split between the levels, because
their drops add: 2% for the top (14 mV at the typical 0.7 V) and 1% inside a
slice. The top's share covers the bumps, M9 down to M7 and the vias into the
slices' M6 pins. A rough figure for the mesh: a bump serves 50 x 50 um, at
about 1.7 W/mm2 (an estimate until the slices' power is known) that is
6 mA at 0.7 V. M9 at 0.4 ohm a square, with 1.6 um straps every 10 um, is a
sheet of 2.5 ohm a square for one rail, and the drop from a 16 um pad to the
edge of its cell is about I R ln(a / 2r) / 2 pi = 2.7 mV (0.4%). M8 halves
that, and M7 and the vias add their share. With the workload's power, the
top's own nodes read 1.67% (VDD) and 1.55% (VSS), and from a bump to a
slice's pins plus the slice's own drop at most 1.47% and 1.56% (R19,
``make check-ir``). On the taller die of R14, with 9 rows, the top's own
nodes read 1.74% and 1.56%: the same power on a smaller die at the same
bump pitch puts more current through each bump, and the worst node, a
clock buffer in the spine at (171.5, 161.2) um, lies between two rows.

Clock
-----

One tree, built by the tree builder from ``clk``, reaches the spine's
registers, the link registers, every clock gate and the four slice clock
pins. The builder balances the branches behind gates against the rest of
the tree, and it counts each slice's insertion delay from the slice's slow
view, so the spine's registers are placed in time with the slices' latest
registers. An earlier structure with a hand-built trunk and a separate tree
below each of about 3,500 gates left the gated branches unbalanced, 534 to
633 ps, and hold repair then added 16,358 buffers.

Each slice's root gate stands 3 um from the slice's clock pin, and the
register that makes its enable stands 3 um further on. That register
(``gate_enable_q``) drives the gate alone. Its twin ``enable_q`` tells the
link that the gate is open, and its net runs the length of the link strip.
When the gate shared it, the buffers on that net took about 170 ps of the
short window that a root gate's enable has (period less the insertion below the
gate), and the enable missed by 49 ps at global route. The gate's register
stays on the balanced tree like the other spine registers, so it stays on
its scan chain.

The procedures below are in ``flow/top/clock_balance.tcl``.

Port registers
~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so a
register that captures an input or launches an output should be clocked
near that mean. Right after the tree the flow collects every register that
a functional port reaches through logic (forward from the inputs, backward
from the outputs) and compares its late arrival at SS with the mean of all
registers. The port registers of a leaf net that are more than 10 ps early
get BUFx4 delay buffers, each driving at most twelve of them, one round at
a time with a new measurement. Late registers are left as they are. The
result goes to ``reports/port_registers.txt``. In run R11:

============================  =================================
item                          value
============================  =================================
port registers                2,758
delay buffers                 3, in 2 rounds
offset after the tree         -9.6 to +19.2 ps
============================  =================================

An earlier rule put one BUFx2 in front of every early register of a leaf
net. On the routed top of R09 one of them drove 29 registers of
``u_port0.r_data_q``, whose clock pins then saw 76 ps of slew at the
typical corner, against the sign-off limit of 60 ps, and arrived 42 ps
after the mean, against the port skew limit of 35 ps.

Note that the SDC's reference pin is timed late for the launch and the
capture register early, so a port path loses about 10% of the clock
latency to the derates (about 55 ps at SS) even when its register sits
exactly at the mean, and its hold check at FF loses the same share. Most
of the remaining hold buffers on port inputs pay for that.

Slice pins
~~~~~~~~~~

The clock pin is at the south edge, so the tree reaches the north root
gates 20 to 30 ps after the south ones at global route. Delay buffers
(BUFx2) between a root gate and its slice pin make up the difference. They are placed after
the first global route, on the global route's parasitics, because matched
on the placement estimate the south pins came out 25 ps late once routed.
Each pin aims at the latest top register less the slice's largest
insertion (355.4 ps), and never below the latest pin. A pin takes or
loses one buffer a round while it is off its aim by more than half a
buffer. The aim may fall between rounds but never rises above the first
one, so a pin that overshoots does not drag the others after it. The link
registers behind the gate keep the latency that the tree gave them.

After detailed routing, on the extracted wires, each delay buffer can still
change its threshold voltage (SL, L or R), which keeps its footprint and
wires. The flow changes one buffer at a time, the latest pin's to a faster
one or else the earliest pin's to a slower one, for as long as the spread
between the pins falls. In the closure run that took three of the four
south buffers to SL and the pins from 12.4 to 5.1 ps apart.

Balance over both levels
~~~~~~~~~~~~~~~~~~~~~~~~

The slice's registers see its pin's arrival plus its own insertion delay,
which its slow view gives as 261.1 to 317.8 ps (``min_clock_tree_path`` and
``max_clock_tree_path``, gates included). The spread over both levels is
therefore at least 57 ps, and the pins and the spine's registers share the
rest of the 120 ps. The flow writes ``reports/clock_balance.txt`` after the
tree, ``clock_balance_global_route.txt`` after global route and
``clock_balance_routed.txt`` after detailed route. In run R11, at SS:

================================  =================  ===================
point                             global route (ps)  routed (ps)
================================  =================  ===================
root gate clock pins              217.5 to 236.3     206.0 to 228.0
slice clk pins                    328.9 to 343.5     320.5 to 322.2
slice registers                   590.0 to 661.3     581.6 to 639.9
spine registers                   586.6 to 630.4     559.4 to 602.0
                                  (mean 604.5)       (mean 578.0)
link registers                    601.5 to 660.4     556.2 to 624.0
spread over both levels           74.7               83.7
================================  =================  ===================

Flat timing of both routed levels, which reads every register and SRAM
clock pin of the slices too, gives 109.4 ps (run R10), within the 120 ps
limit. In R16 it read 122.4 ps, from a port register at 542.4 ps to a north
slice's SRAM at 664.8 ps. On the outline without the band the clock pin
is 44 um nearer every slice: in R19 the routed slice pins arrive at 265.5
to 269.4 ps, the flow's spread over both levels is 71.1 ps (513.3 to
584.3 ps), and flat timing reads 94.3 ps. The slice's SDC sets a nominal source latency at its pin, which
moves every arrival in the slice alike and so does not enter its timing.

Scan
----

The spine's plain flops become scan flops after the floorplan, and eight
chains are stitched by location after the first global placement, with the
same scripts as the slice (``flow/common/``). Every clock gate's test enable
joins ``scan_en``.

Once the tree is built, the chains are stitched again along the tree's
leaf nets (``flow/top/scan_order.tcl``). The leaves are visited in a
serpentine over 16 bands of equal flop count and the walk is cut into eight
chains of equal length, so that two neighbours on a chain almost always
share a leaf. In the closure run the 33,147 flops sit on 2,238 leaves, and
the chains change leaf 2,236 times. A chain's output buffer stands at its
pin on the south edge.

Status
------

Run R11 is ``make signoff`` on a clean checkout: the synthesized spine
(63,454 cells, 33,163 registers, 990 clock gates) with the views of the
routed slice of the same run, at 4 threads (8 for the router). Slack is at
SS for setup and at FF for hold, and the routed figures are from
``extract_parasitics -for_timing``.

==================  =========  =========  ========  ==============
stage               setup WNS  setup TNS  hold WNS  note
                    (ps)       (ns)       (ps)
==================  =========  =========  ========  ==============
placement           -94.0      -1.37      (ideal)   72% with slices
tree and repair     -45.0      -1.04      +0.8      73%
global route        -0.1       -0.0001    +1.1      2 edges over
detailed route      +4.9       0.00       +3.3      0 violations
ECO                 +4.9       0.00       +3.3      nothing to do
==================  =========  =========  ========  ==============

Global route ended with two gcell edges one track over their adjusted
capacity, both with free tracks, and the router finished with no violation.
The flow gate (``make ci-top-gate``) passes.

The ECO stage does more since R16. The flow's extraction sets no via
resistance, and its timer read the top's input paths about 5 ps better
than sign-off, so the stage keeps 10 ps of setup in hand. Hold repair at the
tree stage works on estimated wires, and on the routed top the barrier
command inputs kept five hold buffers and 29 ps of hold at FF while they
missed setup at SS by 3.6 ps in sign-off. The stage takes out the hold
buffer that costs most at SS for each picosecond of hold on every path
within the margin (39 in R16), keeping 5 ps of hold, and leaves the buffers
on port nets in place. Setup repair at global route can take out a port's
only buffer (``bar_cmd_valid`` in R16), so the stage also puts a buffer back
at the pin of any port that meets logic. R16's top read +3.5 ps setup and
+8.3 ps hold in sign-off.

The barrier command input was the worst path of the earlier tops. Synthesis
timed it with ideal clocks, so it built six levels of logic behind the
port, and after the tree the port lost the derates' share of the clock
latency and the hold buffers of its zero minimum budget on top. Synthesis
now reads ``dcr_top.synth.sdc``, which takes every ``clk`` port budget
80 ps harder (run R09).

``m*_axi_rvalid`` still drives the enables of the nine clock gates on each
port's read data register, through the port buffer alone. Loading that
register in every cycle instead made the top testbench fail, because the
link on the slice's gated clock then sampled data that changed in every
cycle in simulation. The AXI4-Lite inputs reach no clock gate.

The whole sign-off of the R09 layout passed 23 checks, among them slack
(42 of 42), drc, lvs, routing, power and the grid, and failed six.
Structure, crossings and gatesim were mended in the configuration and the
bench, port skew and clock slew in the port register delay buffers (see
Port registers), and the drop is listed as a fault of the tool's model of
the slices (``signoff/pending``).

Run R12 rebuilt the same layout from a clean checkout, and its whole
sign-off passed 28 checks: slack (42 of 42 items, +6.3 ps of setup and
+5.7 ps of hold), clocks, drc, lvs, gatesim, power and the rest. Only the
drop stays open, at 2.76% on the node where the analysis draws a slice's
whole current and 1.56% at every other node of the top.

Run R14, the release, rebuilt the top after the register block's change
for reset release (Design review, C8). Its sign-off again passed 28
checks with only the drop open, with +7.7 ps of setup and +5.4 ps of hold,
and the project's drop check through both levels passes (Drop share).

Run R17, the release 1.1 attempt, built the top on the outline without the band from
the same netlist and slice. The flow read +3.7 ps of setup and +7.6 ps of
hold after detailed routing, and +10.5 ps and +7.6 ps after the ECO stage,
which found every port still buffered. Its sign-off
passed 28 checks, among them slack (42 of 42 items, +11.7 ps of setup and
+7.2 ps of hold), electrical (every port buffered), drc, lvs and routing,
with only the drop open as the listed ``tool:`` item (2.88% and 3.05% at
the node that carries a slice's whole current); the project's drop check
through both levels passes (Drop share).

Run R18, the release 1.1 run, built the same top again from a clean
checkout of its release commit: its layout databases match R17's byte for
byte (the routed DEF of both levels), and its sign-off gives the same
figures. Only the hand-off views changed (integration notes, Views).

Run R19, the release 1.2 run, built both levels again after the RTL
change for three faults at the ports, on the same outline, grid and pin
field. The flow read +7.75 ps of setup after detailed routing and
+10.62 ps and +11.9 ps of hold after the ECO stage. Sign-off passed 29
checks, among them slack (+10.7 ps of setup, +11.8 ps of hold), electrical,
drc, lvs, routing and faults, with only the drop open as the listed
``tool:`` item (2.93% and 3.10% at the node that carries a slice's whole
current).

.. image:: pictures/top_placed.png
   :width: 45%

.. image:: pictures/top_routed.png
   :width: 45%

The pictures come from run R19: ``top_floorplan.png`` from its
grid stage, ``top_placed.png`` after placement, ``top_global_route.png``
after global route and ``top_routed.png`` after detailed route, drawn by
``make top-pictures``.
