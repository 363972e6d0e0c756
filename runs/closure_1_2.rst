Layout of release 1.2
=====================

Release 1.1 (be95320) signed off both revisions with 3,882 hold buffers in
74,858 placed cells, 425 and 394 of them on the two map banks' inputs. This
record tells how the hold repair was brought onto clock arrivals that match
the routed tree, what that and the other changes freed in cells, area and
power, and what each run gained. The RTL and the synthesized netlist are
those of release 1.1, and the die stays at 262.656 x 164.160 um. The layout
that closes is that of commit 7400bf6 (run I below); its sign-off figures
are in ``release.rst``.

Unless a line says otherwise, a run's figures come from its own layout:
hold buffers from ``make hold-report``, the densest spare window from
``scripts/check_spares.py``, insertion and skew from ``make check-clock``,
and slack from the layout timed one corner at a time with the committed SDC
on the kit's extraction (called "own timing" below). Power comes from
sign-off's power check (``signoff run ... --only power``) on that layout,
split by ``scripts/power_groups.py``.

Clock estimates against extraction
----------------------------------

``make clock-correlation`` (``scripts/clock_correlation.tcl``) takes the
clock arrivals at FF in ``func`` that the clock stage and the global-route
stage write right before their hold repair (``write_clock_arrivals`` in
``layout/platform.tcl``), and sets them against the final routed design,
extracted with the kit's rules and timed at FF alone. It compares each
SRAM's clock pin (late arrival), the clock pins of every register that
launches into that SRAM (early arrival), and the launch and capture clock
pins of the 20 worst hold endpoints off the SRAMs, and fails if any
estimate of the last repair stage is more than 10 ps off.

On release 1.1 the stages' estimates were made again from its databases
with its own settings. The check failed there, with 1,244 of 1,378 pins
over 10 ps. Every estimate was late, by 35 to 46 ps from the placement and
18 to 27 ps from the global routes. The map banks' launching registers
were on average only 22 ps late from the placement, against 44 ps for the
banks' clock pins, so the repair saw some 22 ps of skew that the routed
tree does not have. Worst difference per SRAM, estimate minus extraction,
in ps; for the launching registers the worst of all of them:

==============  =======  ==================  ==================  ==================  ==================
SRAM            pins     1.1 placement       1.1 global route    1.2 placement       1.2 global route
==============  =======  ==================  ==================  ==================  ==================
staging         clock    +43.5               +22.0               +1.9                +2.4
staging         263 reg  +39.0               +20.8               +3.3                +4.3
map bank 0      clock    +44.0               +21.7               +2.2                +2.6
map bank 0      73 reg   +36.4               +18.2               +2.8                +3.0
map bank 1      clock    +43.9               +22.6               +2.3                +3.2
map bank 1      73 reg   +38.4               +18.9               +2.8                +3.0
tile bank 0     clock    +45.1               +23.3               +1.6                +2.3
tile bank 0     138 reg  +39.7               +23.5               +3.5                +4.0
tile bank 1     clock    +44.8               +23.3               +2.1                +1.9
tile bank 1     138 reg  +39.7               +22.6               +2.5                +3.1
tile bank 2     clock    +42.7               +21.0               +1.5                +0.8
tile bank 2     138 reg  +39.6               +23.1               +2.1                +3.2
tile bank 3     clock    +42.9               +21.0               +1.0                +2.0
tile bank 3     138 reg  +40.2               +23.9               +1.9                +3.7
border row 0    clock    +40.4               +20.5               +1.8                +1.1
border row 0    74 reg   +37.3               +19.6               +1.6                +3.1
border row 1    clock    +40.5               +20.8               +1.7                +0.9
border row 1    74 reg   +37.2               +19.8               +1.6                +3.4
border row 2    clock    +44.9               +22.4               +1.8                +0.6
border row 2    74 reg   +37.2               +19.6               +1.6                +3.1
border row 3    clock    +45.0               +22.4               +1.9                +0.7
border row 3    74 reg   +37.2               +19.8               +1.6                +3.4
border column   clock    +41.8               +18.2               +1.6                +2.2
border column   73 reg   +35.6               +21.1               +2.8                +3.3
20 hold ends    40 pins  +46.0               +26.5               +2.7                +4.6
==============  =======  ==================  ==================  ==================  ==================

The register counts are those of run I (release 1.1's differ by a few).
All 1,379 compared pins of run I are within 4.6 ps. The per-pin lists are
written beside the report (``build/checks/a0/clock_correlation.rpt.pins``).

The cause was the wire values. Until now the estimates went by
``set_wire_rc`` and ``set_layer_rc`` alone: the platform gives every clock
wire 51 mohm/um and the signal wires 32, and the clock stage's
``set_wire_rc -clock -layer M5`` does not reach the clock nets in this
tool. From the clock stage on, the stages now read the kit's extraction
rules with ``set_extraction_rules_file -flow``, so that their estimates
foretell the extraction that the layout and sign-off make. The placement
stages keep the old values. The tree's buffering and the SRAM pins' access
were not the cause: with the rules alone, on release 1.1's own database,
every compared arrival came within 3.1 ps.

The 38 ps on the crossing
-------------------------

The "crossing uncertainty 38" in release 1.1's record was the layout's
own: ``read_modes_after_tree`` in ``layout/platform.tcl`` set
``set_clock_uncertainty -hold 38`` from ``clk`` to ``clk_lite`` and back,
30 ps over the specification's 8 ps, to cover the 26 ps by which the old
estimates put the two trees apart. The constraints that sign-off reads
(``constraints/func.sdc``) give 8 ps on each clock, and sign-off's hold
reports show 8.0 ps of clock uncertainty on the map-bank paths. The layout
now sets exactly 8 ps on those hold checks. The 30 ps of extra setup
uncertainty on the crossings stays as a setup margin of the repair.

Hold buffers
------------

The estimates alone took the hold buffers only from 3,882 to 3,720 (run A),
so the runs below read the paths that still carried them:

* Scan hops between clock leaves. On run A, 1,844 of the hold cells sat on
  scan inputs. Of the 14,843 flop-to-flop hops of the chains, 6,707 joined
  flops on different leaf nets, and 1,582 of those needed hold cells,
  against 3 of the 8,136 hops within one leaf. Such a hop sees the skew of
  the two branches and the 5% derates below the point where they part. The
  clock stage now restitches each chain after the tree, leaf by leaf. Each
  chain keeps its flops and its first and last flop, the leaves come in the
  order in which the chain met them on average, and each leaf's flops keep
  their order. Hops between leaves fell to 834 (run B) and 727 (run I).
  The chain lengths, which ``make check-scan`` follows, are unchanged.
* Padding of ends that met the margin. The repair after global routing on
  run B put in 579 hold buffers where 3 ends missed its margin. On the map
  banks, each ``wd_in`` input from the AXI4-Lite window registers had five
  in front of it and held +51 ps at FF in ``func``, +61 ps in shift and
  +209 ps at SS. All three repairs now run with ``-hold_missed_only``.

By SRAM, from ``make hold-report``. A chain that feeds both map banks
counts for each:

=====================================  =======  ===========  ===========  =====
SRAM                                   inputs   release 1.0  release 1.1  run I
=====================================  =======  ===========  ===========  =====
``u_axi_writer`` staging                 264        28            2          1
``u_map_store`` bank 0                    74       569          425        195
``u_map_store`` bank 1                    74       563          394        194
``u_tile_store`` bank 0                  138        10           23          0
``u_tile_store`` bank 1                  138        37           87          2
``u_tile_store`` bank 2                  138        52           27         12
``u_tile_store`` bank 3                  138        34            0         13
``u_border`` row 0                        74         7            0          0
``u_border`` row 1                        74         9            0          0
``u_border`` row 2                        74         8            3          0
``u_border`` row 3                        74         0            6          0
``u_border`` column                       73        58            6         19
hold buffers in the design                       3,943        3,882      1,228
=====================================  =======  ===========  ===========  =====

Hold slack at FF on run I, the least over ``func`` and shift and over the
ends behind each of the 643 pins that hold buffers drive (``make
hold-report``)::

    slack (ps)         pins
      10 to 15            7
      15 to 20          185
      20 to 25          192
      25 to 30          207
      30 to 35           40
      35 to 40            8
      40 to 45            4
    least 14.1 ps, median 24.1 ps, most 42.5 ps

The least is the 14 ps margin. One BUFx2 adds 11 to 15 ps at FF, so most
of the spread up to about 30 ps is the step of the last buffer. No pin that
a hold buffer drives holds more than 42.5 ps (release 1.1: +53 ps on every
map-bank chain), so the repair no longer over-pads.

Power and area
--------------

Workload power by group, from sign-off's power check with its activity and
parasitics (``scripts/power_groups.py``, which also checks that the groups
add up to sign-off's total and its clock, sequential and combinational
figures). In mW:

===================================  =============  ==============
group                                release 1.1    run I (7400bf6)
===================================  =============  ==============
SRAMs, Liberty views                 35.909         35.910
SRAMs, stated in the configuration   41.000         41.000
clock network (940 / 741 cells)      7.693          6.557
registers (14,857 flops)             13.141         13.136
hold buffers (3,882 / 1,228)         0.212          0.130
combinational                        3.486          3.550
outside the SRAMs                    24.532         23.374
total                                101.441        100.283
===================================  =============  ==============

Cell area (sign-off's ``cell_area_um2``) fell from 11,656.3 to 11,389.4
um2, and placed cells from 74,858 to 72,101. Power outside the SRAMs fell
by 4.7%, to 23.37 mW, against the 23.3 mW (5%) target. What each item gave:

* Fewer hold buffers: 0.08 mW and most of the cell-count drop.
* The tree built on the rules' estimates: 789 tree buffers in place of
  866, and 7.18 mW for the clock network in place of 7.69 (run D).
* Leaves aimed at 55 ps of slew at SS, not the libraries' 37 ps. The flops'
  clock-pin energy is flat from 10 to 80 ps in the kit's tables. The tree
  fell to 652 buffers and 6.45 mW (run E), and to 667 buffers and 6.56 mW
  on run I. The clock pins see at most 38.8 ps at TT (sign-off's
  ``clock_slew_ps``; limit 60).
* The clock trunk's delay buffers and the ``clk_lite`` lag. With estimates
  from the rules, one BUFx12f on the trunk (release 1.1: none) leaves the
  ``clk_lite`` leaves 26 ps behind the ``clk`` leaves at SS, within half a
  buffer of the 20 ps that the stage aims at. The scan clock's delay
  buffers went from eight to seven. Together these draw under 0.02 mW.
* Setup repair at a 42 ps margin, which sign-off needs (below), raised SLVT
  from 5.1% to 6.6% of the cells and the combinational group by 0.06 mW.
* The registers draw 13.1 mW, more than half of the rest. That is their
  clock pins' energy, set by the flops and the clock gates of the frozen
  RTL, and no layout change moved it.

Three further attempts at the last 0.08 mW failed, so the item stays in
``signoff/pending``:

* An LVT clock tree (runs J1, J2): 23.14 mW, insertion 300 ps, skew 36 ps,
  but the first global route left one track over capacity in the south
  margin below tile bank 1. Freeing the die's margins of the lower layers'
  pin-access reserve (run K) cleared that edge and left two others over.
* Leaves aimed at 60 ps (run H2) left hold at FF in shift at +0.5 ps.
  Aimed at 65 ps (run G65), the clock pins reached 59.6 ps at TT, against
  the 60 ps limit.
* Power recovery after global routing (``repair_timing -recover_power``,
  run H1) changed no cell.

Margins
-------

Sign-off read hold at FF lower than the layout's own timing: 8.1 ps on map
bank 0's ``addr_in[7]`` on run G55, where the layout read 12 ps and its own
timing 9.6 ps. There sign-off's clock tree to the bank was about 5 ps
slower. The repairs after global routing and on the routed database now
keep 14 ps of hold in every scene. Setup repair goes by the worst end, and
at a 42 ps margin it stopped on B0's reserve path to a write-waiting buffer,
which it could not mend. That left sign-off's paths at 26 ps (run C). It now
closes every end within reach (``set_opt_config -close_reachable 1``). B0's
grant path from the lookup registers to the tile banks, which
``scripts/check_b0.py`` holds to 150 ps at SS, came out at 143.2 ps once the
estimates stopped over-repairing (run G55). The layout now bounds it to the
period less 150 ps, and it holds 268.1 ps on run I.

Sign-off on the layout of 7400bf6, per mode and corner, against the two
earlier releases (``release.rst`` for the whole runs), in ps:

==========  ==========  ==========  ==========  =========  =========  =========
mode        setup SS    1.1         1.0         hold FF    1.1        1.0
==========  ==========  ==========  ==========  =========  =========  =========
func        +47.6       +47.0       +33.6       +10.4      +11.8      +9.3
shift       +785.9      +782.7      +775.9      +10.7      +11.8      +8.1
==========  ==========  ==========  ==========  =========  =========  =========

Insertion (``make check-clock``) is 258.1 ps on ``clk`` and 274.2 ps on
``clk_lite`` (limits 350 and 420; 1.1: 259.4 and 285.8). Skew over both
clocks is 43.0 ps (1.1: 60.5). Static IR drop is 2.21% (15.5 mV, limit 3%).
The first global route and the route after repair both end with no edge
over capacity. ``routing_use_1_2.png`` shows the global route's use
against capacity (``make routing-use``, M2, M4 and M6 on the left, M3, M5
and M7 on the right). Redrawn per gcell edge against the router's own
capacity, its fullest edges are on M6 over tile banks 1 and 2, on M5 west
of tile bank 0 and at the staging SRAM's east side; the first drawing's
full M2 and M3 at cell pins came from counting pin and via gcells. No pin
stands
under a macro (``make check-floorplan``), and the densest 4 x 4 um window
that holds spares is 0.757 at (255.2, 130.0) um (1.1: 0.847).

Power grid
----------

The grid stage still draws the M5-to-M8 stacks over the SRAMs and deletes
its 163 of them. The trial in runs B to H3 gave each SRAM a macro grid of
its own that carries the M5 straps on the core grid's tracks, with no stack
to M8. That kept the stacks off without deleting any. But the generator
stopped the core grid's M5 straps 1.06 um short of each SRAM, so an SRAM's
M5 reached the supply only through the M6 straps. Sign-off's static drop
rose from 2.22% to 2.91% of the 3% limit, at the border column's supply
pin (partial sign-off on run G55). A connection between two layers is made
at every crossing in a grid, with no area to keep clear, and the macros
block only M1 to M4. The script says so.

Runs
----

Each row is one layout of release 1.1's netlist, in a scratch build, with
the change shown on top of the row it names. Setup and hold are own timing
(setup at SS in ``func``, hold the least at FF); power is outside the
SRAMs, where its sign-off power check ran.

====  ===============================================  =========  =====  ======  =========  =========  ======
run   change                                           map        all    window  setup SS   hold FF    power
====  ===============================================  =========  =====  ======  =========  =========  ======
1.1   release 1.1 (be95320)                            425/394    3,882  0.847   +41.2      +12.2      24.53
A     rules from the clock stage, crossing hold 8 ps   306/306    3,720
B     A, scan in leaf order, macro grids               301/311    1,739  0.718   +45.3      +8.3
C     B, hold cells only where missed, setup 42 ps     197/197      888  0.703   +26.0      +7.9
D     C, setup 30 ps, hold 12 ps                       197/197      941  0.695   +23.3      +10.0      23.93
E     C, leaves at 55 ps                               \-           808                                23.19
F     D, close every reachable end                     197/197      944  0.693   +36.5      +9.9
G55   F, setup 42 ps, leaves at 55 ps                  169/169      809  0.693   +68.7      +9.6       23.26
G65   G55 with leaves at 65 ps: 59.6 ps clock slew at TT
H     G55, grant path bound                            \-           830          +51.1      +9.4       23.20
H1    H, power recovery after global routing: no cell changed
H2    H, leaves at 60 ps                               \-                        +60.2      +0.5
H3    H, hold 14 ps                                    169/169      892          \-         +11.4
I     H3 with release 1.1's grid                       195/194    1,228  0.757   +44.7      +14.1      23.37
J1    I, LVT clock tree                                \-         1,514          \-         \-         23.14
J2    J1, setup 48 ps                                  \-         1,509          \-         \-         23.13
K     J1, no pin-access reserve in the die's margins   two edges over capacity in the first route
====  ===============================================  =========  =====  ======  =========  =========  ======

Own timing reads sign-off's setup at SS several ps low (41.2 against
+47.0 on release 1.1, 44.7 against +47.6 on run I, 68.7 against +85.6 on
run G55) and its hold at FF up to 1.5 ps high. Run G55 failed
``make check-b0`` (grant path 143.2 ps) and, in a partial sign-off, had
IR drop 2.91% and hold at FF 8.1 ps. Runs J1 and J2 passed sign-off's
slack, power and clock checks (setup at SS +56.7 and +57.9 ps, hold at FF
+12.7 and +11.3 ps), but their first global route left one track over
capacity. Run I is commit 7400bf6.

Open
----

* Power outside the SRAMs is 23.37 mW against the 23.3 mW target
  (``signoff/pending``).
* Setup at SS in ``func`` is +47.6 ps, 0.6 ps above release 1.1's +47.0.
  It is bound by ``m_axi_wready`` into the staging buffer, through a hold
  buffer that the input's hold needs.
* The map banks' hold buffers are 195 and 194, under the halves of release
  1.1's (212 and 197), bank 1 by 3.
* A six-line walk from a pin back to its driver was repeated in
  ``layout/clock_tree.tcl`` and ``scripts/hold_slack_histogram.tcl``. It
  is folded into one proc, ``net_driver`` in ``layout/platform.tcl``.
