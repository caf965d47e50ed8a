R13: outline goals on the layouts of R12
========================================

The locked limits of both levels gained a goal on the die area at RTL
freeze: the slice at most 31,800 um2 (its outline at 63% utilization and
1.3:1), the top at most 204,500 um2. Both files were copied into
``signoff/`` unchanged, and the lock and goals checks were run on the
layouts of R12 with the checks that measure the goals' figures, each level
with its own output folder::

    signoff run signoff/dcr_slice.toml --only lock,design,bench,placement,goals -v --out OUT
    signoff run signoff/dcr_top.toml --only lock,design,bench,placement,goals -v --out OUT

The goals check needs the figures of bench and placement in the same run.
Run with lock and goals alone, it reports each goal as an error ("this run
measured no figure").

==================================  ===================  ===================
item                                slice                top
==================================  ===================  ===================
lock                                PASS, 2 of 2         PASS, 2 of 2
die area                            31,778 um2 (31,800)  204,444 um2 (204,500)
bench goals                         latency 29 (32),     31.752 pixels a
                                    interval 7.998 (8)   cycle (31.5)
utilization, placement check        62.4%                72.6%
verdict                             SIGNOFF PARTIAL      SIGNOFF PARTIAL
==================================  ===================  ===================

The slice's outline is 155.682 x 204.12 um and the top's die 441.774 x
462.78 um, so both goals pass with 22 um2 and 56 um2 to spare. The
project's own floorplan check still holds the slice to 63% utilization and
1.3:1. The verdict is partial because the other checks were not run.
