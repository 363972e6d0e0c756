Layout of release 1.1
=====================

Release 1.0 (ea36025) signed off, but ``make signoff`` failed on the
project's spare-window check, global routing left 3 tracks over capacity
before detailed routing, and two scan pins stood under tile banks. The RTL
and the netlist are those of release 1.0; only the layout scripts changed.
The layout that closes all three is that of commit 149f31b (run 4 below),
and its sign-off figures are in ``release.rst``.

Hold buffers on the map banks
-----------------------------

The two dense spare windows of release 1.0 sat at the top of the 10 um
channel between the map banks, full of hold buffers on the banks' write
data. Each bit of ``window_data`` (an AXI4-Lite register on ``clk_lite``)
drives both banks through one chain of nine hold buffers. Timed on the
routed design of release 1.0 at FF, the path to bank 1's ``wd_in[62]``
read::

    func   clk_lite leaf 149.8 ps, bank clock 174.2 ps, crossing uncertainty 38, SRAM hold 50   slack +95.3
    shift  clk_lite leaf  99.1 ps, bank clock 174.2 ps, uncertainty 8, SRAM hold 50            slack +74.6

Without the chain the path has about 64 ps of data delay, so it needs
about 45 ps in ``func`` and 70 ps in shift, and the chain gave 140 ps. Two
things set that:

* In shift the bypass gate passes the trunk's clock straight to the
  ``clk_lite`` tree, so the AXI4-Lite registers missed the divider's
  clock-to-output and ran 75 ps ahead of the ``clk`` leaves. Across the
  design 1,439 of the 3,943 hold buffers started at a ``clk_lite``
  register.
* Hold is first repaired after the clock tree, on placement estimates.
  Those put bank 1's clock at 245.3 ps (71 ps later than extracted) and
  the launching register at 179.6 ps (30 ps later), so the repair saw
  about 40 ps of skew that the routed design does not have. Estimates
  from the kit's extraction rules, or hold repaired only after global
  routing, left as many buffers or more (runs D and B).

The fix is in the clock stage. Eight BUFx2 on the bypass gate's scan-mode
input take the divider's place in shift, and the ``clk`` trunk's delay
buffers now stop with the ``clk_lite`` leaves 20 ps behind by the
estimates at SS, because the divider's clock-to-output shrinks more than a
buffer's from SS to FF. On run 4 at FF the same path reads ``clk_lite``
leaf 155.0 ps against bank clock 163.4 ps in ``func`` and 176.2 against
163.4 in shift. Its chain is seven buffers and leaves +53.2 ps, so the
estimates still over-repair it.

Clocking the banks from higher up the tree (run E) did not help. The
estimates chose levels whose extracted arrival was 100 ps early, the skew
check failed at 108.2 ps, and hold repair still built the chains.

=====================================  =======  ===============  =====
SRAM                                   inputs   release 1.0      run 4
=====================================  =======  ===============  =====
``u_axi_writer`` staging                 264        28               2
``u_map_store`` bank 0                    74       569             425
``u_map_store`` bank 1                    74       563             394
``u_tile_store`` bank 0                  138        10              23
``u_tile_store`` bank 1                  138        37              87
``u_tile_store`` bank 2                  138        52              27
``u_tile_store`` bank 3                  138        34               0
``u_border`` row 0                        74         7               0
``u_border`` row 1                        74         9               0
``u_border`` row 2                        74         8               3
``u_border`` row 3                        74         0               6
``u_border`` column                       73        58               6
hold buffers in the design                       3,943           3,882
=====================================  =======  ===============  =====

The counts come from ``make hold-report``, which walks back from each input
through buffers and inverters, so a chain that feeds both map banks counts
for each. The design total barely moved, because run 4 also repairs to a
10 ps hold margin (below).

Spare windows
-------------

``scripts/check_spares.py`` on the final DEF, 4 x 4 um windows, lower left
corner of the five densest windows that hold spares:

=====  ===============================================================
run    densest windows with spares
=====  ===============================================================
1.0    1.000 (23.4, 158.0), 0.892 (23.4, 146.0), 0.833 (75.4, 142.0),
       0.818 (55.4, 154.0), 0.775 (255.2, 118.0)
4      0.847 (55.4, 154.0), 0.704 (75.4, 142.0), 0.702 (75.4, 6.2),
       0.676 (99.4, 42.1), 0.675 (255.2, 118.0)
=====  ===============================================================

The map-bank channel's windows are no longer among the five. The window at
(55.4, 154.0), beside the AXI4-Lite pins, is now the densest at 0.847, just
under the 0.85 bar. It rose to 0.860 when an ECO round after routing put in
1,179 cells (run 2). Two things keep it down. The ECO stage now rebuilds the
rings of blockage round the spare clusters while it legalizes. The repair
after global routing, while the rings still stand, aims at the margins
that the ECO used to reach.

Global-route overflow
---------------------

Release 1.0's first route ended at zero. The repair on the routed
estimates then left three gcell edges one track over::

    (84.36, 9.69) - (84.93, 10.26)     capacity 2 usage 3   over tile bank 1
    (89.49, 9.69) - (90.06, 10.26)     capacity 2 usage 3   over tile bank 1
    (111.15, 70.11) - (111.72, 70.68)  capacity 3 usage 4   west edge of tile bank 2

All three lie under an M8 strap (y 9.36 to 10.96 and 69.36 to 70.96). On M6,
the only horizontal layer over a bank, each M5-to-M8 stack leaves a 0.40 x
0.05 um pad on every M5 strap that the M8 strap crosses. The M6 guides
through those edges belong to tile-store nets that cross a bank. Over bank 1
they are bank 0's write data from drivers between banks 2 and 3 (``wd_in[79]``
and ``wd_in[97]``) and the write counts' inputs into the arbiter gap. On bank
2's edge they are bank 0's and bank 3's read data on their way to the far
channel. Scan pin ``scan_out[2]`` was not involved, since its wire ran in the
margin below bank 1, 7 um lower.

No cell stands on a macro, so the power-grid stage now takes the 163
M5-to-M8 stacks on the 12 SRAMs out. The M5 straps keep their vias to the M6
straps and M6 its stacks to M9, and the grid check still finds every shape
connected. Every later run ended both routes at zero. The static drop rose from
2.02% to 2.22% (``VSS``, 15.5 mV in sign-off on 149f31b), now worst at
the border column, whose supply pins lost their shortest way up to M8. The picture of run 4
is ``congestion_release_1_1.png``, which is empty. The router writes no
congestion report when nothing is over capacity, so the stage now deletes
the reports of an earlier run first. In this work a stale report first
pointed at the margin below the banks.

Scan pins
---------

The scan stage took a macro to cover the south edge only when it stood at
the core edge itself, and the turned tile banks stand 24 nm above it. It
now takes any macro within a row of the core's foot. Of the sixteen scan
pins, eleven moved with their chains' ends, ``scan_out[2]`` from 90.684 to
100.812 um and ``scan_out[3]`` from 123.036 to 129.564 um among them.
``scripts/check_floorplan.py`` now fails a pin on a stretch of edge that a
macro covers. On release 1.0's placed DEF it fails::

    FAIL pin scan_out[2] at (90.684, 0.042) lies under macro u_tile_store.g_bank_port\[1\].u_bank.u_macro
    FAIL pin scan_out[3] at (123.036, 0.042) lies under macro u_tile_store.g_bank_port\[2\].u_bank.u_macro

Run 4 passes.

Margins
-------

Repair after global routing now aims at 30 ps setup and 10 ps hold, and
the ECO stage runs a round wherever setup at SS in ``func`` is under 30 ps
or hold is under 10 ps in any scene. Sign-off read setup at SS 5.5 ps above
the layout's extracted figure on release 1.0, and hold in shift 1.2 ps
below it.

On 149f31b the recorded sign-off run gave setup +47.0 ps at SS in
``func`` (release 1.0: +33.6) and hold +11.8 ps at FF in both modes
(+9.3 in ``func`` and +8.1 in shift). Setup at TT and FF fell, to +163.8
and +220.9 ps from +183.1 and +231.1, and the specification sets no bar
there.

Runs
----

Each row is one layout of release 1.0's netlist. Rows with a letter were
made in a scratch build from the scripts of 339161f with the change shown.
Setup and hold are the layout's own figures on the extracted routed design
after the ECO stage. Hold buffers are on map banks 0 and 1 and in the whole
design.

====  ================================================  ========  =====  ==============  =========  =========
run   change                                            map       all    densest window  setup SS   hold FF
====  ================================================  ========  =====  ==============  =========  =========
1.0   release 1.0 (ea36025)                             569/563   3,943  1.000           +28.1      +9.3
1     no stacks on macros, scan pins, shift balance     509/509   3,257  0.842           +18.0      +11.9
B     1, no hold repair after the tree                  599/597   3,450  0.814           +11.6      +11.9
D     1, estimates from the extraction rules            507/501   3,413  0.954           +13.9      +7.8
E     1, map banks clocked higher on the tree           502/508   4,150  0.914           +13.0      +3.5
F     1, hold repaired on the routed design only        471/467   2,900  0.865           +17.9      +12.0
H     1, ``clk_lite`` 20 ps behind                      425/394   2,822  0.805           +26.5      +7.7
I     H, no hold repair after the tree                  520/511   3,032  0.824           +26.5      +2.8
2     H, ECO margins 30 and 10 ps                       425/394   3,892  0.860           +30.0      +12.2
L     2, rings of three rows and 1.2 um                 453/449   4,317  0.965           +30.1      +12.1
3     2, rings kept through the ECO                     425/394   3,892  0.855           +30.0      +12.2
4     3, margins aimed at after global routing          425/394   3,882  0.847           +39.3      +12.2
====  ================================================  ========  =====  ==============  =========  =========

Run E also failed the skew check (108.2 ps, limit 80), and runs D, E and L
had a different placement or tree, so their windows moved. Run 4 is
commit 149f31b. On it the own checks pass: floorplan, clock (insertion
259.4 and 285.8 ps, skew 60.5 ps), scan, four-state reset, SLVT 5.1% and
spares. The whole sign-off runs are in ``release.rst``.

Open
----

* The map banks still carry 425 and 394 hold buffers. On the routed design
  the chains leave +53 ps at FF, because hold is repaired on estimates
  that still see the banks' clock late. A repair on extracted wires alone
  (run F) left about the same number.
* The skew over both clocks rose from 25.0 to 60.5 ps (limit 80). It is
  set by the ``clk_lite`` lag and by a map bank's clock pin, which is the
  earliest leaf.
