R11: make signoff on a clean checkout
=====================================

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 276219f,
with ``build/`` a new folder, at 4 threads (8 for the router). The slice
and the top were rebuilt from the RTL to GDS. Both layouts came out bit for
bit equal to the ones of R10 (slice) and of the port register change
(top), which were built in other folders at the same thread counts.

==============================  =================  ==================
figure                          slice              top
==============================  =================  ==================
cells after synthesis           67,277             63,450
setup / hold after the ECO      +4.79 / +7.78 ps   +4.90 / +3.31 ps
router violations               0                  0
utilization, aspect             62.4%, 1.311       72% with slices
skew over both levels                              83.7 ps (balance)
scan chains                     16 of 1,464        8 spine, 64 slice
==============================  =================  ==================

The own checks that finished in this run:

=====================  ======  =========================================
check                  result  figure
=====================  ======  =========================================
size                   fail    spine 63,450 cells against 45,000 (listed)
four-state reset       pass    no control output unknown after reset
scan shift             pass    every chain of both levels, 0 mismatches
channels               pass    5.16 um between stacked slices
floorplan              pass    23 of 23
=====================  ======  =========================================

The slice's first sign-off run passed 27 checks and failed sdc: its
sign-off configuration still held every link port to the first budget (an
outside delay of 65% of the period), against the frozen budgets in its SDC.
The configuration now states them (commit efb3deb). Run again on the same
layout at that commit, the slice's sign-off ends in SIGNOFF PASS:

::

    PASS  slack        36 of 36 items passed, 941 s
    PASS  drc          3 of 3 items passed, 3826 s
    PASS  clocks, sdc, constrained, exceptions, lvs, gatesim, ir ...
    figures: synth_cells=67277 cell_area_um2=14875 power_mw=65.811
             setup_slack_ns=0.008454 hold_slack_ns=0.007501
    SIGNOFF PASS dcr_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its figures are the slice rows of ``runs/signoff.csv``.

Flat timing of the two routed levels of this run, run again alone after
the sign-off runs had been started one at a time (``make check-flat``'s
script, both modes): +4.8 ps of setup and +7.8 ps of hold between
registers, 43.9 to 82.7 ps of setup and 35.9 to 48.1 ps of hold on the
worst boundary path of each instance, and 106.8 ps of skew over the
registers and SRAM clock pins of both levels. PASS in both modes.

This run went wrong in one way of our own making. The top's sign-off ran
beside the slice's second run, the flat timing and the idle power check,
and the machine ran out of memory: both sign-off runs were killed, and the
flat timing and power checks were stopped by hand to save them. Two whole
sign-off runs of these levels do not fit side by side in 47 GB at full
parallelism, so they now run one after the other or with ``-j 6`` each.
