Slice floorplan
===============

The slice is a hard block of ASAP7 standard cells and four SRAM macros. It
is drawn in its own R0 frame with the spine on its west edge. The east
slices are placed R0 at the top and the west ones mirrored (MY), so in every
copy the pins face the spine. Data enters on the west edge, passes the link
input and the plane decoder, is staged in the two 64x256 SRAMs on the east
edge and leaves through the encoder, packer and link output back to the west
edge. The floorplan follows that loop.

The layout scripts are in ``flow/slice/`` (one per stage) and
``flow/common/``, and ``flow/slice.mk`` runs them. ``scripts/check_floorplan.tcl``
holds the routed slice to the figures below.

.. image:: pictures/slice_placed.png
   :width: 45%

.. image:: pictures/slice_routed.png
   :width: 45%

Outline
-------

The outline is derived from the synthesized netlist when the floorplan stage
runs. Scan flops, the clock tree, hold buffers and timing repair add about
30% to the synthesized cell area, and the core is sized so that cells, taps
and macros then fill 63% of it, with a height of 1.3 times the width::

   core area = (1.30 x cell area + macro area) / 0.63

The width is rounded up to whole sites (0.054 um) and the height to whole rows
(0.27 um). The die adds 1.08 um on the west and east sides and 2.16 um on the
south and north, so that the macro origins fall on the M4 track grid
described below. ``SLICE_OUTLINE`` (width and height of the die) freezes the
outline once the top depends on it.

For the synthesized netlist be764adea895 (64,747 cells, 22,591 registers):

======================================  =================
item                                    value
======================================  =================
standard cells, LEF area                11,635 um2
macros (2 x 64x256, 256x64, 256x32)     4,166 um2
core area                               30,674 um2
core                                    153.52 x 199.80 um
die                                     155.68 x 204.12 um
height to width (die)                   1.31
======================================  =================

The plan's 140 x 183 um was sized for an estimate of 64,000 cells with fewer
registers. The synthesized slice carries 22,591 registers, so its cell area
is larger and the outline grew with it. The macro column needs about 148 um
of height, so a core under 156 um tall would not hold it. In that case the
floorplan stage raises the height, keeps the area, and says so in its log.

Macros
------

All SRAM signal pins are on the macros' left edge on M4, so every macro is
placed R0 (pins west, toward the logic).

=====================  ================  ===============  ==================
macro                  master            size (um)        origin (um)
=====================  ================  ===============  ==================
staging bank 0         fakeram7_64x256   33.25 x 46.80    121.338, 2.160
staging bank 1         fakeram7_64x256   33.25 x 46.80    121.338, 54.000
color metadata         fakeram_256x64    16.72 x 42.00    137.862, 105.840
depth metadata         fakeram7_256x32   8.36 x 42.00     21.114, 2.160
=====================  ================  ===============  ==================

The two staging banks and the color metadata SRAM are stacked in one column
flush with the east core edge, from the south edge up. Each sits 4 um above
the one below (two 2 um halos), and the column ends at 147.8 um, which leaves
a full-width band of rows above it. Stacking rather than placing side by side
keeps every pin face open to the logic.

The depth metadata SRAM stands on the south edge 20 um from the west core
edge, next to the link input that writes it. Its pin side has 20 um of rows
in front of it, twice the 10 um that its nets and hold buffers need.

Around every macro a 2 um halo has no rows, so no cell is placed there and no
tap is needed beside a short row. In front of the column a soft blockage
6 um wide keeps the global placer's logic away from the pin face. Hold
buffers and repair buffers may still be legalized there. A staging SRAM has
264 inputs, and five BUFx2 (0.029 um2 each) per input take about 38 um2, so
the strip of 6 x 46.8 um has room for them and for the read-data registers.

Macro origins are multiples of 2.16 um in y. The SRAM pins lie 0.060 um plus
a multiple of 0.048 um above the origin, so they then sit on M4 tracks, and
2.16 um is also a whole number of rows.

Pins
----

Every signal pin is on the west edge, alternately on M6 and M4. A slot of
0.384 um holds one pin on each layer, each centred on a track of its layer
(M6 at 0.016 + 0.064 k, M4 at 0.012 + 0.048 k). ``clk`` is on M6 in the
middle of the edge, and the groups run outward from it:

==========================================  =====  ==================
group, south to north                       pins   y (um)
==========================================  =====  ==================
``scan_en``, ``scan_in``                    17     29.2 to 32.3
``in_*``, ``in_credit``                     261    34.6 to 84.5
``req_*``, ``req_credit``                   46     86.8 to 95.3
``rsp_*``                                   2      97.6
``rst_n``                                   1      99.9
``clk``                                     1      102.0
``out_*``, ``out_credit``                   337    104.1 to 168.3
``st_*``                                    4      170.7 to 171.2
``scan_out``                                16     173.6 to 176.4
==========================================  =====  ==================

The 687 pins take 147 um of the 204 um edge. The link input sits south of
``clk`` beside the depth metadata SRAM, and the write port sits north of it,
where the packer output runs back from the column.

Power grid
----------

Rails follow the rows on M1 and M2 (0.018 um). Straps run on M5 (vertical,
0.12 um) and M6 (horizontal, 0.288 um), both at a 5.4 um pitch, with vias
M2-M5 and M5-M6. The M6 straps are the slice's supply pins, which the top
joins from M7. Over the SRAMs the M5 straps connect to the macros' M4 supply
stripes.

The static drop inside the slice may take 1% of the 0.63 V supply, 6.3 mV.
The top feeds the slice over the whole of every M6 strap, so the drop builds
up in the M1/M2 rails between M5 straps, in the via stacks down to M2 and in
the M5 straps between M6 straps. For the grid we take 90 mW of cell power,
nearly twice the vectorless estimate of the routed slice at SS (50 mW of
cells and 16 mW in the SRAMs), spread over the core (4.7 uA/um2):

=====================================  ============  =============
contribution                           5.4 um pitch  10.8 um pitch
=====================================  ============  =============
M1/M2 rails between M5 straps          0.3 mV        1.0 mV
M2 to M5 via stack at each crossing    0.6 mV        1.3 mV
M5 strap between M6 straps             0.4 mV        2.8 mV
M5 to M6 vias                          0.8 mV        3.3 mV
total                                  2.1 mV        8.4 mV
=====================================  ============  =============

The 10.8 um pitch would miss the share, and 5.4 um leaves about 4 mV for the
SRAMs (9.5 mA into each staging bank, spread over 48 M5-M6 vias) and for the
error of this estimate. Signoff's ir check has not been run on the slice yet.

Clock tree
----------

The two-level skew limit is 120 ps. We give the slice 40 ps of it and the
spine and top trunk the rest. The tree is built from LVT BUFx4 to BUFx12 with
clock wires priced on M5. The SRAM clock pins are taken off the clock before
the tree is built, so that the tree builder does not give them an early tree
of their own. Afterwards each SRAM gets a buffer of its own, a twin of the
driver of the nearest register's leaf net, fed from the same net. An SRAM
clock pin loads 25 fF, as much as about forty flops, and hung on a leaf net
it slowed that net's edge to 85 ps at the typical corner, past the 60 ps
clock slew limit for every flop on the net.

The slice's insertion delay is what the top adds after the slice's clock
pin. The routed slice's slow timing view gives 261 to 318 ps from the pin to
its registers (run R10), and the top balances its trunk against it. The SDC
sets a source latency at the pin as a nominal figure. It moves every arrival
in the slice alike, so the slice's timing does not depend on it.

Placement and scan
------------------

Plain flops are swapped for their scan twins after the floorplan (``DFFHQNx<n>``
to ``SDFHx<n>``). After global placement the 16 chains are stitched by
location: the scan flops are cut into 16 bands of equal count from south to
north, and each chain runs east along the lower half of its band and back
west along the upper half, so both ends are near the west edge. Chains invert
at each stage because SDFH has only QN. ``scan_en`` drives every SE pin and
every clock gate's test enable, and repair gives it a buffer tree. The slice
has no reset synchronizer, so no chain can end on one.

The flow reads the functional SDC with ``scan_en`` left free, so the shift
paths get hold repair along with the functional ones. After the detailed
route, hold is repaired once more on extracted wires and the slice is routed
again, because extraction reads the hold of the input ports up to 18 ps worse
than the global routes did.

Each stage saves its own database, and ``flow/slice.mk`` reruns a stage only
when the content of its script, its input database, the SDC or its settings
changes, so a change to the clock tree script starts again from the clock
tree.

Floorplan check
---------------

``make slice-check`` runs ``scripts/check_floorplan.tcl`` on the routed DEF
and prints one line per check, then the count passed and failed:

==================  ========================================================
check               rule
==================  ========================================================
aspect              die height over width 1.30 +- 0.05
utilization         cells (without fill and decap), taps and macros over the
                    core, 63% +- 3 points
macro_count         two 64x256, one 256x64 and one 256x32
macro_orientation   R0 or MX, with every signal pin on the master's left edge
macro_column        64x256 and 256x64 within 0.1 um of the east core edge
depth_clearance     at least 10 um free west of the 256x32
macro_keepout       no cell within 2 um of a macro
pins                signal pins on M4 or M6 at the west die edge, supply
                    pins on M6 only
clock_pin           ``clk`` within 1 um of the middle of the edge
routing_layers      no wire above M6
scan_chains         every scan flop on exactly one of 16 chains from
                    ``scan_in[i]`` to ``scan_out[i]``, through buffers and
                    inverters only
scan_balance        chain lengths differ by at most one flop
scan_enable         every SE pin follows ``scan_en`` through an even number
                    of inverters
==================  ========================================================

Port budgets
------------

Every link port is budgeted from the mean clock arrival at the slice's
registers. The first layouts gave the spine and the slice 35% of the period
each and the wire the rest, an outside delay of 460 ps on every port. Flat
timing of both routed levels (run R10) then gave the slack of every path
across the boundary, and the budgets were set once from it: each side keeps
its own path delay and half the flat slack. Where that would have cut a
slice's budget below the first one, the first one stays. This held for
``out_valid``, whose flat slack of 38 ps left the slice side 99 ps in
hand, and for ``req_valid``, ``st_*`` and the scan ports, which are timed
for shift in their own mode.

The budgets are frozen from run R10. They are the outside delays of the
functional SDC:

=======================================================  ==============  ===========
ports                                                    outside delay   inside
=======================================================  ==============  ===========
``in_valid``, ``in_kind``, ``in_last``, ``in_data``      415 ps          294 ps
``in_credit``                                            350 ps          359 ps
``req_valid``                                            460 ps          249 ps
``req_addr``, ``req_len``                                380 ps          329 ps
``req_credit``                                           370 ps          339 ps
``out_valid``                                            460 ps          249 ps
other write beat ports, ``out_first`` to ``out_data``    380 ps          329 ps
``out_credit``                                           415 ps          294 ps
``rsp_valid``, ``rsp_error``                             395 ps          314 ps
``st_busy``, ``st_done``, ``st_done_seq``, ``st_error``  455 ps          254 ps
``rst_n``                                                450 ps          259 ps
``scan_in``, ``scan_out``                                460 ps          249 ps
=======================================================  ==============  ===========

The flat run after the rebudget read these slacks across the boundary,
the worst of the four instances for each port group (ps, setup at SS and
hold at FF):

====================  =====  =====
ports                 setup  hold
====================  =====  =====
``in_data``           221.5  35.1
``in_valid``          196.5  80.4
``out_valid``         104.1  72.5
``out_data``          213.7  46.1
``req_valid``         166.4  80.4
``rst_n``             149.1  89.1
``scan_in``           22.7   49.4
``scan_out``          53.9   96.7
====================  =====  =====

Results
-------

Run R10, on the flow and constraints as frozen, slow corner (SS, 0.63 V,
100 C) for setup and fast (FF) for hold, extracted parasitics at the end:

======================  ========  ========  ===========  ==============
stage                   WNS ps    hold ps   utilization  other
======================  ========  ========  ===========  ==============
placement, repair       +9.9      -3.8                   ideal clock
clock tree, repair      -5.1      +10.0
global route            -14.0     +10.0                  no overflow
routed, ECO             +4.8      +7.8      62.4%        0 violations
======================  ========  ========  ===========  ==============

The floorplan check passed all 23 checks on the routed DEF: height to width
1.311, chains of 1,464 flops each, no cell in a macro halo and no wire above
M6. The post-route ECO resizes cells on the paths that miss after
extraction and routes the touched nets again.

The worst paths inside the slice run through the predictors, about 25
levels of compare, add and select (median edge detector and residual), and
stay within about 20 ps of the period from run to run.
