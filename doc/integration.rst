Integration notes
=================

Andalusite-DCR is handed over as one hard macro, ``dcr_top``, with the four
slices already placed and routed inside it. One unit sits beside each of the
six L2 partitions. This page says what the chip needs to provide around it,
which views it gets, and what is still open.

Views
-----

``make handoff`` builds every view from the committed sources into
``build/handoff/``, writes ``MANIFEST.txt`` with the size and SHA-256 of
each, and reads the views back. Nothing under it is committed.

=================================  ==========================================  ==============================
view                               content                                     written by
=================================  ==========================================  ==============================
``dcr_top.gds``                    routed top with the four slices merged      the top's GDS stage
``dcr_top.lef``                    abstract: signal pins on the south edge,    the top's abstract stage, slow
                                   M1 to M7 blocked, VDD and VSS pins on the   session
                                   M8 and M9 mesh
``dcr_top_slow.lib``,              timing views, each written in a session     the top's abstract stage, one
``dcr_top_typical.lib``,           with that corner alone and the slice's      session a corner
``dcr_top_fast.lib``               view of the same corner
``dcr_top_CORNER.latency``         clock-pin latency at the reference          the same sessions
                                   register, early and late
``dcr_top.v``, ``dcr_top_pg.v``    final netlist, without and with supplies    the top's final stage
``dcr_top.spef``                   extracted parasitics of the top             the top's final stage
``dcr_top.func.sdc``,              constraints of each mode                    the final stage, and the slow
``dcr_top.shift.sdc``                                                          abstract session
``dcr_slice.*``                    GDS, LEF, one Liberty view a corner,        the slice's final and abstract
                                   netlists, parasitics, both modes'           stages, and its constraint
                                   constraints                                 files
``flat_budgets_func.txt``,         every port budget beside its flat setup     the flat timing check
``flat_budgets_shift.txt``         and hold slack, slice ports per instance
``power_tt.txt``                   power at TT by level and group, idle and    the power report of the
                                   under the workload                          hand-off
=================================  ==========================================  ==============================

The read-back runs each view through a tool that uses it. The timer places
the top's LEF and Liberty view of each corner in a wrapper with the top's
budgets and compares each port group's slack with the top's sign-off.
KLayout compares each GDS with its LEF (top cell, outline and pin labels).
The slice's constraint files are compared with the port budgets of its
sign-off configuration.

In the release run (R14) both GDS files match their LEF outlines and pins,
and the slice's constraint files match its budgets in 1,364 comparisons.
The timing views agree with sign-off within 5 ps on most port groups, but
not on all of them. The worst differences at the slow corner, in ps, with
negative figures where the view is more pessimistic than sign-off:

=================  =====  ==========  ==========  ======
port group         check  view        sign-off    view
                          slack (ps)  slack (ps)  minus
                                                  sign-off
=================  =====  ==========  ==========  ======
``s_axil_*`` in    setup  110.5       186.3       -75.8
``s_axil_*`` in    hold   68.4        117.8       -49.4
``m1_axi_*`` in    hold   38.4        48.5        -10.1
``slice_scan_*``   setup  81.0        62.0        +19.0
out
``scan_out``       setup  172.5       162.5       +9.9
``s_axil_*`` out   setup  519.7       514.4       +5.4
=================  =====  ==========  ==========  ======

The ``s_axil_*`` inputs read worse in the view because sign-off credits
about 60 ps of clock path that the reference register and the capturing
register share, which a Liberty view cannot carry. The scan outputs read
better in the view, whose clock-to-output through the slice's own view is
shorter than the top's timer gives for the routed slice. Both scan groups
are bounded only at 25% of the period in the functional mode, and shift
runs at 10 ns. The integrator should keep 20 ps of margin on the scan
outputs and may take the ``s_axil_*`` inputs from the top's sign-off
figures instead of the view. The full comparison is written with the
hand-off (``timing.txt`` in the top's layout folder).

Clocks
------

``clk`` is the only clock input, 709 ps, and enters at the south edge. The
register clock ``cfg_clk`` (1,418 ps) is made inside by a clock gate and is
never an input. The AXI4-Lite master must run on ``cfg_clk``: it is
synchronous to ``clk``, and ``cfg_clk_phase`` is high in the ``clk`` cycle
that ends on a ``cfg_clk`` rising edge. The master can take ``cfg_clk`` as
``clk`` gated on that phase.

The top was built to a clock tree whose mean arrival at its registers is the
reference of every port budget. The timing views carry that latency in their
arcs, and the ``.latency`` files give it at the reference register, measured
from ``clk`` driven by a BUFx2:

==========  =========  ========
corner      early      late
            (ps)       (ps)
==========  =========  ========
slow        510.4      594.2
typical     380.0      439.9
fast        306.0      352.0
==========  =========  ========

These are R14's figures for ``clk``. The ``cfg_clk`` registers read within
5 ps of them.

Each slice was built to a source latency of 274 ps at its ``clk`` pin, which
the top's tree gives it.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside. ``rst_n`` must be low for at least 16 ``clk`` cycles,
so that the slices' synchronous resets take effect. ``rst_n`` is also the
reset of both AXI4 manager interfaces, so the crossbar's ports on those links
must be reset with it. ``cfg_rst_n`` resets the register block and its
AXI4-Lite port, so the register master must be reset with it. Either reset
may be asserted alone; the specification (Clocks and resets) and the
interface say what each does.

Port timing
-----------

Every top-level pin is on the south edge. Budgets count from the mean clock
arrival at the top's own registers, minimum 0 in every case:

======================  ========  ==============================
ports                   clock     outside delay, each direction
======================  ========  ==============================
``m0_axi_*``,           clk       320 ps
``m1_axi_*``
``bar_*``               clk       390 ps
``s_axil_*``            cfg_clk   640 ps
``cfg_clk_phase``       clk       320 ps (output)
scan ports              clk       25% of the period (177 ps in
                                  func, 2.5 ns in shift at 10 ns)
======================  ========  ==============================

The slices' port budgets were set once from the flat timing of both routed
levels and frozen ("Slice floorplan", Port budgets). The budget report of
the hand-off gives each of them beside its flat slack in every instance.

Power
-----

The unit has one rail pair, VDD and VSS at 0.7 V. The grid ends in M8 and
M9 straps, and the chip's bumps land on the M9 straps in rows 50 um apart
(positions in the sign-off configuration of the top, ``power.sources``).
The static drop limit of 3% a rail is shared as 2% for the top and 1% inside
a slice.

The power report of the hand-off (R14, typical corner, routed netlists
with their parasitics, activity from gate-level runs of the top bench)
gives, in mW:

==========================  ==========  ==========
level                       idle        workload
==========================  ==========  ==========
spine, standard cells       10.7        47.2
each slice, standard cells  0.08        42.4 to 42.7
unit, standard cells        11.0        217.3
SRAMs, 16 in all            64.0 (E)    64.0 (E)
unit                        75.0 (E)    281.3 (E)
==========================  ==========  ==========

Figures marked E rest on the SRAMs' behavioural models and the one figure
a macro that the sign-off configuration states (6 mW for each
``fakeram7_64x256`` and 2 mW for each of the others), so they are
estimates. The idle row carries the SRAMs' workload figure, because no idle
figure is stated. At 0.7 V the unit draws about 400 mA a rail on the
workload, 310 mA of it in standard cells, and about 16 mA of
standard-cell current when idle.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` high. The spine has 8 chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and each slice 16, fed in parallel
from ``slice_scan_in[15:0]`` and read at ``slice_scan_out[16 s + c]``. The
scan flops have only an inverted output, so a chain may invert between its
ends; the chain lengths and polarities come from the scan shift check
(``make check-scan``). Clock gates take ``scan_en`` as their test enable.

Open items
----------

The pending list of the release names each open item with its figure:

* Sign-off's drop analysis of the top draws each slice's whole current at
  one node and reads 2.76% there. The project's own analysis, with each
  slice's current on its power pins, reads at most 1.38% (VDD) and 1.73%
  (VSS) from bump to slice pin including the slice's own drop, against
  3%, and 1.74% at the top's own nodes, against 2% (R14).
* The timing views differ from sign-off on the port groups above.
* Three mutants of the top's draw survive with no test and no proof.
* The south band under the slices holds no cells, about 6.8% of the die.
