R14: release 1.0
================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff`` on a
clean checkout of commit 3400bdd, with ``build/`` a new empty folder,
at 4 threads (8 for the router). Both levels were rebuilt from the RTL. The
slice's layout equals R12's. The top's differs, because its RTL changed at
commit 0afc14a (the register block's handshakes across reset release), so
it was synthesized, placed and routed again with the same flow. After
``make signoff``, each level ran once more under the release bars
(``signoff run ... --release``), each with its own output folder.

==============================  =================  ==================
figure                          slice              top
==============================  =================  ==================
cells after synthesis           67,277             63,782
setup / hold, flow report       +4.79 / +7.78 ps   +2.59 / +7.50 ps
setup / hold, sign-off          +8.45 / +7.50 ps   +7.74 / +5.39 ps
router violations               0                  0
sign-off verdict                SIGNOFF PASS       SIGNOFF OPEN (ir)
checks passed                   28                 28
under the release bars          SIGNOFF PASS (29)  SIGNOFF FAIL (ir)
power at TT, sign-off           65.8 mW            306.9 mW, slices in
==============================  =================  ==================

Under the release bars the slice's run ends in SIGNOFF PASS again, with
29 checks passed, the record check among them (every main figure within 2%
of ``runs/signoff.csv``)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the top's run ends in SIGNOFF FAIL on the drop
alone, the ``tool:`` item that the pending list holds open. Every other
check passes, 29 in all, the record check among them::

    FAIL  ir           0 of 2 items passed, 3101 s
          fail drop/VDD: 2.7563 % (at most 2), 19.3 mV at u_slice_nw (80.541, 356.193)
          fail drop/VSS: 2.6009 % (at most 2), 18.2 mV at u_slice_ne (361.233, 355.809)
    PASS  drc          3 of 3 items passed, 8419 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL dcr_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice's run in ``make signoff`` ended in SIGNOFF PASS with every check
that applies to it passing (the mutant check's one survivor, 103, is now
proved harmless in ``formal/mutant_slice_103``). The top's run passed 28
checks and left the static drop open, as in R12, with the same figures,
because sign-off's analysis draws each slice's whole current at one node::

    OPEN  ir           0 of 2 items passed, 3524 s
          fail drop/VDD: 2.7563 % (at most 2), 19.3 mV at u_slice_nw (80.541, 356.193)
          fail drop/VSS: 2.6009 % (at most 2), 18.2 mV at u_slice_ne (361.233, 355.809)
    PASS  mutants      2 of 2 items passed, 3923 s
    PASS  drc          3 of 3 items passed, 5776 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN dcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check's survivors at the top are 11, 17, 25 and 96 of the new
draw (the RTL change redrew it). Top 96 is caught by the test added after
the release commit (ca9cc7d): a function-only sign-off run of commit
667e13e passes the mutant bars with 11, 17 and 25 left. Top 17 was then
proved equal to the design at every output of the dealer
(``formal/mutant_top_17``). The drc check drew
423 of the top's 2,115 windows and 68 of the slice's 336, and the windows
it did not draw were not checked. ``make signoff`` took 150 minutes and
passed all 13 of its steps.

The own checks of this run, all passed:

=====================  ===================================================
check                  figure
=====================  ===================================================
size                   slice 67,277 and spine 63,782 cells, each within
                       1.5 times its plan of 64,000
SLVT share             slice 4.20%, top 3.67% of final cells
four-state reset       no control output unknown after reset
scan shift             every chain of both levels, 0 mismatches
channels               5.16 um between stacked slices
flat timing            func: +4.8 ps setup and +7.2 ps hold over every
                       path, top ports +7.5 / +7.2 ps, worst slice
                       boundary +14.0 / +17.7 ps; shift: +631.4 / +7.2 ps;
                       skew 110.9 ps (limit 120)
idle power             5.07% (11.03 mW idle, 217.4 mW on the workload,
                       standard cells at TT); no slice clock edge in the
                       idle window
floorplan              23 of 23
drop, both levels      at most 1.38% (VDD) and 1.73% (VSS) from bump to
                       slice pin plus the slice's own drop, against 3%;
                       the top's own nodes 1.74% and 1.56%, against 2%
=====================  ===================================================

The flat check's summary in func mode::

    class                       setup       hold  result
    all paths                     4.8        7.2  pass
    register to register          4.8        7.5  pass
    boundary u_slice_sw          60.7       17.7  pass
    boundary u_slice_nw          16.8       39.2  pass
    boundary u_slice_se          50.2       20.7  pass
    boundary u_slice_ne          14.0       40.5  pass
    top ports                     7.5        7.2  pass
    skew, limit 120.0           110.9          -  pass

The drop check through both levels::

    PASS VDD u_slice_se: top 0.93% (6.54 mV, 2109 probes, ...) + slice 0.45% (3.14 mV) = 1.38%, limit 3.0%
    PASS VDD u_slice_ne: top 0.94% (6.55 mV, 2109 probes, ...) + slice 0.45% (3.14 mV) = 1.38%, limit 3.0%
    PASS VDD top: 1.74% (12.16 mV) at rebuffer1893 (183.1680, 131.4900), limit 2.0%
    PASS VSS u_slice_ne: top 1.20% (8.37 mV, 2109 probes, ...) + slice 0.54% (3.75 mV) = 1.73%, limit 3.0%
    PASS VSS top: 1.56% (10.94 mV) at clkbuf_leaf_13_clk (184.9500, 139.3200), limit 2.0%

Tile latency from the netlist
-----------------------------

Sign-off's gate simulation runs the slice bench's ``test=workload`` on the
slice's final netlist with four seeds. Its isolated tiles read the same
latencies as the RTL run of the same sign-off, line for line::

    isolated clear tile: 1 sectors, raw 0, latency 29 cycles
    isolated 1-sector plane tile: 1 sectors, raw 0, latency 27 cycles
    isolated 7-sector plane tile: 7 sectors, raw 0, latency 28 cycles
    isolated noisy raw tile: 8 sectors, raw 1, latency 21 cycles
    FIGURE tile_interval_cycles 7.998
    FIGURE tile_latency_cycles 29
    BENCH PASS

Hand-off
--------

``make handoff`` took 28 minutes after ``make signoff``. It built every
view and the manifest, and then failed its read-back on the timing views
alone, as listed in the pending list (``handoff_timing_views``):

=========================  ============  =========================  ============
view                       bytes         view                       bytes
=========================  ============  =========================  ============
``dcr_top.gds``            272,665,308   ``dcr_slice.gds``          118,410,504
``dcr_top.spef``           179,248,726   ``dcr_slice.spef``         69,964,440
``dcr_top_pg.v``           31,553,373    ``dcr_slice_pg.v``         20,088,417
``dcr_top.v``              12,218,365    ``dcr_slice.v``            11,439,659
``dcr_top_slow.lib``       4,138,444     ``dcr_slice_slow.lib``     1,791,999
``dcr_top_typical.lib``    4,092,007     ``dcr_slice_typical.lib``  1,836,003
``dcr_top_fast.lib``       4,056,886     ``dcr_slice_fast.lib``     1,822,162
``dcr_top.lef``            286,731       ``dcr_slice.lef``          105,358
``dcr_top.func.sdc``       817,274       ``dcr_slice.func.sdc``     4,370
``dcr_top.shift.sdc``      776,434       ``dcr_slice.shift.sdc``    2,570
=========================  ============  =========================  ============

The read-back, in the hand-off's own words::

    over the tolerance: slow m1_axi in hold: -10.1 ps
    over the tolerance: slow s_axil in setup: -75.8 ps
    over the tolerance: slow slice_scan out setup: +19.0 ps
    FAIL
    outline: gds 0.0000 0.0000 441.7740 462.7800, lef 0 0 441.774 462.78
    pins with a label 1752, without 2 (checked by their shapes)
    PASS
    outline: gds 0.0000 0.0000 155.6820 204.1200, lef 0 0 155.682 204.12
    PASS
    port budgets compared 1364
    PASS

The power report gives 11.03 mW of standard-cell power idle and 217.26 mW
on the workload (5.08%), and 281.3 mW for the unit with the SRAMs' stated
64 mW, an estimate. The budget report of the functional mode is kept as
``R14_flat_budgets_func.txt`` beside this record, as the flat timing script
wrote it.

What was not run or not met
---------------------------

- The first run of the slice under the release bars was started beside the
  top's sign-off and ended without a verdict, when the machine ran out of
  memory (about 43 GB in use a minute before). It was run again after
  ``make signoff``, on the same build.
- The top cannot pass the release bars while the pending list holds the
  ``tool:`` rows of the drop, because those bars fail every open item.
- The drc check draws windows, and the windows it did not draw were not
  checked.
- ``make handoff`` fails its timing read-back (listed above). Every view
  was still written, and the manifest lists them.
- The spine's cells by unit in the specification come from R12's
  synthesis. R14's top has 332 cells more and was not broken down again.
- CI (``.ci/run``) was not run on the release commit in this session. Its
  new steps were run on the release build: ``make check-cases`` (every
  own check on its bad input) and ``make formal-regs`` passed.
