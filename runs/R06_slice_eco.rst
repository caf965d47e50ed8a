R06: slice closed by a post-route ECO
=====================================

With the converter's long paths cut, the clock gates at 32 bits or more and
the rst_n pin register in, the slice met timing through global route and
missed it only once the routes were extracted.

===============  ======  ======  ======  =====================================
stage            WNS ps  TNS ps  hold    note
===============  ======  ======  ======  =====================================
repair           0.00    0       -9.39   worst +7.51
clock tree       0.00    0       +9.54   worst +1.86
global route     0.00    0       +10.02  worst +3.96, no overflow
routed           -50.48  -58.7   +6.68   two endpoints, 0 router violations
ECO, routed      0.00    0       +6.94   worst +7.51, 0 router violations
===============  ======  ======  ======  =====================================

Both failing endpoints were in the sizing pass's predictor::

    u_convert.u_decoder.size_data[246] -> u_convert.u_sizer.u_predictor.residual[250]
    141.67 1060.55 v _099636_/SN (FAx1_ASAP7_75t_L)
    -50.48   slack (VIOLATED)

An FAx1 and two INVx1 drove long routed nets. The ECO stage resizes cells on
the extracted routes (sizing and threshold swaps only, no new cell), which
changed 14 cells. Routing only their 48 nets left one M1 corner-spacing
violation at a resized cell's pin, and routing that net again left an open,
so the stage now routes the whole slice again from the kept guides when
violations remain (about a minute). The layout gate, which now extracts as
the final stage does, reads setup +7.53 ps, hold +6.94 ps and no violation.
