R10: flat timing, rebudget and frozen slice constraints
=======================================================

The project's flat timing script read the routed top of R09 with the four
routed slices of R08, each with its own extracted parasitics, at SS for
setup and FF for hold, in both modes. Every path across a slice boundary
had positive slack (17.1 to 64.2 ps of setup and 33.3 to 45.6 ps of hold,
worst of each instance), and the registers of both levels spread over
110.7 ps of clock arrival, within the 120 ps limit.

The budget-against-slack report gave each slice port's budget beside its
flat slack. The rebudget kept each side's own path delay and gave it half
the flat slack, and cut no slice budget below the first 35% of the period.
Most inside budgets grew from 249 ps to between 294 and 359 ps. The
frozen table is in "Slice floorplan", Port budgets.

The slice was then rebuilt on the new budgets, routed from M2 (commit
e8ed88a), and the top on its new views:

==============================  ==================  ==================
figure                          before (R08, R09)   after (R10)
==============================  ==================  ==================
slice setup / hold, flow        +7.86 / +10.34 ps   +4.79 / +7.78 ps
top setup / hold, flow          +6.71 / +5.93 ps    +3.03 / +2.99 ps
flat setup between registers    +6.7 ps             +4.8 ps
flat hold between registers     +5.9 ps             +7.8 ps
boundary setup, worst instance  17.1 ps             22.7 ps
boundary hold, worst instance   33.3 ps             35.1 ps
skew over both levels (flat)    110.7 ps            109.4 ps
slice utilization, aspect       62.0%, 1.311        62.4%, 1.311
==============================  ==================  ==================

A first try that also tightened ``out_valid`` (to 168 ps inside) and the
scan ports missed by 24.1 ps in the slice, on ``scan_out`` and on
predictor paths that moved with the new netlist, so budgets are no longer
cut below the first ones.

Paths to and from the top's own ports read up to -49.3 ps of setup and
-13.6 ps of hold flat. Their budgets count from the mean clock arrival at
the top's registers; read flat, that mean takes in the slices' registers
as well. The top's own sign-off judges them, and the flat script reports
them apart.
