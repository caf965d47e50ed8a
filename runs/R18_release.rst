R18: release 1.1, the outline without the south band
====================================================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make -j4 handoff`` on a
clean checkout of commit 5b89a79, with ``build/`` a new empty folder, at 4
threads (8 for the router). It is the release run of 1.1, and the release
is made: the slice signs off (SIGNOFF PASS), the top signs off OPEN on the
listed ``tool:`` drop rows alone, every own check passes and the hand-off
reads every view back within its bar. ``make signoff`` took 140 minutes
and passed all 15 of its steps; ``make handoff`` took 23 minutes and
passed.

What changed since R17
----------------------

Only how the top's timing views are written. R17's views read nine input
groups 5.0 to 12.2 ps below sign-off. The layout tool's timer, which
writes them, times two inputs of one gate that carry one signal as
switching together; on the early side that is faster than sign-off's
timer, which takes them one at a time. On ``m0_axi_wready``'s worst hold
path the last cell, an AO32x1 into ``u_port0.u_w_out.read_select[11]``
with ``A2`` and ``A3`` on one net, read 20.8 ps in the layout tool's
timer against 32.9 ps in sign-off's, on the same slew and load (R17's
record).
The views are now written with such inputs timed one at a time (the layout
tool's view hook), and the layout's own stages keep the default, which is
the safe side for hold. The slice's view check times its routed netlist
the same way. A copy of R17's build, with only this change, read every
group within 2.2 ps before this run was started.

The layouts of both levels match R17's byte for byte (the routed DEF of
the slice and of the top, and the slice's views), and so every sign-off
and own-check figure below equals R17's.

Before and after
----------------

=============================  ========================  ========================
figure                         R14 (release 1.0)         R18 (release 1.1)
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

The slice's layout and every figure of its sign-off equal R14's, R16's
and R17's:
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

    PASS  electrical   13 of 13 items passed, 690 s
    PASS  slack        42 of 42 items passed, 725 s
    PASS  lvs          7 of 7 items passed, 2171 s
    OPEN  ir           0 of 2 items passed, 2762 s
            fail drop/VDD: 2.884 % (at most 2), 20.2 mV at u_slice_sw (80.541, 103.137) [open: tool: ...]
            fail drop/VSS: 3.0469 % (at most 2), 21.3 mV at u_slice_se (361.233, 102.753) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4534 s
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

``make handoff`` passed. Both GDS files match their LEF (outline, and 1,752
of the top's and 686 of the slice's pin labels), the slice's constraint
files match its sign-off budgets (1,364 ports), the slice's views lie
within -0.4 and +0.1 ps of its routed netlist on every group, corner and
mode, and every group of the top's views is within the bar (5 ps
pessimistic, 1 ps optimistic) in both modes at every corner. View minus
sign-off in the functional mode, slow corner, against R17's views::

    group           check       view  sign-off    diff    R17
    m0_axi in       setup       13.6      13.9    -0.3    -0.3
    m0_axi in       hold        46.8      46.8    -0.0   -12.2
    m1_axi in       hold        54.9      55.3    -0.4    -5.0
    bar in          hold        29.7      29.6    +0.2    -5.3
    s_axil in       setup      214.6     214.8    -0.2    -7.7
    s_axil in       hold       101.8     101.6    +0.2    +0.2
    slice_scan out  setup       74.5      75.1    -0.6    -0.6

The worst group of the run is ``m1_axi_*`` input hold, 2.0 ps pessimistic
at the typical corner and 2.2 ps at the fast one, as in R17; the most
optimistic is +0.2 ps. Shift mode reads within 0.1 ps of the functional
mode on every group. The full table by corner is in the integration notes
(Views).

The views' sizes, from the manifest:

==============================  ===========
view                            bytes
==============================  ===========
``dcr_top_func_slow.lib``       4,233,015
``dcr_top_func_typical.lib``    4,074,036
``dcr_top_func_fast.lib``       4,040,871
``dcr_top_shift_slow.lib``      4,232,902
``dcr_top_shift_typical.lib``   4,073,923
``dcr_top_shift_fast.lib``      4,040,756
``dcr_top_*.budgets``           73,094 to 75,054 each
``dcr_slice_slow.lib``          1,782,121
``dcr_slice_typical.lib``       1,830,527
``dcr_slice_fast.lib``          1,814,671
``dcr_top.lef``                 286,425
``dcr_top.gds``                 266,616,530
``dcr_top.spef``                176,218,388
``dcr_slice.gds``               118,410,504
==============================  ===========

The hand-off's power report at TT: 12.12 mW of standard-cell power idle
and 218.94 mW on the workload (5.53%), and 282.9 mW for the unit with the
SRAMs' stated 64 mW, an estimate.

Tile latency from the netlist
-----------------------------

Sign-off's gate simulation runs the slice bench's ``test=workload`` on the
slice's final netlist with four seeds, and each gives::

    isolated clear tile: 1 sectors, raw 0, latency 29 cycles
    isolated 1-sector plane tile: 1 sectors, raw 0, latency 27 cycles
    isolated 7-sector plane tile: 7 sectors, raw 0, latency 28 cycles
    isolated noisy raw tile: 8 sectors, raw 1, latency 21 cycles
    FIGURE tile_interval_cycles 7.998
    FIGURE tile_latency_cycles 29
    BENCH PASS

What was not run or not met
---------------------------

- Sign-off's own drop figure for the top stays a listed ``tool:`` item:
  2.884% (VDD, at ``u_slice_sw``) and 3.047% (VSS, at ``u_slice_se``),
  from each slice's whole current at one node. ``make check-ir`` stands in
  and passes.
- The drc check drew 378 of the top's 1,890 windows and 68 of the slice's
  336; the windows that it did not draw were not checked.
- Neither level was run under the release bars, which fail every open
  item, so the top would fail them on the listed drop rows.
- The slice's views are still written with the layout tool's default for
  inputs on one signal; their check now times the netlist one input at a
  time, and the port groups read the same either way on R17's build.
- CI (``.ci/run``) ran on the release commit with an empty HOME and passed
  16 steps with none failed or open (54 minutes).
