Layout of the 1.2 GHz grade
===========================

The 1.2 GHz grade is the released block at 833 ps (``clk_lite`` 1,666 ps)
in the same footprint, with the W-port option and the B0 reserve of the
specification's section "Speed grade at 1.2 GHz". This record gives the
first trial's paths, each run's change and what it gained, the timing
correlation against sign-off, the power and IR figures and the pictures.
Every run below was made with ``make GRADE=fast`` on the commits named, and
timed by sign-off with ``--only slack,electrical,clocks,power,ir`` into a
folder of its own; own checks are ``make GRADE=fast a0-checks``,
``hold-report`` and ``b0-timing``. The layout that went on to the record
runs is F9 (commit 64b7102, whose final DEF has md5 5d25c829...).

Synthesis at 833 ps
-------------------

The grade's synthesis reads the same constraint text with
``CLK_PERIOD_PS=833`` and the grade's B0 reserve. It gave 64,704 standard
cells (15,180 registers, 520 of them the W slice's) against 61,969 for the
released grade, and its estimate met 833 ps with 2 ps to spare (FLOW-040),
where the released synthesis' estimate at 943 ps read 123 ps short on a
reset path that layout closes. SLVT was 2.8% of the netlist.

First trial (F1)
----------------

F1 is the released flow at 833 ps, unchanged but for the grade's netlist
and reserve (commit 5698412). At placement, with ideal clocks and no
repair, the worst end missed by 136.5 ps (TNS -5.1 ns). The worst 100
setup ends at SS, by unit and class (``write_worst_ends`` in
``layout/platform.tcl``; an internal end is a pin that a max-delay bound of
the B0 reserve ends at or starts from):

============================================  ======  =========  ======  =========
unit and class                                at placement       after global route
--------------------------------------------  -----------------  -----------------
..                                            ends    worst ps   ends    worst ps
============================================  ======  =========  ======  =========
``u_tile_store`` register to internal         2       -136.5     4       +10.4
``u_tile_store`` internal to register         53      -104.0     51      +14.1
``u_tile_store`` register to register         41      -85.0      29      +7.0
``u_compressor`` register to register         4       -37.2      3       +26.3
``u_upscaler`` register to register                              11      +20.8
``u_tile_store`` register to SRAM                                1       +23.9
``u_axi_writer`` port to register                                1       +30.1
============================================  ======  =========  ======  =========

The tile store holds almost all of them: the B0 reserve's three bounds
(write-waiting term, A0's own term into the accept buffer, the paths from
the accept) and the blend lanes' multiply (``result`` to ``biased``).
After the tree the repair took the worst to -124.8 ps and then to +13.9 ps;
global routing read +7.0 ps before its repair and +42.3 ps after it, hold at
FF +14.0 ps. Sign-off then read setup +63.7 ps at SS and hold +11.9 ps at FF
in func, every electrical check passing.

W-port option
~~~~~~~~~~~~~

The same trial without the option (the design file's define removed, in a
scratch copy) showed the path the option removes. ``m_axi_wready`` was the
only east input that reached an SRAM pin; ``m_axi_awready``,
``m_axi_bvalid`` and ``m_axi_bresp`` reach none. From the global-route
database with placement estimates, at SS::

    east_paths: m_axi_wready -> u_axi_writer.u_staging.u_staging.u_macro/ce_in slack 4.0 ps
      470.0  790.2 v input external delay
       19.5  816.1 v input8353/Y (BUFx6f_ASAP7_75t_SL)
       ...   eight gates, one of them a hold buffer (hold14696, 29.8 ps)
       15.4 1040.6 v u_axi_writer.u_staging.u_staging.u_macro/ce_in (fakeram7_64x256)
      -50.0 1044.6   library setup time

With the option the pin's worst path ends at the slice's ``m_axi_wlast``
register with +72.0 ps, and the global-route worst of the whole design
rose from +15.8 ps (without) to +42.3 ps (with). The bench passes 12 of 12
runs with the option and gives 1.0 quads a cycle and 1.0024 eviction lane
rate in the workload run, as without it.

What F1 left open
~~~~~~~~~~~~~~~~~

* IR drop: ``VSS`` 2.496% (17.5 mV) at the border column SRAM against the
  grade's 2.3%, ``VDD`` 2.35%, at 114.8 mW.
* Spares: three cells 25 to 31 um from the nearest spare of each type, a
  clock leaf buffer and two hold buffers that the tree and hold repair put
  in the mouth of the channel between the border column and the staging
  SRAM, where no cell stood when the spares were placed.
* Densest window with spares 0.820 at (23.4, 158.0), the top of the channel
  between the map banks, which 293 hold buffers a bank filled (195 in the
  released grade). The map banks' clock came after the trunk's delay
  buffers, which keep the ``clk`` leaves level with ``clk_lite``, so their
  50 ps hold against the AXI4-Lite registers needed about 4.6 buffers an
  input.
* Global routing 1 track over on one gcell edge at the west edge of tile
  bank 2, where the read data of banks 0 and 1 cross bank 2 on M6 to the
  eviction's readers east of it.
* B0 (``make GRADE=fast b0-timing``): change (a) +48.0 ps setup at SS,
  +96.0 ps hold at FF; change (b) +292.3 ps and +40.8 ps.

Runs
----

======  =====================================  ========  ========  ========  =======  ========  ======  ========
run     change                                 GR        overflow  setup SS  hold FF  IR drop   window  B0 (a)
======  =====================================  ========  ========  ========  =======  ========  ======  ========
F1      released flow at 833 ps                +42.3     1         +63.7     +11.9    2.50%     0.820   +48.0
F2      spares at SRAM pins, map clock early   +25.6     1
F3      F2, grid stacks kept off tile banks    +33.0     2         +55.8     +12.7    2.27%     0.801   -17.2
F4      F3, fourth design-in cluster           +21.0     1         +58.9     +9.4     2.30%     0.736   +108.7
F5      F4, released pin map at the floorplan  +14.0     1
F6      F5, scan pins kept on the map          see text  see text                                0.940   +46.6
F7      F6, design-in at the queue count                                                         0.950
F8      F7, spare rings four rows deep         +23.0     0                            2.31%     0.798   +84.3
F9      F8, M5 straps 0.216 um wide            +27.9     0                            1.77%     0.826   +94.6
======  =====================================  ========  ========  ========  =======  ========  ======  ========

GR is the setup slack at SS after global routing's repair, in ps, as the
layout's own session reads it; its worst ends are the B0 reserve's
internal pins, which sign-off does not time. Setup and hold are sign-off's
in func (ps), IR drop the worse rail, window the densest spare window and
B0 (a) the change's setup slack at SS from ``make GRADE=fast b0-timing``.
F2 was taken only to global routing.

F2. The spare placement now puts a cluster beside every SRAM pin that no
cluster reaches (``layout/place.tcl``, only in this grade, since it would
add one cluster to the released layout). The map banks' clock pins move to
the input net of their leaf buffer, about 20 ps earlier at SS
(``layout/clock_tree.tcl``); their writes had 158 ps of setup at SS to give.
Global routing's worst fell to +25.6 ps, on the reserve's write-waiting
ends.

F3. With about 15% more current, the border column's supply pins on M4
reach the M8 straps only through the M6 straps, because the released grid
takes the M5-to-M8 stacks off every macro to keep M6 free over the tile
banks. Keeping the stacks on every other macro took the drop from 2.50% to
2.27% (``VDD``) and 1.89% (``VSS``). The spares passed, and the densest
window fell to 0.801, now in the east channel. B0's change (a) missed by
17.2 ps: the fourth inverter of the read enables came from a cluster about
20 um off, fed by a BUFx2 copy of ``u_upscaler.req_en_q[3]`` at 168 ps of
slew, so B0 reached the accept buffer 446 ps after its clock. Global
routing left 2 tracks over in the east channel beside the staging SRAM,
whose kept stacks took M7 there.

F4. Change (a) needs four inverters and the three design-in clusters of
the released grade hold three, so the grade gets a fourth cluster in the
arbiter region. The staging SRAM loses its stacks again. B0's change (a)
came to +108.7 ps setup and +101.4 ps hold, the densest window to 0.736,
and every own check of A0 passed: insertion 285.0 ps (``clk``) and 273.1 ps
(``clk_lite``), skew 48.9 ps, SLVT 12.5% of 74,530 placed cells, 1,149 hold
buffers (289 on each map bank), grant slack 247.5 ps at SS. One track stays
over in global routing at the east edge of tile bank 2, as in F1 and F2.

F5. ``make pin-map`` compared F4's abstract with the released A0's and
failed on 629 of 634 signal pins: the pin placer sets each edge's group by
the netlist, and on the grade's own netlist it moved nearly every pin by one
track. The grade now places every signal pin from ``layout/pin_map.tcl``,
which ``scripts/write_pin_map.py`` writes from the released A0's final DEF.
F5 then failed on the 14 scan pins, which the placement stage moves to the
foot of each chain.

F6. The scan pins stay on the map and the chains run to them. The pin map
passed on all 636 pins (both grades, both revisions), and the copy with
``m_axi_wready`` moved by a track failed, as it must. Sign-off's slack
and electrical checks passed. Two own checks failed: a window with spares
at (7.5, 102.1) um was 0.940 full, where 67 hold buffers of the west inputs
packed the band of port registers round a grid cluster, and the input
queue's count registers had 16 spare gates in reach against the 20 that
``scripts/check_b0.py`` asks for change (a). B0 itself still met, +46.6 ps.

F7. Two design-in clusters at the input queue's count registers (the
matching pattern beside the upscaler's rate registers) put 32 spare gates
in reach of each and passed ``check_b0``; the window stayed at 0.950.

F8. The grade's rings of hard placement blockage round each spare cluster
are four rows deep instead of two, so that the hold buffers stop further
from a cluster. Every own check passed: densest window with spares 0.798
(east channel), insertion 285.9 ps (``clk``) and 280.4 ps (``clk_lite``),
skew 37.0 ps, SLVT 6.7% of 74,987 placed cells, every clock estimate
within 10 ps of extraction, B0 design-in with 32 gates in reach, and B0's
change (a) at +84.3 ps setup and +96.0 ps hold, change (b) at +326.9 ps and
+48.1 ps. Global routing ended with no edge over capacity before and after
its repair (the iterations passed 2 tracks on the way), and detailed
routing with 0 violations. Sign-off's IR check read 2.31% on ``VDD`` at
the border column and 1.92% on ``VSS``: the placement moved, the grid did
not, and F4's 2.30% had no room.

F9. The border column's ``VDD`` current reaches the nearest ``VDD`` strap
on M8 (at 140.16 and 160.16 um, where the ``VSS`` strap at 150.16 um
crosses the macro's middle) along some 10 um of M5 over the macro, so the
grade's M5 straps are 0.216 um wide, the kit's next width up from 0.12 um.
The drop fell to 1.77% on ``VDD`` and 1.44% on ``VSS``. Global routing had
no edge over capacity, detailed routing 0 violations, and B0's change (a)
+94.6 ps setup, change (b) +308.5 ps setup and +59.0 ps hold. The spare
windows pass the check's bar of 0.85, but the densest, again in the west
band of port registers and input hold buffers, is 0.826 against the 0.80
aim (``signoff/pending``). F9 is the layout of the record runs.

Timing correlation
------------------

``make GRADE=fast timing-correlation`` (``scripts/timing_correlation.tcl``
and ``.py``) takes sign-off's worst 50 setup ends at SS and worst 50 hold
ends at FF in func from its table of facts and times each end three ways
in the layout tool: on sign-off's SPEF with the committed constraints
(timer), on the layout's own extraction (extraction), and in the layout's
own session with both corners, the B0 reserve and the stages' additions
(session). Each difference of the session from sign-off over 5 ps is
given the step that moves it most. Before is F1 (sign-off folder of its
partial run); F4 was read on its partial run, and F9 on the A0 record
run of 64b7102.

=====  =====  =====================  =====================  =============================================
check  run    ends over 5 ps         largest                causes
=====  =====  =====================  =====================  =============================================
setup  F1     10 of 50               +40.4 ps               9 extraction (-5.1 to -7.5), 1 session (+46.4)
setup  F4     36 of 50               -12.3 ps               29 extraction (-5 to -12), 7 timer (-4 to -6)
setup  F9     24 of 50               +80.9 ps               21 extraction (-5 to -9.4), 2 session (+75, +81),
                                                            1 timer
hold   F1     0 of 50                +2.6 ps
hold   F4     10 of 50               +5.5 ps                session (+10.0), all at input ports
hold   F9     0 of 50                +2.3 ps
=====  =====  =====================  =====================  =============================================

Extraction. The layout tool's extractor reads the blend lanes' and the
upscaler's paths 5 to 12 ps slower at SS than the extraction that
sign-off makes with the open tool on the same rules; the via resistances
of the two are the same (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on
V6 and V7), and the extractor's coupling threshold and resistance limit
changed no figure in trial. The layout is pessimistic there, and its 42 ps
setup margin carries the difference; the extractor itself is not the
project's to change.

Session. In F1 one end (``u_upscaler.req_addr_q[6]``) read 46 ps better in
the layout's session, and in F9 two (``req_addr_q[6]`` and ``[23]``) 75
and 81 ps better, because the reserve cuts A0's path at the accept
buffer into two bounded halves; the bounds are tighter than the whole
path, as intended.

Clock arrivals at the ports (timer and session). Every setup end of the
timer class of F4 starts at ``m_axi_awready``, and every hold end of the
session class at a west or south input (``frag_*``, ``scan_in``). Their
budgets count from the clock arrival of the register nearest the mean
arrival at the port registers, which ``at_mean_arrival`` picks when the
constraints are read. The stages read them before the routed parasitics and
with both corners loaded (the correlation's one-corner views, too, read
them first until the findings on release 1.3), so their register is picked
on estimated arrivals and can arrive some ps later at FF than the one that
sign-off picks on its SPEF at FF alone. Every input's hold at FF then reads
that much better; each corner is still timed with its own arrivals. The
layout's 14 ps hold margin covered the 10 ps of F4 (sign-off +9.4 ps at
FF), but the session's reading is optimistic. On F9 no hold end of
sign-off's worst 50 is a port path, and every one agrees within 2.3 ps. The
record "Findings on release 1.3" gives the measurements on both released
layouts and the reports that now read the ports as sign-off does; the
stages are left as they are, because the change would move the released
layouts.

Power and IR
------------

Workload power by group (``scripts/power_groups.py`` on sign-off's power
run; F9 from its A0 record run), mW:

=============================  ============  ============
group                          1.2 (943 ps)  F9 (833 ps)
=============================  ============  ============
SRAMs, Liberty views           35.9          40.4
SRAMs, stated power            41.0          46.5
clock network                  6.56          7.83
registers                      13.14         15.64
combinational                  3.55          4.17
hold buffers                   0.13          0.19
total                          100.3         114.7
=============================  ============  ============

The SRAMs' stated power is scaled by 943/833 in the grade's limits, and
the rest rises by 17%, a little more than the clock, since the grade's
netlist has 2,700 more cells and twice the SLVT share. At 0.7 V the
block draws about 164 mA. The static drop peaks at the border column
SRAM, the smallest macro with 3.40 mW of stated power: its supply pins on
M4 reached the M8 straps only through the M6 straps, because the released
grid takes the M5-to-M8 stacks off every macro to keep M6 free over the
tile banks. F1 dropped 2.35% on ``VDD`` and 2.50% on ``VSS`` there. With
the stacks kept on the map banks and the border memories (F3, F4) the
border column dropped 2.30% on ``VDD`` and 1.91% on ``VSS``, and F8 2.31%
on ``VDD``: its ``VSS`` strap on M8 crosses the macro's middle, while the
``VDD`` straps pass 10 um above and below. With M5 straps 0.216 um wide
(F9) the drop is 1.77% on ``VDD`` (12.4 mV at 0.70 V) and 1.44% on
``VSS``, both at the border column.

Pictures
--------

F9's routed layout was ``layout_fast.png`` until the layouts were made
again for the port handshakes (``reset_ports.rst``). ``routing_use_1_3_fast.png`` (F9) and
``routing_use_1_2.png`` show the global route's use of each gcell edge
against the capacity that the router left on it (``make routing-use``):
horizontal layers on the left, vertical on the right, grey to red at 100%
and magenta above. In both, M6 over tile banks 1 and 2, where it is the
only horizontal layer, and the staging SRAM's east side run fullest, and
the read data of banks 0 and 1 crossing banks 1 and 2 on M6 show as
stripes across them. No gcell edge is over capacity in either, and no
gcell shows magenta. The pictures first drawn for this release counted a
net in every gcell that its guides covered, pin and via gcells included,
against the tracks less the layer adjustment, and so showed gcells over
100% that the router does not count (record "Findings on release 1.3").

Open
----

* The densest spare window is 0.826 against the 0.80 aim (F8 met it at
  0.798 but dropped 2.31%; F9's wider M5 straps moved the placement).
* Port budgets read optimistic hold in the layout's stages, whose
  constraints are read before the routed parasitics (above).
* The layout's extraction reads up to 12 ps of setup below sign-off's.

Record runs
-----------

``make signoff SIGNOFF_GRADES=fast SIGNOFF_FLAGS=--record THREADS=8`` ran
from a clean clone of 64b7102 with an empty build folder; B0's frozen list
for F9 (commit 84818fe, which changed only ``signoff/tench_rop_fast_b0.toml``)
was pulled into the clone before B0's sign-off began. It rebuilt F9 byte
for byte (final DEF md5 5d25c829...) and exited 0 in 83 min 9 s::

    SIGNOFF PASS tench_rop_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff of grade fast: a0-signoff a0-checks b0-signoff b0-checks passed

Slack from sign-off, in ps:

========  =========  ========  ========  =========  =========
revision  setup SS   setup TT  setup FF  hold FF    hold SS
========  =========  ========  ========  =========  =========
A0 func   +40.7      +126.9    +164.2    +12.8      +35.8
A0 shift  +644.0     +706.1    +740.5    +12.8      +37.9
B0 func   +40.8                +163.6    +12.8      +35.8
B0 shift  +644.0               +740.5    +12.8      +37.9
========  =========  ========  ========  =========  =========

Own checks of A0 all passed (``check_floorplan``, ``check-clock``,
``clock-correlation`` with 0 of 1,362 pins over 10 ps, ``check_scan``,
``check_xprop``, ``check_vt`` 7.3% SLVT, ``check_spares``, ``check_b0``
with 209.2 ps of grant slack), and so did B0's: ``make b0-equivalence``
EQUIVALENT, change (a) 8 gates and change (b) 8 gates and one flop,
41 layers through M1 equal in the XOR, the patched bench 12 of 12, the
scan, four-state, SLVT and spare checks. The ECO rewired 49 nets; sign-off
counted 54 rerouted. The placed netlist of A0 was proved equal to the RTL
with the W-port option set (EQUIVALENT, exit 0). The hand-off views of both
revisions passed the corner-order check (1,372 tables, 49,286 points each).
