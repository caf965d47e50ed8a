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
``dcr_top_MODE_CORNER.lib``        timing view of each mode (func, shift) and  the top's abstract stage, one
                                   corner (slow, typical, fast), written on    session a mode and corner
                                   sign-off's parasitics with the slice's
                                   view of that corner
``dcr_top_MODE_CORNER.budgets``    every port's budget moved to the ``clk``    the port budget stage, in the
                                   pin, latest and earliest                    sign-off timer
``dcr_top.v``, ``dcr_top_pg.v``    final netlist, without and with supplies    the top's final stage
``dcr_top.spef``                   extracted parasitics of the top             the top's final stage
``dcr_top.func.sdc``,              constraints of each mode                    the final stage, and the slow
``dcr_top.shift.sdc``                                                          shift abstract session
``dcr_slice.*``                    GDS, LEF, one Liberty view a corner on      the slice's final and abstract
                                   sign-off's parasitics, netlists,            stages, and its constraint
                                   parasitics, both modes' constraints         files
``flat_budgets_func.txt``,         every port budget beside its flat setup     the flat timing check
``flat_budgets_shift.txt``         and hold slack, slice ports per instance
``power_tt.txt``                   power at TT by level and group, idle and    the power report of the
                                   under the workload                          hand-off
=================================  ==========================================  ==============================

The read-back runs each view through a tool that uses it. The timer places
the top's LEF and each Liberty view in a wrapper with that view's port
budgets and compares each port group's worst setup and hold slack with the
top's sign-off of the same mode and corner. The bar is 5 ps on the
pessimistic side and 1 ps on the optimistic side. KLayout compares each GDS
with its LEF (top cell, outline and pin labels). The slice's constraint
files are compared with the port budgets of its sign-off configuration, and
the slice's Liberty views with its routed netlist.

Using the timing views
~~~~~~~~~~~~~~~~~~~~~~

The delay arcs of a view (clock to output) carry no derate, while its setup
and hold arcs were written with the unit's 5% early and late derates inside.
The chip must derate the macro's delay arcs by 5% as it does its own cells,
which is what the read-back's wrapper does. Without that the outputs read
about 5% of their clock-to-output better than sign-off (38 ps on
``bar_cmd_ready`` at the slow corner).

The port budgets of the specification count from the mean clock arrival at
the unit's registers. A chip times the macro from its ``clk`` pin, so each
``.budgets`` file gives every port's budget moved to that pin: for an input
the latest and earliest arrival after the ``clk`` edge at the pin, for an
output the external delays to set against the same edge. The move is made
port by port in the sign-off timer, so that each port keeps the slack it
has in sign-off. It holds three things:

- the arrival at the register that sign-off takes for the mean (597.9 ps
  late and 520.6 ps early at the slow corner, from ``clk`` driven by a
  BUFx2);
- for ``s_axil_*``, the arrival of ``cfg_clk`` at its root gate and the
  common clock path that sign-off credits between its reference register
  and the capturing register (61.5 ps at the slow corner, from the ``clk``
  port through the cfg_clk gate);
- for outputs, sign-off's timer counts the budget from the reference
  register's late arrival with no common-path credit.

``cfg_clk`` ports are timed against a clock that starts at the ``clk`` pin
with the edges 1, 2 and 5 of ``clk``, as in ``scripts/handoff_wrapper.sdc``.

Each input pin of a view has a capacitance range. Its upper end is the
whole load of the routed net behind the pin, which the view's setup arcs
assume. Its lower end is the lumped load that gives a BUFx2 driving the
pin the same earliest arrival as the routed net does, since the net's
resistance shields part of its capacitance from the driver. Without it, a
pin whose first buffer stands far inside reads hold up to 2.5 ps better than
sign-off (``scan_in`` at the top, ``in_data[252]`` at the slice, whose port
buffer repair moved 34 um inside). A chip that drives such a pin with a
much stronger or weaker cell than a BUFx2 sees a different shielding.
The read-back measures the BUFx2 case only, so for other drivers the hold
on these pins should be taken from flat timing with ``dcr_top.spef``.

In shift mode the scan enable holds every clock gate open. The open-source
timer passes no rising edge through a gate whose test enable is held at 1
by case analysis, so the session that moves the budgets puts the mode's
constant on the scan flops' enables and the slices' ``scan_en`` pins
instead, and the gates pass ``clk`` as in sign-off. A chip that times the
macro in shift mode with the same timer holds ``scan_en`` at 1 at the
macro's pin, which is outside the gates and does not meet this.

Where two inputs of one gate carry one signal (an AO32x1 with ``A2`` and
``A3`` on one net, say), the top's views time them one at a time, as
sign-off's timer does. The layout's own stages time such inputs as
switching together, which is faster on the early side; views written that
way read up to 12.2 ps of input hold below sign-off (R17). A chip whose
timer models inputs that switch together sees the same ports pessimistic
by about that much at the slow corner, and should take the views as they
are rather than time the netlist that way.

The slice's views, which the top's sign-off reads, are written the same way:
on the parasitics that sign-off extracts for each corner, and with the
early pin loads above. They keep the layout tool's default for inputs on
one signal; the check that compares them with the routed slice times the
netlist one input at a time, and its port groups read the same as with the
default (R17's build).

Read-back figures
~~~~~~~~~~~~~~~~~

Release 1.0 (R14) wrote one view a corner in the functional mode only, on
the flow's own parasitics, and its read-back used one clock latency a
corner. It missed the bar on several groups. Run R15 found the causes from
the paths at the slow corner; each row puts the view's figure beside
sign-off's, split into its parts (ps):

.. list-table::
   :header-rows: 1

   * - path
     - sign-off
     - R14 view
     - cause in the split
     - R15 view
   * - ``slice_scan_out[56]`` (north-east slice), setup
     - 62.0: clock to the slice pin 342.1, slice arc 475.4, wire 230.1,
       reference late 597.9
     - 81.0: arc from the clk pin 973.6 against 1037.6, reference 552.3
     - the view's arc carries no derate (about 49 of the 64), the rest
       from the flow's parasitics; the reference was the mean of another
       register's early and late arrival, 45.6 below sign-off's
     - 61.3
   * - ``scan_out[0]``, setup
     - 322.9: clock to ``u_port0`` register 602.8, data 184.0,
       reference late 597.9
     - 320.2: arc 734.3 against 776.7, reference 552.3
     - the same two terms, which nearly cancel here and leave +9.9 on
       ``scan_out[6]``
     - 161.9 for the group against 162.5
   * - ``s_axil_araddr[5]``, setup
     - 186.3: capture clock to ``u_regs.rdata_q[5]`` 514.9, common-path
       credit 61.5, setup 21.8
     - 110.5: input delay 640 + 589.2 with no credit
     - the credit between sign-off's reference register and the capturing
       register, which a Liberty view cannot hold, and another reference
       register
     - 186.2
   * - ``s_axil_arready``, setup
     - 514.4: clock to the launching register 593.1, data 246.8, required
       from the reference's early arrival 534.8 plus credit 61.5
     - 519.7: arc 788.4 against 829.8, external delay 640 - 550.2
     - no derate in the arc, the mean in place of sign-off's reference
     - 514.0
   * - ``m1_axi_wready``, hold
     - 48.5: input from the reference's early arrival 520.6, data 150.4,
       capture clock 612.8, hold 4.2
     - 38.4: input from 510.4
     - the abstract session took another reference register than
       sign-off, 10.2 earlier
     - 43.4
   * - ``bar_cmd_ready``, setup
     - 74.7: clock to the launching register 586.3, data 236.0,
       reference late 597.9
     - 72.8 in this build (69.2 in R14): arc 774.2 against 812.1,
       external delay 390 - 552.3
     - no derate in the arc, the mean in place of the late arrival
     - 74.2

R15 left five functional groups outside the bar and no figure for the
scan and AXI4-Lite groups in shift mode. The paths gave three more causes:

- ``scan_in`` hold read 1.5 to 2.5 ps better than sign-off, and the
  slice's ``in_*`` hold 1.5 ps better than its routed netlist. The driver
  of such a pin sees the routed net's capacitance partly shielded by its
  resistance, and the view's lumped pin load made it slower. The views now
  carry the early pin loads described above.
- In shift mode the budget sessions timed no register behind a clock gate,
  since the open-source timer passes no rising edge through a gate whose
  test enable is held at 1. Those ports got no budget, and the register
  taken for the mean moved to an ungated one, which shifted every other
  shift budget by up to 11.5 ps. The mode's constant now goes on the
  flops' enables instead.
- The ``m0_axi_*`` and ``m1_axi_*`` misses of R15 (up to 6.3 ps
  pessimistic) were not seen again in the later builds, which placed and
  routed the top again. Their cause was not found.

The views of the outline without the band in run R17 (release 1.1 not
made) read nine input groups more than 5 ps below sign-off: ``m0_axi_*``
input hold by 12.2 ps at the slow corner and 7.2 ps at the typical one,
``m1_axi_*`` and ``bar_*`` input hold by 5.0 and 5.3 ps at the slow corner
and ``s_axil_*`` input setup by 7.7 ps there, in both modes. The path
split of the worst port (``m0_axi_wready``, in the run's record) put the
whole gap in one cell, an AO32x1 into the capture register whose ``A2``
and ``A3`` share a net: the layout tool's timer, which writes the views,
timed it as two inputs switching together, 20.8 ps against the 32.9 ps
that sign-off's timer gives it one input at a time. The views are now
written with such inputs one at a time, and run R18 (release 1.1) reads
every group within the bar. The R15 misses of ``m0_axi_*`` and
``m1_axi_*`` above may have had the same cause; that was not checked.

R19 (release 1.2, the top and the slice laid out again), view minus
sign-off in the functional mode, in ps (slow / typical / fast):

===============  =====================  =====================
group            setup                  hold
===============  =====================  =====================
m0_axi in        -0.1 / 0.0 / 0.0       +0.2 / -0.1 / -0.1
m0_axi out       -0.4 / -0.3 / -0.5     -0.3 / -0.2 / -0.2
m1_axi in        -1.4 / 0.0 / +0.1      +0.1 / -0.1 / -0.1
m1_axi out       -0.2 / -0.4 / -0.2     -0.1 / -0.2 / -0.2
bar in           -0.3 / 0.0 / +0.1      +0.1 / -0.1 / -0.1
bar out          -0.6 / -0.7 / -0.4     -0.3 / -0.2 / -0.2
s_axil in        -0.2 / 0.0 / +0.1      +0.1 / -0.2 / -0.1
s_axil out       -0.3 / -0.6 / -0.4     -0.2 / -0.2 / -0.1
cfg_clk_phase    -0.5 / -0.6 / -0.4     -0.2 / -0.2 / -0.2
scan in          -0.2 / -0.2 / +0.1     +0.3 / 0.0 / -0.1
scan out         -1.0 / -0.9 / -0.6     +0.1 / -0.1 / -0.2
slice_scan in    -0.3 / -0.2 / -0.1     +0.1 / -0.1 / -0.1
slice_scan out   -0.4 / -0.5 / -0.5     -0.8 / -0.1 / -0.1
===============  =====================  =====================

Shift mode reads the same groups within 0.1 ps of these. The most
pessimistic group is ``m1_axi_*`` input setup at the slow corner, 1.4 ps,
and the most optimistic ``scan_in`` input hold there, +0.3 ps. The reset
inputs are not compared, since sign-off times them as a path delay without
clock latency. The slice's views agree with its routed netlist within -0.4
and +0.2 ps on every group, corner and mode.

Run R16, the release 1.0.1 attempt, reads every group of both modes within
the bar at every corner. View minus sign-off in the functional mode, in ps (slow / typical
/ fast):

===============  =====================  =====================
group            setup                  hold
===============  =====================  =====================
m0_axi in        0.0 / +0.1 / +0.1      0.0 / -0.1 / -0.1
m0_axi out       -0.1 / -0.5 / -0.3     0.0 / 0.0 / -0.1
m1_axi in        -0.1 / -0.3 / -0.1     0.0 / 0.0 / 0.0
m1_axi out       -0.4 / -0.7 / -0.5     +0.1 / -0.1 / -0.3
bar in           -0.2 / +0.1 / 0.0      0.0 / -0.1 / -0.1
bar out          -0.4 / -0.5 / -0.3     0.0 / 0.0 / -0.1
s_axil in        -0.2 / 0.0 / -0.1      -3.4 / -0.2 / -0.1
s_axil out       -0.3 / -0.7 / -0.4     -0.1 / 0.0 / -0.2
cfg_clk_phase    -0.8 / -0.7 / -0.5     0.0 / 0.0 / -0.1
scan in          -4.5 / -4.0 / -2.1     -1.0 / -1.4 / -1.2
scan out         -0.8 / -0.6 / -0.5     -0.1 / -0.1 / -0.2
slice_scan in    +0.1 / 0.0 / 0.0       -0.1 / -0.1 / 0.0
slice_scan out   -1.0 / -1.4 / -0.9     -0.7 / -0.3 / -0.1
===============  =====================  =====================

Shift mode reads the same within 0.2 ps. The reset inputs are not
compared, since sign-off times them as a path delay without clock latency.
The slice's views agree with its routed netlist within -0.4 and +0.1 ps on
every group, corner and mode.

Clocks
------

``clk`` is the only clock input, 709 ps, and enters at the south edge. The
register clock ``cfg_clk`` (1,418 ps) is made inside by a clock gate and is
never an input. The AXI4-Lite master must run on ``cfg_clk``: it is
synchronous to ``clk``, and ``cfg_clk_phase`` is high in the ``clk`` cycle
that ends on a ``cfg_clk`` rising edge. The master can take ``cfg_clk`` as
``clk`` gated on that phase.

The top was built to a clock tree whose mean arrival at its registers is the
reference of every port budget. The ``.budgets`` files give each port's
budget from the ``clk`` pin, with that latency inside (see Views).

Each slice was built to a source latency of 274 ps at its ``clk`` pin, which
the top's tree gives it.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside. ``rst_n`` must be low for at least 16 ``clk`` cycles,
so that the slices' synchronous resets take effect. ``rst_n`` is also the
reset of both AXI4 manager interfaces, so the crossbar's ports on those links
must be reset with it. ``cfg_rst_n`` resets the register block and its
AXI4-Lite port, so the register master must be reset with it. The command
processor need not be: under ``cfg_rst_n`` alone the command port closes at
a ``clk`` edge, so both sides see the same handshake. Either reset may be
asserted alone; the specification (Clocks and resets) and the interface say
what each does.

Outline and pins
----------------

From release 1.1 the macro is 441.774 x 418.770 um (185,002 um2; release
1.0.1 was 441.774 x 462.780 um). Its four slices fill the die's corners,
and every signal pin is on the south edge under the spine, between
x = 158.382 and 283.392 um, on M5 and M7 at two tracks or more apart:

=======================================  ========================  ======
pins                                     x on the south edge (um)  count
=======================================  ========================  ======
``m0_axi_*``                             158.4 to 208.2            698
``bar_*``, ``s_axil_*``, scan, resets,   208.2 to 233.6            356
``cfg_clk_phase``; ``clk`` at 220.9
``m1_axi_*``                             233.6 to 283.4            698
=======================================  ========================  ======

Each pin's exact place is in the LEF of the hand-off. The chip's wires reach
the pins from the south; the macro routes signals up to M7 and uses M8 and
M9 for its power mesh alone, and the LEF's obstructions give what it
blocks.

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
M9 straps, and the chip's bumps land on the M9 straps. From release 1.1 the
grid has 8 rows of 17 bumps, 136 in all (68 VDD, 68 VSS), centred on the
die: rows 50 um apart from y = 34.385 um, bumps 25 um apart along a row
from x = 20.887 um, VDD and VSS alternating along each row and from row to
row, each on the nearest M9 strap of its rail (release 1.0.1: 9 rows, 77
VDD and 76 VSS). The positions are in the sign-off configuration of the
top, ``power.sources``, generated from the grid stage's bump list.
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
  one node and reads 2.93% (VDD) and 3.10% (VSS) there. The project's own
  analysis, with each slice's current on its power pins, reads at most
  1.47% (VDD) and 1.56% (VSS) from bump to slice pin including the slice's
  own drop, against 3%, and 1.67% and 1.55% at the top's own nodes, against
  2% (R19).
* Three mutants of the top's draw survive with no test and no proof.

The views of release 1.2 (R19) read back within the bar (Views).
