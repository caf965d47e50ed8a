R12: make signoff on a new machine
==================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
a12a26b, with ``build/`` a new folder, at 4 threads (8 for the router). The
checkout differs from R11's only in documents and in the slice's sign-off
configuration, so both levels were rebuilt from the RTL to GDS once more.
Every layout figure came out equal to R11's, and both sign-off runs ran to
their end one after the other.

==============================  =================  ==================
figure                          slice              top
==============================  =================  ==================
cells after synthesis           67,277             63,450
setup / hold, flow report       +4.79 / +7.78 ps   +4.90 / +3.31 ps
setup / hold, sign-off          +8.45 / +7.50 ps   +6.33 / +5.74 ps
router violations               0                  0
sign-off verdict                SIGNOFF PASS       SIGNOFF OPEN (ir)
checks passed                   28                 28
power at TT, sign-off           65.8 mW            308.9 mW, slices in
==============================  =================  ==================

The slice's run ended in SIGNOFF PASS, with every check that applies to it
passing, drc included (68 of 336 windows drawn). The top's run passed 28
checks, slack (42 of 42 items), clocks, drc (423 of 2,115 windows), lvs,
power, mutants and gatesim among them, and left one open::

    OPEN  ir           0 of 2 items passed, 4225 s
          fail drop/VDD: 2.7564 % (at most 2), 19.3 mV at u_slice_nw (80.541, 356.193)
          fail drop/VSS: 2.601 % (at most 2), 18.2 mV at u_slice_ne (361.233, 355.809)
    SIGNOFF OPEN dcr_top (not signed off): 28 passed; open: ir

The top's sign-off report, without its notes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  bench        15 of 15 items passed, 214 s
    PASS  crossings    4 of 4 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  coverage     3 of 3 items passed, 358 s
    PASS  grid         7 of 7 items passed, 636 s
    PASS  parasitics   3 of 3 items passed, 878 s
    PASS  rtl          6 of 6 items passed, 878 s
    PASS  electrical   13 of 13 items passed, 878 s
    PASS  corners      11 of 11 items passed, 911 s
    PASS  slack        42 of 42 items passed, 917 s
    PASS  macros       7 of 7 items passed, 1130 s
    PASS  gatesim      24 of 24 items passed, 1564 s
    PASS  power        3 of 3 items passed, 2337 s
    PASS  mutants      2 of 2 items passed, 2779 s
    PASS  lvs          7 of 7 items passed, 2937 s
    OPEN  ir           0 of 2 items passed, 4225 s
    PASS  exceptions   3 of 3 items passed, 4311 s
    PASS  clocks       13 of 13 items passed, 4316 s
    PASS  constrained  19 of 19 items passed, 4316 s
    PASS  sdc          20 of 20 items passed, 4322 s
    PASS  routing      6 of 6 items passed, 4417 s
    PASS  drc          3 of 3 items passed, 6526 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dcr_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

This time the slices drew their current (the top's power note reads "each
dcr_slice counts with the 65.81 mW of its own run"), and the worst node is
again the one node in the middle of an instance where the analysis draws
that slice's whole current. The project's check of the same node voltages
without those nodes reads::

    PASS VDD: 1.56% (10.9 mV) at _064542_ (250.1010, 116.3700) without the block nodes, limit 2.0%
    PASS VSS: 1.57% (11.0 mV) at _064539_ (249.3720, 116.1000) without the block nodes, limit 2.0%

The item stays open as a fault of the tool's model of a block (pending
row ``dcr_top:ir``), now measured with the slices' current.

The own checks of this run:

=====================  ======  ==============================================
check                  result  figure
=====================  ======  ==============================================
size                   fail    spine 63,450 cells against 45,000 (listed)
SLVT share             pass    slice 4.20%, top 5.06% (see below)
four-state reset       pass    no control output unknown after reset
scan shift             pass    every chain of both levels, 0 mismatches
channels               pass    5.16 um between stacked slices
flat timing            pass    +4.8 ps setup, +7.8 ps hold between
                               registers; 106.8 ps of skew
idle power             pass    5.37% (11.63 mW idle, 216.4 mW on the
                               workload, standard cells, estimate)
floorplan              pass    23 of 23
top grid drop          pass    1.56% (VDD), 1.57% (VSS) at the top's nodes
=====================  ======  ==============================================

The SLVT check failed in the run itself, on a missing file: ``make`` read
the name of the top's final netlist before the line that set it, so the
check ran ahead of that netlist. The Makefile now sets the name first
(commit bd9c105). Run by hand on the same netlist after the run, the top
reads 4,256 SLVT cells of 84,147 (5.06%).

The top's bench runs took 34.8 s together in this sign-off run
(``rtl_simulation_s``), under the 40 s that sign-off allows a bench,
while other checks shared the machine. The CI run of commit 63729ec read
54 s for the same bench. After this run the top bench gained the
turn-taking check on its ports and was then shortened where a barrier's
length only repeated the same case (commit c5d181e): timed one run after
another on the same machine, its twelve runs took 25.8 s against 34.3 s
before, with coverage (99.4% of lines and branches) and the mutant
verdicts unchanged, and 28.5 s inside a function-only sign-off run.

Nothing in this run was skipped by hand. The drc check draws windows, and
the windows it did not draw were not checked.
