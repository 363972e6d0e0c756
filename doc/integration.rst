Tench-ROP integration notes
===========================

Tench-ROP is the render-target writer of one render-backend slice, and the
GPU places four copies of it, one per slice. Each copy is the same hardened
block, ``tench_rop``: one flat ASAP7 layout of 262.656 x 164.160 um with 12
SRAM macros inside, closed at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. The
function is in the Tench-ROP specification and the ports and registers in
the Tench-ROP interface.

A0 is not signed off yet. Its recorded sign-off run failed only on the slew
of four clock-gate test-enable pins, 6 ps over the limit, which the ECO stage
now repairs (README, results).

Figures name the run that made them. Three runs are used, all on the layout
of commit 8279c4d:

- the recorded sign-off run (README results table, ``runs/signoff.csv``);
- ``make check-clock`` on that layout (README results table);
- the hand-off views built by ``make handoff`` from that layout (called the
  hand-off run below).

Views
-----

``make handoff`` writes the views of A0 into ``build/handoff/A0/``. They are
built, not committed, and the target fails if any of them is missing or
empty. Each Liberty model is written in a tool session that loads its corner
alone, from a copy of the functional SDC without ``set_driving_cell``.

=======================  =====================================  =========
file                     contents                               size (A0)
=======================  =====================================  =========
``tench_rop.gds``        layout, cells and SRAMs merged         139.4 MB
``tench_rop.lef``        abstract: outline, pins, obstructions  105.6 kB
``tench_rop.v``          netlist without taps and fill          10.2 MB
``tench_rop_ss.lib``     timing model at SS, 0.63 V, 100 C      1.63 MB
``tench_rop_tt.lib``     timing model at TT, 0.70 V, 25 C       1.58 MB
``tench_rop_ff.lib``     timing model at FF, 0.77 V, 0 C        1.63 MB
``tench_rop_ss.spef``    parasitics for SS                      102.7 MB
``tench_rop_tt.spef``    parasitics for TT                      102.7 MB
``tench_rop_ff.spef``    parasitics for FF                      102.7 MB
``tench_rop_func.sdc``   functional mode constraints            4.2 kB
``tench_rop_shift.sdc``  scan shift constraints at 100 MHz      2.4 kB
=======================  =====================================  =========

The LEF has all 636 pins of the DEF. Each model has all 634 signal pins.
Each SPEF has every net that has a load: 76,787 of the 76,858 nets, the
other 71 being unused carry outputs with a single pin.

Outline and pins
----------------

The outline is 262.656 x 164.160 um (43,118 um2), wide side east to west. The
core is inset 3.456 um from the west and east edges and 2.16 um from the north
and south edges. Every signal pin sits on the outline as a 0.024 x 0.084 um
shape, at a pitch of 0.096 um within its group. Positions count from the
lower left corner of the outline, in R0.

=======  ===========================================  ==========  =====  ========================
edge     ports                                        in / out    layer  position (um)
=======  ===========================================  ==========  =====  ========================
south    ``clk``, ``lite_phase``, ``rst_n``,          4 / 0       M5     x 7.692 to 7.980
         ``s_axil_aresetn``, in that order
south    ``scan_en``, ``scan_mode``, ``scan_in``,     10 / 8      M5     x 169.356 to 170.988
         ``scan_out``
west     ``frag_*``                                   155 / 1     M4     y 94.284 to 109.164
north    ``s_axil_*`` but ``s_axil_aresetn``          65 / 41     M5     x 55.020 to 65.100
east     ``m_axi_aw*``                                1 / 54      M4     y 61.644 to 66.828
east     ``m_axi_b*``                                 3 / 1       M4     y 66.924 to 67.212
east     ``m_axi_w*``                                 1 / 290     M4     y 114.348 to 142.188
=======  ===========================================  ==========  =====  ========================

The fragment stream faces the ROP crossbar on the west and the AXI4 write
master faces the L2 fabric on the east. The views were made and checked in
R0 only.

Routing layers and keep-outs
----------------------------

Inside the block, signals use M2 to M7 and the supply straps M8 and M9. The
abstract obstructs every layer from M1 to M9, and the threshold implants,
over the whole outline. The parent therefore routes no wire across the block
and reaches its pins at the edges, on M4 at the west and east and on M5 at
the north and south. Inside the block no SRAM lies within 30 um of the clock
entry. The halo that a parent needs around the block has not been measured,
because no parent layout has used the abstract yet.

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

The four copies have the same tree. The chip's tree brings ``clk`` to the
four ``clk`` pins with its own skew, and it must clock the chip's registers
that talk to a slice at about that slice's insertion, because the port
budgets below count from the clock's arrival at the block's port registers.
For the AXI4-Lite master that is the ``clk_lite`` insertion.

======================================  ========  ==========================================
figure                                  value     run
======================================  ========  ==========================================
``clk`` insertion, SS                   255.0 ps  ``make check-clock`` (limit 350 ps)
``clk_lite`` insertion, SS              303.5 ps  ``make check-clock`` (limit 420 ps)
skew over both clocks, SS               77.0 ps   ``make check-clock`` (limit 80 ps)
spread of the port registers' clock     54.4 ps   recorded sign-off run
model's clock tree path, latest         296.0 ps  hand-off run, SS; 217.9 at TT, 175.9 at FF
model's clock tree path, earliest       19.9 ps   hand-off run, SS; the divider's clock pin
======================================  ========  ==========================================

The insertion figures are the tree's own delay, midway between the early and
late arrivals, from the ``clk`` pin. The divider's clock pin is tapped from
the trunk ahead of balancing, so the model's earliest clock tree path is that
pin and not a register. A parent tree that balances on the model's minimum
will be misled by it. With the hand-off run's SS parasitics, the earliest
register clock pin is reached at about 197 ps.

Port budgets
------------

The block keeps the rest of each period for its own logic. An input delay is
the time that the parent may use before the pin, and an output delay the time
that it may use after the pin, both counted from the clock edge at the
block's port registers. The block was signed off with a ``BUFx2`` driving
every input and with the loads below. The budgets are those of the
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

In scan shift every port has 3 ns each way at 10 ns. In the recorded sign-off
run the worst setup slack at SS was +46.3 ps and the worst hold slack at FF
+10.6 ps in ``func``, port paths included.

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
VSS     M8     horizontal  8            y = 6.16 + 20 k, x 3.456 to 259.200
VDD     M8     horizontal  8            y = 16.16 + 20 k, x 3.456 to 259.200
======  =====  ==========  ===========  =====================================

The abstract obstructs M8 and M9 over the whole outline, so the chip's grid
can join the block only at these straps. The chip's M9 straps should
continue the block's at the same pitch and offset, with the bumps over a
slice landing on them.

Static IR drop is limited to 3% on each rail from the bumps to the cells,
and the drops of the chip's grid and of the block add. Fed from its
own M8 and M9 straps, the block dropped 1.43% (10.0 mV at 0.70 V) in the
recorded sign-off run. We take 1.5% of the 3% for the block, which leaves
1.5% for the chip's grid, bumps and package down to the block's straps. The
block drew 101.1 mW on the bench's workload in the same run, about 144 mA
per slice at 0.70 V. Both figures rest on the SRAMs' stated powers (4 mW for
each 256x128 and 64x256 macro, 3 mW for the others), so they are estimates.

Timing models
-------------

The models describe ``func`` mode only. They take the SDC's 5% derates into
the setup and hold checks of the inputs. The clock-to-output arcs and the
clock tree paths came out the same with and without those derates in the
hand-off run at TT, so the parent applies its own derates to them. The 30 ps
setup uncertainty enters only the model's minimum period (904.5 ps at SS).

Clock-to-output in the hand-off run, the latest in each group, at the
port's load (3 fF, or 10 fF on ``m_axi_*``) and zero clock slew:

=================  ========  ========  ========
outputs            SS        TT        FF
=================  ========  ========  ========
``frag_*``         509.8 ps  366.3 ps  287.1 ps
``m_axi_aw*``      520.6 ps  377.9 ps  300.2 ps
``m_axi_w*``       458.0 ps  326.0 ps  253.7 ps
``s_axil_*``       568.5 ps  395.7 ps  301.7 ps
=================  ========  ========  ========

These figures count from the ``clk`` pin and so include the block's clock
tree. For the same reason the inputs' hold checks at FF are large: up to
125.8 ps on ``frag_*``, 121.3 ps on ``m_axi_wready`` and 155.2 ps on
``s_axil_*`` (largest table entries, hand-off run). A parent whose launching
registers are clocked at about the block's insertion meets them.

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

Stepping B0 is a metal-only respin of the A0 database, built from spare
cells already placed in A0. It changes two things, each awaiting
approval (specification, section B0 respin):

===  =====================================================  ==============================
     change in B0                                           awaits
===  =====================================================  ==============================
a    fragment writes win over eviction reads at a bank      the shader team's performance
     once the input queue holds six or more quads           approval
b    ``STATUS[6]`` (``SEAM_FLAG``) is set, sticky, when      the customer's approval
     the eviction handles a seam between full and quarter
     rate; it reads 0 in A0
===  =====================================================  ==============================

No instance is added, moved or resized, so the outline, the pins and the
supply straps stay as they are, and the two GDS files must be equal on every
layer through M1. That XOR has not been measured yet.

Both revisions' views are delivered side by side, A0's in
``build/handoff/A0/`` and B0's in ``build/handoff/B0/``, with the same cell
name and the same file names. The chip selects a revision by the folder from
which it reads the views, and all four slices take the same one. Software
cannot tell the revisions apart from the registers, because ``STATUS[6]``
also reads 0 in B0 until a seam between full and quarter rate has been
evicted. B0's views are built by the same make rule from B0's database,
and have not been built or checked yet.
