Tench-ROP integration notes
===========================

Tench-ROP is the render-target writer of one render-backend slice, and the
GPU places four copies of it, one per slice. Each copy is the same hardened
block, ``tench_rop``: one flat ASAP7 layout of 262.656 x 164.160 um with 12
SRAM macros inside, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The
function is in the Tench-ROP specification and the ports and registers in
the Tench-ROP interface. The block comes in two revisions, A0 and the
metal-only respin B0, whose views are delivered side by side.

A0 is not signed off yet. Its sign-off run on the layout of commit a030899
passed every check but electrical, which failed only because the list of
open items still held the scan-enable slew rows that this layout had fixed.
Those rows are gone, and ``make signoff`` gives the verdict on both
revisions (README, Targets and results).

Figures name the run that made them. All runs are on the layout of commit
a030899, and later commits leave that layout byte-identical:

- the sign-off run on the layout of a030899 (README, Targets and results);
- ``make check-clock`` on that layout;
- ``make b0-layout b0-timing b0-gates b0-xor``, which build and check B0 on
  that layout;
- the hand-off views of both revisions built by ``make handoff`` from those
  layouts (called the hand-off run below).

Views
-----

``make handoff`` writes the views of A0 into ``build/handoff/A0/`` from A0's
final database and those of B0 into ``build/handoff/B0/`` from B0's. They
are built, not committed, and the target fails if any of them is missing or
empty. Each Liberty model is written in a tool session that loads its corner
alone, from a copy of the functional SDC without ``set_driving_cell``.

=======================  =====================================  =========  =========
file                     contents                               size (A0)  size (B0)
=======================  =====================================  =========  =========
``tench_rop.gds``        layout, cells and SRAMs merged         137.4 MB   137.5 MB
``tench_rop.lef``        abstract: outline, pins, obstructions  105.7 kB   105.7 kB
``tench_rop.v``          netlist without taps and fill          10.4 MB    10.4 MB
``tench_rop_ss.lib``     timing model at SS, 0.63 V, 100 C      1.64 MB    1.64 MB
``tench_rop_tt.lib``     timing model at TT, 0.70 V, 25 C       1.60 MB    1.60 MB
``tench_rop_ff.lib``     timing model at FF, 0.77 V, 0 C        1.57 MB    1.57 MB
``tench_rop_ss.spef``    parasitics for SS                      104.8 MB   104.8 MB
``tench_rop_tt.spef``    parasitics for TT                      104.8 MB   104.8 MB
``tench_rop_ff.spef``    parasitics for FF                      104.8 MB   104.8 MB
``tench_rop_func.sdc``   functional mode constraints            4.2 kB     4.2 kB
``tench_rop_shift.sdc``  scan shift constraints at 100 MHz      2.4 kB     2.4 kB
=======================  =====================================  =========  =========

In the hand-off run the views of both revisions were checked as follows.
The LEF has all 636 pins of the DEF, with the DEF's shapes. Each model has
all 634 signal pins, and every delay in it (clock-to-output, output slew,
clock tree paths, minimum period and pulse width) is smaller at FF than at
TT and at TT than at SS, at every index point of the SS tables. Each SPEF
has every net that has a load. A0's has 76,822 of its 76,886 nets, the other
64 being unused carry outputs with a single pin. B0's has 76,836 of 76,902.
It leaves out the same 64 and the outputs of the tie cell and the buffer
that drive two kept buffers in A0, which spare gates drive in B0.

Outline and pins
----------------

The outline is 262.656 x 164.160 um (43,118 um2), wide side east to west. The
core is inset 3.456 um from the west and east edges and 2.16 um from the north
and south edges. Every signal pin sits on the outline as a 0.024 x 0.084 um
shape. Within each group but the scan chains' the pins stand at a pitch of
0.096 um. Positions are pin centres, counted from the lower left corner of
the outline, in R0.

=======  ===========================================  ==========  =====  ========================
edge     ports                                        in / out    layer  position (um)
=======  ===========================================  ==========  =====  ========================
south    ``clk``, ``lite_phase``, ``rst_n``,          4 / 0       M5     x 7.692 to 7.980
         ``s_axil_aresetn``, in that order
south    ``scan_in[k]``, ``scan_out[k]``              8 / 8       M5     x 15.468 to 253.404,
                                                                         by chain (below)
south    ``scan_en``, ``scan_mode``                   2 / 0       M5     x 170.508 and 171.372
west     ``frag_*``                                   155 / 1     M4     y 94.380 to 109.260
north    ``s_axil_*`` but ``s_axil_aresetn``          65 / 41     M5     x 54.252 to 64.332
east     ``m_axi_aw*``                                1 / 54      M4     y 97.548 to 102.732
east     ``m_axi_b*``                                 3 / 1       M4     y 102.828 to 103.116
east     ``m_axi_w*``                                 1 / 290     M4     y 113.868 to 141.708
=======  ===========================================  ==========  =====  ========================

The fragment stream faces the ROP crossbar on the west and the AXI4 write
master faces the L2 fabric on the east. The four tile banks stand on the
south edge, west of centre. Each scan chain runs from its ``scan_in`` pin up
the west half of its own strip of the die and back down the east half, so
both of its pins stand on the south edge below the ends of the chain:

=====  ======================  =======================
chain  ``scan_in[k]``, x (um)  ``scan_out[k]``, x (um)
=====  ======================  =======================
0      15.468                  19.404
1      31.020                  63.996
2      64.572                  90.684
3      100.044                 123.036
4      140.220                 166.044
5      180.780                 191.724
6      209.148                 230.748
7      231.900                 253.404
=====  ======================  =======================

The chip's scan routing therefore reaches the block at sixteen points spread
along its south edge. The views were made and checked in R0 only.

Routing layers and keep-outs
----------------------------

Inside the block, signals use M2 to M7 and the supply straps M8 and M9. The
abstract obstructs every layer from M1 to M9, and the threshold implants,
over the whole outline. The parent therefore routes no wire across the block
and reaches its pins at the edges, on M4 at the west and east and on M5 at
the north and south. Inside the block the nearest SRAM (tile bank 0) stands
36.8 um from the clock entry. The halo that a parent needs around the block
has not been measured, because no parent layout has used the abstract yet.

Clocks
------

``clk`` (943 ps) enters at the southwest corner, at x = 7.692 um on the
south edge. The block divides it by two into ``clk_lite`` (1886 ps), which
clocks the AXI4-Lite port. The divider has no reset and runs freely. Its
phase comes from ``lite_phase``, which the backend's clock controller drives
high in the ``clk`` cycle before each rising edge of its own ``clk_lite``.
The block registers ``lite_phase`` at its pin, and from any start the
divider is in step with the controller two ``clk`` cycles after the first
pulse. ``lite_phase`` is an ordinary input on ``clk`` with a 380 ps input
delay.

The divider and the scan bypass of ``clk_lite`` take ``clk`` from the first
trunk buffer beside the entry. Further along, the ``clk`` trunk carries
delay buffers until the leaves of both clocks arrive together, which is why
``clk`` has the larger insertion of the two. The four copies have the same
tree. The chip's tree brings ``clk`` to the four ``clk`` pins with its own
skew, and it must clock the chip's registers that talk to a slice at about
that slice's insertion, because the port budgets below count from the
clock's arrival at the block's port registers. For the AXI4-Lite master
that is the ``clk_lite`` insertion.

=======================================  ========  ===========================================
figure                                   value     run, on the layout of a030899
=======================================  ========  ===========================================
``clk`` insertion, SS                    293.5 ps  ``make check-clock`` (limit 350 ps)
``clk_lite`` insertion, SS               287.3 ps  ``make check-clock`` (limit 420 ps)
skew over both clocks, SS                25.0 ps   ``make check-clock`` (limit 80 ps)
``clk`` port registers, mean arrival     282.0 ps  sign-off run, SS; 508 registers, all
                                                   within 12.1 ps of the mean
``clk_lite`` port registers, mean        288.8 ps  sign-off run, SS; 96 registers, all
arrival                                            within 4.9 ps of the mean
port registers' spread in shift          100.4 ps  sign-off run, SS; farthest from the mean
model's clock tree path, latest          285.4 ps  hand-off run, SS; 222.6 at TT, 191.7 at FF
model's clock tree path, earliest        19.7 ps   hand-off run, SS; the divider's clock pin
=======================================  ========  ===========================================

The insertion figures are the tree's own delay, midway between the early and
late arrivals, from the ``clk`` pin. The model's figures are for a rising
edge at zero slew on the ``clk`` pin. In scan shift the AXI4-Lite registers
take ``clk`` through the bypass from the early tap, ahead of the trunk's
delay buffers, so they clock about 100 ps before the others. At the 10 ns
shift period that does no harm. The model's earliest clock tree path is the
divider's clock pin and not a register, so a parent tree that balances on
the model's minimum will be misled by it. Timed with the hand-off run's SS
parasitics and constraints, the earliest register clock pin is reached at
about 254 ps.

Port budgets
------------

The block keeps the rest of each period for its own logic. An input delay is
the time that the parent may use before the pin, and an output delay the time
that it may use after the pin, both counted from the clock edge at the
block's port registers. Sign-off drives every input with a ``BUFx2`` and
puts the loads below on the outputs. The budgets are those of the
specification.

=========================  ===========  ============  ==========  ===========
port group                 input delay  output delay  load        clock
=========================  ===========  ============  ==========  ===========
west, ``frag_*``           380 ps       420 ps        3 fF        ``clk``
east, ``m_axi_*``          470 ps       470 ps        10 fF       ``clk``
north, ``s_axil_*``        1,000 ps     1,000 ps      3 fF        ``clk_lite``
south, ``scan_*``          380 ps       420 ps        3 fF        ``clk``
``lite_phase``             380 ps                                 ``clk``
=========================  ===========  ============  ==========  ===========

In scan shift every port has 3 ns each way at 10 ns. In the sign-off run on
the layout of a030899 the worst setup slack at SS was +33.6 ps in ``func``,
and the worst hold slack at FF was +9.3 ps in ``func`` and +8.1 ps in
``shift``, port paths included.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer on its own clock, takes hold inside two cycles of
that clock after the pin falls, and ends two cycles after the pin rises.
Both clocks must run through both resets. What each reset clears is given in
the specification, section Resets.

====================  ==============================  =================================
reset                 least length                    clock of its synchronizer
====================  ==============================  =================================
``rst_n``             4 ``clk`` cycles                ``clk``
``s_axil_aresetn``    4 ``clk_lite`` cycles (8 clk)   ``clk_lite``
====================  ==============================  =================================

Inside the block the wire from each pin to its first synchronizer stage is
bounded to one core period (943 ps), and the pins have no hold check.

Supply and IR drop
------------------

``VDD`` and ``VSS`` are the block's only supply pins, as straps 1.6 um wide
on the two top layers:

======  =====  ==========  ===========  =====================================
net     layer  direction   count        centres (um)
======  =====  ==========  ===========  =====================================
VSS     M9     vertical    13           x = 7.456 + 20 k, y 2.151 to 162.009
VDD     M9     vertical    13           x = 17.456 + 20 k, y 2.151 to 162.009
VSS     M8     horizontal  8            y = 10.16 + 20 k, x 3.456 to 259.200
VDD     M8     horizontal  8            y = 20.16 + 20 k, x 3.456 to 259.200
======  =====  ==========  ===========  =====================================

The lowest M8 strap stands 8 um up the core, clear of the tile banks'
address pins. Both revisions have the same straps. The abstract obstructs
M8 and M9 over the whole outline, so the chip's grid can join the block only
at these straps. The chip's M9 straps should continue the block's at the
same pitch and offset, with the bumps over a slice landing on them.

Static IR drop is limited to 3% on each rail from the bumps to the cells,
and the drops of the chip's grid and of the block add. Fed from its own M8
and M9 straps, the block dropped 2.02% (14.2 mV at 0.70 V) on ``VDD`` and
1.67% (11.7 mV) on ``VSS`` in the sign-off run on the layout of a030899. We
take 2.1% of the 3% for the block, which leaves 0.9% for the chip's grid,
bumps and package down to the block's straps. The block drew 101.5 mW on the
bench's workload in the same run, 76.9 mW of it in the SRAMs, so about 145
mA per slice at 0.70 V. Both figures rest on the SRAMs' stated powers (4 mW
for each 256x128 and 64x256 macro, 3 mW for the others), so they are
estimates.

Timing models
-------------

The models describe ``func`` mode only. They take the SDC's 5% derates into
the setup and hold checks of the inputs and into the minimum period. In the
hand-off run at TT, a model written from the SDC without its derates had the
same clock-to-output arcs and clock tree paths, so the parent applies its
own derates to them. The 30 ps setup uncertainty enters only the model's
minimum period (914.9 ps at SS).

Each output has two clock-to-output arcs. The early times stand in the one
with an ``sdf_cond``, the late times in the other. Clock-to-output in the
hand-off run, at the port's load (3 fF, or 10 fF on ``m_axi_*``) and zero
clock slew, the latest late time in each group at each corner and the
earliest early time at FF:

=================  ========  ========  ========  ============
outputs            SS        TT        FF        earliest, FF
=================  ========  ========  ========  ============
``frag_*``         562.1 ps  402.0 ps  313.8 ps  296.6 ps
``m_axi_aw*``      586.8 ps  419.6 ps  330.5 ps  279.6 ps
``m_axi_bready``   452.8 ps  329.7 ps  263.7 ps  250.8 ps
``m_axi_w*``       509.3 ps  367.8 ps  290.0 ps  246.0 ps
``s_axil_*``       744.4 ps  505.1 ps  376.0 ps  304.2 ps
=================  ========  ========  ========  ============

These figures count from the ``clk`` pin and so include the block's clock
tree. For the same reason the inputs' hold checks at FF are large: up to
162.3 ps on ``frag_*``, 150.0 ps on ``m_axi_wready`` and 146.8 ps on
``s_axil_*`` (largest table entries, hand-off run). A parent whose launching
registers are clocked at about the block's insertion meets them. The
``s_axil_*`` outputs are the slowest because hold repair put buffers between
their registers and the pins (eight before ``s_axil_rdata[18]``), and they
are timed against the 1886 ps ``clk_lite`` period.

The two revisions' models differ by at most 0.11 ps (the minimum period at
TT), so every figure in this section holds for both.

Note these limits of the models:

- The SRAMs have typical-only views, used at every corner with 10% derates.
  Every arc whose path runs through an SRAM is an estimate at SS and FF.
- The parasitics come from the kit's extraction rules, which hold one RC
  model, so the three SPEF files carry the same RC, as in sign-off.
- ``clk_lite`` is made inside the block, so the models relate the
  ``s_axil_*`` arcs to ``clk``. The parent must time them as two-cycle
  paths on ``clk`` (setup 2, hold 1), in step with ``lite_phase``.
- ``rst_n`` and ``s_axil_aresetn`` carry a setup arc from the one-period
  bound on their wire inside the block. They are asynchronous, and only
  their least lengths matter to the block.
- ``scan_en`` and ``scan_mode`` are held at 0 in ``func``, so they have no
  arcs, and neither have the constant outputs (``m_axi_awsize``,
  ``m_axi_awburst``, ``m_axi_awlen[7:1]``, ``m_axi_awaddr[4:0]``,
  ``m_axi_wstrb``, ``s_axil_bresp``, ``s_axil_rresp``) or the unread byte
  address bits of the AXI4-Lite port.
- No timing of the chip with these models has been compared with flat
  timing of the chip yet.

Revisions A0 and B0
-------------------

Stepping B0 is a metal-only respin of the A0 database, wired by
``eco/b0.tcl`` from spare cells already placed in A0 (``make b0-layout``).
It changes two things, each awaiting approval (specification, section B0
respin):

===  =====================================================  ==============================
     change in B0                                           awaits
===  =====================================================  ==============================
a    fragment writes win over eviction reads at a bank      the shader team's performance
     once the input queue holds six or more quads           approval
b    ``STATUS[6]`` (``SEAM_FLAG``) is set, sticky, when      the customer's approval
     the eviction handles a seam between full and quarter
     rate; it reads 0 in A0
===  =====================================================  ==============================

Both changes are built. The new paths were timed with ``make b0-timing``
and the gates counted with ``make b0-gates`` on the layout of a030899:

======  ===============================================  =============  ============
change  spare cells used                                 setup, SS      hold, FF
======  ===============================================  =============  ============
a       4 INV, 2 AO22, 2 OAI21 (8 gates, at most 20)     +109.7 ps      +91.3 ps
b       2 AO22, 3 NOR2, NAND2, AOI21, INV (8 gates, at   +475.8 ps      +43.5 ps
        most 10) and one flop
======  ===============================================  =============  ============

The limits are the specification's. No instance is added, moved or resized,
and the spare flop keeps its clock leaf and scan chain. The ECO rewires and
reroutes 49 nets, so the outline, the pins and the supply straps stay as
they are. ``make b0-xor`` found the two GDS files equal on all 41 layers
through M1.

Both revisions' views are delivered side by side, A0's in
``build/handoff/A0/`` and B0's in ``build/handoff/B0/``, with the same cell
name and the same file names. The LEF and the two SDC files are identical
in both folders, and the GDS files are equal through M1. The netlists differ
in the rewired spare cells, the SPEF files in the rerouted nets, and the
models by the fraction of a picosecond given above. The chip selects a
revision by the folder from which it reads the views, and all four slices
take the same one. Software cannot tell the revisions apart from the
registers, because ``STATUS[6]`` also reads 0 in B0 until a seam between
full and quarter rate has been evicted.
