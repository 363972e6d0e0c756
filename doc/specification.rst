Tench-ROP specification
=======================

Tench-ROP is the render-target writer of one render-backend slice. It takes
shaded 2x2 quads from the fragment stream, blends them into an on-chip tile
store at the resolution that the foveation map gives each 64 x 64 screen
region, and on bin eviction rebuilds full resolution, codes it in 4x4 blocks
and writes it to memory over AXI4. The GPU carries four of these blocks, one
per slice. This document is the block's specification. The port list and the
register map are in ``doc/interface.rst``.

The block is one flat level, ``tench_rop``, in ASAP7, closed at 943 ps
(1.06 GHz) at SS, 0.63 V, 100 C, with hold also met at FF. It holds about
75,000 placed cells and 12 SRAM macros (see Size).

Screen, regions and the foveation map
-------------------------------------

The screen is up to 2048 x 2048 pixels in regions of 64 x 64. A frame is
``W`` x ``H`` regions (1 to 32 each, from the ``FRAME`` register). Region
``(rx, ry)`` has the region number ``ri = 32 ry + rx``, whatever ``W`` is.

Each region has a rate. At rate code ``r`` the region is sampled on a grid of
scale ``s = 2^r`` and holds ``n x n`` samples with ``n = 64 / s``:

=========  ========  =====  ====  =======  ===================
rate code  name      s      n     samples  quads per row (n/2)
=========  ========  =====  ====  =======  ===================
0          full      1      64    4096     32
1          half      2      32    1024     16
2          quarter   4      16    256      8
3          reserved  4      16    256      8
=========  ========  =====  ====  =======  ===================

The lookup rejects rate code 3, and the eviction treats it as quarter rate.

Sample ``(i, j)`` (column ``i``, row ``j``) stands for the last pixel of its
cell, pixel ``(s i + s - 1, s j + s - 1)`` of the region. All grids therefore
share the region's last pixel row and column.

A map entry is 16 bits: the rate code in bits [1:0] and the packed offset in
bits [15:2], in units of 256 samples. Four entries share one 64-bit map word:
word ``ri >> 2`` holds region ``ri`` in bits ``[16 (ri mod 4) + 15 : 16 (ri
mod 4)]``. One 256-word map therefore holds a whole frame. The block keeps
two maps, the current one and the next one, in two SRAM banks.

Packed surface and bins
-----------------------

Each region is stored at its own rate in a packed surface, one quad (2 x 2
samples, 128 bits) per word. The quad at quad position ``(qx, qy)`` of a
region with offset ``o`` has the packed word address::

    A = 64 o + qy (n / 2) + qx

The driver places regions in raster order, each at an offset aligned to its
size (a multiple of 16 at full rate and of 4 at half rate), and no bin spans
two region rows. A bin is a 1024-word (4096-sample) window of the packed
surface, bin ``b = A >> 10``, and is exactly the contents of the tile store.
A bin therefore holds one full-rate region, four half-rate ones, sixteen
quarter-rate ones, or a mixture.

Inside the tile store, word ``A mod 1024`` lies in bank ``(qx + 2 qy) mod 4``
at bank address ``(A mod 1024) >> 2``. A raster row of quads and every 2 x 2
group of quads use all four banks.

Fragment stream
---------------

Every transfer on the west port carries one command:

=====  ==========  =====================================================
code   command     action
=====  ==========  =====================================================
0      quad        blend the covered samples into the open bin
1      bin end     close the open bin and evict it
2      frame end   end the frame; take a pending map swap
3      reserved    accepted, counted in ``ERROR_COUNT``, otherwise ignored
=====  ==========  =====================================================

The region, position, mask and color fields are read for quads only. Sample
``k`` of a quad (``k = 0..3``) is sample ``(2 qx + (k mod 2), 2 qy + (k >>
1))``; its color is ``frag_color[32k+31:32k]`` with red in the low byte, then
green, blue and alpha; ``frag_mask[k]`` says that it is covered.

The lookup checks each quad in this order, and a quad that fails a check is
dropped:

1. The region lies outside the frame (``rx >= W`` or ``ry >= H``), its rate
   code is 3, or its offset is not aligned to its size: counted in
   ``ERROR_COUNT``.
2. ``qx`` or ``qy`` is ``n / 2`` or more: counted in ``ERROR_COUNT``.
3. ``A >> 10`` is not the open bin: counted in ``DROP_COUNT``.

The open bin is 0 at the start of a frame and counts up by one at each bin
end, so the driver sends a bin end for every bin of the frame, empty ones
too, and the frame end after the last one.

``frag_ready`` comes from a register. It is low while the core domain is in reset,
before the first map swap after ``rst_n``, and while the input queue cannot
take another transfer.

Blending
--------

Blending is premultiplied source-over on each covered sample, per channel
(alpha included), with ``a`` the source alpha::

    dst' = min(255, src + round(dst (255 - a) / 255))

``round`` is to the nearest integer; ``dst (255 - a) / 255`` never falls
exactly halfway. Samples that the mask leaves out keep their value. A word
that the open bin has not written reads as transparent black (all channels
0), so the first quad to a word leaves its uncovered samples at 0.

Quads to one word blend in the order in which they were accepted. The
fragment pipeline forwards in-flight results, so that every quad sees the
result of all earlier quads to its word, whatever their distance.

Pipeline
~~~~~~~~

One stage per cycle: port register (the acceptance cycle), queue or bypass
with the map read, packed address, grant, bank read, blend 1, blend 2, bank
write. The queue's head register issues the map read, so an unstalled quad
reaches the grant four cycles after acceptance and is written to its bank
eight cycles after acceptance, inside the limit of 9. Assertions in the RTL
hold both distances.

The grant stage does the same-word compare and the bank grant in one cycle.
A quad is held at the grant stage while any of these holds:

- its word is the word of the quad just ahead of it (that result does not
  exist yet), so with no eviction running a run of quads to one word goes at
  one quad every two cycles;
- its word still holds data that the evicting bin will read again;
- an eviction read has its bank in that cycle;
- its bank's write buffer could not take its write.

Bank reads have the port first. A write that finds its bank's port taken
waits in the bank's two-entry write buffer. Blend 1 takes its destination
from, in order of preference, the bank-write stage, the write buffer (youngest
entry first), the write that the bank committed in the previous cycle, and
the word that the bank returned. The third source covers a write that
committed after the quad's own bank read.

A quad is counted as a bank conflict when it is held at the grant stage for
one of the reasons above.

Throughput
~~~~~~~~~~

With no bank conflicts and no eviction running, the block accepts one quad
per cycle. The figure ``quads_per_cycle`` is measured at the ports: over a
run of at least 2,000 consecutive quads in raster order within their regions,
with ``frag_valid`` held high and no eviction running, it is the number of
quads accepted divided by the cycles from the first acceptance to the last,
both counted. It must be at least 1.0.

Bin end and eviction
--------------------

A bin end waits at the grant stage until the previous eviction has finished
and no write of the closing bin remains in the blend stages or the write
buffers. It then hands the bin to the eviction in one cycle: every word that
the bin wrote becomes pending, and the open bin's written state is cleared.
Quads of the next bin go on behind it. A quad of the next bin whose word is
still pending waits at the grant stage. A word stops being pending at the
eviction read that is its last use, so the next bin can fill the tile store
behind the eviction; a pending word that the eviction does not read stops
being pending when that eviction ends. A pending word is read as the evicting bin wrote it;
a word that the evicting bin did not write reads as transparent black.
Written and pending state is kept per bank word (bank and bank address),
because one packed address falls in different banks at different rates: word
16 of a bin is bank 0, address 4 in a full-rate region but bank 2, address 4
in a half-rate one.

The eviction walks the frame's regions in raster order. For bin ``b`` it
takes each region, from the first that no earlier bin has evicted, while the
region's offset lies in bin ``b`` or earlier (``o >> 4 <= b``). For each
region it emits all 64 x 64 pixels in 4x4 blocks, the blocks in raster order
within the region and the pixels in raster order within each block, at
``UPSCALE_LANES`` pixels per cycle, and then the region's metadata word.

A region with rate code 3 is treated as quarter rate by the eviction. A
region with rate code 3 or an offset not aligned to its size, whose quads the
lookup drops, has all its samples transparent black; its pixels follow the
upscaling rules.

Upscaling
~~~~~~~~~

Each output pixel lies between the region's own samples, the last column of
its left neighbor and the last row of the neighbor above. Those edges come
from the border memories, which hold each evicted region's last column and
last row at its own rate. Both sides of every seam use one edge function, so
they meet exactly whichever rates the two regions have. All grids are powers
of two aligned at cell ends, so every weight is a multiple of 1/16, and each
pixel is rounded once, at the end.

The rules below define every pixel exactly. ``s`` and ``n`` belong to the
region being evicted. ``sL``, ``sA``, ``sR`` and ``sB`` are the scales of its
left, upper, right and lower neighbors (taken from the eviction's map, code 3
as quarter), which exist when ``rx > 0``, ``ry > 0``, ``rx < W - 1`` and
``ry < H - 1``. ``EL[k]`` is sample ``k`` of the left neighbor's last column
and ``EA[k]`` sample ``k`` of the upper neighbor's last row, as written back.
A linear interpolation between grid positions ``p`` and ``p + t`` at position
``q`` is ``((p + t - q) V(p) + (q - p) V(p + t)) / t``, with no rounding.

**Own samples.** ``S[i][j]`` is sample ``(i, j)`` of the region from the tile
store, or 0 in all channels if the evicting bin did not write its word or the
region is one that the lookup rejects.

**Edges from the neighbors.** With ``ry > 0`` the top edge ``T[i]`` is the
upper neighbor's last row at this region's column ``x = s i + s - 1``. If
``sA <= s``, ``x`` is a position of the neighbor's grid and ``T[i] = EA[(x +
1) / sA - 1]``. Otherwise ``T[i]`` interpolates linearly between the
neighbor's positions around ``x``. The position before the neighbor's first
sample (pixel -1) takes the corner ``C`` when ``rx > 0`` and ``EA[0]`` when
``rx = 0``. The left edge ``L[j]`` is formed in the same way from ``EL`` and
``sL`` when ``rx > 0``, with pixel -1 taking ``C`` when ``ry > 0`` and
``EL[0]`` when ``ry = 0``. With ``rx > 0`` and ``ry > 0`` the corner ``C`` is
the last sample of the upper-left region's last row.

**Conforming to a coarser neighbor.** When the right neighbor is coarser
(``sR > s``), every sample of the last column that does not lie on the
neighbor's grid is replaced by the linear interpolation between the
neighbor's grid positions around it, along the column. At pixel row -1 that
interpolation takes ``T[n - 1]`` when ``ry > 0``, and the column's value at
its first position on the neighbor's grid when ``ry = 0``. When the lower
neighbor is coarser (``sB > s``) the last row is treated likewise, with
``L[n - 1]`` at pixel column -1 when ``rx > 0`` and the row's first value on
the neighbor's grid when ``rx = 0``. The interpolations use the original
samples. The two replacements never touch the same sample, because the
region's last sample lies on every grid. ``S'`` names the samples after
replacement.

**Frame edges.** At the top edge of the frame (``ry = 0``), ``T[i] =
S'[i][0]``; at the left edge (``rx = 0``), ``L[j] = S'[0][j]``. The corner is
``C = T[0]`` when ``rx = 0`` and ``ry > 0``, ``C = L[0]`` when ``ry = 0``
and ``rx > 0``, and ``C = S'[0][0]`` at the top-left region.

**Pixels.** Let ``V(i, j)`` be ``S'[i][j]`` for ``i, j >= 0``, ``L[j]`` for
``i = -1``, ``T[i]`` for ``j = -1`` and ``C`` for both. Pixel ``(x, y)`` of
the region has ``i0 = (x + 1) / s - 1`` and ``fx = (x + 1) mod s`` (integer
division), and ``j0`` and ``fy`` likewise from ``y``. Its exact value, per
channel, is::

    v = ((s-fx)(s-fy) V(i0,j0) + fx (s-fy) V(i0+1,j0)
         + (s-fx) fy V(i0,j0+1) + fx fy V(i0+1,j0+1)) / s^2

and the pixel is ``floor(v + 1/2)``. ``16 v`` is always an integer, so the
pixel is ``(16 v + 8) >> 4``. At full rate every pixel is a sample of
``S'``.

**Write-back.** After use, the region's last column ``S'[n-1][*]`` goes into
the border column for its right neighbor and its last row ``S'[*][n-1]``
into its slot of the border rows for the region below. Its last sample
``S'[n-1][n-1]`` is the corner of region ``(rx + 1, ry + 1)``; the upscaler
keeps it before the slot is overwritten. A replaced sample is never read by
a neighbor, since each neighbor reads only positions of the coarser grid, so
its written-back value is free.

Example: a half-rate region (``s = 2``) with a quarter-rate right neighbor.
Its last column holds samples at pixel rows 1, 3, 5, 7 and so on; rows 3, 7,
11 lie on the neighbor's grid. Row 5 is replaced by the mean of rows 3 and 7,
and row 1 by the mean of ``T[31]`` (pixel row -1) and row 3.

The seam path, from the cycle in which a block's border words are read to
the cycle in which that block's own edge samples are written back, takes at
most 7 cycles, because the next region in raster order reads that edge.

Eviction rate
~~~~~~~~~~~~~

The figure ``evict_lane_rate`` is measured at the ports: for a whole bin
evicted with an AXI slave that never stalls, it is the bin's output pixels
(4096 per region) divided by ``UPSCALE_LANES`` times the cycles from the
bin's first W beat to its last, both counted. A design that emits
``UPSCALE_LANES`` pixels every cycle scores at least 1.0, which is the
requirement.

Block coding and output
-----------------------

Each 4x4 block has pixels ``p[0..15]`` in raster order. The first pixel is
the base. For each channel ``c`` and pixel ``k = 1..15`` the delta ``d = p[k]
- p[0]`` lies in -255..255. The channel's width ``w_c`` is the least number of
bits that holds all of its deltas in two's complement (0 when all are 0, at
most 9). With ``Wt = w_R + w_G + w_B + w_A``, the block is coded when ``32 +
16 + 15 Wt <= 256`` (``Wt <= 13``) and goes out as one 256-bit beat:

==================  =====================================================
bits                contents
==================  =====================================================
[31:0]              base pixel
[35:32] .. [47:44]  ``w_R``, ``w_G``, ``w_B``, ``w_A``
from bit 48         pixel ``k`` at bit ``48 + (k - 1) Wt``: red in ``w_R``
                    bits, then green, blue and alpha, low bits of each delta
rest                0
==================  =====================================================

Otherwise the block goes out raw as two beats, pixels 0 to 7 in the first
(pixel ``k`` at bits ``[32k+31:32k]``) and 8 to 15 in the second.

Block ``blk = 16 by + bx`` of region ``ri`` has a fixed 64-byte slot at
``OUT_BASE + (256 ri + blk) 64``. A coded block is one AXI4 write of one beat
(AWLEN 0), a raw one is a write of two beats (AWLEN 1). After the region's
last block, its metadata word goes to ``META_BASE + 32 ri`` as one beat: bit
``blk`` is 1 for a coded block. Every write has AWSIZE 5 (32 bytes),
AWBURST INCR and all strobes set. Addresses wrap at 2^40. Blocks may be
written in any order because their slots are fixed; this design writes them
in block order, with each region's metadata after its blocks.

At most 16 writes are outstanding (AW accepted, B not yet received). AW and W
run independently, as AXI4 allows; W beats keep the order of their AWs. A B
response other than OKAY is counted in ``BRESP_COUNT`` and otherwise
ignored.

The W path has a two-beat bypass in front of the output staging SRAM. The
staging SRAM is a stall buffer of 64 beats. It is written only while the W
channel stalls and the bypass is full. Once W moves again the SRAM only
reads, one beat a cycle, and the packer waits until it is empty, because its
one port cannot take a write and a read together. The 16 outstanding writes
and the writer's address queue bound how much of the buffer is used: raw
blocks can fill all 64 beats, coded blocks about half. The WLAST flag of each
staged beat is kept in registers beside the SRAM.

Map swap and frame settings
---------------------------

The driver writes the next frame's map through the map window, writes the
frame settings (``FRAME``, ``OUT_BASE``, ``META_BASE``) and then requests a
swap by writing 1 to ``CTRL.SWAP``. The settings are copied into the core
domain only at a swap, so a map and its settings always take effect
together.

A swap request takes effect at the next frame end:

1. When the frame-end command passes the lookup, the lookup changes maps,
   clears its cache and starts the next frame with the new settings. The
   new map select and settings are latched into a core-domain next set, and
   the request is cleared.
2. When the eviction has finished every bin ahead of that frame end, it
   adopts the next set, starts again at region 0 and counts the frame in
   ``FRAME_COUNT``.

A frame end with no swap pending keeps the map and the settings, and is
counted in ``FRAME_COUNT`` when the eviction reaches it. A further
frame end waits at the lookup until the eviction has adopted the previous
one, so the next set is never overwritten. A reset of the AXI4-Lite domain
after step 1 therefore cannot change the frame in flight.

After ``rst_n`` the core is idle and both sides use map 0, so the window
writes map 1. No quad is accepted until the first swap, which takes effect at
once (step 1 and step 2 together) when it is requested. It is not a frame end
and is not counted in ``FRAME_COUNT``.

A frame end does not close the open bin. The driver sends the last bin end
before the frame end; quads sent between them stay in the tile store and
belong to bin 0 of the next frame.

Map-window writes go to the map that the lookup does not use. They wait (the
write is not accepted) while a swap is pending or while the lookup and the
eviction use different maps, so they never change a map in use. The map
SRAMs have no write mask, so the window assembles a 64-bit word: a write to
the low half is held, and a write to the high half writes the whole word,
using the last low half written since reset.

Clocks
------

``clk`` is the core clock at 943 ps. ``clk_lite`` (1886 ps) clocks the
AXI4-Lite port and registers. It is divided from ``clk`` inside the block by
a register that has no reset, toggles every ``clk`` cycle and never stops.
Its phase comes from ``lite_phase``, which the backend's clock controller
drives high in the ``clk`` cycle before each rising edge of its own
``clk_lite``. The block registers ``lite_phase`` at its port and forces the
divider low after a cycle in which the registered copy is high. With
``lite_phase`` high in cycle ``n`` (the cycle after edge ``n``), the
controller's ``clk_lite`` rises at edge ``n + 1`` and falls at edge ``n +
2``; the registered copy is high in cycle ``n + 1``, so the divider falls at
edge ``n + 2`` and rises at edge ``n + 3``, in step with the controller. From
any start state the divider is in phase two ``clk`` cycles after the first
``lite_phase`` pulse.

Paths between ``clk`` and ``clk_lite`` are synchronous and timed in one core
period. The AXI4-Lite ports are timed against ``clk_lite``.

In scan shift (``scan_mode`` high) every register is clocked by ``clk``: a
gate-level bypass replaces the divided clock, because the kit has no mux
cell. ``scan_en`` opens every clock gate. Clock gates stop the blend lanes,
the upscaler and the compressor while they are idle.

The clock enters at the southwest corner. Its insertion delay is at most 350
ps for ``clk`` and 420 ps for ``clk_lite``, counted from the ``clk`` port
through the divider, and the skew over both clocks' leaves is at most 80 ps.
The divider's own clock pin is tapped from the trunk ahead of balancing and is
left out of the skew figure, because it is a clock source, not a leaf.

Resets
------

``rst_n`` resets the core domain and ``s_axil_aresetn`` the AXI4-Lite domain.
Both are active low and asynchronous at the pins, and each passes a
two-stage synchronizer on its own clock; inside, every reset is synchronous.
Both clocks run through both resets. The divider has no reset.

====================  =========================================================
reset                 minimum length, and what a reset of that domain alone does
====================  =========================================================
``rst_n``             4 ``clk`` cycles. Clears the queue, the pipelines, the
                      written and pending state, the eviction, the AXI4 writer
                      with its outstanding writes, the counters and the core
                      copies of the settings. The core is idle until the next
                      swap. The AXI4-Lite registers, and a pending swap request,
                      keep their values; a request pending when the reset ends
                      is taken as the first swap at once, so the core runs on
                      map 1 as it stands. ``rst_n`` is also the reset of the
                      AXI4 write port, and the L2 fabric must reset its side
                      of the port with it.
``s_axil_aresetn``    4 ``clk_lite`` cycles (8 ``clk`` cycles). Clears the
                      AXI4-Lite registers, the held low half of the map window
                      and a pending swap request. The frame in flight is not
                      touched, because the core works from the copies taken at
                      the last swap.
====================  =========================================================

From the first cycle in which the core reset holds, ``frag_ready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low, and every
AXI4-Lite ready from the first ``clk_lite`` edge after it takes hold; an
AXI4-Lite request already taken is completed after the reset. From the first
cycle in which the AXI4-Lite reset holds, its readies and valids are low. A transfer
accepted in the two cycles before a reset takes hold inside is lost with the
reset, and a response that a reset of its own domain cuts off is never
given. The core takes a swap request only while the AXI4-Lite domain is out
of reset.

Scan
----

The flow replaces every register with a scan register and stitches eight
chains by location, balanced within 10%, from ``scan_in[k]`` to
``scan_out[k]``. No chain ends on a synchronizer's first stage. In ``func``
mode ``scan_en`` and ``scan_mode`` are held low.

B0 respin
---------

Stepping B0 is a metal-only change of the signed-off A0 database on spare
cells. Two changes are designed in now.

a. A0 gives eviction reads strict priority at every bank. B0 lets fragment
   writes win once the input queue holds six or more quads: an eviction read
   that needs a bank on which a buffered or bank-write-stage write is ready
   then waits a cycle, unless the quad at the grant addresses that bank. The
   quad at the grant keeps a bank from the write, and it may itself wait for
   the read, so a read is never refused for such a bank. Every refused read
   therefore lets a write through, and the read goes the next cycle the
   condition is gone. The term leaves out the grant's same-word compare and
   buffer room on purpose: those settle late in the cycle, and with them the
   refusal arrived 171 ps after the write buffers needed it when the change
   was first trialled on a routed A0. A0 already carries the eviction's
   accept signal, which holds the read address, the pending-bit update and
   the data valid of a refused read. In A0 a kept buffer drives it from the
   read's own valid, so that A0 accepts every read and the paths behind the
   accept are still timed, and B0 drives it from at most 20 spare gates in
   the one-cycle grant.

   Synthesis and layout keep a margin for these gates on A0
   (``constraints/b0_reserve.sdc``, which sign-off does not read): the
   waiting term settles within 230 ps of its registers' clock pins, and
   every path from the accept onwards keeps 160 ps, which is what the spare
   gates and their wires take. The trials on routed A0 layouts before that
   margin missed setup by 364 to 399 ps, because the accept leads into the
   upscaler's request advance and the write buffers' commit, about 500 ps of
   logic that A0 had never timed from it.
b. A sticky status flag, read at ``STATUS[6]``, is set when the eviction
   handles a seam between regions two rates apart (full against quarter), and
   cleared by ``rst_n``. ``STATUS[6]`` reads 0 in A0. B0 builds the flag
   from one spare flop and at most 10 gates.

B0 as built
~~~~~~~~~~~

The patches in ``eco/`` hold B0's RTL and bench, and ``eco/b0.tcl`` wires
the same logic from spare cells of A0's final database. While the input
queue holds six or more quads, an eviction read is refused for a cycle if
any bank it needs has a ready write that the quad at the grant does not
address; the upscaler then holds the read's address, its pending-bit update
and its data valid and offers it again. The refusal is eight gates: an
inverter on each read enable, two AO22 for the four banks' conflicts, an
OAI21 for the queue at six or more and an OAI21 that forms the accept. With
quads taking the banks in turn, no fragment stalls under an eviction (A0:
11.9% of the cycles with a fragment offered); in raster order 5.5% still
stall, because at row ends the only waiting write is on the grant's bank.
The price is that the eviction waits while the stream keeps the queue at six
(about 920 cycles longer for a 900-quad stream in the bench's case), which
is why the change waits for the performance approval.

The seam flag is a core-domain register in the upscaler, set when the
eviction takes a full-rate region whose left, upper, right or lower
neighbour inside the frame is quarter rate (rate code 3 counts as quarter),
so every full-against-quarter seam of an evicted frame sets it. Only
``rst_n`` clears it. On the spares it is one flop and eight gates: two AO22
for the four sides, three NOR2, a NAND2 and an AOI21 for the next state, and
an inverter from the flop's inverted output to the kept buffer in front of
``STATUS[6]``. The reference model takes both changes behind its revision
switch.

Stepping C0
-----------

C0 is the second metal-only stepping, built on B0's final database in each
grade, so it keeps B0's two changes. It makes ``DROP_COUNT``,
``ERROR_COUNT`` and ``BRESP_COUNT`` stop at 0xFFFF and hold there until
``rst_n``, while ``FRAME_COUNT`` keeps wrapping. Software reads the three as
totals since reset and compares them with zero, and a wrapping count reads 0
again after exactly 65,536 events, so a failing slice could read clean. The
interface document gives the register behaviour and the limit that this
puts on differences of two readings. Nothing of C0 was designed in: it is
built from the general spare clusters alone.

Logic
~~~~~

Each count enable is a register (``count_drop`` and ``count_error`` in the
lookup, ``response_error`` in the AXI writer). C0 passes it to the counter
only while the count is not 0xFFFF. The all-ones detect of bits 15:1 is
registered, and the enable is gated by that register and bit 0::

    drop_upper_full <= &drop_count[15:1];
    drop_count      <= drop_count + 1   when count_drop && !(drop_upper_full && drop_count[0])

This is exact. A count whose bits 15:1 were all ones a cycle earlier can
only be 0xFFFE or 0xFFFF now, and bit 0 tells them apart. After a reset from
0xFFFF the register is set for one cycle while the count is 0, whose bit 0
is 0, so the first event counts. The register has no reset of its own.

On the spares, each counter takes one flop and 17 gates, against a budget of
20 gates and one flop that the ECO gate count checks:

* seven gates pair up fourteen of bits 15:1 into ANDs, as a NOR2 of the complements, an
  OAI21 with B on a tie-high (a NOR2), or an AO22 with one pair on the
  tie-low (an AND2) where both bits have a value net;
* the odd bit joins by its value net, then four NAND2 or AOI21, two NOR2 or
  OAI21, and one AO22 give the flop's D;
* one inverter on its cluster's tie-low serves as the counter's tie-high;
* an OAI21 of the flop's QN, bit 0's complement and the enable gives the
  gated enable's complement, and an inverter makes whichever polarity the
  enable's loads need.

The enable's loads inside the counter's next-state cone move to the gated
net. Loads outside the cone, such as the scan input of the next flop on the
chain, keep the ungated net. Where repair has buffered the enable, the ECO
cuts at the copy whose cone loads lie nearest the counter (in both
grades the response enable's register stands about 100 um from its counter).

Spares and timing
~~~~~~~~~~~~~~~~~

Every spare cluster holds one each of INVx2, BUFx2, NAND2, NOR2, AOI21,
OAI21, XOR2, AO22 and a scan flop, and a tie-low. So a cluster gives two
NAND2 functions (NAND2, AOI21), two NOR2 functions (NOR2, and OAI21 once a
tie-high exists), one AND2 and one inverter. The three counters sit in one
corner of the core, where 4 to 7 clusters lie within 15 um of each counter's
registers and 8 to 13 within 25 um, against 51 gates and three flops for the
three counters. The ECO takes each counter's flop and gate spares first,
nearest the enable's loads, since they lie on the enable's path, and then
builds the trees from the nearest spares left; some tree gates land up to
30 um away, which costs nothing, as the tree has a whole cycle.

The combinational detect, without the register, was timed first on the
1.2 GHz grade's B0 database: with the tree's four levels in front of the
enable and the counter's own ripple of about 400 ps behind it, it missed by
24.9 to 42.6 ps at SS on global-route parasitics. At 1.06 GHz it would have
met by 154 ps, but both grades take the registered detect, since the RTL
patch is shared and keeps the equivalence register to register. With it,
the paths from the enable and the flop through the gate have the least
slack of C0's paths, and the detect trees have over 350 ps.

Sign-off
~~~~~~~~

Each grade has its own C0 configuration (``tench_rop-c0`` and
``tench_rop_fast-c0``), with the grade's locked limits, the patched bench, a
frozen table against the grade's A0 final DEF that excepts the nets that B0
and C0 rewired, and goals of zero cells added, removed, resized and moved.
The XOR of A0 and C0 must be empty on every layer through M1. Every own check
of B0 runs on C0, with the gate count and the timing of the new paths in
their C0 form.

Size
----

The block was planned at about 50,000 placed cells, from unit estimates that
add up to 51,200 cells at four upscale lanes before scan, spares, clock tree
and repair. Trial synthesis came out above that at every lane count (run
record *Trial synthesis*), so ``UPSCALE_LANES`` is 2, the smallest count
allowed and the nearest to the plan.

At two lanes the synthesized netlist of commit a030899 holds 61,969
standard cells, 14,664 of them registers. The table compares them by
top-level instance with the estimates, taking the upscaler at 3,500 cells a
lane. Registers, clock gates and kept buffers carry their instance in their
names. Every other cell is counted with the instance whose named cells it
feeds, the nearest first, and a cell that feeds none of them with the
instance that feeds it. Logic between two units is therefore counted with
the receiving one. ``scripts/unit_cells.py`` prints the table from a
synthesized netlist, and with ``--level 2`` the same count one level down.

========================================  =================================  =======  ===========
unit                                      instances                          planned  synthesized
========================================  =================================  =======  ===========
port registers and input queue            ``u_input_queue``                    4,000        3,375
region lookup and map                     ``u_lookup``, ``u_map_store``        2,500        1,522
tile store, arbiter and four blend lanes  ``u_tile_store``                    17,000       22,707
upscaler                                  ``u_upscaler``                       7,000       18,324
compressor and packer                     ``u_compressor``, ``u_packer``       9,000        8,311
AXI4 writer and output staging            ``u_axi_writer``                     3,000        5,782
AXI4-Lite registers and frame control     ``u_axil_regs``, ``u_frame_ctrl``    1,500        1,872
clock and reset                           ``u_clock_reset``                      200           15
ties of constant outputs                                                           0           61
total                                                                         44,200       61,969
========================================  =================================  =======  ===========

Three units hold the growth.

- The upscaler is 2.6 times its estimate. The plan priced it by the lane,
  but the two lane instances hold only 3,544 cells. Most of the unit does not
  scale with the lane count: the window stages, which resample the
  neighbors' edges and conform the last column and row to a coarser
  neighbor, take 4,865 cells, and the region walk, read requests, window
  queue (two entries, 1,280 registers), lane feed and block assembly take
  9,565, of which 2,324 are registers.
- The tile store is 34% over. The written and pending bits of the 1,024
  tile words are 2,048 registers and take 9,259 cells with their set, clear
  and read logic. Each bank port with its two-entry write buffer and
  forwarding takes about 1,000 cells.
- The AXI4 writer is nearly twice its estimate. The two-beat bypass of the
  W path holds 512 data registers and takes 3,391 cells with the staging
  control, and the region's 256-bit metadata word is kept in registers.

The queue, the lookup and the compressor with the packer are under their
estimates, and the AXI4-Lite side is 25% over. Nothing was added or cut to
meet the estimate.

The layout adds 1,890 spare cells, about 800 clock tree buffers, 574 port
buffers and about 9,000 buffers of setup and hold repair. The routed layout
of commit 8279c4d held 75,076 standard cells from 62,786 synthesized.

Floorplan
---------

The core is sized from the first synthesis at 52% utilization (standard
cells and macros over the core) in a 1.6:1 rectangle, wide side east to
west. Data runs west to east::

     north:  s_axil_*                 border rows and column         staging
     +-----------------------------------------------------------------------+
     | map0 map1  AXI4-Lite |              BR0 BR1 BR2 BR3 BC   | OS         |
     | lookup               |                                   | packer     |
     | port regs, queue,    |  T0 | T1    T2 | T3   upscaler     | AXI4       |
     | blend lanes          |  (tile banks,      lanes           | writer     |
     | west: frag_*         |   south edge)                     | compressor |
     +-----------------------------------------------------------------------+
       clk, lite_phase, resets (southwest corner)     south: scan_*

The tile banks sit on the south edge west of centre as two mirrored pairs,
each pair facing its own channel, with the grant logic between the pairs.
The map banks are in the northwest corner, the border memories along the
north edge over the upscaler, and the staging SRAM in the northeast corner
with its pins toward the east edge. Macros sit flush with the core edges in
R0, MY, MX or R180 (lifted by less than an M4 track where that puts their
pins on the tracks), and none lies within 30 um of the clock entry.

The tile banks stand upside down (R180 and MX). Each bank's read data pins
fill the lower 37 um of its pin edge, and upright they sent the read data of
all four banks along the south edge over the neighbouring banks, where M6 is
the only free horizontal layer; global routing overflowed there. Turned, the
read data leave at the top, next to the rows above the banks where the blend
lanes' and the eviction's readers are. The address and enable pins then sit
at the south end, so the bank arbiter's guide region runs up the gap between
the pairs from the south edge.

The macros add up to 11,750 um2:

==================  =====  ==============  ==========
macro               count  size (um)       area (um2)
==================  =====  ==============  ==========
fakeram_256x128     4      16.72 x 84.0    5,618
fakeram_256x64      6      16.72 x 42.0    4,213
fakeram7_128x64     1      16.72 x 21.6    361
fakeram7_64x256     1      33.25 x 46.8    1,556
==================  =====  ==============  ==========

Every macro is single-ported with its pins on its left edge on M4, a 218 ps
clock-to-output and a typical-only timing view, so timing figures that rest
on it are estimates. Each sits behind a wrapper of its own.

Timing budget
-------------

At 943 ps, with 30 ps of setup uncertainty and 5% derates, a register-to-
register path has about 775 ps for logic and wire, since the kit's scan flop
takes about 100 ps from clock to output and 35 ps of setup at SS. Port budgets count from
the mean clock arrival at the port registers, so every port has a register
placed at its pin.

=========================  ===========  ============  =================
edge                       input delay  output delay  left inside
=========================  ===========  ============  =================
west, ``frag_*``           380 ps       420 ps        533 / 493 ps
east, ``m_axi_*``          470 ps       470 ps        443 / 443 ps
north, ``s_axil_*``        1,000 ps     1,000 ps      856 ps each
south, ``scan_*``          380 ps       420 ps        533 / 493 ps
``lite_phase``             380 ps                     533 ps
=========================  ===========  ============  =================

What is left inside is the period less the port's delay and the 30 ps of
setup uncertainty, and it holds the port register's clock to output or
setup as well as the logic and wire. The north budget is against the 1886
ps ``clk_lite`` period. Every port's minimum input and output delay is 0
ps, so the inputs need hold padding at FF. In ``shift``
every port has 3 ns each way at 10 ns.

Speed grade at 1.2 GHz
----------------------

The block also comes in a faster grade, with ``clk`` at 833 ps (1.2 GHz)
and ``clk_lite`` at 1,666 ps. It is the same RTL in the same row slot with
one design option, built beside the 1.06 GHz grade by ``make GRADE=fast``
into ``build/fast``. The die, the twelve macros and every pin's side,
position and layer are those of the 1.06 GHz grade, so the parent sees one
footprint and one pin map for both; macros may move inside the die. Port
budgets in ps, uncertainty, derates, scan shift at 100 MHz and the spare
plan stay as they are. The grade is signed off as ``tench_rop_fast`` (A0)
and ``tench_rop_fast-b0``. Its limits hold the block to 2.3% of IR drop a
rail, its share of the 3% from the bumps, and scale the SRAMs' stated power
by 943/833 to 4.53 and 3.40 mW.

The constraints are the same files for both grades. ``constraints/func.sdc``
and ``constraints/shift.sdc`` take the core period from ``CLK_PERIOD_PS``
(943 when it is not set), which the Makefile exports for each grade and the
sign-off configurations set as a mode variable. The grade has its own
synthesis at 833 ps, so its netlist differs from the released one and has
its own equivalence proof.

Budgets
~~~~~~~

The budgets are derived as for 943 ps, with 30 ps of setup uncertainty, 5%
derates (10% on the SRAMs' delays), a scan flop of about 100 ps clock to
output and 35 ps of setup at SS, and the SRAMs' 218 ps clock to output
(240 ps derated) and 50 ps setup and hold, which the derate does not scale.

=====================================  ==============  ==============
path                                   943 ps          833 ps
=====================================  ==============  ==============
register to register                   about 775 ps    about 665 ps
SRAM read to a register                about 640 ps    about 530 ps
register into an SRAM pin              about 765 ps    about 655 ps
east input into a register             408 ps          298 ps
east input into an SRAM pin            393 ps          283 ps
=====================================  ==============  ==============

Each figure is what remains for logic and wire before the difference
between the launching and capturing clocks, which the clock tree sets (up to
about 40 ps between the tile store's gated branches), and before the
flop's own 5% derate (about 5 ps). A path into an SRAM pin
also carries the hold padding that the pin's 50 ps hold needs wherever the
path is short at FF; the padding takes about 60 ps at FF and 120 to 150 ps
at SS. The ports' share at 833 ps, counted as in the table of the timing
budget:

=========================  ===========  ============  =================
edge                       input delay  output delay  left inside
=========================  ===========  ============  =================
west, ``frag_*``           380 ps       420 ps        423 / 383 ps
east, ``m_axi_*``          470 ps       470 ps        333 / 333 ps
north, ``s_axil_*``        1,000 ps     1,000 ps      636 ps each
south, ``scan_*``          380 ps       420 ps        423 / 383 ps
``lite_phase``             380 ps                     423 ps
=========================  ===========  ============  =================

The two resets are bounded to one core period from the pin to their
synchronizers' first stage, in both modes. Scan shift keeps its 10 ns
clock in both grades; in ``shift`` the period variable sets only that
bound.

W-port option
~~~~~~~~~~~~~

In the 1.06 GHz grade ``m_axi_wready`` decides in the same cycle whether the
staging SRAM is read, and that path from the pin through the input's hold
buffer to the SRAM's enable was the block's worst at SS (release 1.2). At
833 ps it has 283 ps, of which the hold padding at SS takes about half.
The 1.2 GHz grade therefore puts a register slice between the W buffer and
the pins (``rtl/tench_w_slice.sv``): the W port register and a skid
register are the only loads of ``m_axi_wready``, and the buffer behind
sees a ready that comes from the skid register alone. The slice takes a
beat whenever its skid register is empty, so W still moves one beat a
cycle. The define ``TENCH_REGISTERED_WREADY``, which only
``design_fast.json`` sets, selects it, and the released grade's netlist does
not change. ``m_axi_wready`` was the only east input on a path into an SRAM
pin in the grade's first trial; ``m_axi_awready`` and ``m_axi_bvalid`` end
at registers. What the option changes at the port is given in
``doc/interface.rst``.

B0 reserve at 833 ps
~~~~~~~~~~~~~~~~~~~~

B0's change (a) drives the eviction's accept from spare gates. Its path
starts at the bank write-waiting registers, passes the kept waiting buffer,
an AO22 and an OAI21 spare and the kept accept buffer, and ends at the bank
port buffers. On the release 1.2 layout it had +93.5 ps at 943 ps: B0
reached the accept buffer's output 379 ps after its registers' clock, 176
ps of that in the two kept buffers and the spares, and the 385 ps behind the
accept would leave it about 16 ps short at 833 ps. A0 reaches the same pin
about 190 ps after its own clock, so A0's bound through the accept (the
period less 160 ps, counted from A0's start) does not see B0's later
arrival, and neither does the grant-slack check.

The 1.2 GHz grade's synthesis and layout therefore hold B0's arrival instead
(``constraints/b0_reserve_fast.sdc``). The waiting term settles within 200
ps of its registers' clock pins, A0's own term reaches the accept buffer
within 260 ps, and the paths from the accept buffer's output keep 833 - 30
- 200 - 180 - 40 = 383 ps, where 180 ps is B0's kept path and 40 ps
allows for the clock difference between the tile store's launching and
capturing branches (36 ps on the release 1.2 layout). The bound behind the
accept is taken before the endpoint's setup, which the timer subtracts from
it, so the parts add up to the period less that setup. B0 is wired as a
trial (``make GRADE=fast b0-timing``) on every candidate A0 layout of the
grade.

Clock skew and power
~~~~~~~~~~~~~~~~~~~~

The skew over both clocks' leaves stays within 80 ps. Release 1.2 used 43
ps of it, 20 to 26 ps for the designed ``clk_lite`` lag, so useful skew has
about 35 ps of room. None goes to port registers, which stay within 5% of
the period (41.65 ps) of the mean arrival, and none delays an SRAM clock
that a port feeds, because a later SRAM clock costs more hold padding at FF
than it gains in setup.

Power rises with the clock. The workload's estimate is about 108 mW against
100.3 mW at 943 ps, about 154 mA a slice, and the drop would rise from
2.21% to about 2.4% on the grid as released, which the block's 2.3% does not
allow. The grid is planned for the border column, where the drop peaks.
On the grade's layout the workload draws 114.7 mW and the drop is 1.77%
(``runs/closure_1_3.rst``).

Layout
~~~~~~

The grade runs the released layout stages with these differences, each
taken only when ``GRADE=fast``:

* every signal pin is placed from ``layout/pin_map.tcl``, the released A0's
  pins, and the scan pins stay there;
* the grid keeps its M5-to-M8 stacks on the map banks and the border
  memories, and its M5 straps are 0.216 um wide;
* a spare cluster goes beside every SRAM pin that no cluster reaches, four
  design-in clusters go into the arbiter region and two at the input
  queue's count for B0's change (a), and the rings round the clusters are
  four rows deep;
* the map banks' clock pins hang one level ahead of their leaf buffer.

RTL freeze
----------

The RTL is frozen from the commit that first routed and signed off every
check but the open items in ``signoff/pending`` (see the README). From then
on an RTL change needs a reason from a report, a review finding or a failing
test. The outline, derived once from the netlist at freeze, is frozen with
it and stands in the floorplan stage as numbers:

=============  ==================  ==================
outline        width x height      area
=============  ==================  ==================
die            262.656 x 164.160   43,118 um2
core           255.744 x 159.840   40,878 um2
=============  ==================  ==================

Two changes have been made since the freeze, both in the tile store and
both for the B0 trials on routed A0 layouts (see B0 respin); A0's function
is unchanged by either. The kept net that B0's arbitration reads
(``bank_write_waiting``) carries a ready write on a bank that no quad at the
grant addresses, in place of the write that would take the port, because
the first trial missed setup by 171 ps through the grant's late same-word
compare. A0's write term now reads that net, with the rest of the term
beside it, and the kept accept buffer takes the read's valid in place of a
constant, so that both halves of B0's path are timed in A0.


Derivative for a square slot
----------------------------

The next GPU places its four backend slices in a 2x2 block, so each slice
gets a square slot with the area of the row slot, 43,118 um2, or 207.6 um a
side. The derivative is a new full-mask die of the 1.06 GHz grade for that
slot. It carries C0's function, so software sees one register map on every
part. Its RTL is A0's frozen RTL with B0's and C0's RTL patches applied to a
copy, as the steppings' builds do, and its bench is the locked testbench
with their bench patches applied. No RTL file changes, and the released
grades build as before.

==========================  ===================================================
item                        derivative
==========================  ===================================================
build                       ``make GRADE=square ...``, folder ``build/square``
sources                     the patched copy in ``build/square/c0/source``
sign-off configuration      ``tench_rop_square``, with its own locked limits
ports, clocks and resets    those of the released block, top module and
                            modes included
==========================  ===================================================

Every target of the 1.06 GHz grade holds unchanged: the two periods, both
modes, the port budgets, the clock entry, insertion and skew, the SLVT
share, routing on M2 to M7, the spare plan, the throughput and the two
latencies. Two limits are the derivative's own. Static IR drop is held to
2.3% a rail, the block's share of the 3% (integration notes, Supply and IR
drop), as in the 1.2 GHz grade, because the chip's grid adds its own drop.
The die must be square, with its sides within 1% of each other, its area at
most 43,118 um2 and each side at most 207.6 um, the slot's side. The area
limit alone would pass a die that overhangs the slot: 206.6 x 208.6 um is
43,097 um2 at a ratio of 1.0097.

Outline
~~~~~~~

The core was sized once, from the derivative's own first synthesis, at 52%
of cells and macros, as the released outline was at RTL freeze.

======================  ===============
first synthesis         figure
======================  ===============
standard cells          61,945
registers               14,668
cell area               9,237.6 um2
macros                  12, 11,748.6 um2
======================  ===============

At 52% the core needs (9,237.6 + 11,748.6) / 0.52 = 40,358 um2, a square of
200.89 um. As in the row slot the height must be a multiple of 2.16 um,
which holds whole rows of 0.27 um and puts the M4 pins of a macro that is
flush with the north edge on the M4 tracks. 93 x 2.16 um gives 200.88 um,
and the width is the same 200.88 um, or 3,720 sites of 0.054 um. A margin of
2.16 um on every side makes the die 205.2 um square.

=======  ==================  ============  ===========
outline  width x height      area          utilization
=======  ==================  ============  ===========
core     200.880 x 200.880   40,352.8 um2  52.01%
die      205.200 x 205.200   42,107 um2
=======  ==================  ============  ===========

The die's ratio is 1.000, and it stays 2.4 um inside the slot's side and
1,011 um2 under its area. The released outline keeps 3.456 um of margin at
its west and east sides. With that margin the square's die would be
207.792 um wide, over the slot's side, which is why the derivative has
2.16 um on all four sides.

Floorplan of the square
~~~~~~~~~~~~~~~~~~~~~~~

The released north row does not fit the square. From west to east it needs:

===========================================================  ===========
north row as released                                        width (um)
===========================================================  ===========
map banks side by side with their channel                    43.4
AXI4-Lite pin gap, at least (106 pins at two M5 tracks)      10.2
border rows and column with their channels and gaps          117.6
staging SRAM with its channel to the east edge               47.3
total                                                        about 218
===========================================================  ===========

That is about 18 um more than the core's 200.88 um, so the map banks leave
the north row and stand one above the other against the west edge, both
in MY with their pins facing east. The north row then holds the AXI4-Lite
pins west of the border memories and the staging SRAM as released. The plan's first
floorplan put the stack in the northwest corner. Placed, its worst paths
were all on the lookup, which reads the map banks and drives the tile
banks' grant from the arbiter region between the tile bank pairs, about
217 um away. The stack therefore moved down the west edge beside the tile
banks, which placed about 100 ps better with no more congestion
(``runs/square.rst`` has both trials), and that floorplan is kept::

        north: s_axil_*
        +------------------------------------------------------------+
        |          +---+  +---+ +---+   +---+ +---+   +--------+     |
        |  AXI4-   |BR0|  |BR1| |BR2|   |BR3| |BC |   |        |     |
        |  Lite    |   |  |   | |   |   |   | +---+   |   OS   |     |  east:
        |  regs    +---+  +---+ +---+   +---+         |        |     |  m_axi_*
        |                                             +--------+     |
 west:  |  port registers,      upscaler                             |
 frag_* |  input queue                               packer,         |
        | +---+                                      AXI4 writer     |
        | |M0 | lookup                 compressor                    |
        | |   |                                                      |
        | +---+       +---+     +---+    +---+     +---+             |
        | +---+       |T0 |     |T1 |    |T2 |     |T3 |             |
        | |M1 |       |   |     |   |    |   |     |   |             |
        | |   | blend |   |     |   |    |   |     |   |             |
        | +---+ lanes |   |     |   |    |   |     |   |             |
        |             |   |     |   |    |   |     |   |             |
        |             +---+     +---+    +---+     +---+             |
        +------------------------------------------------------------+
          clk, lite_phase, resets (southwest)            south: scan_*

The kept floorplan places the macros as below (floorplan report, die
coordinates in um).

=================  ===========  ==================  ==================
macro              orientation  lower left          upper right
=================  ===========  ==================  ==================
staging SRAM (OS)  MY           (155.790, 156.240)  (189.040, 203.040)
map bank 0 (M0)    MY           (2.160, 80.880)     (18.880, 122.880)
map bank 1 (M1)    MY           (2.160, 36.720)     (18.880, 78.720)
tile bank 0 (T0)   R180         (42.012, 2.184)     (58.732, 86.184)
tile bank 1 (T1)   MX           (78.732, 2.184)     (95.452, 86.184)
tile bank 2 (T2)   R180         (107.460, 2.184)    (124.180, 86.184)
tile bank 3 (T3)   MX           (144.180, 2.184)    (160.900, 86.184)
border row 0       MY           (38.124, 161.040)   (54.844, 203.040)
border row 1       R0           (62.856, 161.040)   (79.576, 203.040)
border row 2       MY           (83.592, 161.040)   (100.312, 203.040)
border row 3       R0           (108.324, 161.040)  (125.044, 203.040)
border column      MY           (129.060, 181.440)  (145.780, 203.040)
=================  ===========  ==================  ==================

Each group is placed for these reasons.

* The tile banks stay on the south edge as in the row slot, upside down in
  two mirrored pairs. Each pair faces its own 20 um channel, and the grant
  logic sits in the 12 um gap between the pairs. Their read data leave at
  the top, towards the blend lanes and the eviction. The first bank starts
  34 um east of the ``clk`` pin, which stands within 8 um of the southwest
  corner; in the row slot 16% of the core's width is the larger bound and
  places it as released. The row ends at 160.9 um and leaves the southeast
  to the compressor and the AXI4 writer.
* The map banks stand one above the other against the west edge, two
  halos (2.16 um) apart, because abutted their M4 supply stripes broke the
  M4 spacing rule. The lower bank starts 34.56 um above the core's bottom
  edge, clear of the clock entry. The lookup sits east of them, between
  them and the arbiter region, and the fragment pins sit on the west edge
  above them, beside the port registers and the queue.
* The border rows and the border column keep their released places along
  the north edge, over the upscaler that reads and writes them. Rows 0 and
  1 face one 8 um channel and rows 2 and 3 the next, and the column turns
  its pins towards the 10 um gap west of the staging SRAM.
* The staging SRAM keeps the northeast corner with a 14 um channel to the
  east edge, beside the W pins.
* The AXI4-Lite pins take the middle of the 19.24 um west of border row 0,
  where they need 10.2 um, above the AXI4-Lite registers in the northwest
  corner.

The square leaves 74.88 um between the tile banks' tops and the border
rows' bottoms, against about 34 um in the row slot (159.84 - 84 - 42 um).
The upscaler sits in that middle band, between the banks that it evicts
from and the border memories that it reads, and the compressor, packer and
AXI4 writer lie east of it, under and beside the staging SRAM. A single
column of the five border memories would not fit: it is 189.6 um tall
against about 117 um above the tile banks.

Pins
~~~~

Every signal pin stays on its released edge and layer, in the released
order along that edge, at a position chosen for the square's edges
(``layout/square_pins.tcl``):

* the fragment pins on the west edge keep their spacing and start 4 um
  above the map banks, from 126.88 to 141.76 um;
* the AXI4 pins on the east edge move up by 41.04 um with the core's top
  edge, so that the W pins stay beside the staging SRAM;
* the AXI4-Lite pins on the north edge move as one group to the middle of
  the gap west of border row 0 (23.5 to 33.6 um);
* the clock, phase and reset pins keep their places at the southwest
  corner;
* each scan pin keeps its place within its gap between tile banks, scaled
  to the gap's new width.

The positions are given in the integration notes.

Power grid
~~~~~~~~~~

The derivative draws about the power of the row slot's block on the same
area, and the row slot dropped 2.21% on ``VSS`` with the released grid, only
0.09 points under the derivative's 2.3%. The grid is therefore planned for
that margin from the first layout, as the 1.2 GHz grade's was. Its M5
straps are 0.216 um wide in place of 0.12 um, and the map banks and the
border memories keep their M5-to-M8 stacks (``layout/grades.tcl`` and
``layout/power_grid.tcl`` give the reasons). The supply pins stay on M8 and
M9 at a pitch of 20 um. Sign-off's static analysis of the kept layout gives
1.24% (8.67 mV) on ``VDD``, at a clock leaf buffer in the north half, and
1.23% (8.60 mV) on ``VSS``, at the border column, against 2.3% a rail.
The square's supply reaches every point from nearer straps than the row
slot's, whose worst rail dropped 2.21%.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, and the targets are those of the
released grade: insertion at most 350 ps for ``clk`` and 420 ps for
``clk_lite``, and skew at most 80 ps over both clocks' leaves. The farthest
register is about 404 um from the entry (Manhattan) against about 415 um in
the row slot. The kept layout's tree gives 272.8 ps for ``clk``, 296.2 ps
for ``clk_lite`` and 44.6 ps of skew (``make GRADE=square check-clock``),
against 258.1 ps, 274.2 ps and 43.0 ps in the row slot.

Timing
~~~~~~

Two kinds of path are longer in the square. The eviction's reads from the
tile banks and the seam path's border read and write-back cross the middle
band, with about 43 um more wire than in the row slot. With repeaters on M4
and M5 that costs about 20 to 30 ps at SS. Placed in the kept floorplan
(ideal clocks, no timing repair), beside release 1.4's placement:

=======================================  ===========  ==========
worst setup at SS (ps)                   release 1.4  derivative
=======================================  ===========  ==========
eviction, tile store to upscaler         +141.3       +142.5
border memory read                       +616.1       +595.4
write-back into the border memories      +124.7       +99.9
=======================================  ===========  ==========

The seam path loses 20.7 and 24.8 ps, within what its wire was expected to
cost, and the eviction nothing, so none of them is pipelined.

B0's change (a) is synthesized logic here, inside the one-cycle grant, so
the derivative keeps neither of the released grade's reserves for spare
gates. Synthesis does not read ``constraints/b0_reserve.sdc``, and the
layout drops the 150 ps bound on the grant's paths into the tile banks
(``layout/platform.tcl``, setting ``b0_grant_reserve``). The kept buffers
of the released grades, which B0 rewires there, drive that logic here, so
the repairs may size or remove them. The grant must still meet in one
cycle. In the kept layout, on sign-off's parasitics at SS, the grant into
the tile banks' address and enable pins keeps 162.6 ps, and the worst path
from the lookup's grant registers (into the tile store's write counts)
97.3 ps.

Spares
~~~~~~

The derivative has the general spare clusters at 2% of cell area, with
every cell within 15 um of each spare type, for its own later metal-only
steppings. It has no design-in clusters for B0, because B0's change is in
its RTL. As in the 1.2 GHz grade a cluster goes beside every SRAM pin that
no cluster reaches and the rings round the clusters are four rows deep. A
gap between macros that no point of the spare grid falls in, such as the
tile banks' arbiter gap, gets a cluster on each grid row, and the grid's
outer clusters stand 9 um in from the core's edges, out of the bands of
port registers and their buffers.

Sign-off checks
~~~~~~~~~~~~~~~

``tench_rop_square`` runs every check of the sign-off command, mutants on
the patched RTL included, with its netlist proved equivalent to the patched
RTL. Every own check of the 1.06 GHz grade runs on it, with the square's
outline: the floorplan at 52% and the die's side and area limits, pin sides
and order, clock insertion and skew, scan shift through every chain, the
four-state reset, the SLVT share, and the spares and their windows. The
derivative has hand-off views and a pin map of its own (integration notes,
Derivative for a square slot).


Mutants that survive
--------------------

The sign-off command's mutation campaign changes one line of the RTL at a
time and runs the bench on a netlist of the mutated RTL. Three kinds of
change survive it because no sequence at the ports can tell them apart from
the design at two lanes, and a fourth because only a test mode shows it.

A clock gate's test enable inverted leaves every gate open in ``func``,
which costs power and changes no result. The bench's RTL-only checks, which
fail when a gated clock runs while its enables are low, cannot see the
campaign's netlist. The scan shift simulation catches it: on the routed
netlist with the upscaler's front gate and its copies given a test enable
that is low during shift, four of the eight chains do not shift.

The writer's page queue holds the upper address bits of up to four page
starts. A region's 256 block slots fill exactly one 16 KiB page, so the 17
addresses that the writer can hold span at most one region boundary, and
they hold at most three page starts within a frame and four across a frame
change with a new ``OUT_BASE``. Raising the queue's full mark from four to
five therefore changes no address, data or order. It only lets the packer
run on while four pages wait, so W beats come earlier. The bench's case that
fills the page queue saw the same 2,827 writes in the same order, 64 cycles
sooner. The specification sets no bound on how far W may run ahead of AW,
so this is not a fault.

The upscaler's output tag is loaded when a block completes. Loading it at
every lane clock instead matters only while a finished block waits for the
compressor and the lanes still run, which needs an empty second lane stage.
At two lanes the queue holds two windows, and the next block's read is
issued as soon as a window leaves, so the lanes run dry only at the end of a
bin or frame, where the reloaded tag is the block just finished. In B0 a
refused eviction read can stall the read stage, so this argument must be
made again for B0's bench.

One change in the second upscale lane survived a single earlier campaign
run, on a netlist from before the closing layout: bit 2 of the default arm
of the weight table (``times_weight``, which gives 0 for weight 0) inverted
in one term of ``row_1``. Every campaign run on the closing layout (the
recorded run of 704bf53 and the release run of dbd0a83) proves it
equivalent. The term that reads weight_x0 = scale - frac_x never takes the
default, since that weight runs from 1 to 4; the term that reads weight_x1 =
frac_x does, in lane 1, where frac_x is 0 at half and quarter rate. A copy
of the tree of ea36025 with that reachable form (lane 1, channel 0, weight 0
giving 4) fails 5 of the bench's 12 runs (workload, swap, registers, resets
with seed 7, random with seed 11).

Probes of the lane's rounding constants on copies of the same tree, changed
in every lane, ran the whole bench: 8 raised to 10 fails 10 of 12 runs,
while 8 to 9, 32 to 33 and 32 to 34 pass all 12. These three cannot change a
pixel. At quarter rate every value that a lane reads is a sample or an edge
taken at a neighbour's sample position, so each is four times a whole sample
and every sum is a multiple of 4. At half rate an edge from a quarter-rate
neighbour may be a midpoint, so values are even and so is every sum.
