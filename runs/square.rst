Derivative for the square slot
==============================

The derivative is the 1.06 GHz grade with C0's function, laid out anew in a
square slot with the row slot's area (specification, Derivative for a
square slot). It builds with ``make GRADE=square`` into ``build/square``
from the copy of the sources that B0's and C0's patches make, and signs off
as ``tench_rop_square``. Every run below used the released grades' scripts
unchanged in effect: after commit 89e46e5 a rebuild of all six released
layouts gave the release 1.4 DEFs byte for byte (1.06 GHz A0 2eadb07b...,
B0 da39f5ab..., C0 56710b47...; 1.2 GHz A0 5d25c829..., B0 ed769464..., C0
95a6f0d0...).

Outline
-------

The first synthesis of the patched sources at 943 ps (commit 80d1e20, no
B0 reserve in its constraints) gave 61,945 standard cells, 14,668 of them
flops, with 9,237.6 um2 of cells and 11,748.6 um2 in 12 macros. The
released grade's synthesis has 61,969 cells and 9,352.0 um2; the derivative
is smaller because B0's change is ordinary logic here and the grant keeps
no reserve.

==========================================  ======================
step                                        figure
==========================================  ======================
cells and macros                            20,986.2 um2
core at 52%                                 40,358.1 um2, 200.89 um a side
height, a multiple of 2.16 um               93 x 2.16 = 200.88 um
width, on 0.054 um sites                    3,720 sites = 200.88 um
core                                        200.88 x 200.88 um, 52.01%
die, 2.16 um margin on every side           205.2 x 205.2 um, 42,107 um2
==========================================  ======================

The released grade's margin of 3.456 um at the west and east edges would
make the die 207.792 um wide, over the slot's 207.6 um, so the square has
2.16 um on every side. ``make GRADE=square check-floorplan`` holds these
figures, and ``make GRADE=square check-floorplan-faults`` sees the check
fail on a 206.6 x 208.6 um die (``FAIL die height 208.600 um, over the
slot's side of 207.6 um``) and on two swapped fragment pins (``FAIL west
pin 1 from the south is frag_cmd[1], the released order has frag_cmd[0]``).

Floorplan trials
----------------

Both arrangements share every procedure of ``layout/floorplan.tcl`` and
differ in the setting ``map_banks`` alone. The tile banks stand on the
south edge as released, the border memories and the staging SRAM along the
north edge as released, and the map banks stand one above the other
against the west edge with their pins to the east:

* ``north_west``, the plan's first floorplan: the stack fills the
  northwest corner and the fragment pins keep their released heights
  below it;
* ``west_low``: the stack starts 34.56 um above the core's bottom edge,
  beside tile bank 0, and the fragment pins start 4 um above it.

The second arrangement came from the first placement (commit 80d1e20),
whose worst ends were all on the lookup: the map read into
``u_lookup.skid_valid`` (-89.1 ps) and the lookup registers' grant into the
tile store (-61.9 ps). The lookup registers that drive the grant are held in
the arbiter region between the tile bank pairs, about 217 um (Manhattan)
from the northwest stack's pins against about 190 um in the row slot.
Moving the stack down beside the tile banks cuts that to about 120 um.

Placed timing at SS (ideal clocks, no timing repair) and global routing,
with the scripts of the kept layout (commit 89e46e5; the other arrangement
was built with only ``map_banks`` changed):

=====================  ==========  ============  =============  ======================  =============
arrangement            WNS (ps)    TNS (ps)      failing ends   global route, repaired  overflow
=====================  ==========  ============  =============  ======================  =============
``north_west``         -138.8      -1,030.7      24             +44.9 ps setup          0 (17,983)
``west_low`` (kept)    -41.3       -334.3        20             +48.0 ps setup          0 (17,946)
=====================  ==========  ============  =============  ======================  =============

Failing ends are those below zero among the worst 100 that the placement
stage lists. The overflow column gives the router's tracks over capacity after repair,
with the first route's in brackets; neither arrangement had an edge short
of tracks, and the routing-use maps (``make routing-use``'s picture, drawn
on the placed DEF) find no edge over capacity in either. ``west_low`` is
kept: it places about 100 ps better and routes as cleanly.

The worst ends by unit and class (``5_worst_ends.txt`` of each)::

    north_west                            ends  worst_ps   mean_ps
    u_compressor register-register          14     -16.6      12.3
    u_lookup register-register               2    -129.3     -99.9
    u_lookup sram-register                   2    -138.8    -109.5
    u_tile_store register-register          72    -138.6      13.9
    u_upscaler register-register            10      32.6      51.4

    west_low                              ends  worst_ps   mean_ps
    u_axi_writer port-register              22       1.0       7.9
    u_compressor register-register           7     -17.0      10.3
    u_lookup register-register               2     -22.5      -9.7
    u_lookup sram-register                   2     -18.9      -1.2
    u_tile_store register-register          61     -29.2       8.5
    u_upscaler register-register             6     -41.3     -15.3

The placement is sensitive to small changes, which the record shows too.
With the two map banks abutted (before the 2.16 um gap that the M4
spacing rule needed, see below) and before the spare changes, the same two
arrangements placed at -66.2 / -231.6 ps (``north_west``) and -94.4 /
-945.8 ps (``west_low``), with overflow 0 after repair in both, and the
northwest stack was briefly kept on that reading. With the gap in, the
northwest stack placed at -155.3 ps and the low stack at -40.7 ps, and the
order has held since. In every reading the lookup's two paths decide the
northwest stack's figure, while the low stack's worst ends are ordinary
register paths inside the units.

.. image:: square_placed_north_west.png
.. image:: square_placed_west_low.png

Global-route use by gcell edge, ``north_west`` then ``west_low``: the hot
spots are M6 over the tile banks (the only horizontal layer there) and the
vertical layers in the staging SRAM's east channel, as in the row slot.

.. image:: square_routing_use_north_west.png
.. image:: square_routing_use_west_low.png

Band-crossing paths at placement
--------------------------------

``scripts/band_paths.tcl`` times the path classes that cross the middle
band, on each placed database with its own stage constraints (the released
grade's include B0's reserve). Worst setup at SS in ps, ideal clocks:

=======================================  ===========  ==============  ==============
class                                    release 1.4  ``north_west``  ``west_low``
=======================================  ===========  ==============  ==============
tile bank read                           +347.7       +324.2          +262.3
eviction, tile store to upscaler         +141.3       +111.7          +142.5
upscaler to tile store                   -15.9        +65.7           +65.9
border memory read                       +616.1       +592.8          +595.4
write-back into the border memories      +124.7       +97.5           +99.9
map read into the lookup                 +53.3        -138.8          -18.9
grant, lookup to tile bank pins          +113.0       +131.4          +62.2
lookup to tile store registers           +10.1        -138.6          -25.4
=======================================  ===========  ==============  ==============

The seam path loses 20.7 ps on the border read and 24.8 ps on the
write-back in the kept floorplan, within the 20 to 30 ps that its 43 um of
extra wire was expected to cost, and the eviction read loses nothing, so no
path was pipelined or moved for the band. Both lookup classes stay negative
at placement and meet after the clock tree's repair (global route +48.0 ps
at SS).

Layout runs
-----------

Each run rebuilt the derivative from its floorplan (about 3 min on 8
threads). Figures are the layout's own, on its extraction, after the ECO
stage.

=====  ========  =============================================================  ==========  ==========  ============================
run    commit    change                                                         setup SS    hold FF     result
=====  ========  =============================================================  ==========  ==========  ============================
1      (none)    first full layout, northwest stack abutted                     +53.5       +14.1       2 router violations
2      (none)    2.16 um between the stacked map banks                          +51.2       +14.1       0 violations; spares fail
3      (none)    spare clusters in macro gaps                                   +49.7       +12.3       spares fail, window 0.920
4      (none)    clusters 9 um in from the edges, rings four rows deep          +32.9       +14.1       spares pass, window 0.791
5      89e46e5   map banks low on the west edge                                 +55.1       +14.2       kept
=====  ========  =============================================================  ==========  ==========  ============================

* Run 1. The two map banks stood abutted, and their M4 supply stripes
  along the shared edge broke the M4 spacing rule twice (``Metal Spacing``
  between ``VDD`` and ``VSS`` at y = 161.04 um). The banks now keep two
  halos (2.16 um) apart.
* Run 2. The last hold repair put three buffers at the foot of the tile
  banks' arbiter gap, 28.5 um from the nearest spare flop and out of reach
  of every other spare type, since without B0's design-in clusters no
  point of the spare grid falls in that 12 um gap. The west port band also
  filled a window holding a spare cluster to 0.918.
* Run 3. Gaps that no grid point falls in get a cluster on each grid row.
  The three clusters inside the arbiter region were moved out by
  legalization, which keeps cells that are not of the region's group out
  of it, so they now join the group. The port band's window stayed at
  0.920: the grid's first column stood 6.3 um from the west edge, inside
  the band of port registers, input buffers and their hold buffers.
* Run 4. The grid's outer clusters stand at least 9 um in from the core's
  edges and the rings round the clusters are four rows deep, as in the
  1.2 GHz grade: every cell within 14.2 um of each spare type, densest
  window 0.791. The ECO round, which took hold at FF from 7.7 to 14.1 ps,
  left the worst setup at 32.9 ps on ``m_axi_awready`` into the AXI4
  writer's page count (47.7 ps before the round); which of the round's
  cells cost it was not traced, since run 5 replaced the layout.
* Run 5. The low stack, after the trials above.

Kept layout
-----------

Run 5 (commit 89e46e5), own checks on the routed database:

==========================  ================================================
check                       result
==========================  ================================================
floorplan                   PASS; 52.01%, core and die 200.880 and 205.200 um square
clock (``check-clock``)     ``clk`` 272.8 ps, ``clk_lite`` 296.2 ps, skew 44.6 ps
SLVT (``check-vt``)         5.5% of 71,416 placed cells
spares (``check-spares``)   2.12% of cell area; farthest 14.7 um (OAI21); densest window 0.750
router                      0 violations after detailed routing and after the ECO
global route                0 tracks over capacity after repair
equivalence                 placed netlist EQUIVALENT to the patched RTL
==========================  ================================================

The clock tree's insertion is 14.7 ps above the row slot's 258.1 ps and its
skew 1.6 ps above; the farthest register is about 404 um from the entry
against about 415 um in the row slot, but the square's longer trunk to the
northeast quadrant sets the latest leaf (``u_compressor.cb_delta[186]``).

Sign-off
--------

``make GRADE=square a0-signoff THREADS=8`` on the kept layout (commit
89e46e5, in the working build folder), with CI's lanes running beside it
for part of the time: 28 checks passed and ``record`` failed, because
``runs/signoff.csv`` had no row for ``tench_rop_square`` yet (``SIGNOFF
FAIL``, exit 2, 68 min). The ``equiv`` check proved the routed netlist
against the patched RTL, ``mutants`` passed on the patched RTL, and the
bench ran the design file's twelve runs and both extra runs (the
clock-gate checks and the counter test's long form). The first three lines
of the ``slack`` and ``ir`` items::

    setup/func/SS   0.065323 ns, m_axi_wready to u_axi_writer.u_staging.m_axi_wdata[34]$_DFFE_PP_/D
    hold/func/FF    0.012006 ns, frag_color[82] to u_input_queue.port_entry[82]$_DFF_P_/D
    hold/shift/FF   0.008473 ns, u_input_queue.fifo[2][22]$_DFFE_PP_/QN to u_axil_regs.window_low[23]$_DFFE_PP_/SI
    drop/VDD        1.2387 % (at most 2.3), 8.67 mV at clkbuf_leaf_8_clock_trunk_net_1 (102.438, 168.75)
    drop/VSS        1.2283 % (at most 2.3), 8.6 mV at u_upscaler.u_border.u_column.u_macro (137.42, 191.856)

=========================  ============  ============  ============
slack at SS / TT / FF      func setup    func hold     shift hold
=========================  ============  ============  ============
SS                         +65.3 ps      +30.7 ps      +33.7 ps
TT                         +158.0 ps     +21.1 ps      +21.1 ps
FF                         +210.3 ps     +12.0 ps      +8.5 ps
=========================  ============  ============  ============

Shift setup at SS is +790.7 ps. The worst shift hold at FF is a scan hop
from the input queue into an AXI4-Lite register, 8.5 ps; the released
grade's worst was +10.7 ps.

The static drop is 1.24% on ``VDD`` and 1.23% on ``VSS`` against the
derivative's 2.3% (the released grade's 2.21% on ``VSS`` in the row slot).
The grid is the 1.2 GHz grade's (M5 straps 0.216 um, stacks kept on the
map banks and the border memories); in the square no point of the core is
more than about 100 um from two edges' straps, and the worst ``VSS`` point
is again the border column, the smallest macro, with its pins on M4.

Workload power by group (``scripts/power_groups.py`` on the run's power
report, which the script checks adds up), beside release 1.4's 1.06 GHz A0
(identical to release 1.2's, ``closure_1_3.rst``), mW:

=============================  ============  ==========
group                          row slot      square
=============================  ============  ==========
SRAMs, Liberty views           35.9          35.9
SRAMs, stated power            41.0          41.0
clock network                  6.56          7.10
registers                      13.14         13.15
combinational                  3.55          3.57
hold buffers                   0.13          0.14
outside the SRAMs              23.37         23.96
total                          100.3         100.9
=============================  ============  ==========

The clock network draws 0.54 mW more, with 749 tree cells and a longer
trunk to the northeast quadrant. The released grade's power outside the
SRAMs (23.37 mW) misses release 1.2's aim of 23.3 mW and stays open in
``signoff/pending``; the derivative's 23.96 mW misses it by more, and the
derivative's limits set no power bar.

Record run. From a clean clone of a8de43f with an empty build folder,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_GRADES=square THREADS=14``
rebuilt the derivative (final DEF md5 e093531d..., the same as the working
build's), gave ``SIGNOFF PASS tench_rop_square: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` with the figures above,
ran every own check (``signoff of grade square: a0-signoff a0-checks
passed``), wrote the hand-off views and checked its pin map, and exited 0
after 51 min 36 s. Its figures are the row of ``tench_rop_square`` in
``signoff.csv``.

The record run's mutants on the patched RTL: 28 of 30 caught (93.3%, bar
85%) and 19 of 20 control mutants (95%, bar 70%), one more proved
equivalent. The survivors are mutants 12 (a constant bit of the AXI4
writer's page count compare), 22 (a clock gate's test enable inverted,
which the scan shift check catches) and 102 (the upscaler's output index
condition stuck at 1), the same three as in the released grades, for which
the specification (Mutants that survive) argues that no port sequence can
tell them from the design; the derivative's bench has no better test for
them. Coverage: 99.4% of lines and 98.9% of branches.

Other own checks on the kept layout: ``check-scan`` (eight chains of 1,856
and 1,857 flops, every bit compared), ``check-xprop`` (no unknown at any
output after reset), ``square-netlist-bench`` (B0's two tests and the
counter test's long form on the final netlist: 1,023,652 cycles, 66,049
error responses counted, PASS), the hand-off views with the corner-order
check (1,372 tables, 49,802 entries) and ``pin-map-square`` (634 pins
equal, the moved pin fails).

Timing correlation
------------------

``make GRADE=square timing-correlation`` times sign-off's worst 50 setup
ends at SS and 50 hold ends at FF in three views: the layout tool's timer
on sign-off's SPEF (timer), on the layout's own extraction (extraction)
and in the layout's session as the ECO stage reads it (session), after
the script was made to read the derivative's session in its ECO stage's
order (parasitics before the constraints). Hold: 0 of 50 ends differ by
more than 5 ps, the largest by 3.6 ps. Setup: 40 of 50 differ by more than
5 ps, the largest by 12.4 ps. Columns give sign-off's slack and the change
that each step adds (ps):

============================================  =====  =============  ============  =============  ============  ==========
ends                                          count  sign-off       timer         extraction     session       cause
============================================  =====  =============  ============  =============  ============  ==========
W data registers from ``m_axi_wready``        21     +65.3 to 71.6  -8.6 to -9.3  -0.9 to +0.2   -0.8 to -0.9  timer
staging registers from ``m_axi_wready``       2      +73.0, +75.4   -10.9, -9.3   +3.0, +2.9     -0.9, -0.8    timer
staging SRAM ``ce_in`` from ``m_axi_wready``  1      +66.1          -1.4          +7.6           -0.8          extraction
registers in the lanes, queue, compressor     16     +69.1 to 80.2  0 to -3.9     -5.2 to -12.4  0             extraction
============================================  =====  =============  ============  =============  ============  ==========

Causes, from paths timed in both views:

* Timer, the W data ends. On sign-off's own SPEF the layout tool's timer
  gives the last stage before ``m_axi_wdata[34]``, an ``AO32x1_ASAP7_75t_L``
  driving 1.06 fF, 48.5 ps against sign-off's 40.7 ps, with the same input
  slew (73 ps) and load. The cell has several conditional arcs from each of
  its inputs, and ``report_dcalc`` lists delays from 31.9 to 45.1 ps for
  the two inputs on that net, so the two timers take a different arc or
  combine them differently. The remaining 1.4 ps is the port budget's
  reference register: sign-off counts from ``u_tile_store.b1_rest[55]``
  (late arrival 281.2 ps), the layout tool on the same SPEF from
  ``u_upscaler.out_pixels_q[364]`` (282.7 ps).
* Extraction, the register ends. On ``u_tile_store.g_lane[1].u_lane.biased[47]``
  every net of the 16-stage path carries more capacitance in the layout's
  own extraction than in sign-off's SPEF (11.84 against 11.33 fF on the
  launching flop's output, 3.30 against 3.18 fF on the next), which adds
  11.5 ps of arrival, while the clock arrives 1 ps earlier. Over the 44,649
  signal nets that both SPEFs name alike, the layout's own extraction has
  7.1% more wire capacitance (median +10.5%), and over 716 clock nets 10.4%
  more. This is the cause of the layout's extraction reading setup 5 to
  12 ps below sign-off in the released grades too (the finding of release
  1.4): it is safe, and the stages' 42 ps margin covers it.

The session view is within 0.9 ps of the extraction view, as the
derivative's ECO stage reads its constraints after the parasitics; the
released grades' session still picks the port budgets' reference register
before extraction, which moving would move their layouts.
