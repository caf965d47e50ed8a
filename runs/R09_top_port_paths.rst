R09: top port paths and first top sign-off
==========================================

The top was rebuilt on the slice views of R08. After routing and the ECO it
missed setup by 20.1 ps on six endpoints, all from ``bar_cmd_valid`` into
the command queue:

::

    bar_cmd_valid (in)                     1045.82
    hold22605/Y (BUFx2_ASAP7_75t_SL)       1063.13
    hold22606/Y (HB2xp67_ASAP7_75t_R)      1104.97
    hold22533/Y (BUFx2_ASAP7_75t_SL)       1125.28
    ... INV OR4 INV AND2 OA211 AO21
    u_queue.take_ready_q/D                 1250.06    slack -20.06

The capture register's clock, derated early, came 79 ps before the late
mean arrival that the input budget counts from, and the hold buffers that
the zero minimum budget needed took another 80 ps. Synthesis had timed the
same path with ideal clocks and built six levels of logic (195 ps). It now
reads ``dcr_top.synth.sdc``, which takes every ``clk`` port budget 80 ps
harder, and the path came out at 124 ps. The ECO stage also takes out hold
buffers on failing setup paths where 5 ps of hold slack remain.

================  ==============  ==============
stage             before (slack)  after (slack)
================  ==============  ==============
detailed route    -25.7 ps        -3.6 ps
ECO, setup        -20.1 ps        +6.7 ps
ECO, hold         +9.0 ps         +5.9 ps
================  ==============  ==============

The whole sign-off of this top (commit 10982e5) failed three checks:

- structure: 84 constant outputs (fixed AXI4 fields, ID bits, register
  responses) and 66 unread inputs (reserved command bits, register byte
  offsets) were not listed. They are now listed with their reasons.
- crossings: the 16 reset synchronizer crossings were not listed. They now
  are, for the functional mode.
- gatesim: every run stopped at 1 ns on a slice assertion. In a netlist run
  the slices take their reset through registers that start in any state,
  and the assertions were live before the reset reached them. The top
  bench now turns the design's assertions on eight cycles into the
  power-on reset.

Clock nets that the clock balancing added had the same names as their
buffers, and sign-off's extraction left those five nets without
parasitics. They now have names of their own.
