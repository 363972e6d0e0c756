Ports under reset: the layouts made again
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
routed A0 layouts of this round (1.06 GHz, 1.2 GHz and the derivative),
drawn by the final layout stage and made smaller by
``scripts/shrink_png.py``.

Record runs
-----------

``make signoff SIGNOFF_FLAGS=--record THREADS=14`` ran in a work tree at
28c2a60 on the layouts above (it rebuilt nothing), the grades and the
derivative side by side and one sign-off command at a time. It was
stopped during the seventh sign-off, ``tench_rop_fast-c0``, at the end of
the round. Verdicts of the six that ended::

    SIGNOFF PASS tench_rop_square: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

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
==============  ==================  ================  ===============  =========

In B0 the worst setup path is change (a)'s, from an eviction read request
(``u_upscaler.req_en_q``) through the spare gates to a bank's write buffer:
+12.0 ps in sign-off at 1.06 GHz (``make b0-timing``: +2.0 ps on the
accept, ``b0_enable_1`` and ``b0_write_conflict_01`` nets) and +29.8 ps at
1.2 GHz (+19.1 ps on the accept). On release 1.4's layouts change (a) had +93.5
and +94.6 ps. The ECO takes for each gate the nearest spare of its kind,
and the new layouts place the spares and the grant logic anew; which of
the two cost the margin was not traced. Both pass; the margin is thin and
is listed as a weakness.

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
passed; C0's bench and netlist bench did not run in this round.

Not done in this round: ``tench_rop_fast-c0``'s record run (it had started
and was stopped, unfinished, at the end of the round; its row in
``runs/signoff.csv`` is release 1.4's), the hand-off views of the new
1.06 GHz and 1.2 GHz layouts and ``make pin-map``. The derivative's
hand-off views and ``make GRADE=square pin-map-square`` ran on its new
layout and passed (1,372 delay tables in corner order; the moved pin
fails).
