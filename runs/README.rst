Runs
====

Each run that decided something has a short record beside this file. The
table gives the figures at the last stage the run reached. Slack is at the
slow corner (SS, 0.63 V, 100 C) unless marked, hold at the fast corner, and
every layout figure before routing rests on estimated parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area
   * - R01
     - both
     - a945ec7
     - synthesis
     - -49 (slice), +1 (top), estimate
     -
     -
     -
     -
     - slice 64,747 cells, spine 61,184 cells
   * - R02
     - top
     - 821999a
     - detailed route, stand-in slice view
     - -61.6
     - -1.46
     - -151.8
     - 111 at global route
     - 0
     - die 410.4 x 420.7 um
   * - R03
     - slice
     - 1112550 (RTL of 189398c to 25c46c5)
     - detailed route
     - -33.0
     - -5.18
     - +8.4
     - 0
     - 0
     - 155.7 x 204.1 um, 63.1%
   * - R04
     - slice
     - 6d5f2f8
     - mutants (function only)
     -
     -
     -
     -
     -
     - bench fails on the RTL as read back by the mutant check
   * - R05
     - top
     - b67766c
     - detailed route, routed slice views of R03
     - -95.4
     - -8.58
     - +7.6
     - 1 at global route
     - 0
     - die 441.8 x 462.8 um
   * - R06
     - slice
     - d49ddb0
     - routed, ECO
     - +7.53
     - 0
     - +6.94
     - 0
     - 0
     - 155.7 x 204.1 um
   * - R07
     - top
     - 141c516
     - detailed route, slice views of R03
     - +0.46
     - 0
     - +6.28
     - 6 edges over by one track at global route
     - 0
     - die 441.8 x 462.8 um
   * - R08
     - slice
     - db4b8de
     - whole sign-off
     - +16.3 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 0
     - 1 marker (V0.M1.AUX.3)
     - 155.7 x 204.1 um, 62.0%
   * - R09
     - top
     - 10982e5
     - whole sign-off, slice views of R08
     - +6.71
     - 0
     - +5.93
     - 0
     - 0 (router)
     - die 441.8 x 462.8 um
   * - R10
     - both
     - fe0e0e7
     - flat timing, rebudget, slice and top routed again
     - +4.8 (flat, between registers)
     - 0
     - +7.8 (flat)
     - 0
     - 0 (router)
     - slice 62.4%, skew 109.4 ps over both levels
   * - R11
     - both
     - 276219f
     - make signoff on a clean checkout; the top's sign-off cut short
     - +8.5 slice (sign-off), +4.9 top (flow)
     - 0
     - +7.5 slice (sign-off), +3.3 top (flow)
     - 0
     - 0 (sign-off drc, slice)
     - slice 62.4%, die 441.8 x 462.8 um
   * - R12
     - both
     - a12a26b
     - make signoff on a clean checkout, both whole sign-off runs
     - +8.5 slice, +6.3 top (sign-off)
     - 0
     - +7.5 slice, +5.7 top (sign-off)
     - 0
     - 0 (sign-off drc, both levels)
     - slice 62.4%, die 441.8 x 462.8 um
   * - R13
     - both
     - 09bf328
     - lock and goals checks on the layouts of R12
     -
     -
     -
     -
     -
     - slice 31,778 um2, top 204,444 um2
   * - R14
     - both
     - 3400bdd
     - release: make signoff and make handoff on a clean checkout, both
       whole sign-off runs, then each under the release bars (slice SIGNOFF PASS, top SIGNOFF FAIL on the open drop row)
     - +8.5 slice, +7.7 top (sign-off)
     - 0
     - +7.5 slice, +5.4 top (sign-off)
     - 0
     - 0 (sign-off drc, both levels)
     - slice 62.4%, die 441.8 x 462.8 um
   * - R15
     - top
     - after 3a3ebc7
     - development build of the hand-off views, the top's slack step of
       sign-off alone
     - +7.7 top (sign-off)
     - 0
     - +5.4 top (sign-off)
     - -
     - not run
     - as R14
   * - R16
     - both
     - 2c88f20
     - release 1.0.1 attempt: make signoff and make handoff on a clean
       checkout (slice SIGNOFF PASS, top SIGNOFF FAIL on one port buffer,
       flat skew 122.4 ps; hand-off read-back passes)
     - +8.5 slice, +3.5 top (sign-off)
     - 0
     - +7.5 slice, +8.3 top (sign-off)
     - 0
     - 0 (sign-off drc, both levels)
     - as R14
   * - R17
     - both
     - e9bf90f
     - release 1.1 attempt: make signoff and make handoff on a clean
       checkout of the outline without the south band (slice SIGNOFF PASS,
       top SIGNOFF OPEN on the listed drop rows alone, flat skew 92.8 ps;
       hand-off read-back fails on nine view groups, pessimistic)
     - +8.5 slice, +11.7 top (sign-off)
     - 0
     - +7.5 slice, +7.2 top (sign-off)
     - 0 (6 gcell edges one track over, all with free tracks)
     - 0 (sign-off drc, both levels)
     - slice 31,778 um2, top 185,002 um2
   * - R18
     - both
     - 5b89a79
     - release 1.1: make signoff and make handoff on a clean checkout
       (slice SIGNOFF PASS, top SIGNOFF OPEN on the listed drop rows
       alone, flat skew 92.8 ps; layouts byte for byte R17's; the views
       now time a gate's inputs on one signal one at a time and read back
       within the bar, worst 2.2 ps pessimistic)
     - +8.5 slice, +11.7 top (sign-off)
     - 0
     - +7.5 slice, +7.2 top (sign-off)
     - 0 (6 gcell edges one track over, all with free tracks)
     - 0 (sign-off drc, both levels)
     - slice 31,778 um2, top 185,002 um2
   * - R19
     - both
     - 174a7cd
     - release 1.2: make signoff and make handoff on a clean checkout
       after three port faults were mended in the RTL (slice SIGNOFF
       PASS, top SIGNOFF OPEN on the listed drop rows alone, faults 3 of
       3 caught, flat skew 94.3 ps; views within the bar, worst 1.4 ps
       pessimistic)
     - +15.4 slice, +10.7 top (sign-off)
     - 0
     - +2.7 slice, +11.8 top (sign-off)
     - 0 (2 gcell edges one track over, both with free tracks)
     - 0 (sign-off drc, both levels)
     - slice 31,778 um2, top 185,002 um2
