R16: release 1.0.1 attempt
==========================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make -j4 handoff`` on a
clean checkout of commit 2c88f20, with ``build/`` a new empty folder, at 4
threads (8 for the router). It is the release run of 1.0.1, the release of
the timing views, and it does not make the release: the hand-off now reads
back within the bar in both modes at every corner, but the top's sign-off
fails one electrical item and the flat check misses the skew limit by
2.4 ps. ``make signoff`` took 139 minutes and passed 11 of its 13 steps;
``make handoff`` took 24 minutes and passed.

What changed since R14
----------------------

The slice's views are now written on the parasitics that sign-off extracts
(a run of sign-off's slack step alone, 8 minutes), with early pin loads on
the inputs. The top's layout reads those views, so it was placed and routed
again from its floorplan with the same scripts. Its ECO stage now keeps
10 ps of setup in hand, because the flow's extraction reads the top's input
paths about 5 ps better than sign-off, and takes out hold buffers on every
path within that margin. The shift-mode budgets put the scan enable's
constant on the flops' enables, and both levels' views carry early pin
loads (integration notes, Views).

==============================  =================  ==========================
figure                          slice              top
==============================  =================  ==========================
cells after synthesis           67,277             63,782
setup / hold, flow report       +5.06 / +7.80 ps   +8.52 / +3.65 ps
setup / hold, sign-off          +8.45 / +7.50 ps   +3.55 / +8.31 ps
sign-off verdict                SIGNOFF PASS (28)  SIGNOFF FAIL (27 passed;
                                                   electrical failed, ir open)
power at TT, sign-off           65.8 mW            307.9 mW, slices in
==============================  =================  ==========================

The slice's layout and every figure of its sign-off equal R14's.

The top's sign-off::

    FAIL  electrical   12 of 13 items passed, 678 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: bar_cmd_valid
    PASS  slack        42 of 42 items passed, 707 s
    OPEN  ir           0 of 2 items passed, 2823 s
            fail drop/VDD: 2.7563 % (at most 2), 19.3 mV at u_slice_nw (80.541, 356.193) [open: tool: ...]
            fail drop/VSS: 2.601 % (at most 2), 18.2 mV at u_slice_ne (361.233, 355.809) [open: tool: ...]
    SIGNOFF FAIL dcr_top (not signed off): 27 passed; failed: electrical; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The ``bar_cmd_valid`` port lost its buffer in the global-route stage, where
setup repair took out both the port buffer and the hold buffer in front of
it and left the port on an AND2. R14's top, built from other slice views,
had no such port. The ECO stage now puts a buffer back at the pin of any
port that meets logic (commit after this run); on a copy of this build it
found only ``bar_cmd_valid``, and sign-off's electrical and slack checks
then passed (figures below). The drop rows are the listed ``tool:`` items,
with the same figures as in R14.

Own checks
----------

=====================  ===================================================
check                  figure
=====================  ===================================================
size                   slice 67,277 and spine 63,782 cells
SLVT share             slice 4.20%, top 4.04% of final cells
four-state reset       no control output unknown after reset
scan shift             every chain of both levels, 0 mismatches
channels               5.16 um between stacked slices
flat timing            FAIL: func +4.7 ps setup and +3.7 ps hold over
                       every path, top ports +4.7 / +10.0 ps; shift
                       +637.5 / +3.7 ps; skew 122.4 ps (limit 120)
idle power             5.19% (11.33 mW idle, 218.4 mW on the workload,
                       standard cells at TT); no slice clock edge in the
                       idle window
floorplan              pass
drop, both levels      at most 1.38% (VDD) and 1.73% (VSS) from bump to
                       slice pin plus the slice's own drop, against 3%;
                       the top's own nodes 1.59% and 1.50%, against 2%
=====================  ===================================================

The flat check's summary in func mode::

    class                       setup       hold  result
    all paths                     4.7        3.7  pass
    register to register          4.8        3.7  pass
    boundary u_slice_sw          52.1       19.5  pass
    boundary u_slice_nw          13.8       32.1  pass
    boundary u_slice_se          41.2       29.3  pass
    boundary u_slice_ne          13.9       39.4  pass
    top ports                     4.7       10.0  pass
    skew, limit 120.0           122.4          -  FAIL

The earliest register is ``u_port0.g_w[0].u_beats.read_select[119]`` at
542.4 ps and the latest the depth metadata SRAM of the north-east slice at
664.8 ps (R14: 110.9 ps in all). The slice's own clock latency hardly
moved: on sign-off's parasitics its registers and SRAMs see 270.6 to
316.0 ps from its ``clk`` pin, against 271.0 to 317.8 ps on the flow's, so
the new spread comes from the top's rebuilt clock tree and its balance of
the slice pins, not from the views.

Hand-off read-back
------------------

Every group of the top's views lies within the bar (5 ps pessimistic, 1 ps
optimistic) in both modes at every corner, and so does every group of the
slice's views against its routed netlist (-0.4 to +0.1 ps). View minus
sign-off, in ps (slow / typical / fast), the same in both modes but where
noted:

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

Shift mode differs from this by at most 0.2 ps (``m1_axi`` input setup at
typical reads -0.5). The reset inputs are not compared: sign-off times them
as a path delay without clock latency, which the view holds as a setup
check. The views' sizes, from the manifest:

==============================  ===========
view                            bytes
==============================  ===========
``dcr_top_func_slow.lib``       4,202,557
``dcr_top_func_typical.lib``    4,064,041
``dcr_top_func_fast.lib``       4,040,833
``dcr_top_shift_slow.lib``      4,202,433
``dcr_top_shift_typical.lib``   4,063,910
``dcr_top_shift_fast.lib``      4,040,691
``dcr_top_*.budgets``           73,863 to 75,054 each
``dcr_slice_slow.lib``          1,782,121
``dcr_slice_typical.lib``       1,830,527
``dcr_slice_fast.lib``          1,814,671
``dcr_top.lef``                 286,731
``dcr_top.gds``                 272,594,394
==============================  ===========

ECO stage checked after the run
-------------------------------

On a copy of this build, with the port-buffer step added to the top's ECO
stage, the stage put one buffer in (``bar_cmd_valid``) and the flow read
+8.57 ps setup. Sign-off's electrical and slack checks, run alone on that
layout::

    PASS  electrical   13 of 13 items passed, 557 s
    PASS  slack        42 of 42 items passed, 565 s
    figures: period_ns=0.709 setup_slack_ns=0.004749 hold_slack_ns=0.008232

This is not a release run, and the flat skew was not measured on it (the
step does not touch the clock tree).

What was not run or not met
---------------------------

- The top's sign-off fails ``electrical`` on ``bar_cmd_valid`` (fixed in the
  ECO stage after the run, not yet in a release run).
- The flat check misses the skew limit, 122.4 ps against 120 ps. No fix
  was tried in this session.
- Neither level was run under the release bars.
- CI (``.ci/run``) was not run on the release commit.
