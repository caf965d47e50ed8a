R03: first slice route
======================

The slice went from the 06:18 netlist to a routed, filled layout with its
GDS, LEF and one timing view per corner, in about 4 minutes at 4 threads (8
for detailed routing). The outline came out at 155.7 by 204.1 um (1.31:1),
because the plan's 140 by 183 um did not hold 22,591 registers at 63%.

===============  ======  =========  ======  ===========  ====================
stage            WNS ps  TNS ps     hold    utilization  other
===============  ======  =========  ======  ===========  ====================
placement        -55.4   -3,749     -7.5                 ideal clock
repair           -30.8   -560       -8.4    58.4%
clock tree       -68.3   -8,954     +7.9    62.4%        insertion 286-307 ps
global route     -43.3   -7,804     +8.7    62.9%        no overflow
routed           -33.0   -5,179     +8.4    63.1%        0 router violations
===============  ======  =========  ======  ===========  ====================

The worst paths were ``rst_n`` into clock-gate enables (-68 ps at the tree,
cut since by the pin register) and the two predictors (-33 and -29 ps after
routing, about 25 levels of compare, add and select). The worst predictor
path also lost 54 ps to skew between two gated clock branches. The
synthesis script now makes a clock gate for 32 bits or more rather than 8,
which takes the slice from about 2,800 gates to a few hundred, and the
converter's predictors are being split.

The floorplan check passed its 23 items on the routed layout and failed on a
copy with a mirrored SRAM and a pin on the wrong edge. Not run on this
layout: DRC, LVS, drop, antenna and power.
