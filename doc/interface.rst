Tench-ROP interface
===================

This page gives what is seen at the ports and registers of ``tench_rop``, and
the outcome wherever two requests can meet on one address or resource. The
function behind it is in ``doc/specification.rst``.

Ports
-----

All ports are timed on ``clk`` unless the table says otherwise.

Clock, reset and test (southwest corner and south edge)

==================  ===  =====  ================================================
port                dir  width  meaning
==================  ===  =====  ================================================
``clk``             in   1      core clock, 943 ps
``lite_phase``      in   1      high in the ``clk`` cycle before each rising
                                edge of the backend's ``clk_lite``
``rst_n``           in   1      core-domain reset, active low, asynchronous
``s_axil_aresetn``  in   1      AXI4-Lite-domain reset, active low, asynchronous
``scan_en``         in   1      scan shift enable; opens every clock gate
``scan_mode``       in   1      test mode; clocks every register from ``clk``
``scan_in``         in   8      scan chain inputs
``scan_out``        out  8      scan chain outputs
==================  ===  =====  ================================================

Fragment stream (west edge)

===================  ===  =====  ===============================================
port                 dir  width  meaning
===================  ===  =====  ===============================================
``frag_valid``       in   1      a transfer is offered
``frag_ready``       out  1      the block takes it (from a register)
``frag_cmd``         in   2      0 quad, 1 bin end, 2 frame end, 3 reserved
``frag_region_x``    in   5      region column ``rx``
``frag_region_y``    in   5      region row ``ry``
``frag_quad_x``      in   5      quad column ``qx`` in the region's sample grid
``frag_quad_y``      in   5      quad row ``qy``
``frag_mask``        in   4      coverage, bit ``k`` for sample ``k``
``frag_color``       in   128    sample ``k`` at ``[32k+31:32k]``, RGBA8,
                                 premultiplied, red in the low byte
===================  ===  =====  ===============================================

AXI4 write master (east edge). Signals that AXI4 defines and this table
leaves out (IDs, lock, cache, protection, QoS, region, user) are not present,
and take their defaults at the interconnect. The block writes with one ID.

===================  ===  =====  ===============================================
port                 dir  width  meaning
===================  ===  =====  ===============================================
``m_axi_awvalid``    out  1
``m_axi_awready``    in   1
``m_axi_awaddr``     out  40     slot or metadata address
``m_axi_awlen``      out  8      0 for a coded block or metadata, 1 for a raw
                                 block
``m_axi_awsize``     out  3      always 5 (32 bytes)
``m_axi_awburst``    out  2      always 1 (INCR)
``m_axi_wvalid``     out  1
``m_axi_wready``     in   1
``m_axi_wdata``      out  256
``m_axi_wstrb``      out  32     always all ones
``m_axi_wlast``      out  1
``m_axi_bvalid``     in   1
``m_axi_bready``     out  1      high from the second cycle after the core
                                 reset ends
``m_axi_bresp``      in   2      counted in ``BRESP_COUNT`` when not OKAY
===================  ===  =====  ===============================================

AXI4-Lite slave (north edge), timed on ``clk_lite``. Protection inputs are
not present.

===================  ===  =====  ===============================================
port                 dir  width  meaning
===================  ===  =====  ===============================================
``s_axil_awvalid``   in   1
``s_axil_awready``   out  1
``s_axil_awaddr``    in   12     byte address
``s_axil_wvalid``    in   1
``s_axil_wready``    out  1
``s_axil_wdata``     in   32
``s_axil_wstrb``     in   4      honoured by registers, ignored by the map window
``s_axil_bvalid``    out  1
``s_axil_bready``    in   1
``s_axil_bresp``     out  2      always OKAY
``s_axil_arvalid``   in   1
``s_axil_arready``   out  1
``s_axil_araddr``    in   12
``s_axil_rvalid``    out  1
``s_axil_rready``    in   1
``s_axil_rdata``     out  32
``s_axil_rresp``     out  2      always OKAY
===================  ===  =====  ===============================================

Registers
---------

Registers are 32 bits at word addresses. Address bits [1:0] are not
decoded. Bits not listed read 0 and ignore writes, as do unlisted addresses
below 0x800. Counters are 16 bits, count in
the core domain and are cleared by ``rst_n``; how they end is given under
"Counters" below. The rest is cleared by ``s_axil_aresetn`` unless the table
says otherwise.

========  ================  ====  =======  ====================================
address   name              type  reset    fields
========  ================  ====  =======  ====================================
0x000     ``CTRL``          RW    0        [0] ``SWAP``: write 1 to request a
                                           swap; reads 1 while it is pending;
                                           writing 0 has no effect
0x004     ``STATUS``        RO             see below
0x008     ``FRAME``         RW    0x1F1F   [4:0] ``W - 1``, [12:8] ``H - 1``
0x00C     ``OUT_BASE_LO``   RW    0        [31:6] output base address bits
                                           [31:6]; [5:0] read 0
0x010     ``OUT_BASE_HI``   RW    0        [7:0] output base bits [39:32]
0x014     ``META_BASE_LO``  RW    0        [31:5] metadata base bits [31:5];
                                           [4:0] read 0
0x018     ``META_BASE_HI``  RW    0        [7:0] metadata base bits [39:32]
0x020     ``DROP_COUNT``    RO    0        [15:0] quads outside the open bin
0x024     ``ERROR_COUNT``   RO    0        [15:0] quads to bad regions or
                                           positions, and reserved commands
0x028     ``FRAME_COUNT``   RO    0        [15:0] frame ends reached by the
                                           eviction, with or without a swap
0x02C     ``BRESP_COUNT``   RO    0        [15:0] B responses other than OKAY
0x800     map window        WO             see below; reads return 0
========  ================  ====  =======  ====================================

``STATUS`` bits:

=====  =================  =====================================================
bit    name               meaning
=====  =================  =====================================================
0      ``SWAP_PENDING``   a swap request waits for a frame end
1      ``ACTIVE``         the core has taken a swap since ``rst_n`` and accepts
                          quads
2      ``LOOKUP_MAP``     map bank used by the lookup
3      ``EVICT_MAP``      map bank used by the eviction
4      ``EVICT_BUSY``     an eviction is running or waiting to start; its
                          writes may still be in the AXI4 path when the bit
                          reads 0, so the bit does not tell that a frame is
                          in memory
5      ``WINDOW_OPEN``    map-window writes are accepted now
6      ``SEAM_FLAG``      reads 0 in A0. In B0 it is set once the eviction
                          takes a full-rate region with a quarter-rate
                          neighbour inside the frame, and only ``rst_n``
                          clears it
=====  =================  =====================================================

The map window covers 0x800 to 0xFFF. Map word ``w`` (regions ``4w`` to
``4w + 3``) has its low half at ``0x800 + 8w`` and its high half at ``0x804 +
8w``. A low-half write is held; a high-half write writes the 64-bit word
``{wdata, held low half}`` into the map that the lookup does not use.

Counters
--------

In A0 and B0 all four counters wrap from 0xFFFF to 0. In C0 ``DROP_COUNT``,
``ERROR_COUNT`` and ``BRESP_COUNT`` stop at 0xFFFF and hold there until
``rst_n``, so 0xFFFF reads as 65,535 events or more. ``FRAME_COUNT`` keeps
wrapping in every stepping. No register moves, no field changes width, and
the reset values stay 0.

These three counts are meant as totals since ``rst_n``, read when a frame
fails its check or at the end of a session and compared with zero. With a
wrapping count a failing slice reads 0 again after exactly 65,536 events,
which C0 rules out. The difference of two readings is exact only while the
later one is below 0xFFFF. Take a slice that drops 100 quads a frame: the
count reaches 0xFFFF in frame 656, where the difference to the frame before
reads 35, and every later difference reads 0. Software should treat a
reading of 0xFFFF as saturated, and take per-frame figures only from readings
below it. Differences of ``FRAME_COUNT`` stay exact across its wrap, as
before.

Where requests meet
-------------------

==================================  ===========================================
case                                outcome
==================================  ===========================================
quads to one word                   blended in acceptance order, each over the
                                    result of all earlier ones; the second of
                                    two back-to-back quads to one word waits
                                    one cycle at the grant
quads to one bank in one cycle      only one quad passes the grant a cycle;
                                    order is kept
eviction read against a fragment    A0: the eviction read takes the bank; the
read or write at a bank             fragment read waits at the grant, and the
                                    write waits in the bank's write buffer.
                                    B0 and C0: the same, except that while the
                                    input queue holds six or more quads a
                                    ready buffered or bank-write-stage write
                                    takes the bank and the read waits, unless
                                    the quad at the grant addresses that bank
quad of the next bin to a word      waits at the grant until the eviction has
still pending                       made its last read of that word
bin end behind its last quad        waits at the grant until that quad's write
                                    is in the bank and the previous eviction
                                    has finished; the eviction then sees it
frame end behind a bin end          passes; the eviction takes the frame end
                                    after that bin
second frame end before the         waits at the lookup until the eviction has
eviction takes the first            adopted the first
map-window write against a swap     not accepted while the swap is pending or
                                    the two maps in use differ; it then goes to
                                    the map that neither uses
write and read of one register in   the read returns the value from before the
the same ``clk_lite`` cycle         write
``CTRL.SWAP`` written while a swap  no change; one swap follows
is pending
AW against W on the AXI4-Lite port  either may come first; the write happens
                                    once both have arrived and the B of the
                                    write before it has been taken; its B
                                    follows
AXI4 AW against W                   independent; W beats keep the order of
                                    their AWs
==================================  ===========================================

W channel in the 1.2 GHz grade
------------------------------

The 1.2 GHz grade has the same ports, widths and protocol. Its W channel
runs through a register slice at the pins, so that ``m_axi_wready`` is
taken only by registers there:

* every W beat leaves one ``clk`` cycle later than in the 1.06 GHz grade,
  and an AW may lead its first W beat by one cycle more;
* W still moves one beat a cycle while ``m_axi_wready`` is high, and the
  slice holds at most two beats (the port register and the skid register)
  ahead of the W buffer;
* ``m_axi_wdata`` and ``m_axi_wlast`` come straight from registers, and
  ``m_axi_wvalid`` from a register held low by the core reset, as in the
  released grade; ``m_axi_wlast`` is reset low.

The order of W beats, their data and the pairing with AW are unchanged.

Ports under reset
-----------------

==================================  ===========================================
condition                           ports
==================================  ===========================================
core domain in reset                ``frag_ready``, ``m_axi_awvalid``,
                                    ``m_axi_wvalid``, ``m_axi_bready`` low;
                                    every AXI4-Lite ready low; a B or R
                                    response already offered stays offered
                                    until it is taken
AXI4-Lite domain in reset           every AXI4-Lite ready and valid low; the
                                    fragment and AXI4 ports go on
core idle after ``rst_n``           ``frag_ready`` low until the first swap
first cycle after a reset ends      each port may accept in that cycle when it
                                    would otherwise; reads see reset values
==================================  ===========================================

A reset takes hold inside two cycles of its own clock after the pin falls
(the synchronizer), and ends two cycles after the pin rises. ``frag_ready``,
``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready`` are low from the
first cycle in which the core reset holds, and every AXI4-Lite ready and
valid from the first cycle in which the AXI4-Lite reset holds. Under a core
reset the AXI4-Lite readies fall at the first ``clk_lite`` edge after it
takes hold.

An AXI4-Lite request whose AW, W or AR was taken before a core reset is kept
and completed after it, and its response is given then. Only an AXI4-Lite
reset drops a request or a response. A core reset sets both map selects to
map 0. A swap request pending across it is taken as the first swap as soon
as the reset ends, so the core runs on map 1 as it stands; with none
pending, the driver writes the next map again (the window then writes map 1)
before it requests a swap.
