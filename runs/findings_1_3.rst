Findings on release 1.3
=======================

Release 1.3 ships Tench-ROP in two speed grades from one set of layout
scripts: the 1.06 GHz grade (A0 final DEF md5 2eadb07b..., B0 da39f5ab...)
and the 1.2 GHz grade of run F9 (A0 5d25c829..., B0 ed769464...). Four
things in that release were found wrong or unclear after it was made. This
record gives the cause of each, what was changed and the figures before and
after. None of the changes moves a released layout.

Grade settings in one table
---------------------------

The 1.2 GHz grade's layout differences stood as branches on a
``fast_grade`` flag in six stage scripts. They now stand in
``layout/grades.tcl``, one table per grade with the same keys in the same
order, grouped by the stage that reads them, with the reasons for the
1.2 GHz values below the tables. The stages read a value with
``grade_setting`` and run the same commands with the same arguments as
before:

=====================  ===================  ===================================  =========================
key                    1.06 GHz             1.2 GHz                              stage
=====================  ===================  ===================================  =========================
released_pin_map       0                    1                                    floorplan, detail_place
m5_strap_width         0.12                 0.216                                power_grid
stacks_kept_on         none                 map banks, border memories           power_grid
spares_at_sram_pins    0                    1                                    place
arbiter_offsets        -6, 0, 6             -9, -3, 3, 9                         place
design_in_patterns     rate registers       rate registers, input queue count    place
spare_ring_rows        2                    4                                    place
map_clock_early        0                    1                                    clock_tree
=====================  ===================  ===================================  =========================

An unknown ``GRADE`` now stops the stage, where before it silently built
the 1.06 GHz layout.

To prove that nothing moved, both grades were built from scratch in a
clone of commit e226941 with an empty build folder (``make layout`` and
``make GRADE=fast layout``, synthesis included, side by side), then their
B0 ECOs (``make b0-layout``, ``make GRADE=fast b0-layout``). Every final
DEF is byte-identical to the released one:

================  ================================  =========
layout            final DEF md5                     released
================  ================================  =========
1.06 GHz A0       2eadb07bcd9cd6dc7abebef68d225bc8  same
1.2 GHz A0        5d25c829ff8c5eb37c41bd8f912583c4  same
1.06 GHz B0       da39f5aba95665d97746d1a5da180144  same
1.2 GHz B0        ed769464cddff90fe5a06fdbe76135b5  same
================  ================================  =========

The synthesized netlists, the final Verilog and the route guides of both
grades are identical too. The GDS files differ only in the date records of
the library and structure headers, and their records are otherwise equal.

Routing-use map
---------------

The routing-use picture of F9 showed gcells over 100% (magenta) at the east
edge, beside tile bank 1 and in the channel between the banks, while the
global route left no gcell edge over capacity. The map and the router were
counting different things:

* The map counted a net once in every gcell that its guides covered on a
  layer. The router counts a net on a gcell edge only where its wire
  crosses that edge. A guide also covers the gcell of every pin and via
  stack, on each layer that the stack passes, so M2 and M3 filled up at
  cell pins where no wire runs along them.
* The map took the capacity from the DEF's tracks less the layer
  adjustment. The router also takes out the tracks under macros (M2 to M4),
  the power grid's straps and rails, and rounds each edge down to whole
  tracks. At the staging SRAM's east side (x = 245.1 um, y = 115 to 147 um)
  it counts 17 to 21 M4 tracks on each edge with none reserved, where the
  DEF gives 12, or 9.6 after the adjustment.

The map now counts a net on an edge when one of its guides spans both
gcells in the layer's direction, and reads the router's own capacity from
the gcell grid that the global route keeps in its database
(``scripts/gcell_grid.tcl``). That grid holds each edge's tracks and its
usage, with the tracks that blockages and the adjustments take counted as
used. An edge is over capacity exactly when its usage is above its tracks,
and the map's capacity is the guides' use plus the tracks that the router
left free. The grid agrees with the router's log: on F9 the free tracks of
each layer, summed over the grid, come within 0.6% of the log's derated
resources less demand after the first route (M2 414,435 against 413,508),
the rest being the repair's incremental route.

Both pictures were drawn again from the released guides and databases
(read from the release build) with ``scripts/routing_use_map.py``. Gcells
over 100%, by layer and by panel:

==================================  =====  =====  ====  ====  ===  ===  ========  ========
map                                 M2     M3     M4    M5    M6   M7   M2+M4+M6  M3+M5+M7
==================================  =====  =====  ====  ====  ===  ===  ========  ========
1.2 GHz, per gcell, DEF tracks      9,378  6,694  415   154   30   5    459       345
1.2 GHz, per edge, DEF tracks       0      0      17    0     0    0    0         0
1.2 GHz, per edge, router (new)     0      0      0     0     0    0    0         0
1.06 GHz, per gcell, DEF tracks     8,520  6,987  404   261   81   6    448       645
1.06 GHz, per edge, DEF tracks      0      0      26    0     0    0    0         0
1.06 GHz, per edge, router (new)    0      0      0     0     0    0    0         0
==================================  =====  =====  ====  ====  ===  ===  ========  ========

Each run of the new map closes with the check of agreement, here for F9::

    edges over capacity: 0 by the guides, 0 by the router's usage

The redrawn pictures show where the router is short of room rather than
where pins sit. Over tile banks 1 and 2, M6 is the only horizontal layer
and its straps leave few tracks, so the banks' read data crossing them
shows red. The fullest vertical edges lie on M5 west of tile bank 0 and at
the staging SRAM's east side. The horizontal panel averages 25.8% in both
grades.

Port hold in the two-corner session
-----------------------------------

The port budgets of the constraints count from the clock arrival of one
register, the one nearest the mean arrival at the port registers.
``at_mean_arrival``, which the constraints take from sign-off, picks it
when the constraints are read, from the clock arrivals that the session has
at that moment, and with several corners it takes the register whose worse
corner is nearest. The layout stages read the constraints in
``read_modes_after_tree`` with both corners loaded and before the routed
parasitics are read. Their register is therefore picked on estimated
arrivals. Sign-off reads its SPEF first and picks at FF alone, so after
extraction the two registers can arrive some ps apart at FF, and every
input's hold moves by that much.

Clock arrival at FF (early, ps) of each reading's register, all on the
layout's own extraction of the released databases:

================================================  ==================================================  =========
reading                                           1.06 GHz register                                   arrival
================================================  ==================================================  =========
layout's session (two corners, SDC first)         ``u_upscaler.req_side_q[19]``                       152.97
one corner, SDC first                             ``u_upscaler.req_side_q[19]``                       152.97
two corners, parasitics first                     ``u_upscaler.u_window.column_second_data_q[58]``    150.45
one corner, parasitics first                      ``u_upscaler.u_window.left_q[14]``                  150.55
sign-off's register at FF                         ``u_input_queue.fifo[6][43]``                       149.66
================================================  ==================================================  =========

In the 1.06 GHz grade the order alone moves the register by 2.4 ps and the
number of corners does not. On F9 the session's register arrives at
158.16 ps, sign-off's at 159.04 ps, and the other readings lie within
3 ps either way. F4's database was not kept, so its 10 ps could not be
measured again. The north inputs, on ``clk_lite``, read the same in one
and two corners (within 1 ps), so no mixing of the divided clock's
corners was found. The layout tool does read them about 14 ps below
sign-off in every view (19.9 against 33.3 ps at the worst north end of the
1.06 GHz grade). That is on the safe side, and its cause was not found.

The record "Layout of the 1.2 GHz grade" (Timing correlation) said that the session takes the
slow corner's arrival for the fast one. That is not so. The session times
every corner with that corner's own arrival, but the register that the
budgets count from is picked earlier and differs from sign-off's.

Fix. Changing ``read_modes_after_tree`` (reading the constraints again
after extraction, or picking the register per corner) would change what
the repairs see and so move both released layouts. That stays for the
next layout change. The reports now read the ports as sign-off does:

* ``scripts/port_hold.tcl``, run by ``make hold-report``, extracts, reads
  the parasitics and only then the constraints, at FF alone, and gives the
  least hold of the paths from each edge's inputs with the reference
  registers.
* The timing correlation's one-corner views (timer on sign-off's SPEF, and
  own extraction) read the parasitics before the constraints as well. Its
  session view stays as the stages run it.

Hold at FF in func at the worst end of each edge (ps). Sign-off is a run of
``signoff run ... --only parasitics,slack`` on the rebuilt, byte-identical
layouts, into a folder of its own:

========  =====  ========  ============  =========
grade     edge   sign-off  port report   session
========  =====  ========  ============  =========
1.06 GHz  west   10.4      12.1          14.5
1.06 GHz  east   12.2      12.6          15.1
1.06 GHz  south  12.9      14.1          16.5
1.06 GHz  north  33.3      19.9          19.5
1.2 GHz   west   14.6      14.7          14.2
1.2 GHz   east   16.1      16.3          15.8
1.2 GHz   south  15.5      15.9          15.4
1.2 GHz   north  31.8      17.0          17.8
========  =====  ========  ============  =========

At the worst hold end of the 1.06 GHz grade (``frag_mask[1]`` to
``u_input_queue.port_entry[129]``, sign-off +10.4 ps) the correlation's
timer view now reads +10.6 ps (+12.2 before), its extraction view +12.5 ps
(+14.9 before) and the session +14.9 ps. The remaining 1.9 ps between
timer and extraction is the layout's extractor, as found in that record. ``make hold-report`` and ``make timing-correlation`` ran
for both grades on the rebuilt layouts.

Hold at SS, +35.8 ps
--------------------

Both grades report +35.8 ps of hold at SS in ``func``. The figure is right
in both, and the two are different ends. Each is one hop of a scan chain
into a flop's scan input, which is timed in ``func`` as well, because the
scan mux sits inside the flop and ``scan_en`` held low does not remove its
arc. From sign-off's slack items (``--only parasitics,slack`` on the rebuilt
layouts):

========  =====  ========  ===============================================================  =============================================================  ============
grade     mode   slack ps  start point                                                      end point                                                      group
========  =====  ========  ===============================================================  =============================================================  ============
1.06 GHz  func   +35.83    ``u_upscaler.u_window.has_up_q$_DFF_P_/QN``                      ``u_upscaler.u_window.down_before_q[15]$_DFF_P_/SI``           ``clk``
1.06 GHz  shift  +35.83    ``u_upscaler.u_window.has_up_q$_DFF_P_/QN``                      ``u_upscaler.u_window.down_before_q[15]$_DFF_P_/SI``           ``clk``
1.2 GHz   func   +35.75    ``spare_166_sdfhx1/QN`` (``clk``)                                ``u_axil_regs.window_data[8]$_DFFE_PP_/SI``                    ``clk_lite``
1.2 GHz   shift  +37.89    ``u_axi_writer.u_w_slice.m_axi_wdata[189]$_DFFE_PP_/QN``         ``u_axi_writer.u_w_slice.skid_data[170]$_DFFE_PP_/SI``         ``clk``
========  =====  ========  ===============================================================  =============================================================  ============

In the 1.06 GHz grade both flops hang on the same clock-gate copy
(``u_upscaler.u_front_gate.u_icg_copy45``). In the 1.2 GHz grade the end
crosses from ``clk`` to ``clk_lite``, a spare flop on a chain ahead of an
AXI4-Lite register. In ``shift`` the bypass gate gives both the same clock,
so that path is no longer the worst there, and the +37.9 ps of the record
is another end. The same runs read setup +47.6 and +40.7 ps at SS and hold
+10.4 and +12.8 ps at FF, as in the record runs.

What was run and what was not
-----------------------------

Run: both grades' layouts and B0 ECOs from scratch, ``make routing-use``,
``make hold-report`` and ``make timing-correlation`` for both grades, and
sign-off's ``parasitics`` and ``slack`` checks of both grades' A0 into
folders of their own. Not run: a whole sign-off, the own checks, and any
sign-off of B0, whose hold at SS is taken from the record. The stage fix
for the port budgets is not made, because it would move the released
layouts. ``scripts/hold_slack_histogram.tcl`` still reads its constraints
before extraction, so its port ends carry the same offset as the session.
The router's extra M4 capacity at the staging SRAM's east side is read as
the router gives it and was not looked into further.
