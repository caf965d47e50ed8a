Andalusite-DCR specification
============================

Andalusite-DCR is the depth-to-color recompression unit that sits beside one
L2 partition of the GPU. When a barrier aliases a D24 depth surface as a color
or storage image, the unit reads the surface's compressed depth tiles, decodes
each 8x8 tile to texels, re-encodes it with a gradient code and writes it back
in place, together with its color metadata. Barriers wait on this work, so the
unit is built for a short tile latency as well as for throughput.

The unit is one top level, ``dcr_top``, holding a spine and four copies of one
hardened slice partition, ``dcr_slice``. The spine takes barrier commands,
reads and writes memory over two 256-bit AXI4 manager ports to the L2
crossbar, and deals the tiles to the slices in groups of 64. Each slice
converts its tiles on its own and tells the spine when its share is done.

This document is the specification. Port and register tables are in the
interface specification ("Andalusite-DCR interface"), and the physical plan,
clocking and budgets are derived in "Slice floorplan" and "Top-level
floorplan". The slice's port budgets are frozen from run R10 ("Slice
floorplan", Port budgets).

Operation
---------

Software writes up to four surface descriptors through the AXI4-Lite register
port. A descriptor holds the tile data base, the depth metadata base, the color
metadata base and the depth clear value of one surface. The command processor
then sends a barrier command naming a descriptor, a first tile, a tile count
and a 16-bit tag. The unit converts tiles ``first`` to ``first + count - 1``
and reports the tag on the completion port once the last color metadata write
of the range has been acknowledged.

Tiles are numbered in memory order. Tile ``t`` has its data at
``tile_base + 256 t``, its depth metadata nibble at byte
``depth_meta_base + t / 2`` (the low nibble for even ``t``) and its color
metadata byte at ``color_meta_base + t``. Tiles are dealt in groups of 64 by
absolute index, so group ``g`` holds tiles ``64 g`` to ``64 g + 63`` and goes
to slice ``g mod 4``. One group is exactly one 32-byte beat of depth metadata
and two beats (64 bytes) of color metadata.

For each barrier the spine sends every slice one job message, even when the
slice has no group in the range. Each slice then, for each of its groups in
turn:

1. reads the group's depth metadata beat and keeps it in its depth metadata
   SRAM,
2. for every tile of the group inside the barrier's range, in index order,
   reads the tile (0, 1, 2 or 8 beats according to its code), converts it and
   writes the result back to the same address as a burst of 1 to 8 beats,
3. once every tile write of the group has its response, writes the group's
   color metadata as one two-beat burst, with a byte strobe set for each tile
   that was converted without error. The burst is written even when no strobe
   is set, and the data of a byte whose strobe is low is zero.

A slice sends one done event after the response to its last color metadata
write, or at once for an empty job. The sequence bit toggles with each
completion, command faults included. The spine completes the barrier when it
has counted four done events carrying the barrier's sequence bit. Barriers run
one at a time and complete in the order they were accepted.

A tile's write is issued only after all its read data has arrived in the
slice, so the in-place rewrite needs no ordering help from the crossbar.

Barrier command
---------------

``bar_cmd_data`` is one 128-bit word. Reserved bits are ignored.

============  =========================  =========================================
bits          field                      meaning
============  =========================  =========================================
15:0          ``tag``                    returned on ``bar_done_tag``
17:16         ``descriptor``             descriptor index, 0 to 3
31:18         reserved
55:32         ``first_tile``             first tile index
63:56         reserved
87:64         ``tile_count``             number of tiles, 1 to 2^24 - 1
127:88        reserved
============  =========================  =========================================

A command completes with ``bar_done_error`` set, and no memory access, when
any of these holds at the time it reaches the head of the queue:

* ``tile_count`` is zero,
* the named descriptor is not valid,
* ``first_tile + tile_count`` exceeds 2^24,
* any of the three regions below ends above 2^40,
* any two of the three regions overlap.

The regions are those that the barrier addresses, with groups ``g0 =
first_tile / 64`` and ``g1 = (first_tile + tile_count - 1) / 64``:

==================  ==========================================================
region              byte range
==================  ==========================================================
tile data           ``tile_base + 256 first_tile`` up to ``tile_base + 256 (first_tile + tile_count)``
depth metadata      ``depth_meta_base + 32 g0`` up to ``depth_meta_base + 32 (g1 + 1)``
color metadata      ``color_meta_base + 64 g0`` up to ``color_meta_base + 64 (g1 + 1)``
==================  ==========================================================

The command is written into the queue in the cycle after its handshake, with
the descriptor contents as they were in the handshake cycle. A later register
write never changes a queued barrier.

Depth tile formats
------------------

Each tile has a 4-bit depth metadata code. In a group's metadata beat, tile
``64 g + i`` has its code in bits ``4 i + 3`` to ``4 i``.

========  ===========  ==============  =================================================
code      kind         beats read      decoded texel
========  ===========  ==============  =================================================
0         clear        0               ``{8'h00, clear_value}``
1         one plane    1               plane 0 at every pixel
2 to 4    2 to 4       2               the plane that the pixel's index selects
          planes
5         raw          8               the 32-bit container as stored
6 to 15   reserved     0               none; the tile is left as it is and the barrier
                                       completes with an error
========  ===========  ==============  =================================================

The data of a tile is taken as one little-endian bit string, beat ``b``
holding bits ``256 b + 255`` to ``256 b``.

Plane tiles
~~~~~~~~~~~

Plane ``p`` occupies bits ``96 p + 95`` to ``96 p``, for ``p`` = 0 to 3. Its
fields are two's complement fixed point with 16 fraction bits:

==========  ==========  ======================================
bits        field       format
==========  ==========  ======================================
39:0        ``A``       unsigned, 24 integer bits (Q24.16)
67:40       ``B``       signed, 12 integer bits (Q12.16), per pixel in x
95:68       ``C``       signed, 12 integer bits (Q12.16), per pixel in y
==========  ==========  ======================================

The plane index of pixel ``(x, y)``, with ``i = 8 y + x``, is bits
``384 + 2 i + 1`` to ``384 + 2 i``. A one-plane tile has one beat, so its
planes 1 to 3 and its index map do not exist, and every pixel uses plane 0.
In a two-beat tile all four plane fields and the map are present, and an index
selects its plane whatever the code says (an index of 3 in a two-plane tile
decodes with the bits that stand in plane 3's place).

The depth of pixel ``(x, y)`` on plane ``p`` is exact:

``z = clamp((A + B x + C y + 2^15) >> 16, 0, 2^24 - 1)``

with ``x`` and ``y`` from 0 to 7, the sum taken without overflow (42 bits
signed are enough, ``A`` being zero-extended) and ``>>`` an arithmetic shift.
The texel is ``{8'h00, z[23:0]}``. Both clamps can apply: a plane that starts
near the top of the depth range and rises leaves it at ``2^24 - 1``, and one
that starts near zero and falls is held at 0.

Example: ``A = 0x00_1000_8000`` (4096.5), ``B = 0x0010000`` (1.0), ``C =
-0x0008000`` (-0.5). Pixel (3, 5) gives 4096.5 + 3 - 2.5 = 4097.0, and with
the rounding half added, ``z = 4097``. Pixel (0, 1) gives 4096.0 plus the
half, so ``z = 4096``.

Raw tiles
~~~~~~~~~

Beat ``y`` holds row ``y``, and pixel ``(x, y)`` is bits ``32 x + 31`` to
``32 x`` of that beat. All 32 bits of the container are kept, so a raw tile
may carry a nonzero top byte.

Gradient code
-------------

The encoder works on the 64 decoded texels ``T(x, y)``, 32 bits each. The tile
is split into four 4x4 blocks, block ``k`` covering ``x`` from ``4 (k mod 2)``
and ``y`` from ``4 (k / 2)``. Inside a block, with local coordinates ``(u,
v)``:

* ``(0, 0)`` is the block base, stored as it is in 32 bits,
* on the first row (``v = 0``), the prediction is the texel to the left,
* in the first column (``u = 0``), the prediction is the texel above,
* elsewhere the prediction is the median edge detector of the left ``a``, the
  above ``b`` and the upper-left ``c`` texels: ``min(a, b)`` if ``c >= max(a,
  b)``, ``max(a, b)`` if ``c <= min(a, b)``, and ``a + b - c`` otherwise. All
  comparisons are unsigned 32-bit, and ``a + b - c`` then lies between ``a``
  and ``b``.

Predictions never cross a block edge. The residual ``r = (T - prediction) mod
2^32`` is read as signed and zigzag coded, ``z = (r << 1) xor (r >>> 31)``, so
that small residuals of either sign give small codes. The width ``w_k`` of
block ``k`` is the bit length of its largest code (0 when all 15 are zero, 32
at most).

The coded tile is a little-endian bit string, bit ``n`` in sector ``n / 256``
at bit ``n mod 256`` of that sector's beat:

* bits 23 to 0 hold the header, ``w_k`` in bits ``6 k + 5`` to ``6 k``,
* then every texel in raster order (``y`` from 0 to 7, ``x`` from 0 to 7), each
  as a field written least significant bit first: 32 bits for a block base and
  ``w_k`` bits of its code otherwise.

The length is ``N = 152 + 15 (w_0 + w_1 + w_2 + w_3)`` bits, and the tile
takes ``S = ceil(N / 256)`` sectors of 32 bytes, with the bits above ``N``
zero. When ``S`` is 8 or more (``N > 1792``) the tile is written raw instead:
8 sectors, sector ``y`` holding row ``y`` of texels as in a raw depth tile.

Rows are stored in raster order, rather than block by block, so that the
packer appends one row of fields each cycle at a running offset.

Example: a clear tile has every code zero, so ``N = 152`` and ``S = 1``. A
one-plane tile with a gradient of one unit a pixel in x gives codes of 2 on
each block's first row and 0 elsewhere, widths of 2, ``N = 272`` and two
sectors. The sustained workload's tiles have widths of 11 to 14 and code to
four sectors. Noise in the top byte of a raw tile drives every width to 32,
``N = 2072``, and the tile is written raw.

Color metadata byte
~~~~~~~~~~~~~~~~~~~

===========  =====================================================
bits         meaning
===========  =====================================================
3:0          sector count, 1 to 8
7:4          mode: 1 gradient code, 2 raw
===========  =====================================================

So a gradient tile of ``S`` sectors has byte ``0x10 + S`` and a raw tile
``0x28``. A tile left as it was, because of an error, gets no byte (its
strobe is low).

Memory access
-------------

All bursts are INCR with 32-byte beats (``AxSIZE`` = 5), ``AxCACHE`` =
``0011``, ``AxPROT`` = ``000`` and ``AxLOCK`` = 0. Each slice uses one AXI ID
on its side's port, equal to its slice index, so its reads return in order and
its write responses come back in order.

=====================  =======  ===================================  ============
access                 beats    address                              strobes
=====================  =======  ===================================  ============
depth metadata read    1        ``depth_meta_base + 32 g``
tile read              1, 2, 8  ``tile_base + 256 t``
tile write             ``S``    ``tile_base + 256 t``                all set
color metadata write   2        ``color_meta_base + 64 g``           one a tile
=====================  =======  ===================================  ============

Slices 0 and 1 (``u_slice_sw``, ``u_slice_nw``) use manager port 0 and slices
2 and 3 (``u_slice_se``, ``u_slice_ne``) use manager port 1.

Errors
------

Errors never stop a barrier. Each one marks the barrier, which then completes
in its turn with ``bar_done_error`` set.

====================================  ================================================
event                                 effect
====================================  ================================================
command fault (see Barrier command)   no access at all
depth metadata read error             the group is skipped: no tile read, write or
                                      metadata write
tile read error                       the tile is not written and its strobe is low
reserved depth code                   the tile is not read or written, strobe low
tile write error                      the tile's strobe is low (its data may have
                                      been written)
color metadata write error            none besides the flag
====================================  ================================================

A read or write error is any response other than OKAY.

Slice
-----

A slice is one clock domain on the gated ``clk`` from its root gate, with a
synchronous reset ``rst_n``. Every port is registered inside the slice, and
every link direction flows under credits, so no ready travels the length of
the spine.

Link protocol
~~~~~~~~~~~~~

==============  =============================================================
signal group    rule
==============  =============================================================
``in_*``        one beat in each cycle that ``in_valid`` is high. ``in_kind``
                is 0 for a job message, 1 for read data with OKAY, 2 for read
                data with an error response. Kind 3 is reserved and taken as
                read data with an error. ``in_last`` marks a burst's last beat
                and is set on a job message.
``in_credit``   a one-cycle pulse when the slice has taken the job message from
                its job register. The spine starts with one job credit. Read
                data needs no credit, because the slice reserves room in its
                32-beat input FIFO for every beat of a read before issuing it.
``req_*``       one read request in each cycle that ``req_valid`` is high,
                ``req_len`` being the beat count minus one. The slice starts
                with ``REQ_CREDITS`` = 4 and spends one a request.
``req_credit``  returns one request credit a cycle.
``out_*``       one write beat in each cycle that ``out_valid`` is high.
                The other ``out_*`` signals are valid only with
                ``out_valid``. ``out_addr`` and ``out_len`` are valid with
                ``out_first`` and read zero in every other cycle, so the
                address lines toggle only at a burst's start. A burst starts only when the slice holds a credit for every one
                of its beats and has all its beats buffered, so its beats
                follow each other without a gap.
``out_credit``  returns one beat credit a cycle. The slice starts with
                ``OUT_CREDITS`` = 16.
``rsp_*``       one write response a cycle, in the order the bursts left.
``st_*``        ``st_busy`` is high from the job message to the done event.
                ``st_done`` is a one-cycle event, with ``st_done_seq`` the
                job's sequence bit and ``st_error`` high if anything in the
                job failed. For an empty job ``st_busy`` is high for the two
                cycles from taking the job to the done event.
==============  =============================================================

Job message
~~~~~~~~~~~

============  =====================  =========================================
bits          field                  meaning
============  =====================  =========================================
31:0          ``tile_base``          address bits 39:8
66:32         ``depth_meta_base``    address bits 39:5
100:67        ``color_meta_base``    address bits 39:6
124:101       ``clear_value``        depth of a clear tile
125           ``sequence``           returned with the done event
126           ``empty``              the slice has no group; it answers at once,
                                     and the group fields are don't care
127           reserved, zero
151:128       ``first_tile``         the barrier's first tile
175:152       ``last_tile``          the barrier's last tile
193:176       ``first_group``        the slice's first group
211:194       ``last_group``         the slice's last group
255:212       reserved, zero
============  =====================  =========================================

A job message may arrive between any two beats of read data. The spine sends
a slice its next job only after the done event of the previous one, and a
slice accepts a job message in the first cycle after its ``rst_n`` is
released.

The slice converts groups ``first_group``, ``first_group + 4`` and so on up to
``last_group``, and inside them only tiles from ``first_tile`` to
``last_tile``. Tiles outside the range are neither read nor written, and their
color metadata strobes stay low. The spine guarantees ``first_tile <=
last_tile`` and, for a job that is not empty, ``first_group <= last_group``
with both equal to the slice index modulo 4.

A slice requests the depth metadata of at most three groups beyond the group
whose tiles it is reading, so its metadata reads and tile reads interleave on ``req_*`` in an
order that the specification leaves free. Reads return in the order they were
issued.

Units
~~~~~

=================  ===========================================================
unit               work
=================  ===========================================================
link input         input registers, the 32-beat read-data FIFO, the job
                   register and the dispatch of each beat to the metadata
                   logic or the converter, in the order the reads were issued
metadata logic     window of 32 groups (2,048 tiles): metadata fetch into the
                   depth metadata SRAM, tile read requests, write response
                   count, color metadata gathering in its SRAM and publishing,
                   done and error
converter          plane decoder, sizing pass, ping-pong staging in two
                   64x256 SRAMs, prediction and packing pass
link output        write buffer, tile bursts and metadata bursts under credit,
                   output registers
=================  ===========================================================

The converter takes one tile every 8 cycles, whatever its kind. Each tile
passes twice over its rows. As the decoder writes a row to staging, the sizing
pass predicts it and updates the block widths, so the widths and the raw
decision are known when the last row is written. The second pass reads the
rows back from staging, predicts again and packs each row at its running
offset, or passes the row through unchanged for a raw tile. The two staging
SRAMs alternate by tile: while the decoder writes one tile into one SRAM, the
packer reads the previous tile from the other.

Converter interface
~~~~~~~~~~~~~~~~~~~

The converter (``dcr_convert``) sits between the link input and the link
output, on valid and ready handshakes.

======================  ====  ===================================================
signal                  dir   meaning
======================  ====  ===================================================
``tile_valid``          in    a tile command
``tile_ready``          out
``tile_code[2:0]``      in    0 clear, 1 to 4 planes, 5 raw
``tile_index[23:0]``    in    tile number, passed to the output
``tile_clear[23:0]``    in    clear value
``beat_valid``          in    a data beat of the oldest tile that still needs one
``beat_ready``          out
``beat_data[255:0]``    in
``beat_error``          in    the beat came with an error response
``pack_valid``          out   a beat of a converted tile
``pack_ready``          in
``pack_first``          out
``pack_last``           out
``pack_data[255:0]``    out
``pack_index[23:0]``    out   held for the whole tile
``pack_sectors[3:0]``   out   1 to 8, held for the whole tile
``pack_raw``            out   held for the whole tile
``pack_error``          out   some beat of the tile had an error, held for the
                              whole tile; the link output drops the tile's beats
                              and writes nothing
======================  ====  ===================================================

``tile_code`` is 0 to 5. A tile command is followed by exactly as many beats
as its code reads (0, 1, 2 or 8), the first of them no earlier than the cycle
after the command. The converter emits ``pack_sectors`` beats for every tile,
in the order the tiles came in.

Tile latency
~~~~~~~~~~~~

The latency bound is three tile times plus 8 cycles, 32 cycles at 8 lanes,
from the last beat of a tile arriving at the slice's pins to the first beat of
its write leaving them, for a tile that finds the slice idle (without
contention) and with the output never held back. A clear tile has no
beat, and its only input is its code, so it counts from the arrival of its
group's depth metadata beat at the pins. This is stricter than counting from
the cycle the code is read inside the slice, and it can be measured at the
pins. A group's codes are therefore taken straight from the arriving beat
when the slice is waiting for them, rather than after the beat has been
written to the depth metadata SRAM and read back. The expected path at 8
lanes:

=====================================================  ======
step                                                   cycles
=====================================================  ======
input register, FIFO, coefficient load                 3
decode 8 rows into staging, sizing alongside           10
read 8 rows, SRAM output register, predict, pack       12
burst assembled in the write buffer, output register   3
total                                                  28
=====================================================  ======

Because the widths are known before the second pass starts, a tile that codes
to one sector is complete as soon as its last row is packed, as is a tile of
seven. The first beat of every coded size leaves the converter within 23
cycles of the tile's last input beat, and a raw tile's within 17, so every
size from one to eight sectors keeps the bound.

Seen at the top's ports, the link stages add 8 cycles, so the bound is 40
cycles from the ``clk`` edge that takes a tile's last R beat (a clear tile's
metadata beat) to the first edge with its ``WVALID``. The unit takes 37
cycles for a clear tile, 35 or 36 for plane tiles and 29 for a raw tile
there (``make bench-rates``, commit 493252d).

Sizing parameter
~~~~~~~~~~~~~~~~

``LANES`` is the number of pixels that each converter stage handles a cycle.
The design is built at 8 lanes, which the tile interval (8 cycles) and
latency (32 cycles) goals assume. At 4 lanes the unit would come to about
250,000 cells, further from the planned 286,000 than at 8 (run R01).

At 8 lanes the synthesized levels are larger than the requirements'
estimates. The slice keeps its plan of 64,000 cells, which its synthesis
exceeds by 5%. The spine's plan is corrected to 64,000 cells from its
synthesized units below. The estimates stay in the table because the
requirements state them, and the whole unit's plan grows with the spine.

==============  ============  =======  ============  ===================
level           requirements  plan     synthesized   run
==============  ============  =======  ============  ===================
slice           64,000        64,000   67,277        R16
spine           30,000        64,000   63,782        R16
whole unit      286,000       320,000  332,890       R16, four slices
                                                     and the spine
==============  ============  =======  ============  ===================

The project's own size check holds each level to 1.5 times its plan, the
ratio that sign-off's size check applies to the locked cell ceilings.

The spine's estimate of 30,000 cells counted a third of them as link
pipeline flops and left out the write-beat buffers and burst header FIFOs,
which the credit loop below sizes and which come to 33,395 cells. The
corrected plan takes every unit at its count in R12 (63,450 cells) and
rounds up. Release 1.0.1 (R16) has the same 33,163 registers and 332 cells
more, most of them in the link stages, after the register block's
handshakes were changed for reset release. The spine's cells by unit in
R16, without the four slice instances (``make spine-units``):

==================================  =======  =========  ===========
unit (R16)                          cells    registers  against R12
==================================  =======  =========  ===========
write-beat buffers, four            28,597   19,096     -3
burst header FIFOs, four            4,784    3,032      -11
link stages, four slices            13,737   5,184      +218
AXI4 port 0                         3,513    1,453      +12
AXI4 port 1                         3,579    1,453      +67
AW order queues, two                342      100        -1
barrier queue                       3,372    1,343      +48
command checks                      2,566    824        -7
dealer and job sender               533      102        0
register block                      2,453    542        +12
clocks and resets                   115      34         -2
logic shared between units          191      0          -1
total                               63,782   33,163     +332
==================================  =======  =========  ===========

The top's netlist is flat. Its registers keep their RTL names and are
counted by name, and each clock gate goes with the registers that it
clocks. A logic cell goes with the unit whose registers feed it. Where
registers of several units feed it, or only ports do, it goes with the unit
whose registers it feeds, and the last row holds the cells that are still
left. A synthesis of the same RTL with these units kept as modules (commit
09bf328) gives 64,186 cells, 1.2% more because logic no longer merges
across their borders, and puts every unit of more than 400 cells within
13% of its count in R12 (the order queues counted with their ports).

Write-beat buffer depth
'''''''''''''''''''''''

Each slice's write-beat buffer in its port holds 16 beats, one for each
beat credit (``OUT_CREDITS``). A credit goes round in 10 cycles when the
port is free:

=====================================================  ======
step                                                   cycles
=====================================================  ======
burst start in the slice, credits taken                1
slice output register                                  1
link stages toward the spine                           2
in the buffer until loaded into the W output stage     2
port credit register                                   1
link stages toward the slice                           2
slice credit register, counter updated                 1
total                                                  10
=====================================================  ======

A slice starts a burst only when it holds a credit for every beat. To
follow the other slice's burst of ``LB`` beats with no idle cycle, a slice
must start its next burst of ``L'`` beats five cycles before that burst's
first beat is loaded. Of its previous burst of ``L`` beats, only
``r = max(0, min(L, L + LB - 9))`` credits are back by then, so the buffer
needs ``L + L' - r`` beats. The port's two-entry W output stage holds beats
whose credits have already gone back, so it adds nothing. Bursts are 1 to 8
beats (a tile) or 2 beats (color metadata):

==========================  ===========================  =====
bursts of this slice        burst of the other slice     depth
==========================  ===========================  =====
4 beats (the workload)      4 beats                      8
8 beats                     8 beats                      9
8 beats                     2 beats                      15
8 beats                     1 beat                       16
==========================  ===========================  =====

So 16 beats cover the worst mix of two slices on a port, one writing 8-beat
bursts while the other writes 1-beat bursts, and the workload alone needs
8. A slice alone on its port with 8-beat bursts would need 17, and with 16
it gets at least 8 cycles in 9. One slice alone on its port writing raw
tiles took 8.53 cycles a tile, its W channel busy in 94.1% of the cycles, at
a round trip of 10 cycles (``make bench-rates``, commit 493252d). From about
20 cycles its reads bound it.

The most beats that each buffer held in a run of the top testbench, with a
monitor bound into each port (``make bench-beats``, commit 09bf328):

=================================  =======  =======  =======  =======
run                                slice 0  slice 1  slice 2  slice 3
=================================  =======  =======  =======  =======
``workload``                       12       12       12       12
``backpressure``, seeds 1 and 2    16       16       16       16
``descriptors``, ``ranges``        16       16       16       16
``reset_core``, seeds 1 and 2      16       16       16       16
``large``                          13       12       14       14
``errors``                         11       12       13       13
``reset_cfg``, seed 1              9        11       13       11
``reset_cfg``, seed 2              9        11       10       9
``idle``                           0        0        0        0
=================================  =======  =======  =======  =======

A full buffer tells little about the depth that is needed. Under credits
the buffer takes every beat that the slice holds a credit for, so it fills
to 16 whenever the port falls behind the slices for long enough, and to 12
on the workload, where the port carries 258 beats for every 256 slots.

A trial on a copy of the RTL with the buffer and ``OUT_CREDITS`` both set
to 12, 10 or 8 (the same bench on a copy of commit 09bf328) kept the
workload at 31.752 pixels a cycle with no idle write cycle down to 8 beats,
and on the workload each buffer held at most its depth less 4 beats. The
runs with mixed burst lengths took longer (``descriptors`` 13,790 cycles at
16 beats, 14,126 at 12, 14,688 at 10 and 15,686 at 8).

The buffers are 28,600 of the spine's 63,450 cells, and an 8-beat buffer
would keep the workload's rate with roughly half of them. They stay at 16
beats, for two reasons:

* The depth is bound to the slice's beat credits (``OUT_CREDITS`` in the
  slice's link output): a buffer smaller than the credit count overflows,
  since the slice sends every beat that it holds a credit for, and the
  workload alone filled each buffer to 12 beats. A smaller buffer therefore
  means fewer credits, which changes the slice, its layout and its sign-off.
* By the table above, an 8-beat burst behind the other slice's 2-beat
  metadata burst needs 15 beats, and a raw surface writes its metadata
  after every group, so a depth of 9 or 8 leaves a raw surface's port idle
  between bursts. The trial shows the cost on mixed bursts: ``descriptors``
  took 13,790 cycles at 16 beats and 15,686 at 8.

A smaller buffer stays an area item for a derivative that changes the
slice, together with its credit count.

Spine
-----

The spine holds the barrier queue (four commands), the group dealer and job
sender, the two AXI4 ports with their read data routing by ID and per-burst
write arbitration between the two slices of a side, the AXI4-Lite register
block on ``cfg_clk``, the pipeline flops of the slice links, the reset
synchronizers and the root clock gates.

Write bursts from the two slices of a side meet at the port with no idle cycle
between them. Every handshake output (valid and ready) of the top is gated by
its domain's synchronized reset, so it drops as soon as that reset is
asserted. ``bar_cmd_ready`` under ``cfg_rst_n`` alone is the exception (Clocks
and resets), because the command processor is not reset with it.

Rates and sizes
---------------

At 8 lanes a slice converts one tile (64 pixels) every 8 cycles, so four
slices convert 32 pixels a cycle. On the sustained workload (two-beat plane
tiles that code to 4 sectors) each write port carries 4 beats a tile for its
two slices, which fills it, plus 2 color metadata beats for every 64-tile
group. A port therefore moves 258 beats where 256 tiles' worth fit, and the
unit converts at most 32 x 256 / 258 = 31.75 pixels a cycle. The target is
31.5, measured without the first and last 1,024 tiles of the run. A surface
of raw depth tiles is read-bound at 16 pixels a cycle, because each tile
reads 8 beats, for a memory round trip of up to about 40 cycles at the ports.
Beyond that the 32 reserved beats bound it: 15.9 pixels a cycle at 40, 13.2
at 60 and 8.7 at 100.

The input FIFO holds 32 beats. A slice reads 2 beats a tile on the workload,
so it needs 0.25 beats in flight a cycle, and 32 beats of reserved room cover
a memory round trip of up to 128 cycles at the slice's pins (about 116 cycles
at the AXI4 ports). The workload uses 100. At the ports the unit keeps 31.75
pixels a cycle up to 116 cycles, and gives 31.33 at 118, 30.86 at 120 and
29.10 at 128. A round trip here runs from the AR handshake to the first R
beat, and from the last W beat to the B response. These rates are from
``make bench-rates`` at commit 493252d.

A pipeline stage at the slow corner has about 525 ps for logic and wire:

=============================================  ======
item                                           ps
=============================================  ======
period                                         709
setup uncertainty                              20
scan flop clock-to-output and setup (SDFHx1)   about 133
5% derate                                      about 30
left for logic and wire                        about 525
=============================================  ======

The SRAMs' access time (218 ps, typical only, so derated by 10%) leaves too
little for the predictor's compare-select in the same cycle, so staging read
data is registered first.

Clocks and resets
-----------------

``clk`` (709 ps) is the only clock input. ``cfg_clk`` is ``clk`` divided by
two in the spine: a root clock gate whose enable toggles every cycle passes
one ``clk`` pulse in two, so ``cfg_clk`` is high for half a ``clk`` period
every 1,418 ps. Its toggle flop is reset only while both ``rst_n`` and
``cfg_rst_n`` are asserted, so ``cfg_clk`` and ``cfg_clk_phase`` run on, in
the same phase, through either reset alone. Only the toggle flop controls the
``cfg_clk`` gate outside scan shift.

Each slice, with its link stages in the spine, has its own root clock gate.
The gate is open while the slice has a job, while its link stages hold
anything, and while ``rst_n`` is asserted, so the synchronous resets inside
take effect. ``rst_n`` must be held for at least 16 ``clk`` cycles. The
register block's gate is not held open in reset.

=========================  ====================================================
reset                      effect
=========================  ====================================================
``rst_n`` alone            Empties the barrier queue and every slice and link
                           stage. It is also the reset of both AXI4 manager
                           interfaces, so transactions in flight are abandoned
                           on both sides. Valid and ready outputs of the
                           barrier and AXI4 ports drop in the cycle it is
                           asserted. Descriptors and ``cfg_clk`` are not
                           affected.
``cfg_rst_n`` alone        Clears the register block: every descriptor becomes
                           invalid. The command processor is not reset with
                           it, so ``bar_cmd_ready`` moves only at ``clk``
                           edges: it closes at the third edge after the
                           assertion, through ``clk`` flops, and the register
                           block clears at a later ``cfg_clk`` edge, so no
                           command can copy a descriptor while it is being
                           cleared. It stays low until the register block is
                           out of reset. A barrier in flight finishes with
                           its copied descriptor.
both                       everything, including the ``cfg_clk`` toggle flop
=========================  ====================================================

Test
----

Scan flops replace plain flops after the floorplan, and chains are stitched
by location after global placement: 16 chains in each slice and 8 in the
spine. Clock gates take ``scan_en`` as their test enable. ASAP7's scan flops
have no asynchronous reset, so only the reset synchronizers use asynchronous
resets, and they stay off the chains.

Power
-----

The unit idles for most of a frame, so standard-cell idle power must stay
within 15% of full-load power. The root gates stop each slice and its link
stages when the slice has no job, and synthesis adds register-level clock
gates.

The ratio is measured on the routed netlists of both levels, not on the
RTL. The top testbench runs on the final netlists of the top and the slices
with the kit's cell models, and the power of each window is computed from
that activity with the extracted parasitics at the typical corner:

==============  ===============================================  ============
window          bench run and span                               cycles
==============  ===============================================  ============
idle            ``test=idle``, from the end of reset and         3,096
                descriptor writes to the end of the run, with
                register reads every 700 cycles
workload        ``test=workload``, the middle of the sustained   1,000
                conversion run
==============  ===============================================  ============

The idle window counts only if every slice's root gate stays closed in it,
so the window bench counts the rising edges at each slice's clock pin and
the check fails on any. Power is standard-cell power alone (sequential,
combinational and clock), because the SRAMs have only behavioural models
and a typical-corner view. ``make check-power`` runs both windows.
