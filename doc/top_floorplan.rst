Top-level floorplan
===================

``dcr_top`` is four copies of the hardened slice in two columns, with the
spine between them and a band across the south edge. The west slices
(``u_slice_sw``, ``u_slice_nw``) are mirrored (MY) and the east slices
(``u_slice_se``, ``u_slice_ne``) stand in R0, so that every slice's pin edge
faces the spine. The north slices stand directly over the south ones. Every
top-level pin is on the south edge, at the south end of the spine. The
scripts are in ``flow/top/`` and the make rules in ``flow/top.mk``. Every
size below is computed by ``flow/top/floorplan.tcl`` from the slice's LEF, so
the die follows the real slice outline.

.. image:: pictures/top_floorplan.png
   :width: 60%

Outline
-------

============================  ============  ==========================================
item                          size (um)     reason
============================  ============  ==========================================
slice                         140 x 183     slice abstract
spine                         125           worst cut, see below
edge (die to core)            2.7           whole number of sites and rows
south band                    44            AXI4 ports, barrier queue, register block
channel between slices        5.2           spacing of the abstracts, see below
die                           410.4 x 420.7
============================  ============  ==========================================

The die width is two slices, the spine and two edges, rounded up to the site
width of 0.054 um. The height is the band, two slices, the channel and two
edges, rounded up to the row height of 0.27 um. The north slices stand
flush with the top of the core, and the slices' lower edges sit on a 0.192 um
grid (the common pitch of M4 and M6), so the channel takes what that rounding
leaves. The floorplan stops with an error if the channel falls outside 2 to
10 um.

Spine width
~~~~~~~~~~~

The spine is widest where it leaves the south band, because every link
crosses that line: the north slices' links run past the south slices, and
the south slices' links run down from their pin fields. A slice has 684
ports, so 4 x 684 = 2,736 signals cross the cut. They run north and south,
on the vertical layers M5 (0.048 um pitch, 20.8 tracks a micron) and M7
(0.064 um pitch, 15.6 tracks a micron), 36.5 tracks a micron together. At
60% use of those tracks a micron carries 21.9 signals, so the cut needs
2,736 / 21.9 = 125 um. The other 40% is left for the supply straps (M5 at
about 4% and M7 at about 13% of their tracks), for the local wiring of the
link stages and for detours.

Global route confirms the width. The flow counts the route guides on M5 and
M7 that cross three horizontal lines through the spine and writes
``reports/spine_cut.txt``. In the first top run (synthesized spine, stand-in
slice abstract, see Status) the guides used:

============================  =====  =====
cut                           M5     M7
============================  =====  =====
top of the south band         40.9%  38.0%
south slices' clock pins      33.6%  32.1%
channel between slices        34.4%  31.4%
============================  =====  =====

The router also carries north-south wires on M3, which the estimate leaves
out, so the spine has margin at 125 um. The width is kept until the real
slice pin fields are in, because the stand-in places the pins evenly along
the whole edge.

Channel between stacked slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No slice has a pin on its north or south edge, and the top routes nothing
through the channel below M7. The channel only separates the two abstracts'
edge shapes, so it is kept small (5.2 um, under the 10 um limit). The tap
halo removes every row in it, since rows that short would get no tap cell.

South band and pin field
~~~~~~~~~~~~~~~~~~~~~~~~

The top has 1,752 pins. They sit on the south edge on M5 and M7 with at
least two tracks between pins, 0.096 um on M5 and 0.128 um on M7, which is
18.2 pins a micron, so 96 um would hold them all. The field is 280 um wide,
centred on the spine, and each interface has its own stretch in the order of
the data flow:

============================  =====  ===============  =====================
interface                     pins   stretch (um)     share of its places
============================  =====  ===============  =====================
``m0_axi_*`` (west slices)    698    118, west        32%
barrier, register, scan,      356    44, centre       45%
clock and reset ports
``m1_axi_*`` (east slices)    698    118, east        32%
============================  =====  ===============  =====================

``clk`` sits at the centre, under the trunk. The band is 44 um tall and
spans the die, so the AXI4 ports' registers sit just above their pins and
the port logic of each manager lies under its own pair of slices.

Link regions
------------

The registers on each slice's pins (those that drive a slice input, and
those that capture a slice output, through at most two gates, on that
slice's gated clock) are fenced into a strip of the spine 30 um wide beside
that slice's pin field. The wires into every slice are then equally short,
so one port budget serves all four. The strips are fences, so the rest of
the spine's logic stays out of the slices' pin escapes. They hold 648
registers each in the first run, about 5% of their area, and the placer
pulls them towards the middle of the spine, so the wires from a pin to its
register can still run up to 30 um along the strip.

Power grid
----------

=========  =================  =================  ==================================
layer      width (um)         pitch a rail (um)  role
=========  =================  =================  ==================================
M1, M2     0.018              0.54               rails along the rows
M5         0.12               10.8               spine and band, over the rails
M6         0.288              10.8               spine and band, joins M5 to M7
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
bump from row to row. Each bump lands on the nearest M9 strap of its rail,
and the drop analysis is fed at four points along that strap under a 16 um
pad. The grid stage writes the points to ``reports/power_sources.txt``
(8 rows of 16 bumps, 64 bumps a rail), ready for the sign-off
configuration's ``power.sources``.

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
that, and M7 and the vias add their share. The drop has not been run yet,
since it needs the workload's power.

Clock
-----

``clk`` enters at the centre of the pin field and runs up the middle of the
spine through four trunk buffers (BUFx12f) to the north tap, at the height of
the north slices' clock pins. The south tap branches off the trunk at the
height of the south slices' clock pins through two buffers that stand for the
two trunk segments above it. The flow then measures both taps and adds
buffers ahead of the south tap until the south gates are within half a
buffer of the north ones.

Each slice's root gate stands 4 um from its clock pin, and the register that
makes its enable stands beside the gate on the same tap, so the enable has
the whole period despite the gate's early clock. The gate drives the slice's
clk pin alone, so all four pins see the same latency. The link registers
hang on a buffer beside the gate, and the spine's own registers and clock
gates on a third tap that drops from the trunk to the south band. Trees are
built only below the taps.

The slice's registers see the clk pin's arrival plus the insertion delay of
the slice's own tree, which its slow view gives as ``max_clock_tree_path``.
That is the target. Each link tree and the spine's tree is measured by its
mean latency and gets delay buffers at its root until it meets the target.
The flow writes ``reports/clock_balance.txt``. In the first run, at the slow
corner with estimated wires:

================================  ===============
point                             latency (ps)
================================  ===============
root gate clock pins              218.5 to 219.6
slice clk pins                    324.5 to 325.4
slice registers (250 ps inside)   574.5 to 575.4
link registers, mean              580.3 to 598.3
spine registers, mean             566.9
spread over both levels           99.0
================================  ===============

The slice constraints assume 150 ps at the slice clk pin. The trunk alone
takes 219 ps to the gates over about 330 um, so that figure is not reached.
The slice constraint and this structure have to agree on one value.

Scan
----

The spine's plain flops become scan flops after the floorplan, and eight
chains are stitched by location after the first global placement, with the
same scripts as the slice (``flow/common/``). Every clock gate's test enable
joins ``scan_en``.

Status
------

The first run took the synthesized spine (61,321 cells, 30,529 registers)
with a stand-in slice abstract of the planned size and port list (pins spread
along the whole spine edge, 250 ps of insertion, 250 ps setup on every
input), because the slice's own views did not exist yet. Every figure of
that run is therefore an estimate.

=====================  ==============  ==============  =====================
stage                  setup WNS (ps)  setup TNS (ns)  note
=====================  ==============  ==============  =====================
placement              -333.8          -95.0           utilization 71%
clock tree and repair  -363.6          -138.2          hold -142.9 ps
global route           -311.5          -124.5          hold -113.8 ps
=====================  ==============  ==============  =====================

Global route ended with 86 congested spots (111 in total, at most 4 over
capacity), most of them where the east link strip meets the middle of the
spine at the height of the south slices' pins. Detailed route to M7 then
finished with no violation, and extracted timing at the slow corner gave a
setup WNS of -61.6 ps (TNS -1.46 ns), all of it on the broadcast
``slice_scan_in`` paths to the north slices, and a hold WNS of -151.8 ps at
the fast corner. The GDS merge and the drop analysis have not been run,
because the stand-in has no GDS and no power figure exists yet.

.. image:: pictures/top_placed.png
   :width: 45%

.. image:: pictures/top_routed.png
   :width: 45%

The pictures come from that run: ``top_floorplan.png`` from its grid stage,
``top_placed.png`` after placement, ``top_global_route.png`` after global
route and ``top_routed.png`` after detailed route, drawn by ``make
top-pictures``.
