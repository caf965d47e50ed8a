Andalusite-DCR interface
========================

This is what an integrator and a testbench see at the ports of ``dcr_top`` and
``dcr_slice`` and in the register block. Formats of commands, tiles and
metadata are in the specification ("Andalusite-DCR specification").

Top-level ports
---------------

Every top-level pin is on the south edge of the die. Inputs are sampled and
outputs launched on the rising edge of the clock named, and the outside delays
are in "Integration notes", Port timing. The reset column gives an output's
value while its reset is asserted (``rst_n`` for the ``clk`` ports,
``cfg_rst_n`` for the register port). Every valid and ready output drops as
soon as its reset is asserted, without waiting for a clock edge. The one
exception is ``bar_cmd_ready`` under ``cfg_rst_n`` alone, whose partner is
not reset with it, so it closes at a ``clk`` edge (Where requests meet). An output
marked none is not reset and holds an old or unknown value until it is first
loaded, and one marked const never changes.

Clock, resets and scan
~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  ===========  ===================================
port                      dir   width  reset        meaning
========================  ====  =====  ===========  ===================================
``clk``                   in    1                   core clock, 709 ps
``rst_n``                 in    1                   core reset, active low, asynchronous
                                                    assertion, at least 16 cycles
``cfg_rst_n``             in    1                   register block reset, active low,
                                                    asynchronous assertion
``cfg_clk_phase``         out   1      0 with both  high in the ``clk`` cycle that ends
                                       resets       on a ``cfg_clk`` rising edge. It
                                                    toggles every cycle through either
                                                    reset alone and is held low, with
                                                    ``cfg_clk``, only while both are
                                                    asserted
``scan_en``               in    1                   scan shift enable
``scan_in``               in    8                   spine chain inputs
``scan_out``              out   8      none         spine chain outputs
``slice_scan_in``         in    16                  slice chain inputs, the same 16 to
                                                    each slice
``slice_scan_out``        out   64     none         slice chain outputs, bit ``16 s + c``
                                                    for chain ``c`` of slice ``s``
========================  ====  =====  ===========  ===================================

Barrier command and completion (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  =====  ===================================
port                      dir   width  reset  meaning
========================  ====  =====  =====  ===================================
``bar_cmd_valid``         in    1             command valid
``bar_cmd_ready``         out   1      0      high while fewer than four commands
                                              are accepted and not yet moved to
                                              the completion register
                                              (``STATUS[2:0]`` below four) and
                                              both resets are released. It comes
                                              from a flop, changes only at
                                              ``clk`` edges outside ``rst_n`` and
                                              does not depend on
                                              ``bar_cmd_valid``. A place freed by
                                              a move shows in the next cycle
``bar_cmd_data``          in    128           command word, taken in the
                                              handshake cycle
``bar_done_valid``        out   1      0      completion valid, held until taken.
                                              One completion is held, so the next
                                              barrier completes only after it is
                                              taken
``bar_done_ready``        in    1
``bar_done_tag``          out   16     0      the command's tag, held until the
                                              next completion
``bar_done_error``        out   1      0      the barrier had an error, held like
                                              the tag
========================  ====  =====  =====  ===================================

AXI4 manager ports (``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 (``m0_axi_``) serves the west slices and port 1 (``m1_axi_``) the east
ones. Both have these signals. Only the fields below exist, and ``AxQOS``,
``AxREGION`` and user signals are absent (taken as zero).

=================  ====  =====  =====  ==========================================
signal             dir   width  reset  value or meaning
=================  ====  =====  =====  ==========================================
``awid``           out   4      none   slice index
``awaddr``         out   40     none
``awlen``          out   8      none   0 to 7
``awsize``         out   3      const  5
``awburst``        out   2      const  INCR
``awlock``         out   1      const  0
``awcache``        out   4      const  ``0011``
``awprot``         out   3      const  0
``awvalid``        out   1      0
``awready``        in    1
``wdata``          out   256    none
``wstrb``          out   32     none
``wlast``          out   1      none
``wvalid``         out   1      0
``wready``         in    1
``bid``            in    4
``bresp``          in    2
``bvalid``         in    1
``bready``         out   1      0
``arid``           out   4      none   slice index
``araddr``         out   40     none
``arlen``          out   8      none   0, 1 or 7
``arsize``         out   3      const  5
``arburst``        out   2      const  INCR
``arlock``         out   1      const  0
``arcache``        out   4      const  ``0011``
``arprot``         out   3      const  0
``arvalid``        out   1      0
``arready``        in    1
``rid``            in    4
``rdata``          in    256
``rresp``          in    2
``rlast``          in    1
``rvalid``         in    1
``rready``         out   1      0
=================  ====  =====  =====  ==========================================

The unit always accepts R and B (``rready`` and ``bready`` are high outside
reset), because every read has room reserved and every write response has its
place in a slice's count. Both rise with ``bar_cmd_ready`` when ``rst_n`` is
released, at the edge given in Where requests meet. A response whose ID belongs to
neither slice of the port is dropped. A slice has at most 32 read beats
outstanding on its ID, so at most 32 reads, and at most 32 write bursts waiting
for their responses.

A write burst's W beats follow each other without a gap when the crossbar
accepts them. AWVALID of a burst rises at least one cycle before the burst's
first WVALID, although the crossbar may accept W beats before it accepts
their AW. Up to six bursts of a port can have their AW accepted before their
W data is complete. Six are reached with single-beat bursts while WREADY is
held low.

The two slices of a side share their port a burst at a time, in turn. When
both have a read request waiting, the port never picks two in a row from one
of them, and the same holds for write bursts on AW. The port picks up to two
addresses ahead of ARVALID (AWVALID) into an output stage, so two addresses
from one slice can still leave in a row after a time in which only that
slice had one waiting. Which slice goes first after reset is free. W beats
follow the order of the AWs.

AXI4-Lite subordinate port (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  ====  =====  =====  ========================================
signal               dir   width  reset  meaning
===================  ====  =====  =====  ========================================
``s_axil_awaddr``    in    12            byte address, bits 1:0 ignored
``s_axil_awvalid``   in    1
``s_axil_awready``   out   1      0
``s_axil_wdata``     in    32
``s_axil_wstrb``     in    4
``s_axil_wvalid``    in    1
``s_axil_wready``    out   1      0
``s_axil_bresp``     out   2      const  OKAY
``s_axil_bvalid``    out   1      0
``s_axil_bready``    in    1
``s_axil_araddr``    in    12            byte address, bits 1:0 ignored
``s_axil_arvalid``   in    1
``s_axil_arready``   out   1      0
``s_axil_rdata``     out   32     none   loaded at each read's address handshake
``s_axil_rresp``     out   2      const  OKAY
``s_axil_rvalid``    out   1      0
``s_axil_rready``    in    1
===================  ====  =====  =====  ========================================

The register master runs on ``cfg_clk`` and takes its phase from
``cfg_clk_phase``. The port has no ``AWPROT`` or ``ARPROT``. A write is taken
once both ``awvalid`` and ``wvalid`` are high and ``bvalid`` is low. ``awready`` and ``wready`` then rise together in the next cycle, for
one cycle, and ``bvalid`` follows in the cycle after the handshake and is held
until ``bready``. ``arready`` is high whenever no read response is pending,
and a read is answered with ``rvalid`` in the next cycle, held until
``rready``. Every response is OKAY. An unmapped address reads as zero and
ignores writes.

Registers
---------

Addresses are byte offsets. Write strobes select bytes. Reserved and
read-only bits ignore writes and read as zero unless given. The reset column
names the reset that clears a register.

==========================  ======  ====  ================  ===================================
register                    offset  kind  reset             content
==========================  ======  ====  ================  ===================================
``ID``                      0x000   RO    const             ``0x44435201``
``STATUS``                  0x004   RO    0, ``rst_n``      bits 2:0 commands accepted and not
                                                            yet moved to the completion
                                                            register (0 to 4), changed at the
                                                            ``clk`` edge of each command
                                                            handshake and each move. Bit 8 a
                                                            barrier is running, from the end
                                                            of its checks to its fourth done
                                                            event (never for a command
                                                            fault). It is set before the
                                                            barrier's first memory access and
                                                            cleared before its completion
                                                            moves to the completion register
``DONE_COUNT``              0x008   RO    0, ``rst_n``      barriers whose completion has been
                                                            taken since ``rst_n``, counted
                                                            within two ``clk`` cycles of the
                                                            handshake
``ERROR_COUNT``             0x00C   RO    0, ``rst_n``      of which with an error
``DESC_TILE_LO`` (d)        0x100   RW    0, ``cfg_rst_n``  tile base bits 31:8 in bits 31:8
``DESC_TILE_HI`` (d)        0x104   RW    0, ``cfg_rst_n``  tile base bits 39:32 in bits 7:0
``DESC_DMETA_LO`` (d)       0x108   RW    0, ``cfg_rst_n``  depth metadata base bits 31:5 in
                                                            bits 31:5
``DESC_DMETA_HI`` (d)       0x10C   RW    0, ``cfg_rst_n``  bits 39:32 in bits 7:0
``DESC_CMETA_LO`` (d)       0x110   RW    0, ``cfg_rst_n``  color metadata base bits 31:6 in
                                                            bits 31:6
``DESC_CMETA_HI`` (d)       0x114   RW    0, ``cfg_rst_n``  bits 39:32 in bits 7:0
``DESC_CLEAR`` (d)          0x118   RW    0, ``cfg_rst_n``  clear depth in bits 23:0
``DESC_CTRL`` (d)           0x11C   RW    0, ``cfg_rst_n``  bit 0 valid
==========================  ======  ====  ================  ===================================

Descriptor ``d`` (0 to 3) lies at ``0x20 d`` above the offsets given for it.
``rst_n`` leaves the descriptors as they are, and ``cfg_rst_n`` leaves
``STATUS`` and the counters. ``DONE_COUNT`` and ``ERROR_COUNT`` wrap. Address
bits 1:0 are ignored, so registers are decoded by word. ``STATUS`` and the
counters live on ``clk``, and a read returns what they held at the
``cfg_clk`` edge that ends the read handshake.

Software writes only the descriptors, and only the hardware changes the other
registers. There is no interrupt and no sticky or write-one-to-clear bit, and
completions are reported on ``bar_done_*`` alone.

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
   * - Two barriers address one surface, or memory that overlaps.
     - They run one after the other in queue order. The second issues its first read only after every write of the first has its response, so it reads what the first wrote.
   * - A barrier reads and writes the same address.
     - A tile is read and then written in place, and its write is issued only after all its read data has arrived in the slice. Depth metadata is only read and color metadata only written, with byte strobes and never read back, so there is no read-modify-write. No address is read twice or written twice in one barrier, and a command whose regions overlap is a command fault and makes no access.
   * - Read beats of the two IDs of a port interleave, or their write responses come in either order.
     - Each beat and response is routed by its ID, so any mix is taken. Within one ID, reads must return and write responses come back in issue order, as AXI4 requires, because a slice matches them to its requests in that order.
   * - A read or write gets an error response (SLVERR, DECERR or EXOKAY).
     - The rest of the burst and every other response are taken as usual. The barrier runs on and completes in its turn with ``bar_done_error`` set, and ``ERROR_COUNT`` counts it once the completion is taken. What is left unwritten is given in the specification, Errors.
   * - A command has a ``tile_count`` of zero (an empty range).
     - It completes in its turn with ``bar_done_error`` set and makes no memory access, as every command fault does.
   * - An invalid command is queued behind a running barrier.
     - It completes after that barrier, in queue order.
   * - A command arrives while the queue holds four.
     - ``bar_cmd_ready`` is low and the command waits.
   * - A register is read and written in one cycle.
     - The read returns the value before the write.
   * - ``STATUS`` or a counter is read in the cycle it changes.
     - The read returns the value before the change.
   * - Software writes ``ID``, ``STATUS`` or a counter while the hardware updates it.
     - The write is ignored with an OKAY response and the hardware update takes place. No register is written by both sides and no status bit is cleared by software, so a clear never meets a set.
   * - A register write brings its AW without its W, or its W without its AW.
     - Neither is taken until both are valid.
   * - ``rst_n`` is asserted while barriers are queued or running and bursts are outstanding.
     - Queued and running barriers, and a completion waiting on ``bar_done_*``, are dropped without a report, and the bursts in flight are abandoned. The crossbar's side of both ports must be reset with ``rst_n``, because a response arriving after the release would be routed to a slice as if it answered a new request.
   * - ``cfg_rst_n`` alone is asserted while barriers are queued or running.
     - They run on and complete with the descriptor copies they took. ``STATUS``, the counters and the AXI4 and completion ports are not affected. ``bar_cmd_ready`` closes at the third ``clk`` edge after the assertion, or the fourth if the first synchronizer stage goes metastable, and the register block clears at a later ``cfg_clk`` edge. A command taken before the port closes copies the descriptors as they were, and the command processor and the queue always see the same handshake.
   * - ``cfg_rst_n`` is asserted while a register response is pending.
     - ``bvalid`` or ``rvalid`` drops at once and the response is lost, so the register master must be reset with ``cfg_rst_n``. The descriptors clear whether or not the write reached them.
   * - A command arrives while ``rst_n`` or ``cfg_rst_n`` is asserted.
     - ``bar_cmd_ready`` is low, under ``cfg_rst_n`` alone from the edge given above.
   * - A register access arrives while ``cfg_rst_n`` is asserted.
     - No ready or valid is raised, and the access waits for the release.
   * - A register access arrives in the first ``cfg_clk`` cycles after ``cfg_rst_n`` is released.
     - It waits until the register block is out of reset. The port's gate opens at the ``cfg_clk`` edge that releases the block, so ``arready``, ``awready`` and ``wready`` rise only then, and the block takes an access exactly when the port shows the handshake. ``make formal-regs`` proves this, also with the gate and the block released one ``cfg_clk`` cycle apart in either order.
   * - A register access arrives while ``rst_n`` alone is asserted.
     - It is served normally, and ``cfg_clk`` keeps its rate and phase.
   * - A command waits while a reset is released.
     - ``bar_cmd_ready``, ``rready`` and ``bready`` rise at the fourth ``clk`` edge that samples ``rst_n`` high (two in the reset synchronizer, two in the spine's reset copy), so a waiting command is taken at the fifth. After ``cfg_rst_n`` alone, ``bar_cmd_ready`` rises at the seventh or eighth ``clk`` edge that samples ``cfg_rst_n`` high, by the ``cfg_clk`` phase (three edges in the synchronizer, three in the ``clk`` stages behind it, one to the register block's ``cfg_clk`` edge). When both are released together it rises at the eighth. A synchronizer's first stage that goes metastable at the release adds one edge.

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
