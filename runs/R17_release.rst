R17: release 1.1 attempt, the outline without the south band
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make -j4 handoff`` on a
clean checkout of commit e9bf90f, with ``build/`` a new empty folder, at 4
threads (8 for the router). It is the release run of 1.1: the top's
floorplan and power grid change, and the RTL, the constraints, the slice,
its port budgets and its layout do not. The release is not made: the slice
signs off, the top signs off OPEN on the listed drop rows alone and every
own check passes, but the hand-off read-back of the top's views misses the
bar on nine groups (pessimistic), which release 1.0.1 had not left listed. ``make signoff`` took 136
minutes and passed all 15 of its steps; ``make handoff`` took 23
minutes and failed its read-back of the top's views on nine groups, pessimistic by 5.0 to 12.2 ps.

What changed since R16
----------------------

- The slices stand on the south edge of the core and all 1,752 pins sit
  under the 125 um spine; the die is 441.774 x 418.770 um (185,002 um2,
  from 204,444). The pin field uses 77% of the spine's 2,279 places at two
  tracks (``make top-check``).
- The bump grid is centred on the die: 8 rows of 17 at the same 50 um
  pitch, 68 VDD and 68 VSS bumps (from 9 rows, 77 and 76). Sign-off's feed
  points are generated from the grid stage's list, and ``make
  check-sources`` holds the committed file to it.
- Every port buffer is kept from the tree stage on (don't-touch), and one
  is put back where repair took it out; in R16 setup repair had taken
  ``bar_cmd_valid``'s out.
- The flat check reports the root clock-gate enables as a class, and the
  global-route stage counts the spine's cut through the pin field and
  20 um above it.

Before and after
----------------

=============================  ========================  ========================
figure                         R14 (release 1.0)         R17 (release 1.1)
=============================  ========================  ========================
die area                       204,444 um2               185,002 um2
bumps                          153 (77 VDD, 76 VSS)      136 (68 VDD, 68 VSS)
pin-field use                  32% to 45% of 280 um      77% of 125 um
power at TT, sign-off          306.9 mW, slices in               308.7 mW, slices in
idle ratio                     5.07%                     5.53% (12.13 mW idle,
                                                         219.4 mW workload)
slice setup / hold, sign-off   +8.45 / +7.50 ps          +8.45 / +7.50 ps
top setup / hold, sign-off     +7.7 / +5.4 ps            +11.7 / +7.2 ps
flat setup / hold, func        +4.8 / +7.2 ps            +4.8 / +7.1 ps
flat top ports                 +7.5 / +7.2 ps            +16.2 / +7.1 ps
flat slice links (709 ps)      +14.0 / +17.7 ps worst    +29.3 / +32.4 ps worst
                               boundary                  boundary
root gate enables, flat        not reported              +79.8 / +248.7 ps
flat skew (limit 120)          110.9 ps                  92.8 ps
drop, both levels (limit 3%)   1.38% VDD, 1.73% VSS      1.38% VDD, 1.51% VSS
drop, top's own nodes (2%)     1.74% VDD, 1.56% VSS      1.85% VDD, 1.60% VSS
sign-off's drop (listed)       2.76% VDD, 2.60% VSS      2.88% VDD, 3.05% VSS
=============================  ========================  ========================

The slice's layout and every figure of its sign-off equal R14's and R16's:
SIGNOFF PASS with 28 checks passed, setup +8.45 ps and hold +7.50 ps.

Global route and the pin field
------------------------------

The second global route ends with 6 gcell edges one track over their
adjusted capacity, all with free tracks, and no part of the die above
100% of what detailed routing can fill. None of those edges lies within
150 um of the south edge: they are beside the east link strips
(y = 153 to 163 um) and above the channel (y = 222 to 226 um). The
detailed router finished with no violation. The route guides on M5 and M7
through the spine (``reports/spine_cut.txt``)::

    cut              y_um  layer  wires  tracks
    pin_field         3.4     M5    545    2604   20.9%
    pin_field         3.4     M7    579    1953   29.6%
    pin_escape       22.9     M5   1087    2604   41.7%
    pin_escape       22.9     M7    706    1953   36.1%
    south_pins      104.9     M5    841    2604   32.3%
    south_pins      104.9     M7    633    1953   32.4%
    channel         209.8     M5   1228    2604   47.2%
    channel         209.8     M7    794    1953   40.7%

The flow's own timing of the top: +3.7 ps setup and +7.6 ps hold after
detailed routing, +10.5 ps and +7.6 ps after the ECO stage, which took out
hold buffers on paths within its 10 ps setup margin and put no port buffer
back (every port kept its buffer).

Sign-off
--------

The top's sign-off::

    PASS  electrical   13 of 13 items passed, 670 s
    PASS  slack        42 of 42 items passed, 706 s
    PASS  lvs          7 of 7 items passed, 2246 s
    OPEN  ir           0 of 2 items passed, 2740 s
            fail drop/VDD: 2.884 % (at most 2), 20.2 mV at u_slice_sw (80.541, 103.137) [open: tool: ...]
            fail drop/VSS: 3.0469 % (at most 2), 21.3 mV at u_slice_se (361.233, 102.753) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4723 s
            note: the deck ran on 378 of the die's 1890 windows; --seed draws others
    figures: ... die_area_um2=1.85e+05 ... power_mw=308.65 period_ns=0.709 setup_slack_ns=0.011675 hold_slack_ns=0.007188
    SIGNOFF OPEN dcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top's sign-off passed but the drop, whose two rows are
the listed ``tool:`` items: the analysis puts each slice's whole current
(65.8 mW at TT) on one node in the middle of the instance, which now sits
18.7 um from the nearest bump row. The project's drop check through both
levels, with each slice's current spread over its straps, passes (Own
checks). The drc check drew 378 of the top's 1,890 windows, and the windows
that it did not draw were not checked. The slice's sign-off::

    SIGNOFF PASS dcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
----------

=====================  ===================================================
check                  figure
=====================  ===================================================
size                   slice 67,277 and spine 63,782 cells
SLVT share             slice 4.20%, top 4.65% of final cells
four-state reset       no control output unknown after reset
scan shift             every chain of both levels, 0 mismatches
channels               4.776 um between stacked slices
flat timing            func: +4.8 ps setup and +7.1 ps hold over every
                       path, top ports +16.2 / +7.1 ps, root gate
                       enables +79.8 / +248.7 ps; shift: +626.2 /
                       +6.3 ps; skew 92.8 ps (limit 120)
idle power             5.53% (12.13 mW idle, 219.4 mW on the workload,
                       standard cells at TT); no slice clock edge in the
                       idle window
slice floorplan        23 of 23
top floorplan          22 of 22; 1,752 ports on 2,279 places, 77%
feed points            the committed file matches the grid stage's list
drop, both levels      at most 1.38% (VDD) and 1.51% (VSS) from bump to
                       slice pin plus the slice's own drop, against 3%;
                       the top's own nodes 1.85% and 1.60%, against 2%
=====================  ===================================================

The flat check's summary in func mode::

    class                       setup       hold  result
    all paths                     4.8        7.1  pass
    register to register          4.8        7.8  pass
    root gate enables            79.8      248.7  pass
    boundary u_slice_sw          62.9       32.4  pass
    boundary u_slice_nw          29.3       49.1  pass
    boundary u_slice_se          63.6       35.0  pass
    boundary u_slice_ne          37.0       49.7  pass
    top ports                    16.2        7.1  pass
    skew, limit 120.0            92.8          -  pass

The earliest clock arrives at ``u_port0.order_head_copy[0]`` (522.9 ps) and
the latest at the south-west slice's depth metadata SRAM (615.7 ps). The
slice pins now arrive at 272.9 to 275.4 ps after the tree and the delay
buffers, against the aim of the latest top register less the slice's
largest insertion, and the spread over both levels in the flow's own
report is 68.5 ps (522.9 to 591.3 ps).

The drop check through both levels::

    PASS VDD u_slice_nw: top 0.93% (6.49 mV, ...) + slice 0.45% (3.14 mV) = 1.38%, limit 3.0%
    PASS VDD top: 1.85% (12.98 mV) at clkbuf_leaf_5__034705_ (171.4500, 161.1900), limit 2.0%
    PASS VSS u_slice_se: top 0.98% (6.85 mV, ...) + slice 0.54% (3.75 mV) = 1.51%, limit 3.0%
    PASS VSS top: 1.60% (11.18 mV) at clkbuf_leaf_5__034705_ (171.4500, 160.9200), limit 2.0%

With the same bump pitch on a smaller die each bump carries more current,
and the top's own worst node moved from 1.74% (R14) to 1.85% (VDD), within
its 2% share.

Hand-off read-back
------------------

``make handoff`` failed its read-back of the top's timing views: every
group of the slice's views lies within 0.2 ps of its routed netlist, both
GDS files match their LEF (outline and every pin label), the slice's
constraint files match its sign-off budgets (1,364 ports), but nine groups
of the top's views read more than 5 ps below sign-off (pessimistic):

=====  =======  ===============  ==========  ==========  =====
mode   corner   group            view (ps)   sign-off    diff
=====  =======  ===============  ==========  ==========  =====
func   slow     m0_axi in hold   34.5        46.8        -12.2
func   slow     m1_axi in hold   50.3        55.3        -5.0
func   slow     bar in hold      24.3        29.6        -5.3
func   slow     s_axil in setup  207.1       214.8       -7.7
func   typical  m0_axi in hold                           -7.2
shift  slow     m0_axi in hold                           -11.5
shift  slow     m1_axi in hold                           -5.0
shift  slow     s_axil in setup                          -7.7
shift  typical  m0_axi in hold                           -6.9
=====  =======  ===============  ==========  ==========  =====

Every other group of both modes is within the bar, and every group at the
fast corner, where hold binds, lies within 2.6 ps (``m0_axi`` input hold
-1.9 ps, ``m1_axi`` -2.2 ps). R16 read all of these groups within 0.2 ps
but for ``s_axil`` input hold (-3.4 ps). No view was optimistic by more
than 1 ps.

The worst port of the first group is ``m0_axi_wready``. Sign-off's timer,
run again on sign-off's database and parasitics with the same SDC, gives
its least hold slack at SS as 46.76 ps, to
``u_port0.u_w_out.read_select[11]``: the port's early budget puts the
edge at 475.7 ps (the reference register's early clock), the port buffer
(``input343``, BUFx3 SL), four gates and the wires add 132.5 ps, and the
capture register's late clock (547.7 ps), the uncertainty (8.0 ps) and
its hold time (5.8 ps) require 561.4 ps, with no common-path credit. The
read-back's wrapper, run again for that port, gives::

    475.71  input external delay (the budget at the clk pin)
      2.60  m0_axi_wready (in), data arrival 478.31
     10.17  clk (in), the wrapper's clock at the macro's pin
      8.00  clock uncertainty
    425.60  library hold time (the view's arc at 12.1 and 24.9 ps slews)
            data required 443.77, slack 34.54

Measured from the macro's pins, sign-off's path asks for 413.3 ps: the
capture register's late clock 537.3 ps after the ``clk`` pin, plus its
hold time of 5.8 ps, less the early data path of 129.8 ps from the port.
The view's arc asks for 425.6 ps, 12.3 ps more, which is the whole gap; the
budget, the pins' slews and the uncertainty agree. The gap shrinks with
the corner's delays (-12.2 ps at slow, -7.2 at typical, -1.9 at fast), so
it scales with a delay rather than being a fixed offset. The row
``handoff_timing_views`` is listed again with these figures.

After the run, the routed top was timed again in the layout tool's own
timer, in the session that writes the views, on sign-off's parasitics: it
gives the same path to ``read_select[11]`` with every cell within 0.1 ps of
sign-off's but the last, an AO32x1 driving the register's D pin, which it
times at 20.8 ps where sign-off's timer gives 32.9 ps on the same input
slew (39 ps) and load (0.55 fF). The open-source timer, on the routed DEF
and the same parasitics, gives 32.9 ps as sign-off does. The 12.1 ps of
that one arc is the gap in the view. A trial on a copy of this build wrote
the top's views with the open-source timer instead: it read the same ports
far better than sign-off (``m0_axi`` input hold +42.4 ps, output hold
+71.7 ps at the slow corner) and gave no figure for the ``cfg_clk`` ports,
so it was not taken. The views stay written by the layout tool.

The views' sizes, from the manifest:

==============================  ===========
view                            bytes
==============================  ===========
``dcr_top_func_slow.lib``       4,232,997
``dcr_top_func_typical.lib``    4,073,940
``dcr_top_func_fast.lib``       4,040,800
``dcr_top_shift_slow.lib``      4,232,905
``dcr_top_shift_typical.lib``   4,073,841
``dcr_top_shift_fast.lib``      4,040,675
``dcr_top_*.budgets``           73,094 to 75,054 each
``dcr_slice_slow.lib``          1,782,121
``dcr_slice_typical.lib``       1,830,527
``dcr_slice_fast.lib``          1,814,671
``dcr_top.lef``                 286,425
``dcr_top.gds``                 266,616,530
==============================  ===========

The hand-off's power report at TT: 12.12 mW of standard-cell power idle
and 218.94 mW on the workload (5.53%), and 282.9 mW for the unit with the
SRAMs' stated 64 mW, an estimate.

What was not run or not met
---------------------------

- Sign-off's own drop figure for the top stays a listed ``tool:`` item:
  2.884% (VDD, at ``u_slice_sw``) and 3.047%
  (VSS, at ``u_slice_se``), from each slice's whole current at one node;
  retried with sign-off 1.6d in this run, with the same cause.
- The hand-off read-back of the top's views fails on nine input groups
  (above). The cause found after the run is one cell arc that the layout
  tool's timer, which writes the views, times 12.1 ps faster than
  sign-off's; the one fix tried (views from the open-source timer) read
  far optimistic and was not taken.
- Neither level was run under the release bars, which fail every open
  item, so the top would fail them on the listed drop rows.
- CI (``.ci/run``) ran on the release commit with an empty HOME and passed
  16 steps with none failed or open (66 minutes).
