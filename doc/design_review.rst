Design review
=============

Before design work the plan was read against the requirements, working
concrete cases through it and keeping only faults that a failing case could
show. A second reading of the plan later added cases S1 to S4. The table
keeps each case, its severity, the fix that the specification now carries,
and the test or run that must show the fix holding. The state column says
whether that test or run has been seen to pass, and in which run.

Bench runs are named by their plusargs: ``top`` is the top-level testbench
(designs/dcr_top.json) and ``slice`` the slice testbench (designs/dcr_slice.json).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - 1
     - A barrier of tiles 0 to 63 gives work only to slice 0. With done as an
       event the spine waits for the other three for ever; with done as a
       level the previous barrier's done completes the new one before any
       tile is read.
     - high
     - Every barrier sends a job to all four slices, possibly empty, with a
       sequence bit. Each slice sends one done event with that bit after its
       last write response, or at once for an empty job. The spine counts
       four.
     - top ``test=ranges``: 1 tile, 10 from tile 60, 64 at tile 64 and 192
       tiles, each straight after a long barrier, asserting that the
       completion follows the last write response.
     - passes: top ``test=ranges``, bench run at 4d5d7fe
   * - 2
     - Job messages and read data shared one credit pool. With more than 32
       groups a slice, a job waits at the FIFO head for a window slot while
       the group that would free it waits behind it, and RREADY falls for
       the other slice of the port too.
     - high
     - One job message per slice per barrier, with its own credit. Read data
       room is reserved in the slice FIFO when the read is issued, so R data
       never backs up.
     - top: a barrier of 8,448 tiles (33 groups a slice) with a 200-cycle
       round trip completes with every byte right.
     - passes: top ``test=large``, 4d5d7fe
   * - 3
     - Root gates closed while a slice has no job, which is the case in
       reset, so slices never reset, and stale credits overfill the FIFO
       after a mid-traffic reset.
     - high
     - Every slice root gate is held open while ``rst_n`` is asserted,
       ``rst_n`` lasts at least 16 cycles, and every valid and credit flop in
       the links is reset.
     - Four-state simulation from X of every slice output after reset; top
       ``test=reset_core`` with a barrier in the first cycle after release.
     - passes: four-state check of both synthesized netlists, top ``test=reset_core``
   * - 4
     - ``rst_n`` falls inside a write burst while the crossbar is not reset;
       the next burst completes the old one. Synchronously reset handshake
       flops also complete one transfer more.
     - high
     - ``rst_n`` is the reset of both AXI4 interfaces. Every valid and ready
       output is gated by its domain's synchronized reset and drops as soon
       as reset is asserted.
     - top ``test=reset_core``: ``rst_n`` at random points within bursts,
       with AXI4 protocol assertions, then a barrier in the first cycle
       after release, checked byte by byte.
     - passes: top ``test=reset_core``, 4d5d7fe
   * - 5
     - With 24-bit texels the raw path is dead, and if reachable its re-read
       of staging collides with decoder writes at 8 lanes.
     - high
     - The encoder works on 32-bit texels and raw tiles keep their
       containers, so a noisy raw tile can exceed 8 sectors. The raw
       decision is made in the sizing pass, before the second pass reads the
       rows, so the raw path reads staging once like any tile.
     - slice ``test=workload``: every fourth tile a noisy raw tile among
       plane tiles, asserting the 8-cycle interval and each tile's latency.
     - passes: slice ``test=workload``, interval 7.998, f641b45
   * - 6
     - The spine was sized for 1,700 wires, but all four links cross where
       it leaves the south band: 2,700 signals, 92% of the M5 and M7 tracks
       of an 80 um spine.
     - high
     - The spine is about 125 um wide, from that cut at 60% track use, and
       the die about 410 by 420 um.
     - Top floorplan with the four abstracts and global route, reading M5
       and M7 use in the spine's southern gcells.
     - holds: 41.6% of M5 and 36.3% of M7 at the cut (R05)
   * - 7
     - Sized for 63% at synthesis, the slice would reach 72 to 80% after
       scan, hold buffers, clock tree and repair.
     - medium-high
     - The outline is sized for 63% after scan, tree and repair (about 30%
       growth).
     - Slice flow through clock tree and repair, with utilization from the
       floorplan check script.
     - holds: 62.4% after scan, tree, repair and ECO (R11)
   * - 8
     - A block's first texel predicted from 0 needs a 25-bit residual for
       depths of 2^23 and up, so no tile reaches half size.
     - medium
     - The block's first texel is a 32-bit base outside the block's width.
     - Reference model unit tests; sector counts in the slice bench.
     - passes: model unit tests, slice ``test=kinds``
   * - 9
     - At half size each port carries 258 beats where 256 fit, so 32 pixels
       a cycle is out of reach. Raw inputs are read-bound at 16. The FIFO
       had no stated round trip, and an idle cycle at each burst handover
       loses a fifth of the rate.
     - medium
     - The workload, the 31.75 ceiling, the 31.5 target, the 32-beat FIFO
       good to a 128-cycle round trip and gap-free burst handover are
       stated.
     - top ``test=workload`` printing ``pixels_per_cycle`` and the idle
       write-data cycles.
     - passes: 31.752 pixels a cycle, no idle write cycle (4d5d7fe)
   * - 10
     - The register clock's phase started at the release of ``rst_n``, so
       ``rst_n`` alone stopped or sped up ``cfg_clk`` while the register
       block was running.
     - medium
     - The divider's toggle flop is reset only while both resets are
       asserted.
     - top ``test=reset_core``: a register read during ``rst_n`` alone, an
       access in the first ``cfg_clk`` cycle after release, and an assertion
       that ``cfg_clk_phase`` never pauses.
     - passes: top ``test=reset_core``, phase monitor
   * - 11
     - Scan flop delays and derates leave about 525 ps a stage, not 600;
       SLVT flops to win it back would make 21% of a slice SLVT.
     - medium
     - The budget is about 525 ps, and flops and clock buffers stay LVT or
       RVT.
     - Slow-corner timing of the placed slice with scan flops and derates,
       and the SLVT share.
     - holds: slice +8.5 ps of setup at sign-off with scan flops and
       derates, SLVT 4.2%; top +6.3 ps at sign-off, SLVT 5.1% (R12)
   * - 12
     - Two metadata SRAMs side by side put one's pins against the other's
       back, with no room for its nets or hold buffers.
     - medium
     - The staging SRAMs and the color metadata SRAM form one column; the
       depth metadata SRAM stands clear with 10 um free on its pin side.
     - The floorplan check of macro pin sides, and slice global route.
     - passes: floorplan check, 23 items (R06)
   * - 13
     - The latency steps added to 35 cycles against 32, and a clear tile has
       no last beat to count from.
     - medium
     - A cycle table of about 28 cycles. A clear tile is counted from the
       arrival of its group's metadata beat at the pins, which a testbench
       can see and which is stricter than the cycle its code is read.
     - slice ``test=workload``: latency of lone plane, clear and raw tiles.
     - passes: 29 cycles worst, clear tile (f641b45)
   * - 14
     - A descriptor rewritten, or half of a base written, while a queued
       barrier names it changes that barrier's addresses.
     - medium
     - The spine copies the descriptor into the queue entry at accept.
     - top: a descriptor write in the cycle after a command is accepted.
     - passes: top ``test=descriptors``
   * - 15
     - The kit's SRAM models OR new data into the old word, and the 64x256
       ships only a stub, so reused metadata slots read old and new codes
       combined.
     - low
     - The project's own SRAM models overwrite, and color metadata bytes are
       gathered into whole words before they are written.
     - Two barriers over the same window slots.
     - passes: top ``test=descriptors``, slice ``test=window``
   * - 16
     - A command that completes at once with an error could overtake the
       barrier still running.
     - low
     - Completions leave in queue order.
     - top: an invalid command queued behind a long barrier.
     - passes: top ``test=errors``
   * - 17
     - The number of AXI IDs a slice uses was not stated, and the in-order
       FIFO and response count rely on in-order return.
     - low
     - Each slice uses one ID, its slice index, on its side's port.
     - AXI4 ordering assertions in the top bench's memory model.
     - passes: memory model assertions in every top run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - S1
     - A barrier of tiles 100 to 109 gives slice 1 group 1, but the job held
       only group numbers, so the slice rewrote all 64 tiles of the group,
       destroying depth tiles outside the range.
     - high
     - The job message carries the barrier's first and last tile, and the
       slice neither reads, writes nor strobes metadata for a tile outside
       them.
     - slice and top: a barrier from tile 100, count 10, changes only those
       tiles and their metadata bytes.
     - passes: slice ``test=partial``, top ``test=ranges``
   * - S2
     - ``cfg_rst_n`` alone falls near a ``cfg_clk`` edge. The synchronously
       reset descriptor bits clear on different edges, and a command
       accepted in between copies a valid descriptor with a cleared base.
     - high
     - ``bar_cmd_ready`` closes at the third ``clk`` edge after ``cfg_rst_n``
       is asserted, through ``clk`` flops, and stays low until the register
       block is out of reset. The register block's reset comes from the next
       of those flops, so its flops clear only after the command port has
       closed, and the command handshake moves only at ``clk`` edges.
     - top ``test=reset_cfg``: ``cfg_rst_n`` alone during a running barrier
       and register traffic, a command offered throughout; top
       ``test=reset_cfg_edges``: ``cfg_rst_n`` falling and rising at eight
       points inside a cycle, ``bar_cmd_ready`` changing only at edges and
       every command taken at an edge completing.
     - passes: top ``test=reset_cfg`` and ``test=reset_cfg_edges``, seed 1
       in sign-off and seed 2 in ``make bench-seeds``
   * - S3
     - An isolated tile that codes to one sector could leave only when its
       last row was packed, about 35 cycles after its last beat, because the
       plan sized and packed in two passes after staging.
     - medium
     - The sizing pass runs as the decoder writes rows to staging, so the
       second pass packs at known offsets and every coded size completes
       together. Staging is still read once a tile, and the rows are no
       longer held in flops.
     - slice ``test=workload``: latency of an isolated tile of each coded
       size from 1 to 8 sectors and raw.
     - passes: slice ``test=workload``, 21 to 28 cycles for 1 to 8 sectors
   * - S4
     - Holding every root gate open in reset also opens the ``cfg_clk``
       gate, so ``rst_n`` alone doubles the register clock and a register
       write can be taken twice.
     - medium
     - Only the slice gates are held open in reset. Outside scan shift, the
       ``cfg_clk`` gate follows its toggle flop alone.
     - top ``test=reset_core``: ``cfg_clk`` period checked by assertion
       during ``rst_n`` alone, with register traffic.
     - passes: top ``test=reset_core``, seed 1 in sign-off and seed 2 in
       ``make bench-seeds``

Closure review
--------------

After run R12 the open items, the flat timing and the hand-off were read
again against the requirements. Each row keeps the case that showed the
fault, the fix, and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - C1
     - The pending list held the locked cell ceilings (128,000 and 60,000)
       as a misstatement of the requirements' 64,000 and 30,000. They are
       ceilings on the synthesized size, set at twice each estimate because
       synthesis settings alone move a count by half, and the requirements'
       counts are estimates.
     - low
     - The row is removed and the README says what the locked figure is.
       The locked files now also bound the die area, and are copied in
       unchanged.
     - lock and goals checks on the R12 layouts (R13): slice 31,778 of
       31,800 um2, top 204,444 of 204,500 um2
     - passes, R13
   * - C2
     - The spine synthesized to 63,450 cells against a plan of 30,000, and
       the own size check failed. The plan left out the write-beat buffers
       and burst header FIFOs (33,395 cells).
     - medium
     - The specification gives the spine's cells by unit and corrects its
       plan to 64,000. It derives the write-beat buffer depth from the
       credit loop: 16 beats cover one slice writing 8-beat bursts behind
       the other's 1-beat bursts, and the workload needs 8. An 8-beat buffer
       is an area item for a later release.
     - own size check; ``make bench-beats`` (12 beats on the workload, 16
       under back-pressure)
     - passes, R14: spine 63,782 and slice 67,277 cells, each within
       96,000
   * - C3
     - The top's drop stand-in read only the top's own nodes, so nothing
       held the requirements' 3% a rail through both levels.
     - medium
     - ``make check-ir`` runs its own static analysis of the top with each
       slice's current spread over its power pins, adds the slice's own
       worst drop from its sign-off run, and holds the sum to 3% and the
       top's own nodes to 2%.
     - ``make check-ir``, and its bad case in ``tests/cases``
     - passes, R14: at most 1.38% (VDD) and 1.73% (VSS) through both
       levels, 1.74% and 1.56% at the top's own nodes
   * - C4
     - Flat timing read up to -49.3 ps setup and -13.6 ps hold on the top's
       own port paths (R10), because it took the mean clock arrival over
       both levels' registers, read before the parasitics, as the ports'
       reference.
     - medium
     - The flat script times top ports against the mean arrival at the
       top's own registers, as the top's sign-off does, reads the
       parasitics first, and fails on any negative figure of any class of
       path in either mode.
     - ``make check-flat``; on the R12 layouts top ports read +5.5 ps
       setup where the old reference gave -39.5 ps
     - passes, R14: +4.8 ps setup and +7.2 ps hold over every path in
       func, top ports +7.5 and +7.2 ps
   * - C5
     - Four mutants survived with no test (slice 103, top 12, 25 and 96).
       The register block fix redrew the top's set: R12's 12 is now 11, and
       17 (the dealer's running_q stuck at 1 in its done match) is new.
     - low
     - Top 96: ``test=errors`` fills slice 0's write-response queue to 33
       entries and checks the failed tiles' strobes. Slice 103: a proof
       that the packing pass never reads a staging record where the mutant
       differs. Top 11 and 25: no test reaches them and no proof was
       finished. Top 17: a proof that the mutant's dealer equals the
       design's at every output, also without the slices' done protocol.
     - top mutant run on 667e13e (96 caught); ``formal/mutant_slice_103``
       (inductive invariant of 18,553 clauses); ``make formal-mutants``
       (top 17, k-induction)
     - 96 caught, 103 and 17 proved after the release commit; 11 and 25
       open (listed)
   * - C6
     - The hand-off had no top-level abstract or timing views, no power
       report and no read-back of any view, so the unit could not be placed
       as one hard macro.
     - high
     - ``make handoff`` writes the top's LEF, one Liberty view a corner
       (each in a session with that corner alone), netlists with and
       without supplies, parasitics, constraints of both modes, the
       slice's views, the budget report and a power report, and reads them
       back with the timer and KLayout.
     - ``make handoff``
     - partly: every view built, both GDS and the slice's constraints
       read back clean in R14; the top's Liberty views differ from
       sign-off by more than 5 ps on some port groups (listed)
   * - C7
     - The south band under the slices holds no cells in the R12 placement
       picture, about 13,900 um2 or 6.8% of the die.
     - low
     - None in this release. The top's outline goal is a ceiling, so a
       later release can take a smaller die with another outline.
       Release 1.1 stands the slices on the core's south edge and puts
       every pin under the spine (Area review, A3 and A4).
     - placement picture of the top; R18: die 185,002 um2 (from 204,444)
     - closed (R18)
   * - C8
     - The register block's reset and its port gate come from two
       synchronizers of ``cfg_rst_n``, which can release one ``cfg_clk``
       cycle apart. Gate first, ``arready`` showed high while the block was
       in reset and the read was lost. Block first, the block took a read
       that the port had not shown, answered it, and then took it again.
     - high
     - The block takes AR, AW and W exactly as its port shows them, and
       ``arready`` also waits for the block to leave reset.
     - ``make formal-regs``: k-induction at depth 8 proves the port, and
       the same check fails on the block before the fix in either release
       order
     - passes, ``make formal-regs`` at 0afc14a

Hand-off review
---------------

Before release 1.0.1 the hand-off of release 1.0 was read against what a
chip integrator times with. Each row keeps the failing case, the fix and
the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - H1
     - The slice's Liberty views were never compared with its routed
       netlist. The top's sign-off times each slice by its view as given,
       so an arc that the view makes shorter than the routed slice makes
       the top's sign-off optimistic on that path, and sign-off does not
       judge the view.
     - high
     - A check of its own times the slice's ports through each view in a
       wrapper and through the routed netlist with its parasitics, at
       every corner in both modes, and compares each port group.
     - ``make handoff-slice-views``; a view with one doctored arc in
       ``tests/cases`` fails it. R15: ``in_*`` input hold 1.5 ps
       optimistic, from a port buffer 34 um inside whose net the view
       lumps; the views now carry early pin loads and are written on
       sign-off's parasitics. R16: every group within -0.4 and +0.1 ps
     - closed (R16)
   * - H2
     - The scan-output gap (``slice_scan_out`` +19.0 ps, ``scan_out``
       +9.9 ps optimistic in R14) cannot close through the slice's view
       alone: the top's sign-off and the session that writes the top's
       view read the same slice view, and ``scan_out`` crosses no slice.
       The paths show two other causes. The top's view carries no derate
       on its delay arcs (38 to 64 ps at the slow corner), and the
       read-back counted output budgets from the mean of another
       register's early and late arrival (45.6 ps earlier than sign-off's
       reference). The two nearly cancelled.
     - high
     - The views are written on sign-off's parasitics; each port's budget
       is moved to the ``clk`` pin by the sign-off timer against
       sign-off's own reference register and common-path credit; the
       chip, and the read-back's wrapper, derate the macro's delay arcs.
       The read-back bar is 5 ps pessimistic and 1 ps optimistic.
     - R15: both scan output groups within 1 ps at every corner in the
       functional mode. R16: every group of both modes within the bar at
       every corner; integration notes, Views
     - closed (R16)
   * - H3
     - The top's views were written for the functional mode only, so
       nothing was handed over for scan shift.
     - medium
     - A view and a budget file for each mode and corner, each in a
       session of its own, read back against sign-off's timing of that
       mode.
     - R15: written, but the shift budgets of every port behind a clock
       gate were empty, because the open-source timer passes no edge
       through a gate whose test enable is held at 1; the budget sessions
       now hold the flops' enables instead. R16: every shift group within
       the bar
     - closed (R16)

Area review
-----------

Before release 1.1 the plan to take the empty band off the top's south edge
was read against the pin field, the power grid, the write-beat buffers and
what release 1.0.1 left listed. Each row keeps the failing case, the fix
and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 20 10

   * - #
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - A1
     - A write-beat buffer smaller than the slice's 16 beat credits
       overflows: the slice sends every beat that it holds a credit for,
       and on the workload each buffer held 12 beats (``make
       bench-beats``). Fewer credits change the slice's link output, so a
       smaller buffer is a slice change.
     - high
     - The buffers stay at 16 beats in this release; the item stays listed
       for a derivative that changes the slice with its credit count
       (specification, Sizing parameter).
     - ``make bench-beats`` (commit 09bf328): 12 beats held on the
       workload
     - closed (no change)
   * - A2
     - By the specification's own depth table, an 8-beat burst behind the
       other slice's 2-beat metadata burst needs 15 beats, and a raw
       surface writes its metadata after every group, so a depth of 9
       cannot keep a raw surface's port busy.
     - medium
     - As A1: 16 beats stay. The trial's cost on mixed bursts is in the
       specification: ``descriptors`` 13,790 cycles at 16 beats, 15,686
       at 8.
     - trial on a copy of commit 09bf328
     - closed (no change)
   * - A3
     - Without the band, all 1,752 pins sit under the 125 um spine and
       use about 77% of its pin places at two tracks, against 32% to 45%
       before, and they escape into the end of the spine where the north
       slices' links arrive. The spine's cut counts alone cannot judge a
       narrower spine.
     - medium
     - The spine stays 125 um. The pin field is judged at global route by
       the cut through the pin field and 20 um above it, the congestion
       report and the picture; the floorplan check holds the outline and
       the pin places.
     - ``make top-check``; ``reports/spine_cut.txt`` of the release run.
       R17: 77% of the places used, the cuts through the pin field and
       20 um above it at most 41.7% (M5), no congested gcell within 150 um
       of the south edge, no router violation
     - closed (R17)
   * - A4
     - A die about 419 um tall holds 8 bump rows at the 50 um pitch
       instead of 9, while the top's own nodes already read 1.74% of
       their 2% share (R14).
     - medium
     - The grid stage centres as many rows and columns as fit on the die
       and writes the bump list; sign-off's feed points are generated from
       it, and ``make check-sources`` fails on a stale copy. ``make
       check-ir`` holds the top's nodes to 2% and both levels to 3%.
     - ``make check-ir`` in the release run. R17: 8 rows of 17 bumps;
       the top's own nodes 1.85% (VDD) and 1.60% (VSS), both levels at
       most 1.38% and 1.51%
     - closed (R17)
   * - A5
     - The read-back bar of this release must follow what release 1.0.1
       left listed: a group that 1.0.1 left outside the bar may stay
       outside, no further from sign-off; any other group outside the bar
       fails.
     - low
     - R16 left no group outside the bar, so the release run of 1.1 must
       read back every group within 5 ps pessimistic and 1 ps optimistic.
     - ``make handoff`` in the release run. R17: nine input groups 5.0 to
       12.2 ps pessimistic at the slow and typical corners, so release 1.1
       was not made then. R18: every group of both modes within the bar at
       every corner, worst 2.2 ps pessimistic (A6)
     - closed (R18)
   * - A6
     - The layout tool's timer, which writes the top's views, times two
       inputs of one gate that carry one signal as switching together,
       while sign-off's timer takes them one at a time. On the early side
       that is faster: an AO32x1 with ``A2`` and ``A3`` on one net, last on
       ``m0_axi_wready``'s worst hold path, read 20.8 ps against 32.9 ps,
       and the view's input hold 12.2 ps below sign-off (R17).
     - medium
     - The views are written with such inputs timed one at a time, through
       the layout tool's view hook; the layout's own stages keep the
       default, which is the safe side for hold. The slice's view check
       times its netlist the same way.
     - ``make handoff``: on a copy of R17's build every group within
       2.2 ps; R18, the release run, the same
     - closed (R18)
