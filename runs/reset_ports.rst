Ports under reset: the layouts made again
=========================================

The port handshakes that now fall in the first cycle of their reset
(8e10367; interface, Ports under reset) changed the netlist of every
configuration, so A0 was synthesized and laid out again in both grades and
the derivative by the unchanged scripts and settings, and B0 and C0 were
made again on the new A0 databases by the unchanged metal-only ECOs. This
record holds those layouts, their record runs, and the 1.06 GHz grade's
layout made once more after ``make pin-map`` found its pins moved (The
1.06 GHz grade's pins, below), which replaces that grade's figures of the
first sections.

Layouts
-------

========================  ======================  ======================  ======================
figure                    1.06 GHz A0             1.2 GHz A0              square
========================  ======================  ======================  ======================
synthesis (cells)         59,892, 14,664 flops    64,272, 15,180 flops    61,921, 14,668 flops
cell area                 9,260.9 um2 (51.40%)    9,596.5 um2 (52.22%)    9,251.4 um2 (52.04%)
placed WNS / TNS          -164.1 / -1,283.9 ps    -224.9 / -3,988.8 ps    -63.4 / -218.0 ps
overflow                  0 (13,936)              0 (13,056)              0 (15,164)
global route, repaired    +6.0 ps, hold +3.6      -35.8 ps, hold +3.5     +3.6 ps, hold +4.9
detailed route            +32.8 ps, hold +10.7    +35.7 ps, hold +11.9    +49.5 ps, hold +12.2
after the ECO stage       +42.2 ps, hold +14.2    +38.9 ps, hold +14.1    +49.5 ps, hold +11.3
router violations         0                       0                       0
final DEF md5             3373ace3...             51cf7fba...             d417124b...
========================  ======================  ======================  ======================

The cell counts are the synthesis tool's own; sign-off counts the netlist
its own way (``runs/signoff.csv``). The percentages are the floorplan's
utilization in the frozen outlines.

B0 and C0 took the same spare roles as before: B0's change (a) 8 spare
gates, change (b) 8 gates and one spare flop, 49 nets rerouted; C0 122
nets rerouted. Final DEFs: 1.06 GHz B0 528b9a1e..., C0 64fdd8c8...; 1.2 GHz
B0 a8c95fcb..., C0 754f651e....

The nets of the frozen tables have new names. Each table now lists what
``scripts/m1_changes.py`` finds with M1 shapes or V1 cuts in only one of the
A0 and stepping DEFs: 47 (B0) and 164 (C0) nets in the 1.06 GHz grade, 46
and 153 in the 1.2 GHz grade. Sign-off's frozen check (``--only frozen``)
passed on all four with them (7 of 7 items each, 310 to 334 s).

Pictures
--------

``layout.png``, ``layout_fast.png`` and ``layout_square.png`` are the
routed A0 layouts of this round (1.06 GHz, its third layout below;
1.2 GHz; and the derivative),
drawn by the final layout stage and made smaller by
``scripts/shrink_png.py``.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=14`` ran in a work tree at
28c2a60 on the layouts above (for the 1.06 GHz grade, those before its
pins were mended) (it rebuilt nothing), the grades and the
derivative side by side and one sign-off command at a time. It was
stopped during the seventh sign-off, ``tench_rop_fast-c0``, at the end of
the round. The seventh was then run alone, on the same layouts, with
``make GRADE=fast c0-signoff c0-checks SIGNOFF_FLAGS=--record THREADS=14``
at b17b21f (it rebuilt nothing; 3,543 s for the sign-off command, with
the hand-off views of the 1.06 GHz grade written beside it). Verdicts::

    SIGNOFF PASS tench_rop_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures (setup at SS and hold at FF, ``func`` unless marked;
IR drop of the worse rail; power on the workload):

==============  ==================  ================  ===============  =========
configuration   setup SS            hold FF           IR drop          power
==============  ==================  ================  ===============  =========
1.06 GHz A0     +38.3 ps            +10.9 ps          2.21% ``VSS``    100.5 mW
1.2 GHz A0      +48.3 ps            +11.9 ps          1.77% ``VDD``    114.6 mW
square          +58.0 ps            +9.1 ps (shift)   1.22% ``VSS``    100.4 mW
1.06 GHz B0     +12.0 ps            +10.9 ps          2.21% ``VSS``    100.5 mW
1.2 GHz B0      +29.8 ps            +11.9 ps          1.77% ``VDD``    114.5 mW
1.06 GHz C0     +12.1 ps            +10.9 ps          2.21% ``VSS``    100.5 mW
1.2 GHz C0      +27.2 ps            +11.9 ps          1.77% ``VDD``    114.5 mW
==============  ==================  ================  ===============  =========

In B0 the worst setup path is change (a)'s, from an eviction read request
(``u_upscaler.req_en_q``) through the spare gates to a bank's write buffer:
+12.0 ps in sign-off at 1.06 GHz (``make b0-timing``: +2.0 ps on the
accept, ``b0_enable_1`` and ``b0_write_conflict_01`` nets) and +29.8 ps at
1.2 GHz (+19.1 ps on the accept). C0 keeps it as its worst path: +12.1
and +27.2 ps. On release 1.4's layouts change (a) had +93.5
and +94.6 ps. Both pass; the margin is thin and is listed as a weakness.

Its cause was traced afterwards, in sessions of the layout tool at SS
that read the routed B0 database with B0's own extraction
(``b0_timing.spef``) and A0's database with a fresh extraction, and
reported the path through each net stage by stage with loads and slews.
The ECO takes the final OAI21 nearest the kept accept buffer and the
other gates of change (a) nearest that gate, and wires each gate input
to the copy of its signal (the register's QN or an inverter or buffer
that repair put behind it) whose driver lies nearest the gate, whatever
that driver's strength and load:

- 1.06 GHz, on the layout of 28c2a60 (since replaced, below): ``b0_enable_1`` takes ``req_en_q[1]`` from repair's INVx1
  ``rebuffer8639`` at x 144.8, y 8.4 um, whose one A0 load lies 20 um
  east; the spare inverter is at x 101.5, y 2.4 um, 43 um west. Its net
  grows from 4.8 fF (58.2 ps at the inverter in A0) to 12.6 fF (114.9
  ps, 196.5 ps slew). With the weak register ahead of it (SDFHx1, 146.3
  ps clock to QN at 157 ps slew) and its gated clock 46 ps later than the
  capturing bank buffer's, the request reaches the accept buffer 423 ps
  after the clock; the bank's write path behind it, unchanged from A0,
  takes 405 ps more (+2.0 ps).
- 1.2 GHz: ``b0_enable_0`` takes ``req_en_q[0]`` from repair's BUFx2
  ``rebuffer6627``, whose net grows from 10.1 fF (67.5 ps in A0) to
  17.1 fF (82.0 ps, 115.5 ps slew) and 14.8 ps of wire to the spare; the
  register gives 164.6 ps clock to QN, and the kept accept buffer, a
  BUFx2, drives 9.5 fF to its A0 load 20 um west (64.0 ps; 59.1 ps in
  A0); the tile store's write counter closes the path (+19.1 ps).

So the margin goes to the wire from the tap to the spare, on a driver
that repair sized for its A0 load alone, ahead of a register with a weak
output and a late gated clock. Choosing the tap by the driver's load as
well as its distance was not tried: the ECO scripts stay as they are,
since B0 and C0 are signed off on the layouts that they make.

The 1.06 GHz grade meets the block's 2.3% share of the IR drop, which its
limits now hold, at 2.21% on ``VSS`` (15.5 mV) and 2.12% on ``VDD``.

The outputs that a reset now holds low are timed from the reset
synchronizers' second stages through the reset's buffer tree and one AND
gate. In the 1.2 GHz grade and the derivative such a path is the worst
output at SS: ``m_axi_wvalid`` from the core reset, +79.0 ps and +103.8 ps
against the 470 ps output budget; in the 1.06 GHz grade the worst output is
an address bit, +92.3 ps. Both reset synchronizers' second stages count
among the port registers of sign-off's clock check, and every port
register is within the skew limit.

Against release 1.4 (same scripts and settings), setup at SS moved from
+47.6 to +38.3 ps (1.06 GHz) and from +40.7 to +48.3 ps (1.2 GHz), and the
derivative from +65.3 to +58.0 ps. The worst 1.06 GHz path is
``m_axi_wready`` into the staging buffer, as before. Power outside the
SRAMs: 23.57 mW (1.06 GHz, against 23.37; still open against the 23.3 mW
aim), 27.73 mW (1.2 GHz), 23.47 mW (derivative). The 1.2 GHz grade's
densest 4 x 4 um window with spares is 0.753, under the 0.80 aim that
stood open at 0.826 on run F9, so that item is closed; its SLVT share rose
from 7.3% to 12.7% of placed cells, against a 32% limit.

Own checks (lines of ``build/signoff.log``, ``build/fast/signoff.log``
and ``build/square/signoff.log``): ``signoff of grade square: a0-signoff
a0-checks passed``; every A0 and B0 own check of both grades passed (among
them B0's equivalence, gate counts, XOR through M1 and bench on the final
netlist); C0's timing, gate count and XOR passed in both grades (new paths
+241.7 / +48.5 ps at 1.06 GHz, +139.8 / +58.7 ps at 1.2 GHz, setup at SS /
hold at FF; 17 gates and one flop a counter). The 1.06 GHz grade's C0 own checks all passed
(``signoff of grade standard: a0-signoff a0-checks b0-signoff b0-checks
c0-signoff c0-checks passed``), the long counter test on C0's RTL (13 of 13
runs) and final netlist among them. In the 1.2 GHz grade B0's own checks
passed, and in the seventh run every C0 own check passed (its log, no
make error): the slack of the new paths and the gate count and XOR as
above, the bench with the long counter test on C0's RTL (13 of 13 runs),
the netlist bench on C0's final netlist (3 of 3, the long form 1,023,652
cycles) failing as it must on B0's (10 errors), clock insertion 278.7 /
281.0 ps and skew 33.8 ps, scan, four-state reset, SLVT share and spares
(densest window 0.753).

The 1.06 GHz grade's pins
-------------------------

After the seventh record run, ``make handoff`` wrote the views of every
revision of both grades: the 1.06 GHz grade's beside that run, and the
1.2 GHz grade's and the derivative's after it, with the corner-order check
of 81ac330, which passed on all of them. ``make pin-map`` then failed:
each of the three 1.2 GHz abstracts differed from the 1.06 GHz grade's A0
on 628 of its 636 pins (``frag_color[104]`` at y 106.464 um against
104.544, for one). The 1.2 GHz grade places every signal pin from the
released pin map (``layout/pin_map.tcl``, written from the released
1.06 GHz A0), while the 1.06 GHz grade let the placer set each edge's
pins by the netlist; on the mended netlist the placer moved them, so that
grade's new layouts had left the released footprint. Its B0 and C0
abstracts matched its A0, since the steppings move no pin, and the
derivative's pin map check passed.

Three layouts of the 1.06 GHz grade followed, on the unchanged netlist,
each B0 and C0 made again on it by the unchanged ECOs:

=======  ========================================  ============================================================
commit   change                                    result
=======  ========================================  ============================================================
6c4f8cd  every signal pin from the released map    pins equal to the map; placed WNS -81.0 ps, TNS -740.0 ps;
         (``released_pin_map``), scan chains to    overflow 0 after repair (15,440 on the first routes); after
         the scan pins found there                 the ECO stage +48.9 ps at SS, hold +14.0 ps at FF. A0's
                                                   record run (de6213b): SIGNOFF FAIL on ``electrical``, 387 ps of slew
                                                   at SS on three pins of ``scan_mode``'s net (limit 320),
                                                   which enters 140 um east of the clock bypass behind an INVx1
                                                   that repair put there before the tree
2cde2ca  the ECO stage frees ``scan_mode`` as      the stage counted the 3 pins and left 0; same setup and
         well as ``scan_en`` for its slew count    hold. A0's record run: SIGNOFF PASS, 28 checks (setup +57.4
         and repair (``eco_ports_freed``)          ps, hold +11.8 ps, IR drop 2.21% ``VSS``, 100.0 mW), but two
                                                   own checks failed: ``check-spares`` (a window with a cluster
                                                   0.879 dense against 0.85, with 110 hold buffers of the
                                                   staging registers at the east pins) and ``check-b0`` (8
                                                   spare gates and one cluster within 15 um of the input
                                                   queue's count registers, against 20 and one)
e14d589  the 1.2 GHz grade's design-in clusters    ``check-spares`` 0.799, ``check-b0`` passes (24 gates, 3
         at the queue count and four-row rings     flops, 3 clusters; grant path +240.7 ps); placed WNS -82.7
         round the clusters                        ps, TNS -712.1 ps; overflow 0 (14,638); +17.3 / +14.0 ps
                                                   after global-route repair, +29.1 / +10.8 after detailed
                                                   routing, +29.1 / +14.1 after the ECO stage; 0 router
                                                   violations
=======  ========================================  ============================================================

Final DEFs of the third layout: A0 aa2e4361..., B0 749b143d..., C0
ea4262ee...; the frozen tables list 47 (B0) and 162 (C0) nets
(3d23816), and ``--only frozen`` passes on both. The 1.2 GHz grade's A0
and the derivative, rebuilt with the ECO stage of 2cde2ca, gave their
DEFs byte for byte (51cf7fba..., d417124b...); the settings of e14d589
are the 1.06 GHz grade's alone.

Record runs of the third layout, each with ``SIGNOFF_FLAGS=--record
THREADS=12`` and one sign-off command at a time: ``make a0-signoff
a0-checks`` at 3d23816, then ``make b0-signoff b0-checks c0-signoff
c0-checks``, whose C0 sign-off was stopped unfinished at the end of a
session (it had started after B0's own checks), and last ``make
c0-signoff SIGNOFF_FLAGS=--record THREADS=14`` alone at 5b58350 (70
minutes)::

    SIGNOFF PASS tench_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``tench_rop``: setup +51.3 ps at SS in ``func`` (inside the upscaler),
+172.6 at TT, +230.3 at FF, shift +852.9; hold +12.0 ps at FF in ``func``
and +10.2 in shift (a scan hop), +28.4 at SS; worst output +133.5 ps
(``m_axi_awaddr[36]``); IR drop 2.21% on ``VSS`` (15.5 mV) and 2.09% on
``VDD``; 100.6 mW on the workload, 23.66 mW outside the SRAMs (clock
network 6.79, registers 13.16, combinational 3.56, hold buffers 0.16;
``scripts/power_groups.py``), still over the 23.3 mW aim in
``signoff/pending``; 70,611 placed cells. Every A0 own check passed:
floorplan, clock insertion 287.3 ps (``clk``) and 294.8 ps
(``clk_lite``) with 31.4 ps of skew, clock correlation, scan shift through
every chain, four-state reset, SLVT 9.5%, spares 2.17% (farthest 13.7 um,
densest window with spares 0.799) and the B0 design-in (grant path
+240.7 ps).

B0's new paths (``make b0-timing``): change (a) +117.8 ps at SS and +63.3
ps at FF, change (b) +431.2 and +46.4 ps. Change (a) gains 115.8 ps over
the layout of 28c2a60. C0's (``make c0-timing c0-gates c0-xor``, run
beside B0's sign-off): new paths +95.1 ps at SS and +51.0 ps at FF, 17
gates and one flop a counter, 41 of 41 layers equal through M1 against
A0, and C0's netlist bench (``make c0-netlist-bench
c0-netlist-bench-fault``): 3 of 3 runs on C0's final netlist, the long
form 1,023,652 cycles, and the long form fails on B0's as it must.

``tench_rop-b0``: the same setup, hold, IR drop and worst output as A0
(+51.3, +12.0 / +10.2, 2.21%, +133.3 ps), 100.5 mW. Every B0 own check
passed: equivalence with the patched RTL (EQUIVALENT), the new paths as
above, 8 gates for change (a) and 8 gates and one flop for change (b), 41
of 41 layers equal through M1, B0's bench on its RTL (12 of 12) and its
own tests on the final netlist (2 of 2), clock insertion and skew as A0,
scan, four-state reset, SLVT 9.5% and spares (densest window 0.799).

C0's other own checks ran one by one beside C0's sign-off (``make
c0-bench check-clock check-scan check-xprop check-vt check-spares
CHECK_REV=c0``) and passed: the bench with the long counter test on C0's
RTL (13 of 13 runs), clock insertion 287.3 / 294.9 ps and skew 31.5 ps,
scan, four-state reset, SLVT 9.5% and spares (densest window 0.799).

``tench_rop-c0``: the same setup and hold as A0 (+51.3 ps at SS, +173.0
at TT, +230.3 at FF; hold +12.0 / +10.2 ps at FF, +28.4 at SS), IR drop
2.21% on ``VSS`` and 2.09% on ``VDD``, worst output +133.0 ps
(``m_axi_awaddr[36]``), 100.5 mW; ``frozen`` 7 of 7 with the 162 nets
of C0's table, ``equiv`` 6 of 6, ``bench`` 15 of 15 and ``gatesim`` 24 of
24.

Hand-off and pin map: ``make handoff`` wrote the views of A0, B0 and C0
of the third layout, and the corner-order check passed on all three
(1,372 tables; 46,574, 46,574 and 46,562 points) and failed on the copies
of the SS model as it must. ``make pin-map`` then passed: the 1.06 GHz
grade's B0 and C0 and the 1.2 GHz grade's A0, B0 and C0 abstracts match
the 1.06 GHz A0's on all 636 pins, and the copy with ``m_axi_wready``
moved by a track fails. ``make GRADE=square pin-map-square`` passed too.
