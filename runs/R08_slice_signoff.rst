R08: slice sign-off
===================

The first whole sign-off run of the slice, at commit db4b8de, on a machine
where the slice takes about eight minutes from RTL to its timing views.

An earlier run had failed the clocks check: 33 flop clock pins saw up to
85 ps of slew at the typical corner, against a limit of 60 ps. Each of them
shared a leaf net with an SRAM clock pin, which loads 25 fF. The SRAMs are
now clocked through buffers of their own, each a twin of its leaf net's
driver fed from the same net, and the clocks check passes.

::

    PASS  clocks       10 of 10 items passed, 2320 s
    PASS  slack        36 of 36 items passed, 656 s
    FAIL  drc          3 of 4 items passed, 1493 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
            direction perpendicular to the M1 length' at (105.34, 18.77) in dcr_slice
    SIGNOFF FAIL dcr_slice (not signed off): 27 passed; failed: drc

========================  ===========  ============
figure                    flow report  sign-off
========================  ===========  ============
setup WNS (SS)            +7.86 ps     +16.3 ps
hold WNS (FF)             +10.34 ps    +10.2 ps
cell area                              14,862 um2
power (workload, TT)                   66.8 mW
tile latency, interval                 29, 7.998
========================  ===========  ============

The DRC marker sits on pin B of an OR2x2 cell, where the router ran two
short M1 jogs across the pin finger right over the cell's own V0, so that
M1 covers the via on all four sides. The slice's routing stages started at
M1, while the layer settings and the top start at M2. From commit e8ed88a
the slice routes from M2 (run R10).

The run's figures are the first rows of ``runs/signoff.csv``.
