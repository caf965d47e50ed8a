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

============================  ================  ======================================
item                          size (um)         reason
============================  ================  ======================================
slice                         155.682 x 204.12  routed slice's LEF
spine                         125               worst cut, see below
edge (die to core)            2.7               whole number of sites and rows
south band                    44                AXI4 ports, barrier queue, registers
channel between slices        5.16              spacing of the abstracts, see below
die                           441.774 x 462.78
============================  ================  ======================================

The die width is two slices, the spine and two edges, rounded up to the site
width of 0.054 um (2 x 155.682 + 125 = 436.364, which rounds to 436.374). The
height is the band, two slices, the channel and two edges, rounded up to the
row height of 0.27 um (44 + 2 x 204.12 + 5 = 457.24, which rounds to
457.38). The north slices stand
flush with the top of the core, and the slices' lower edges sit on a 0.192 um
grid (the common pitch of M4 and M6), so the channel takes what that rounding
leaves. The south slices stand at y = 46.656 um and the north ones at
255.936 um. The floorplan stops with an error if the channel falls outside 2 to
10 um.

Spine width
~~~~~~~~~~~

The spine is widest where it leaves the south band, because every link
crosses that line: the north slices' links run past the south slices, and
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
M7 that cross three horizontal lines through the spine and writes
``reports/spine_cut.txt``. In the run on the routed slice's views (see
Status) the guides used:

============================  =====  =====
cut                           M5     M7
============================  =====  =====
top of the south band         36.3%  32.3%
south slices' clock pins      41.6%  36.3%
channel between slices        39.6%  33.3%
============================  =====  =====

The router also carries north-south wires on M3, which the estimate leaves
out, so the spine has margin at 125 um. The slice's pins lie between 29 and
176 um up its edge, so the busiest cut is now at the south slices' pin
fields rather than at the band.

Channel between stacked slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No slice has a pin on its north or south edge, and the top routes nothing
through the channel below M7. The channel only separates the two abstracts'
edge shapes, so it is kept small (5.16 um, under the 10 um limit). The tap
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

``clk`` sits at the centre. The band is 44 um tall and spans the die, but
the placer keeps the port logic in the spine above the pin field and leaves
the band under the slices nearly empty (see the placement picture).

Link regions
------------

The registers on each slice's pins (those that drive a slice input, and
those that capture a slice output, through at most two gates, on that
slice's gated clock) are fenced into a strip of the spine beside that
slice's pin field. The wires into every slice are then equally short, so
one port budget serves all four. The strips are fences, so the rest of the
spine's logic stays out of the slices' pin escapes.

Each strip is 8 um wide, 1 um from the slice's edge, and runs 5 um past the
pin field at both ends (157 um). It holds 647 registers, about 20% of its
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

One tree, built by the tree builder from ``clk``, reaches the spine's
registers, the link registers, every clock gate and the four slice clock
pins. The builder balances the branches behind gates against the rest of
the tree, and it counts each slice's insertion delay from the slice's slow
view, so the spine's registers are placed in time with the slices' latest
registers. An earlier structure with a hand-built trunk and a separate tree
below each of about 3,500 gates left the gated branches unbalanced, 534 to
633 ps, and hold repair then added 16,358 buffers.

Each slice's root gate stands 3 um from the slice's clock pin, and the
register that makes its enable stands 3 um further on. That register stays
on the balanced tree like the other spine registers, so its loads in the
link see no early clock and it stays on its scan chain. The enable path to
the gate then has the period less the insertion below the gate (about 430
ps at SS), which is plenty for a wire of 3 um.

The clock pin is at the south edge, so the tree reaches the north root
gates about 40 ps after the south ones. The flow then puts delay buffers
(BUFx2) between each south gate and its slice pin, one at a time with a
new measurement after each, until the four pins agree within half a
buffer. The link registers behind the gate keep the latency that the tree
gave them.

The slice's registers see its pin's arrival plus its own insertion delay,
which its slow view gives as 246 to 355 ps (``min_clock_tree_path`` and
``max_clock_tree_path``, gates included). The flow writes
``reports/clock_balance.txt``. In the run of the Status section, at the
slow corner with estimated wires after the tree:

================================  ======================
point                             latency (ps)
================================  ======================
root gate clock pins              224.1 to 268.7
slice clk pins                    331.6 to 338.2
slice registers                   577.9 to 693.6
spine registers                   638.4 to 669.6 (mean 648.9)
link registers, south slices      638.8 to 659.2
link registers, north slices      659.4 to 694.3
spread over both levels           116.3
================================  ======================

The spread is within the 120 ps limit only just, and it counts the slice's
earliest clock gate as a register. The north links sit 20 to 25 ps after
the spine, because their root gates are late.

After routing, with extracted wires, every latency is lower and the pins no
longer agree, because the delay buffers were sized on the estimate:

================================  ======================
point (routed, SS)                latency (ps)
================================  ======================
north slice clk pins              269.8 to 271.9
south slice clk pins              295.4 to 295.8
slice registers                   516.1 to 651.2
spine and link registers          560.2 to 615.0 (p5 568.6, p95 605.6)
spread over both levels           135.1
================================  ======================

That is over the 120 ps limit. The south pins are 25 ps late, so the
matching has to move to global route, or be redone on the routed clock
nets.

The slice constraints assume 150 ps at the slice clk pin, and the tree gives
about 335 ps at SS. The slice constraint and this structure have to agree
on one value.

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
share a leaf. In the run below the 32,297 flops sit on 2,093 leaves, and
the chains change leaf 2,092 times. A chain's output buffer stands at its
pin on the south edge.

Status
------

The run took the synthesized spine (62,366 cells, 32,313 registers, 957
clock gates) with the views of the routed slice (RTL of about 06:18), and
went through detailed routing with ``make layout-top`` stage targets at 4
threads (8 for the router). Slack is at SS for setup and at FF for hold.

==================  ==========  ==========  =========  ============  =============
stage               setup WNS   setup TNS   hold WNS   hold buffers  note
                    (ps)        (ns)        (ps)
==================  ==========  ==========  =========  ============  =============
placement           -81.7       -0.58       (ideal)    0             72% with slices
tree and repair     -145.7      -13.8       +4.5       6,169         before repair -69.2
global route        -116.4      -10.3       +7.7       9,963         1 overflow
detailed route      -95.4       -8.58       +7.6       9,963         0 violations
==================  ==========  ==========  =========  ============  =============

The routed figures are from ``extract_parasitics -for_timing``. The first
runs extracted without that option, so their routed slack counted no wire
at all. Global route ended with one congested spot (M2), against 111 in the
stand-in run, and the spine's cuts are at most 42% of their tracks.

The worst setup paths have two causes, both outside the layout:

* Ports into clock gate enables. ``m0_axi_wready`` and ``m1_axi_wready``
  arrive 320 ps after the mean clock and feed the enables of synthesis
  gates on the write buffers (``clockgate$_14``, ``clockgate$_18`` and
  others), whose clock pins are about 220 ps earlier than their registers.
  Only about 150 ps is then left for the logic and the gate's setup.
* ``bar_done_ready`` has 390 ps of outside delay and reaches the dealer's
  error and done counters (``u_dealer.error_count_q``,
  ``u_dealer.done_count_q``) through about six gates.

Both need either a register on the port or an ungated enable, in the RTL.
The ``slice_scan_in`` paths, worst in the stand-in run, no longer appear
among the worst paths.

The slice pins differ by 26 ps after routing and the spread over both
levels is 135 ps, over the limit (see Clock).

The gate (``make ci-top-gate``) fails on setup (-95.44 ps) and on 66
unconstrained endpoints, which are input ports that drive nothing
(``bar_cmd_data``, four ``s_axil`` address bits). Hold, placement,
supplies, routing and router violations pass. The GDS merge, the drop
analysis and flat timing across both levels have not been run.

Hold repair still adds 9,963 buffers, 6,055 of them after the tree and 3,778
more at global route, where routed clock wires change the balance at FF. Most
of them sit on the data inputs of link and port registers. Their cause has
not been traced yet.

.. image:: pictures/top_placed.png
   :width: 45%

.. image:: pictures/top_routed.png
   :width: 45%

The pictures come from that run: ``top_floorplan.png`` from its grid stage,
``top_placed.png`` after placement, ``top_global_route.png`` after global
route and ``top_routed.png`` after detailed route, drawn by ``make
top-pictures``.
