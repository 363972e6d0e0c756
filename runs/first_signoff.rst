First sign-off pass
===================

The first whole sign-off run on a routed design (commit 67527b4, ``make
layout`` then ``signoff run signoff/tench_rop.toml``) gave 26 checks passed
and three failed. An earlier attempt at fe315a2 had stopped in the netlist
reader::

    ERROR: Cannot add cell `\clock_trunk_0' because a signal with the same
    name was already created

The clock tree stage named its trunk buffers and their output nets alike;
the nets were renamed (99a7e4f), and so were the clock gates' test-enable
nets (67527b4).

Our own checks found two more faults on that layout. The kept buffers of
the B0 design-in were gone after global placement (``RSZ-9919 Added 47 weak
tie cells for the loads of buffers that went``): placement now sets them
dont_touch (431ec48). ``m_axi_wlast`` was unknown after reset in the
four-state run of the routed netlist, because it had no reset (db78c3c).

The three failures of the run:

::

    FAIL  drc   rule/M6.W.2: 124 of 'Max. vertical width of M6 : 640nm'
                rule/M7.W.2: 111 of 'Max. horizontal width of M7 : 640nm'
    FAIL  electrical  slew/func/SS: 55 pins over; worst
                u_axi_writer.response_error$_SDFF_PP0_/SE 0.4165 ns (at most 0.32)
    ERROR record  runs/signoff.csv has no row for tench_rop

The width markers sat on the stacked vias from M6 to M9 and from M5 to M8.
Across a 1.6 um strap their landing pads on M7 and M6 were wider than 640
nm across the layer's direction. The stacks now keep two columns (M6 to M9)
and four rows (M5 to M8) of cuts; no pad is wider than 640 nm across its
layer in the new grid. The slew misses were all on the scan enable tree:
both modes hold ``scan_en`` constant, so the layout tool's timer skipped its
nets while sign-off judged them. The ECO stage lifts the case on
``scan_en`` to count and repair the slew (70 pins over before its round, 0
after), and then restores it for timing repair.

=========================  ============  ============
figure                     67527b4       8279c4d
=========================  ============  ============
setup, SS func             +42.2 ps      +46.3 ps
hold, FF func              +7.1 ps       +10.6 ps
static IR drop             1.07%         1.43%
power (workload)           101.1 mW      101.1 mW
DRC deck markers           235           0
slew misses                55            4
=========================  ============  ============

The recorded run at 8279c4d (``--record``, ``runs/signoff.csv``) failed only
on four clock-gate test-enable pins, 326 ps against 320 ps. The layout tool
read 318 ps there, under its limit, so the ECO round had left them. The ECO
now repairs with 10 ps of margin (6fccc68); on a trial of that stage the pin
came to 163 ps, but no sign-off run has read it yet. The IR drop rose with
the smaller via stacks and stays under half the limit.

Passed in that run: lock, design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
ir, lvs, corners, parasitics, slack, clocks, sdc, constrained, exceptions and
goals. LVS traced metal and vias only, since the kit has no LVS deck, and
the SRAMs were black boxes; power and IR drop rest on the macros' stated
powers and typical-only views, so they are estimates.
