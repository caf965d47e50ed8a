Integration notes
=================

Andalusite-DCR is handed over as one hard macro, ``dcr_top``, with the four
slices already placed inside it. One unit sits beside each of the six L2
partitions. This page says what the chip needs to provide around it and
which views it gets.

Views
-----

``make handoff`` builds every view from the committed sources into
``build/handoff/``. Nothing under it is committed.

====================================  =========================================
view                                  content
====================================  =========================================
``dcr_top.gds``                       routed top with the four slices merged
``dcr_top.v``, ``dcr_top_pg.v``       final netlist, without and with supplies
``dcr_top.spef``                      extracted parasitics of the top
``dcr_top.sdc``                       constraints as the layout read them
``dcr_slice.gds``, ``.lef``           slice layout and abstract
``dcr_slice_slow.lib``,               slice timing views, each written in a
``dcr_slice_fast.lib``                session with one corner loaded
``dcr_slice.v``, ``.spef``, ``.sdc``  slice netlist, parasitics, constraints
====================================  =========================================

Power figures in the reports rest on behavioural SRAM models and the SRAMs'
typical-only timing and power views, so they are estimates.

Clocks
------

``clk`` is the only clock input, 709 ps, and enters at the south edge. The
register clock ``cfg_clk`` (1,418 ps) is made inside by a clock gate and is
never an input. The AXI4-Lite master must run on ``cfg_clk``: it is
synchronous to ``clk``, and ``cfg_clk_phase`` is high in the ``clk`` cycle
that ends on a ``cfg_clk`` rising edge. The master can take ``cfg_clk`` as
``clk`` gated on that phase.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
synchronizers inside. ``rst_n`` must be low for at least 16 ``clk`` cycles,
so that the slices' synchronous resets take effect. ``rst_n`` is also the
reset of both AXI4 manager interfaces, so the crossbar's ports on those links
must be reset with it. Either reset may be asserted alone; the specification
(Clocks and resets) says what each does.

Port timing
-----------

Every top-level pin is on the south edge. Budgets count from the mean clock
arrival at the unit's registers:

======================  ========  ==============================
ports                   clock     outside delay, each direction
======================  ========  ==============================
``m0_axi_*``,           clk       320 ps
``m1_axi_*``
``bar_*``               clk       390 ps
``s_axil_*``            cfg_clk   640 ps
``cfg_clk_phase``       clk       320 ps (output)
scan ports              clk       25% of the 10 ns shift period
======================  ========  ==============================

Power
-----

The grid ends in M8 and M9 straps fed from bump rows on M9; the bump
positions used for the drop analysis are in the top's layout reports. The
static drop limit of 3% a rail is shared as 2% for the top and 1% inside a
slice.

Test
----

Scan shift runs at 100 MHz with ``scan_en`` high. The spine has 8 chains
(``scan_in[7:0]`` to ``scan_out[7:0]``) and each slice 16, fed in parallel
from ``slice_scan_in[15:0]`` and read at ``slice_scan_out[16 s + c]``. The
scan flops have only an inverted output, so a chain may invert between its
ends; the chain lengths and polarities come from the scan shift check
(``make check-scan``).
