Tench-ROP integration notes
===========================

Tench-ROP is the render-target writer of one render-backend slice, and the
GPU places four copies of it, one per slice. Each copy is the same hardened
block, ``tench_rop``: one flat ASAP7 layout of 262.656 x 164.160 um with 12
SRAM macros inside. The function is in the Tench-ROP specification and the
ports and registers in the Tench-ROP interface. The block comes in two
revisions in each grade, A0 and the metal-only steppings B0 and C0, whose
views are delivered side by side, and in two speed grades, whose views are
delivered apart. A derivative of the 1.06 GHz grade for a square slot has a
footprint of its own (Derivative for a square slot, below).

Speed grades
------------

==========  ===============  ====================  ==================================
grade       ``clk`` period   ``clk_lite`` period   views
==========  ===============  ====================  ==================================
1.06 GHz    943 ps           1,886 ps              ``build/handoff/A0``, ``B0``, ``C0``
1.2 GHz     833 ps           1,666 ps              ``build/fast/handoff/A0``, ``B0``, ``C0``
==========  ===============  ====================  ==================================

Both grades are closed at SS, 0.63 V, 100 C, with the same port budgets in
ps. They have one footprint: the same outline, the same supply straps and
every signal pin on the same side, at the same position and on the same
layer. Both grades place every signal pin from the released pin map
(``layout/pin_map.tcl``). ``make pin-map`` compares the abstract of every
revision of both grades with the 1.06 GHz grade's A0, pin by pin (side,
layer and every shape), and checks that a copy with one pin moved by a
track fails; in the hand-off run below all six abstracts of A0, B0 and C0
matched on all 636 pins. The chip can
therefore take either grade into the same row slot without a change of its
own floorplan or grid, but the timing models, netlists and SPEF files differ
and must come from the grade's own folder. At the W port the 1.2 GHz grade
delivers each beat one cycle later, as the Tench-ROP interface gives.

Figures below are of the 1.06 GHz grade unless a table names the 1.2 GHz
grade. The layouts are those of the mended port handshakes (commit
8e10367; interface, Ports under reset), the 1.06 GHz grade's with the
released pins (e14d589), and figures name the run that made them:

- the record runs of that layout (README, Targets and results), with
  their ``make check-clock`` and ``make b0-timing b0-gates b0-xor``, and
  those of 28c2a60 and b17b21f for the 1.2 GHz grade;
- the hand-off views that ``make handoff`` wrote from those layouts, and
  ``make pin-map`` on them (called the hand-off run below). The outputs
  that a reset holds low leave through the reset synchronizer, its buffer
  tree and an AND gate, which the clock-to-output figures include.

Views
-----

``make handoff`` writes the views of A0 into ``build/handoff/A0/`` from A0's
final database, those of B0 into ``build/handoff/B0/`` from B0's and those
of C0 into ``build/handoff/C0/`` from C0's. They
are built, not committed, and the target fails if any of them is missing or
empty. Each Liberty model is written in a tool session that loads its corner
alone, from a copy of the functional SDC without ``set_driving_cell``.

=======================  =====================================  =========  =========
file                     contents                               size (A0)  size (B0)
=======================  =====================================  =========  =========
``tench_rop.gds``        layout, cells and SRAMs merged         137.5 MB   137.5 MB
``tench_rop.lef``        abstract: outline, pins, obstructions  105.7 kB   105.7 kB
``tench_rop.v``          netlist without taps and fill          10.2 MB    10.2 MB
``tench_rop_ss.lib``     timing model at SS, 0.63 V, 100 C      1.61 MB    1.61 MB
``tench_rop_tt.lib``     timing model at TT, 0.70 V, 25 C       1.58 MB    1.58 MB
``tench_rop_ff.lib``     timing model at FF, 0.77 V, 0 C        1.57 MB    1.57 MB
``tench_rop_ss.spef``    parasitics for SS                      103.7 MB   103.8 MB
``tench_rop_tt.spef``    parasitics for TT                      103.7 MB   103.8 MB
``tench_rop_ff.spef``    parasitics for FF                      103.7 MB   103.8 MB
``tench_rop_func.sdc``   functional mode constraints            4.4 kB     4.4 kB
``tench_rop_shift.sdc``  scan shift constraints at 100 MHz      2.6 kB     2.6 kB
=======================  =====================================  =========  =========

In the hand-off run the views of A0 and B0 were counted. The LEF has all
636 pins of the DEF, each model all 634 signal pins, and A0's SPEF 72,811
of the DEF's 72,877 nets, B0's 72,826 of 72,893; which nets the SPEF files
leave out was not listed for these views (in release 1.3's they were
unused carry outputs with a single pin). ``make handoff`` checks the
order of delays across the corners with ``scripts/check_corner_order.py``:
every delay must be smaller at FF than at TT, and at TT than at SS, so that
a model that carries another corner's delays fails. Each model has its own
index points, so the three tables of an arc are compared by interpolation
at every index point that lies in the range that all three cover. In the
hand-off run the check passed for every revision of both grades: 1,372
delay tables in each set, 46,574 points compared for the 1.06 GHz grade's
A0 and B0 (46,562 for C0) and 46,136 for each revision of the 1.2 GHz
grade. ``make handoff`` also runs it on three copies of the SS model, where
it must fail, and it did (40,717 entries for the 1.06 GHz grade's C0).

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
both of its pins stand on the south edge below the ends of the chain, on
stretches that no tile bank covers:

=====  ======================  =======================
chain  ``scan_in[k]``, x (um)  ``scan_out[k]``, x (um)
=====  ======================  =======================
0      15.468                  20.220
1      31.212                  64.092
2      64.620                  100.812
3      101.196                 129.564
4      140.604                 166.284
5      180.876                 191.724
6      209.148                 218.316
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
delay buffers until the ``clk_lite`` leaves arrive about 20 ps after the
``clk`` leaves at SS, which is why the two insertions differ. The lag keeps
the ``clk_lite`` leaves from running ahead at FF, where the divider's
clock-to-output shrinks more than a buffer's. The four copies have the same
tree. The chip's tree brings ``clk`` to the four ``clk`` pins with its own
skew, and it must clock the chip's registers that talk to a slice at about
that slice's insertion, because the port budgets below count from the
clock's arrival at the block's port registers. For the AXI4-Lite master
that is the ``clk_lite`` insertion.

=======================================  ========  ===========================================
figure                                   value     run, record run of 3d23816
=======================================  ========  ===========================================
``clk`` insertion, SS                    287.3 ps  ``make check-clock`` (limit 350 ps)
``clk_lite`` insertion, SS               294.8 ps  ``make check-clock`` (limit 420 ps)
skew over both clocks, SS                31.4 ps   ``make check-clock`` (limit 80 ps)
``clk`` port registers, mean arrival     273.6 ps  sign-off, SS; 508 registers, all
                                                   within 8.1 ps of the mean
``clk_lite`` port registers, mean        296.9 ps  sign-off, SS; 97 registers, all
arrival                                            within 1.3 ps of the mean
port registers' spread in shift          20.4 ps   sign-off, SS; farthest from the mean
model's clock tree path, latest          294.6 ps  hand-off run, SS; 231.6 at TT, 199.4
                                                   at FF
model's clock tree path, earliest        20.1 ps   hand-off run, SS
=======================================  ========  ===========================================

In the 1.2 GHz grade (``make GRADE=fast check-clock`` in its record run
of 28c2a60) the ``clk`` insertion is 278.7 ps, the ``clk_lite``
insertion 280.9 ps and the skew over both clocks 33.7 ps, with the same
trunk and delay buffers. Its map banks take their clock one tree level
ahead of their leaf buffer, which the skew figure includes.

The insertion figures are the tree's own delay, midway between the early and
late arrivals, from the ``clk`` pin. The model's figures are for a rising
edge at zero slew on the ``clk`` pin. In scan shift the AXI4-Lite registers
take ``clk`` through the bypass gate, whose scan-mode input carries seven
delay buffers in place of the divider, so in shift they clock with the
others. In release 1.3's views the model's earliest clock tree path was
the divider's clock pin and not a register, so a parent tree that balances
on the model's minimum will be misled by it. The earliest leaf that ``make
check-clock`` finds arrives at 263.4 ps. The sign-off figures here are from
the grade's A0 record run of 3d23816. The port registers include the two reset synchronizers'
second stages, since the outputs that a reset holds low (interface, Ports
under reset) are gated by them.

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

In scan shift every port has 3 ns each way at 10 ns. In the A0 record run
of 3d23816 the worst setup slack at SS was +51.3 ps in ``func``, inside
the upscaler, and the worst output +133.5 ps (``m_axi_awaddr[36]``); the
worst hold slack at FF was +12.0 ps in ``func`` and +10.2 ps in shift, port
paths included.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer on its own clock, takes hold inside two cycles of
that clock after the pin falls, and ends two cycles after the pin rises.
Both clocks must run through both resets. What each reset clears is given in
the specification, section Resets. ``rst_n`` is also the reset of the AXI4
write port, and the L2 fabric must reset its side of the port with it.

====================  ==============================  =================================
reset                 least length                    clock of its synchronizer
====================  ==============================  =================================
``rst_n``             4 ``clk`` cycles                ``clk``
``s_axil_aresetn``    4 ``clk_lite`` cycles (8 clk)   ``clk_lite``
====================  ==============================  =================================

Inside the block the wire from each pin to its first synchronizer stage is
bounded to one core period (943 ps, or 833 ps in the 1.2 GHz grade), and
the pins have no hold check.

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
and the drops of the chip's grid and of the block add. We take 2.3% of the
3% for the block, which leaves 0.7% for the chip's grid, bumps and package
down to the block's straps, and the limits of both grades hold the block
there. Fed from its own M8 and M9 straps, the 1.06 GHz grade's A0 dropped
2.09% (14.6 mV at 0.70 V) on ``VDD`` and 2.21% (15.5 mV) on ``VSS``, both
worst at the border column's supply pins, in its record run of 3d23816
(layout of e14d589). The block drew 100.6 mW on the bench's workload in
the same run, so about 144 mA per slice at 0.70 V. Of that, sign-off
counts 76.9 mW for the SRAMs: 35.9 mW from their Liberty views and the 41 mW
that the specification states for them (4 mW for each 256x128 and 64x256
macro, 3 mW for the others), which its configuration adds for the drop
analysis. The other 23.7 mW are the clock network (6.8 mW), the registers
(13.2 mW), hold buffers (0.2 mW) and the rest of the logic (3.6 mW)
(``scripts/power_groups.py``). All these figures are estimates.

The 1.2 GHz grade draws 114.6 mW on the same workload (about 164 mA per
slice at 0.70 V), 46.5 mW of it the SRAMs' stated power scaled to 833 ps
and 27.7 mW outside the SRAMs (clock network 7.7, registers 15.6, the rest
of the logic 4.4 mW), in its A0 record run of 28c2a60. Its limits hold the block to
2.3% a rail, the share above, and it drops 1.77% on ``VDD`` (12.4 mV) and
1.44% on ``VSS``, worst at the border column. Its grid has M5 straps 0.216
um wide in place of 0.12 um, and keeps the M5-to-M8 stacks on the map banks
and the border memories; the supply pins on M8 and M9 are the same in both
grades.

Timing models
-------------

The models describe ``func`` mode only. They take the SDC's 5% derates into
the setup and hold checks of the inputs and into the minimum period. In
release 1.3's hand-off run at TT, a model written from the SDC without its derates had the
same clock-to-output arcs and clock tree paths, so the parent applies its
own derates to them. The 30 ps setup uncertainty enters only the model's
minimum period (898.7 ps at SS; 786.0 ps in the 1.2 GHz grade).

Each output has two clock-to-output arcs. The early times stand in the one
with an ``sdf_cond``, the late times in the other. Clock-to-output in the
hand-off run, at the port's load (3 fF, or 10 fF on ``m_axi_*``) and the
least clock slew of the tables, the latest late time in each group at each
corner and the earliest early time at FF:

=================  ========  ========  ========  ============  ========  ========  ========  ============
..                 1.06 GHz grade                              1.2 GHz grade
-----------------  ------------------------------------------  ------------------------------------------
outputs            SS        TT        FF        earliest, FF  SS        TT        FF        earliest, FF
=================  ========  ========  ========  ============  ========  ========  ========  ============
``frag_*``         562.4 ps  423.8 ps  348.4 ps  282.4 ps      491.8 ps  363.5 ps  297.7 ps  274.0 ps
``m_axi_aw*``      545.1 ps  401.5 ps  327.9 ps  259.1 ps      478.5 ps  364.6 ps  304.7 ps  229.3 ps
``m_axi_bready``   494.2 ps  375.1 ps  310.4 ps  235.5 ps      458.0 ps  349.3 ps  291.6 ps  242.3 ps
``m_axi_w*``       499.1 ps  378.9 ps  313.6 ps  232.4 ps      474.5 ps  362.0 ps  302.9 ps  217.4 ps
``s_axil_*``       591.7 ps  421.2 ps  327.2 ps  227.2 ps      496.5 ps  344.9 ps  262.7 ps  214.4 ps
=================  ========  ========  ========  ============  ========  ========  ========  ============

The figures are read from the A0 models by ``scripts/liberty_figures.py``.
The reset-gated handshakes (``frag_ready``, ``m_axi_awvalid``,
``m_axi_wvalid``, ``m_axi_bready`` and the AXI4-Lite readies and valids)
leave through an AND gate behind the reset synchronizer and can set their
group's figure. The 1.2 GHz grade's models give a latest clock tree path
of 280.2 ps at SS (221.0 at TT, 190.6 at FF) and an earliest of 20.7 ps.
Its outputs are faster, since its synthesis and repair at 833 ps put
faster cells on the port paths, and its ``m_axi_w*`` outputs come from the
W slice's registers. Its B0 and C0 models differ from A0's by at most 0.5
ps (C0's ``s_axil_*`` at SS). These are the views of its layout of
8e10367 (settings of run F9).

These figures count from the ``clk`` pin and so include the block's clock
tree. For the same reason the inputs' hold checks at FF are large: up to
154.3 ps on ``frag_*``, 141.0 ps on ``m_axi_aw*``, 149.8 ps on
``m_axi_w*`` and 144.0 ps on ``s_axil_*`` (largest table entries of the
A0 model, hand-off run). A parent whose launching registers are clocked at about the block's
insertion meets them. The ``s_axil_*`` outputs are timed against the 1886
ps ``clk_lite`` period.

In the 1.06 GHz grade B0's models differ from A0's by at most 0.1 ps in
the figures of this section, and C0's by at most 1.1 ps (``frag_*`` at
SS: 563.5 ps; ``s_axil_*`` 592.0 ps).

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
and the gates counted with ``make b0-gates`` on the layout of e14d589:

======  ===============================================  =============  ============
change  spare cells used                                 setup, SS      hold, FF
======  ===============================================  =============  ============
a       8 gates (at most 20)                             +117.8 ps      +63.3 ps
b       8 gates (at most 10) and one flop                +431.2 ps      +46.4 ps
======  ===============================================  =============  ============

On the 1.2 GHz grade's layout the same ECO gives change (a) +19.1 ps setup
at SS and +93.7 ps hold at FF, and change (b) +274.2 ps and +42.7 ps, with
the reserve that the grade's synthesis and layout keep for B0
(specification, Speed grade at 1.2 GHz). Change (a)'s setup margin depends
on where the spares stand that the ECO takes and on the copy of the
request that it taps: on release 1.4's layouts it was +93.5 ps (1.06 GHz)
and +94.6 ps (1.2 GHz), on the 1.06 GHz layout of 28c2a60 +2.0 ps.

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

Stepping C0
-----------

Stepping C0 exists in both grades. It is wired by ``eco/c0.tcl`` on B0's
final database (``make c0-layout``), so it keeps both changes of B0, and it
makes ``DROP_COUNT``, ``ERROR_COUNT`` and ``BRESP_COUNT`` stop at 0xFFFF
until ``rst_n`` (Tench-ROP interface, Counters). ``FRAME_COUNT`` and every
other register behave as in B0, and no register moves or changes width.

Nothing changes at the ports: the pins, their layers and places, the port
budgets and the SDC files are those of A0 and B0, and the abstract is
checked pin by pin by ``make pin-map`` like the others. Inside, each of the
three counters has one more register (a spare flop that records that count
bits 15:1 are all ones) and 17 spare gates, all on the core clock, in the
corner of the core where the counters sit. The ECO reroutes about 120 nets
in each grade and adds, removes, moves and resizes no cell, so the clock
tree, the scan chains and their order stay as in A0 and B0.

The views of C0 go to ``build/handoff/C0/`` and ``build/fast/handoff/C0/``
with the same cell and file names. Software can tell C0 from B0 only by a
count that stays at 0xFFFF.

Derivative for a square slot
----------------------------

For a GPU that places its four backend slices in a 2x2 block, the block
comes as a derivative for a square slot with the row slot's area. It is the
1.06 GHz grade with C0's function on a floorplan of its own, built by
``make GRADE=square`` into ``build/square`` and signed off as
``tench_rop_square`` (specification, Derivative for a square slot). The
ports, registers, clocks, resets, port budgets and SDC files are those of
the 1.06 GHz grade, and the cell keeps the name ``tench_rop``. Only the
footprint differs, so a slot must take the views that were built for its
shape. The derivative's views are built in ``build/square/handoff/A0/``
with the file names of the table in Views.

Footprint
~~~~~~~~~

=======================  ===================================  ===================================
figure                   row slot                             square slot
=======================  ===================================  ===================================
slot                     1.6:1, 43,118 um2                    207.6 um a side, 43,118 um2
die                      262.656 x 164.160 um, 43,118 um2     205.2 x 205.2 um, 42,107 um2
core                     255.744 x 159.840 um                 200.88 x 200.88 um
core inset               3.456 um west and east, 2.16 um      2.16 um on every side
                         north and south
signal pins              634, on M4 west and east, M5 north   the same
                         and south
=======================  ===================================  ===================================

Pins
~~~~

The derivative has the same pins as the row slot, on the same edges and
layers and in the same order along each edge, with the same shapes and
the same 0.096 um pitch within each group but the scan chains'. Only the
positions along the edges change. The fragment pins start 4 um above the
map banks, which stand low on the west edge, the AXI4 pins rise by
41.04 um with the core's top edge, the AXI4-Lite group moves into the gap
west of the border memories, and the scan pins keep their places within
the gaps between the tile banks.
Positions are pin centres from the lower left corner of each outline.

=======  ===========================================  =====  ========================  ========================
edge     ports                                        layer  row slot (um)             square slot (um)
=======  ===========================================  =====  ========================  ========================
south    ``clk``, ``lite_phase``, ``rst_n``,          M5     x 7.692 to 7.980          x 7.692 to 7.980
         ``s_axil_aresetn``, in that order
south    ``scan_in[k]``, ``scan_out[k]``              M5     x 15.468 to 253.404       x 14.652 to 201.084
south    ``scan_en``, ``scan_mode``                   M5     x 170.508 and 171.372     x 164.124 and 164.508
west     ``frag_*``                                   M4     y 94.380 to 109.260       y 126.876 to 141.756
north    ``s_axil_*`` but ``s_axil_aresetn``          M5     x 54.252 to 64.332        x 23.484 to 33.564
east     ``m_axi_aw*``                                M4     y 97.548 to 102.732       y 138.588 to 143.772
east     ``m_axi_b*``                                 M4     y 102.828 to 103.116      y 143.868 to 144.156
east     ``m_axi_w*``                                 M4     y 113.868 to 141.708      y 154.908 to 182.748
=======  ===========================================  =====  ========================  ========================

In the square the scan pins stand here, each chain's pins again on
stretches of the south edge that no tile bank covers:

=====  ======================  =======================
chain  ``scan_in[k]``, x (um)  ``scan_out[k]``, x (um)
=====  ======================  =======================
0      14.652                  19.116
1      29.532                  61.692
2      62.268                  98.460
3      98.844                  127.164
4      138.252                 162.252
5      168.732                 173.580
6      181.356                 185.436
7      191.484                 201.084
=====  ======================  =======================

These positions are those that ``layout/square_pins.tcl`` gives. The pin
map of the derivative's abstract is ``layout/pin_map_square.tcl``, written
by ``scripts/write_pin_map.py --grade square`` from its final DEF, and
``make GRADE=square pin-map-square`` compares the hand-off abstract with it
pin by pin, as ``make pin-map`` does for the row slot.

Supply and current
~~~~~~~~~~~~~~~~~~

The supply pins are straps 1.6 um wide on M8 and M9 at the row slot's
pitch of 20 um, counted from the square's core corner. In the derivative's
layout they stand here:

======  =====  ==========  =====  =====================================
net     layer  direction   count  centres (um)
======  =====  ==========  =====  =====================================
VSS     M9     vertical    10     x = 6.16 + 20 k, y 2.151 to 203.049
VDD     M9     vertical    10     x = 16.16 + 20 k, y 2.151 to 203.049
VSS     M8     horizontal  10     y = 10.16 + 20 k, x 2.16 to 203.04
VDD     M8     horizontal  10     y = 20.16 + 20 k, x 2.16 to 203.04
======  =====  ==========  =====  =====================================

The block's share of the 3% from the bumps is 2.3% a rail in the square
slot too, and its locked limits hold it there. Current per slice at 0.70 V,
on the bench's workload:

=====================  ==================  ==================  ==================
figure                 1.06 GHz, row slot  1.2 GHz, row slot   square slot
=====================  ==================  ==================  ==================
power                  100.6 mW            114.6 mW            100.4 mW
current per slice      about 144 mA        about 164 mA        about 143 mA
static IR drop         2.09% VDD,          1.77% VDD,          1.16% VDD,
                       2.21% VSS           1.44% VSS           1.22% VSS
=====================  ==================  ==================  ==================

The square slot's logic and clock are those of the 1.06 GHz grade with
B0's and C0's few dozen gates, and its power is near the row slot's (its
clock network 6.79 mW against 6.79). The figures of the three columns are
from the record runs of 3d23816 (1.06 GHz) and 28c2a60 and, like the row
slot's, are estimates.
