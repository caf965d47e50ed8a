R19: release 1.2, three faults at the top's ports mended
========================================================

``make signoff SIGNOFF_FLAGS=--record`` and then ``make -j4 handoff`` on a
clean checkout of commit 174a7cd, with ``build/`` a new empty folder, at 4
threads (8 for the router). It is the release run of 1.2: the slice signs
off (SIGNOFF PASS), the top signs off OPEN on the listed ``tool:`` drop rows
alone, every own check passes and the hand-off reads every view back within
its bar. ``make signoff`` took 78 minutes and passed all 15 of its steps;
``make handoff`` took 11 minutes and passed.

A first run of the same commands on commit cb097bb, the same RTL, flow and
constraints, built the same layouts; its top mutants led to two changes of
the top bench (Mutants below), and commit 174a7cd is that commit with
them. The figures below are the release run's; both runs gave the same
routed DEF of both levels, the same sign-off figures and the same view
read-back.

What changed since R18
----------------------

Three faults seen at the top's ports were mended in the RTL, and both
levels were laid out again.

A slice let a 33rd write burst wait for its response. The response
tracker's burst queue is a slice FIFO with a head register, whose full flag
counted the 32 array entries and not the head, so ``dcr_link_output``
started a 33rd burst. The FIFO takes ``HEAD_COUNTS``, with which full
counts the head too, and the burst queue uses it. The other slice FIFOs
were read for the same extra entry, and no other depth stands for a limit.

An empty job reported the error of the job before it. The tracker cleared
its error flag only on ``start``, which an empty job never raises. The flag
now clears whenever a job is taken.

``bar_cmd_ready`` and the queue's take were gated by the output of a reset
synchronizer that ``cfg_rst_n`` clears at once, so its fall reached the pin
and the queue's flops at any time in a cycle, with no timing check to relate
them, and the command processor could count a command that the queue never
took. ``cfg_rst_n`` now passes through three ``clk`` flops behind its
synchronizer: the second closes the two ready flops at a ``clk`` edge, the
third resets the register block, which therefore clears after the port has
closed. The register port keeps a gate that closes at once, since its master
is reset with ``cfg_rst_n``, and opens at the ``cfg_clk`` edge that releases
the block.

The first layout of the mended spine, on a scratch build, missed setup on
the five register port outputs by up to 99 ps in the flow's own timing: the
gate then ANDed two ``clk`` flops of the chain, one of them the root of the
register block's reset tree, so the path started half a ``cfg_clk`` period
before the port's capture edge and crossed that tree. The gate is now the
synchronizer and one ``cfg_clk`` hold flop beside the port (commit 914249c),
and the ``clk`` synchronizer has three stages (cb097bb), so that the hold
flop covers the cycle in which the chain's first stage may settle late.

Before and after
----------------

=============================  ========================  ========================
figure                         R18 (release 1.1)         R19 (release 1.2)
=============================  ========================  ========================
synthesized cells              slice 67,277, spine       slice 67,127, spine
                               63,782                    63,519
slice setup / hold, sign-off   +8.45 / +7.50 ps          +15.37 / +2.65 ps
top setup / hold, sign-off     +11.7 / +7.2 ps           +10.7 / +11.8 ps
power at TT, sign-off          308.65 mW, slices in      310.98 mW, slices in
slice power, sign-off          not recorded here         66.90 mW
flat setup / hold, func        +4.8 / +7.1 ps            +6.5 / +3.5 ps
flat top ports                 +16.2 / +7.1 ps           +11.3 / +17.4 ps
flat slice links               +29.3 / +32.4 ps worst    +49.9 / +28.9 ps worst
                               boundary                  boundary
root gate enables, flat        +79.8 / +248.7 ps         +79.1 / +244.4 ps
flat skew (limit 120)          92.8 ps                   94.3 ps
idle ratio                     5.53%                     5.30% (11.73 mW idle,
                                                         221.3 mW workload)
SLVT share                     slice 4.20%, top 4.65%    slice 6.17%, top 4.58%
drop, both levels (limit 3%)   1.38% VDD, 1.51% VSS      1.47% VDD, 1.56% VSS
drop, top's own nodes (2%)     1.85% VDD, 1.60% VSS      1.67% VDD, 1.55% VSS
sign-off's drop (listed)       2.88% VDD, 3.05% VSS      2.93% VDD, 3.10% VSS
=============================  ========================  ========================

The die, the pin field and the bump grid are R18's: 441.774 x 418.770 um
(185,002 um2), 1,752 ports on 77% of 2,279 places, 8 rows of 17 bumps.

Layout
------

The slice's flow read +6.53 ps of setup and +3.53 ps of hold after its
final stage. The top's flow read +2.9 ps of setup after global route,
+7.75 ps after detailed route and +10.62 ps after the ECO stage, with
+11.9 ps of hold. The top's second global route ends with 2 gcell edges one
track over, both with free tracks, and its tightest area, 2 um across at
(170, 154) um beside the west link strips, at 101% of what detailed
routing can fill (0.0% of the die above 100%). The detailed router finished
with no violation. The route guides through the spine
(``reports/spine_cut.txt``)::

    cut              y_um  layer  wires  tracks
    pin_field         3.4     M5    568    2604   21.8%
    pin_field         3.4     M7    578    1953   29.6%
    pin_escape       22.9     M5   1031    2604   39.6%
    pin_escape       22.9     M7    708    1953   36.3%
    south_pins      104.9     M5    917    2604   35.2%
    south_pins      104.9     M7    647    1953   33.1%
    channel         209.8     M5   1199    2604   46.0%
    channel         209.8     M7    779    1953   39.9%

Sign-off
--------

The top's sign-off::

    PASS  bench        15 of 15 items passed, 144 s
    PASS  crossings    4 of 4 items passed, 181 s
    PASS  electrical   13 of 13 items passed, 406 s
    PASS  slack        42 of 42 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 1357 s
    OPEN  ir           0 of 2 items passed, 1688 s
            fail drop/VDD: 2.9313 % (at most 2), 20.5 mV at u_slice_sw (80.541, 103.137) [open: tool: ...]
            fail drop/VSS: 3.0973 % (at most 2), 21.7 mV at u_slice_se (361.233, 102.753) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1821 s
    PASS  drc          3 of 3 items passed, 2600 s
            note: the deck ran on 378 of the die's 1890 windows; --seed draws others
    PASS  faults       3 of 3 items passed, 198 s
    figures: bench_pixels_per_cycle=31.752 ... power_mw=310.98 period_ns=0.709 setup_slack_ns=0.010672 hold_slack_ns=0.011793
    SIGNOFF OPEN dcr_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, record

The faults check planted each mended cause again in a copy of the project,
and the top bench caught each: the extra burst queue entry by
``bursts_waiting`` (33 bursts of ID 0 waiting on port 0), the error flag
cleared only on ``start`` by ``error_then_empty`` (an empty barrier with
error 1), and the ready gated by the synchronizer's output by ``reset_cfg``
(``bar_cmd_ready`` high 4 cycles after the assertion, as the pulse's
release reopened it). The drop rows are the listed ``tool:`` items, tried
again with sign-off 1.6d: the analysis still puts each slice's whole
current on one node. The slice's sign-off::

    SIGNOFF PASS dcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants
-------

The RTL change redrew part of the top's draw. The first run's top mutants
check (commit cb097bb) passed its bars with six survivors: 11, 17 and 25 as
before, and 26, 96 and 101. Two of them got a better test before the
release run:

- 26, the first stage of ``cfg_rst_n``'s ``clk`` synchronizer stuck at 1,
  raises ``bar_cmd_ready`` at the sixth edge after both resets, not the
  eighth. ``test=reset_cfg`` now holds that release to the eighth edge,
  which the interface gives.
- 101, the sizer's predictor in one lane taking its gradient step without
  an accepted row, shows under a write stall in the middle of a tile.
  ``test=backpressure`` with seed 3 catches it, and mutant 90 as seed 1
  did, so sign-off runs seed 3 and ``make bench-seeds`` runs seeds 1 and 2.

The release run's draw is the same, and 26 and 101 are caught in it:
its survivors are 11, 17, 25 and 96. Top 17 is proved equivalent
(``make formal-mutants``).

96, the write enable of every entry of the tracker's response queue held
high, writes the entry under the write pointer in every cycle. That entry
holds a response only when the queue's 32 array entries and its head
register are full, 33 responses, and a slice now has at most 32 bursts
waiting, so by reasoning no input reaches it. No proof was done, and it is
listed with 11 and 25.

Own checks
----------

=====================  ===================================================
check                  figure
=====================  ===================================================
size                   slice 67,127 and spine 63,519 cells
SLVT share             slice 6.17%, top 4.58% of final cells
four-state reset       no control output unknown after reset
scan shift             every chain of both levels, 0 mismatches
channels               4.776 um between stacked slices
flat timing            func: +6.5 ps setup and +3.5 ps hold over every
                       path, top ports +11.3 / +17.4 ps, root gate
                       enables +79.1 / +244.4 ps; shift: +628.6 /
                       +3.5 ps; skew 94.3 ps (limit 120)
idle power             5.30% (11.73 mW idle, 221.3 mW on the workload,
                       standard cells at TT); no slice clock edge in the
                       idle window
slice floorplan        23 of 23
top floorplan          22 of 22; 1,752 ports on 2,279 places, 77%
feed points            the committed file matches the grid stage's list
drop, both levels      at most 1.47% (VDD) and 1.56% (VSS) from bump to
                       slice pin plus the slice's own drop, against 3%;
                       the top's own nodes 1.67% and 1.55%, against 2%
=====================  ===================================================

The flat check's summary in func mode::

    class                       setup       hold  result
    all paths                     6.5        3.5  pass
    register to register          6.5        3.5  pass
    root gate enables            79.1      244.4  pass
    boundary u_slice_sw          77.4       28.9  pass
    boundary u_slice_nw          51.6       47.5  pass
    boundary u_slice_se          66.4       32.1  pass
    boundary u_slice_ne          49.9       42.7  pass
    top ports                    11.3       17.4  pass
    skew, limit 120.0            94.3          -  pass

The worst hold path of both modes, +3.5 ps, is inside a north slice, from
the sizer's predictor's ``above`` register into a scan input of its
``residual`` register; the slice's own sign-off reads +2.65 ps of hold on
its paths. The earliest clock arrives at a link register of the north-east
slice (513.3 ps) and the latest at the south-east slice's staging SRAM
(607.5 ps).

The drop check through both levels::

    PASS VDD u_slice_nw: top 0.94% (6.60 mV, ...) + slice 0.53% (3.71 mV) = 1.47%, limit 3.0%
    PASS VDD top: 1.67% (11.72 mV) at clkbuf_leaf_240_clk (194.2920, 149.8500), limit 2.0%
    PASS VSS u_slice_se: top 1.00% (6.97 mV, ...) + slice 0.56% (3.92 mV) = 1.56%, limit 3.0%
    PASS VSS top: 1.55% (10.83 mV) at rebuffer18945 (262.0080, 154.9800), limit 2.0%

Hand-off read-back
------------------

``make handoff`` passed. Both GDS files match their LEF (outline, and 1,752
of the top's and 686 of the slice's pin labels), the slice's constraint
files match its sign-off budgets (1,364 ports), the slice's views lie
within -0.4 and +0.2 ps of its routed netlist on every group, corner and
mode, and every group of the top's views is within the bar (5 ps
pessimistic, 1 ps optimistic) in both modes at every corner: the most
pessimistic is ``m1_axi_*`` input setup at the slow corner, 1.4 ps, and the
most optimistic ``scan_in`` input hold there, +0.3 ps. Shift mode reads
within 0.1 ps of the functional mode on every group. The table by corner
is in the integration notes (Views). The hand-off's power report at TT:
11.69 mW of standard-cell power idle and 221.50 mW on the workload
(5.28%), and 285.5 mW for the unit with the SRAMs' stated 64 mW, an
estimate.

Port figures
------------

``make bench-rates`` (commit 493252d, the RTL of this release) gives the
figures at the top's ports that the specification states: 37 cycles from
the edge that takes a clear tile's metadata beat to its first ``WVALID``,
35 or 36 for plane tiles and 29 for raw tiles (bound 40); 31.752 pixels a
cycle on the workload's tiles up to a memory round trip of 116 cycles,
31.327 at 118, 30.855 at 120 and 29.101 at 128; raw tiles 15.9 pixels a
cycle up to 40 cycles, 13.2 at 60 and 8.7 at 100; one slice alone on its
port writing raw tiles 8.53 cycles a tile with W busy in 94.1% of the
cycles at a round trip of 10.

What was not run or not met
---------------------------

- Sign-off's own drop figure for the top stays a listed ``tool:`` item:
  2.931% (VDD, at ``u_slice_sw``) and 3.097% (VSS, at ``u_slice_se``), from
  each slice's whole current at one node. ``make check-ir`` stands in and
  passes.
- Top mutants 11, 25 and 96 survive with no test and no proof (pending
  list). Five top bench runs stand outside sign-off's twelve and count for
  neither its coverage nor its mutants (``make bench-seeds`` runs them).
- ``test=reset_cfg_edges`` checks ``bar_cmd_ready`` at zero delay; a run
  with cell delays was not made, and the window between the two timing
  regimes that the fault needed is shown by the design's structure and the
  faults check, not by a timed simulation.
- The drc check drew 378 of the top's 1,890 windows and 68 of the slice's
  336; the windows that it did not draw were not checked.
- Neither level was run under the release bars, which fail every open
  item, so the top would fail them on the listed drop rows.
- CI (``.ci/run``) ran on the release commit with an empty HOME and passed
  17 steps with none failed or open (50 minutes).
