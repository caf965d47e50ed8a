Andalusite-DCR interface
========================

This is what an integrator and a testbench see at the ports of ``dcr_top`` and
``dcr_slice`` and in the register block. Formats of commands, tiles and
metadata are in the specification ("Andalusite-DCR specification").

Top-level ports
---------------

Every top-level pin is on the south edge of the die. Inputs are sampled and
outputs launched on the rising edge of the clock named.

Clock, resets and scan
~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  ========================================
port                      dir   width  meaning
========================  ====  =====  ========================================
``clk``                   in    1      core clock, 709 ps
``rst_n``                 in    1      core reset, active low, asynchronous
                                       assertion, at least 16 cycles
``cfg_rst_n``             in    1      register block reset, active low,
                                       asynchronous assertion
``cfg_clk_phase``         out   1      high in the ``clk`` cycle that ends on
                                       a ``cfg_clk`` rising edge
``scan_en``               in    1      scan shift enable
``scan_in``               in    8      spine chain inputs
``scan_out``              out   8      spine chain outputs
``slice_scan_in``         in    16     slice chain inputs, the same 16 to each
                                       slice
``slice_scan_out``        out   64     slice chain outputs, bit ``16 s + c``
                                       for chain ``c`` of slice ``s``
========================  ====  =====  ========================================

Barrier command and completion (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  ========================================
port                      dir   width  meaning
========================  ====  =====  ========================================
``bar_cmd_valid``         in    1      command valid
``bar_cmd_ready``         out   1      the queue has a free entry and neither
                                       reset is asserted
``bar_cmd_data``          in    128    command word
``bar_done_valid``        out   1      completion valid, held until taken.
                                       One completion is held, so the next
                                       barrier completes only after it is
                                       taken
``bar_done_ready``        in    1
``bar_done_tag``          out   16     the command's tag
``bar_done_error``        out   1      the barrier had an error
========================  ====  =====  ========================================

AXI4 manager ports (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 (``m0_axi_``) serves the west slices and port 1 (``m1_axi_``) the east
ones. Both have these signals. Only the fields below exist, and ``AxQOS``,
``AxREGION`` and user signals are absent (taken as zero).

=================  ====  =====  ================================================
signal             dir   width  value or meaning
=================  ====  =====  ================================================
``awid``           out   4      slice index
``awaddr``         out   40
``awlen``          out   8      0 to 7
``awsize``         out   3      5
``awburst``        out   2      INCR
``awlock``         out   1      0
``awcache``        out   4      ``0011``
``awprot``         out   3      0
``awvalid``        out   1
``awready``        in    1
``wdata``          out   256
``wstrb``          out   32
``wlast``          out   1
``wvalid``         out   1
``wready``         in    1
``bid``            in    4
``bresp``          in    2
``bvalid``         in    1
``bready``         out   1
``arid``           out   4      slice index
``araddr``         out   40
``arlen``          out   8      0, 1 or 7
``arsize``         out   3      5
``arburst``        out   2      INCR
``arlock``         out   1      0
``arcache``        out   4      ``0011``
``arprot``         out   3      0
``arvalid``        out   1
``arready``        in    1
``rid``            in    4
``rdata``          in    256
``rresp``          in    2
``rlast``          in    1
``rvalid``         in    1
``rready``         out   1
=================  ====  =====  ================================================

The unit always accepts R and B (``rready`` and ``bready`` are high outside
reset), because every read has room reserved and every write response has its
place in a slice's count. A response whose ID belongs to neither slice of the
port is dropped. A write burst's W beats follow each other without a gap when
the crossbar accepts them. AW leaves at least one cycle before the burst's
first W beat (AWVALID rises at least one cycle before that burst's first
WVALID), and up to four AWs may run ahead of their data.

The two slices of a side share their port a burst at a time, in turn. When
both have a read request waiting, the port never picks two in a row from one
of them, and the same holds for write bursts on AW. The port picks up to two
addresses ahead of ARVALID (AWVALID) into an output stage, so two addresses
from one slice can still leave in a row after a time in which only that
slice had one waiting. Which slice goes first after reset is free. W beats
follow the order of the AWs.

AXI4-Lite subordinate port (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  =====  ================================================
signal               dir   width
===================  ====  =====  ================================================
``s_axil_awaddr``    in    12
``s_axil_awvalid``   in    1
``s_axil_awready``   out   1
``s_axil_wdata``     in    32
``s_axil_wstrb``     in    4
``s_axil_wvalid``    in    1
``s_axil_wready``    out   1
``s_axil_bresp``     out   2
``s_axil_bvalid``    out   1
``s_axil_bready``    in    1
``s_axil_araddr``    in    12
``s_axil_arvalid``   in    1
``s_axil_arready``   out   1
``s_axil_rdata``     out   32
``s_axil_rresp``     out   2
``s_axil_rvalid``    out   1
``s_axil_rready``    in    1
===================  ====  =====  ================================================

The register master runs on ``cfg_clk`` and takes its phase from
``cfg_clk_phase``. A write is accepted when both ``awvalid`` and ``wvalid``
are high, with ``awready`` and ``wready`` raised together for one cycle, and
answered with ``bvalid`` in the next cycle. A read is accepted when no read
response is pending and answered with ``rvalid`` in the next cycle. Every
response is OKAY. An unmapped address reads as zero and ignores writes.

Registers
---------

Addresses are byte offsets. Write strobes select bytes. Reserved and
read-only bits ignore writes and read as zero unless given.

==========================  ======  ====  ===================================
register                    offset  kind  content
==========================  ======  ====  ===================================
``ID``                      0x000   RO    ``0x44435201``
``STATUS``                  0x004   RO    bits 2:0 commands held, the
                                          running one included (0 to 4),
                                          bit 8 jobs are sent and not all
                                          done
``DONE_COUNT``              0x008   RO    barriers whose completion has been
                                          taken since ``rst_n``, counted
                                          within two ``clk`` cycles of the
                                          handshake
``ERROR_COUNT``             0x00C   RO    of which with an error
``DESC_TILE_LO`` (d)        0x100   RW    tile base bits 31:8 in bits 31:8
``DESC_TILE_HI`` (d)        0x104   RW    tile base bits 39:32 in bits 7:0
``DESC_DMETA_LO`` (d)       0x108   RW    depth metadata base bits 31:5 in
                                          bits 31:5
``DESC_DMETA_HI`` (d)       0x10C   RW    bits 39:32 in bits 7:0
``DESC_CMETA_LO`` (d)       0x110   RW    color metadata base bits 31:6 in
                                          bits 31:6
``DESC_CMETA_HI`` (d)       0x114   RW    bits 39:32 in bits 7:0
``DESC_CLEAR`` (d)          0x118   RW    clear depth in bits 23:0
``DESC_CTRL`` (d)           0x11C   RW    bit 0 valid
==========================  ======  ====  ===================================

Descriptor ``d`` (0 to 3) lies at ``0x20 d`` above the offsets given for it.
``cfg_rst_n`` clears every descriptor register. ``DONE_COUNT`` and
``ERROR_COUNT`` wrap, and ``rst_n`` clears them and ``STATUS``. Address bits
1:0 are ignored, so registers are decoded by word.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - A descriptor is written while a barrier that names it is queued or running.
     - The barrier keeps the copy taken when its command was accepted.
   * - A descriptor is written in the cycle a command naming it is accepted.
     - The command copies the register contents from before the write.
   * - A command naming a descriptor is accepted in a later cycle than the write.
     - The command copies the written value.
   * - Half of a 40-bit base is written when a command is accepted.
     - The command copies the half-written base. Software clears ``valid`` before rewriting a descriptor that a command may name.
   * - Two barriers name one surface.
     - They run one after the other in queue order, the second reading what the first wrote.
   * - A register is read and written in one cycle.
     - The read returns the value before the write.
   * - A command arrives while the queue holds four.
     - ``bar_cmd_ready`` is low and the command waits.
   * - A command arrives while ``rst_n`` or ``cfg_rst_n`` is asserted.
     - ``bar_cmd_ready`` is low.
   * - A register access arrives while ``cfg_rst_n`` is asserted.
     - No ready or valid is raised, and the access waits for the release.
   * - A register access arrives in the first ``cfg_clk`` cycle after ``cfg_rst_n`` is released.
     - It is served normally.
   * - A register access arrives while ``rst_n`` alone is asserted.
     - It is served normally, and ``cfg_clk`` keeps its rate and phase.
   * - A command waits while ``rst_n`` is released.
     - It is accepted in the fourth cycle after release at the pin (two in the reset synchronizer, two in the spine's reset copy), and in the fifth after ``cfg_rst_n``.
   * - A read or write gets an error response.
     - See the specification, Errors.
   * - An invalid command is queued behind a running barrier.
     - It completes after that barrier, in queue order.

Slice ports
-----------

Every slice pin is on the spine edge. All are on the slice's ``clk``, which
is the output of its root gate in the spine.

=====================  ====  =====  ===========================================
port                   dir   width  meaning
=====================  ====  =====  ===========================================
``clk``                in    1      gated core clock
``rst_n``              in    1      synchronous reset, active low
``in_valid``           in    1      link input beat
``in_kind``            in    2      0 job, 1 read data, 2 read data with error
``in_last``            in    1      last beat of a burst or a job message
``in_data``            in    256
``in_credit``          out   1      job register freed
``req_valid``          out   1      read request
``req_addr``           out   40
``req_len``            out   4      beats minus one
``req_credit``         in    1      request credit returned
``out_valid``          out   1      write beat
``out_first``          out   1      first beat; address and length valid
``out_last``           out   1      last beat
``out_addr``           out   40     zero without ``out_first``
``out_len``            out   4      beats minus one; zero without ``out_first``
``out_strb``           out   32
``out_data``           out   256
``out_credit``         in    1      beat credit returned
``rsp_valid``          in    1      write response
``rsp_error``          in    1      the response was not OKAY
``st_busy``            out   1      a job is in progress
``st_done``            out   1      one-cycle done event
``st_done_seq``        out   1      sequence bit of the finished job
``st_error``           out   1      with ``st_done``: the job had an error
``scan_en``            in    1      scan shift enable
``scan_in``            in    16     chain inputs
``scan_out``           out   16     chain outputs
=====================  ====  =====  ===========================================

The link protocol and the job message are in the specification, Slice.
