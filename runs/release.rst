Release 1.4
===========

Release 1.4 is commit 3acc07a. ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` ran from a clean clone of that commit with an empty build
folder and **exited 0 after 156 min 45 s** of wall time on 15 cores (peak
resident memory 14.8 GB). It built both grades side by side and ran one
sign-off command at a time: for each grade A0's sign-off and own checks,
B0's and then C0's patches, ECO, sign-off and own checks, and at the end
each grade's hand-off views of all three revisions and the pin map of all
six abstracts. Against the first release run of 1.4 (84e2091, below), the
commit carries the fix of ``scripts/run_bench.py`` (03e781e) and the
netlist bench (``scripts/netlist_bench.py``: ``b0-netlist-bench`` among
B0's own checks, ``c0-netlist-bench`` and ``c0-netlist-bench-fault``
among C0's); nothing that the layouts read changed. The final DEFs are
byte-identical to those of release 1.3, of C0's record runs and of the
first run: 1.06 GHz A0 md5 2eadb07b..., B0 da39f5ab..., C0 56710b47...;
1.2 GHz A0 5d25c829..., B0 ed769464..., C0 95a6f0d0....

Verdicts
--------

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (record 21 of 21, 24
of 24, 24 of 24, 21 of 21, 21 of 21 and 21 of 21 items passed). The
figures equal the first run's to the tenth of a picosecond and milliwatt:

==============  ========  ========  ========
configuration   setup SS  hold FF   power
==============  ========  ========  ========
1.06 GHz A0     +47.6     +10.4     100.3 mW
1.06 GHz B0     +47.6     +10.5     100.3 mW
1.06 GHz C0     +47.5     +10.3     100.3 mW
1.2 GHz A0      +40.7     +12.8     114.7 mW
1.2 GHz B0      +40.8     +12.8     114.6 mW
1.2 GHz C0      +40.7     +12.8     114.6 mW
==============  ========  ========  ========

Own checks
----------

Every own check of both grades passed (lines of ``build/signoff.log`` and
``build/fast/signoff.log``)::

    signoff of grade standard: a0-signoff a0-checks b0-signoff b0-checks c0-signoff c0-checks passed
    signoff of grade fast: a0-signoff a0-checks b0-signoff b0-checks c0-signoff c0-checks passed

Among them: the 1.2 GHz grade's B0 bench (12 of 12 runs), which failed in
the first run; the new paths of B0 (worst setup SS / hold FF: 1.06 GHz
+93.5 / +42.9 ps, 1.2 GHz +94.6 / +59.0 ps) and of C0 (1.06 GHz +273.9 /
+53.5 ps, 1.2 GHz +108.0 / +55.6 ps, shift hold as func); C0's gate count
(17 gates and 1 flop a counter in both grades); the XOR (41 of 41 layers
through M1 equal for B0 and C0 against A0 in both grades; 12 of 67 layers
above M1 differ between B0 and C0). The netlist bench on the final
netlists, 14 threads a run::

    1.06 GHz B0   pass  +test=same_word,b0_arbiter +seed=2           (8 s)
                  pass  +test=registers,b0_seam_flag +seed=6         (8 s)
    1.06 GHz C0   pass  the same two                                 (6 s, 6 s)
                  pass  +test=c0_counters +seed=13 +counters=long    (58 s)
    1.06 GHz B0   FAIL  +test=c0_counters +seed=13 +counters=long    (43 s)
                  BENCH FAIL (10 errors), as it must
    1.2 GHz B0    pass  the two B0 tests                             (7 s, 8 s)
    1.2 GHz C0    pass  the two B0 tests                             (4 s, 5 s)
                  pass  +test=c0_counters +seed=13 +counters=long    (41 s)
    1.2 GHz B0    FAIL  +test=c0_counters +seed=13 +counters=long    (39 s)
                  BENCH FAIL (10 errors), as it must

The hand-off views of all six passed the corner-order check (1,372 tables
each; 47,510, 47,510 and 47,504 points in the 1.06 GHz grade's A0, B0 and
C0, 49,286 in each of the 1.2 GHz grade's); each corner's model is written
in a session of its own. The pin map::

    check_pin_map: PASS 636 pins equal in side, position and layer, size 262.656 x 164.16 um; east 350, north 106, south 22, west 158
    check_pin_map: FAIL 1 differences over 636 pins
    pin map: every abstract matches the released A0, and a moved pin fails

(five abstracts passed, and the copy with ``m_axi_wready`` moved by a track
failed).

First release run (84e2091)
---------------------------


The first release run was of commit 84e2091. ``make signoff SIGNOFF_FLAGS=--release
THREADS=14`` ran from a clean clone of that commit with an empty build
folder. It built both grades side by side and ran one sign-off command at
a time: for each grade A0's sign-off and own checks, B0's and then C0's
patches, ECO, sign-off and own checks, and at the end each grade's hand-off
views of all three revisions and the pin map of all six abstracts. The
target exited 2 after 163 min 34 s of wall time on 15 cores, on one own
check of the 1.2 GHz grade's B0, told below. The
final DEFs are byte-identical to those of release 1.3 and of C0's record
runs: 1.06 GHz A0 md5 2eadb07b..., B0 da39f5ab..., C0 56710b47...;
1.2 GHz A0 5d25c829..., B0 ed769464..., C0 95a6f0d0....

Verdicts of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast-c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (record 21 of 21, 24
of 24, 24 of 24, 21 of 21, 21 of 21 and 21 of 21 items passed).

==============  ========  ========  ========
configuration   setup SS  hold FF   power
==============  ========  ========  ========
1.06 GHz A0     +47.6     +10.4     100.3 mW
1.06 GHz B0     +47.6     +10.5     100.3 mW
1.06 GHz C0     +47.5     +10.3     100.3 mW
1.2 GHz A0      +40.7     +12.8     114.7 mW
1.2 GHz B0      +40.8     +12.8     114.6 mW
1.2 GHz C0      +40.7     +12.8     114.6 mW
==============  ========  ========  ========

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check of the 1.06 GHz grade passed, and every own check of the
1.2 GHz grade but one (lines of ``build/signoff.log`` and
``build/fast/signoff.log``)::

    signoff of grade standard: a0-signoff a0-checks b0-signoff b0-checks c0-signoff c0-checks passed
    signoff of grade fast failed: b0-checks
    B0 checks failed: b0-bench

The failing check is ``make GRADE=fast b0-bench``, which runs the bench of
B0's patched sources through ``scripts/run_bench.py``::

    cd build/fast/b0/source && python3 scripts/run_bench.py --design design_fast.json --out /work/rel14/build/fast/b0/sim --threads 14
    bench does not build; see /work/rel14/build/fast/b0/sim/build.log
    %Error: tb/tench_tb.sv:1566:12: Cannot find include file: 'tench_tb_b0.svh'

Release 1.4 made the target run the grade's own design file; before, it
ran ``design.json`` in both grades, so release 1.3's "every own check
passed" for the 1.2 GHz grade's B0 bench rested on the 1.06 GHz grade's
design file. ``design_fast.json`` names no include folder, and B0's bench
patch puts its test in an include file beside the bench, which sign-off's
own runner finds (its bench and gatesim checks of ``tench_rop_fast-b0``
passed in this run) but ``run_bench.py`` did not. Commit 03e781e makes
``run_bench.py`` look beside the bench's files too. With it, on this
release clone's sources, ``make GRADE=fast b0-bench`` passes (12 of 12 runs),
and so it did on the working tree (12 of 12) and for the 1.06 GHz grade (12
of 12). That commit itself still fails the check, so the 1.2 GHz
grade's B0 own bench is not passed by the release run; all six sign-off
verdicts are.

C0's own checks in both grades::

    counter drop (16 registers, enable u_lookup.count_drop$_SDFF_PP0_): 2 enable loads rewired, 17 gates (at most 20), 1 flops (at most 1)
    counter error (16 registers, enable u_lookup.count_error$_SDFF_PP0_): 3 enable loads rewired, 17 gates (at most 20), 1 flops (at most 1)
    counter bresp (16 registers, enable u_axi_writer.response_error$_SDFF_PP0_): 3 enable loads rewired, 17 gates (at most 20), 1 flops (at most 1)
    PASS 41 layers through M1 equal

(the 1.2 GHz grade's error counter rewires 2 loads). The hand-off views of
all six passed the corner-order check (1,372 tables each; 47,510, 47,510
and 47,504 points in the 1.06 GHz grade's A0, B0 and C0, 49,286 in each of
the 1.2 GHz grade's), and the pin map::

    check_pin_map: PASS 636 pins equal in side, position and layer, size 262.656 x 164.16 um; east 350, north 106, south 22, west 158
    check_pin_map: FAIL 1 differences over 636 pins
    pin map: every abstract matches the released A0, and a moved pin fails

(five abstracts passed, and the copy with ``m_axi_wready`` moved by a track
failed).

Release 1.3
===========

Release 1.3 is commit 6c1110b. ``make signoff SIGNOFF_FLAGS=--release
THREADS=10`` ran from a clean clone of that commit with an empty build
folder. It built both grades side by side, each in a make of its own, and
ran one sign-off command at a time: for each grade A0's sign-off with
``--release`` and A0's own checks, then B0's patches, ECO, sign-off and own
checks, and at the end each grade's hand-off views and the pin map of all
four abstracts. The target exited 0 after 120 min 48 s of wall time on 15 cores. The final DEFs are byte-identical to
those of the record runs: 1.06 GHz A0 md5 2eadb07b..., B0 da39f5ab...
(release 1.2's), 1.2 GHz A0 5d25c829....

Verdicts
--------

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop_fast-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each compared its figures with ``runs/signoff.csv`` (record 21 of 21, 24
of 24, 21 of 21 and 21 of 21 items passed).

Slack from the reports, in ps:

==============  ========  ========  ========  ========
configuration   setup SS  hold FF   shift SS  shift FF hold
==============  ========  ========  ========  ========
1.06 GHz A0     +47.6     +10.4     +785.9    +10.7
1.2 GHz A0      +40.7     +12.8     +644.0    +12.8
==============  ========  ========  ========  ========

Own checks
----------

Every own check of both revisions of both grades passed (lines of
``build/signoff.log`` and ``build/fast/signoff.log``)::

    signoff of grade standard: a0-signoff a0-checks b0-signoff b0-checks passed
    signoff of grade fast: a0-signoff a0-checks b0-signoff b0-checks passed

The 1.2 GHz grade's B0, from its checks::

    a b0_accept                    setup_ss_ps    94.6 hold_ff_ps    93.7
    b b0_seam_flag_next            setup_ss_ps   308.5 hold_ff_ps    59.0
    change (a) into u_tile_store.u_accept.u_buffer: 8 gates (at most 20), 0 flops (at most 0)
    change (b) into u_axil_regs.u_seam_flag.u_buffer: 8 gates (at most 10), 1 flops (at most 1)
    PASS 41 layers through M1 equal

Both grades' placed A0 netlists and B0 wirings were proved equal to their
RTL (EQUIVALENT, exit 0). The hand-off views of all four passed the
corner-order check (1,372 tables each; 47,510 points in the 1.06 GHz grade,
49,286 in the 1.2 GHz grade), and the pin map::

    check_pin_map: PASS 636 pins equal in side, position and layer, size 262.656 x 164.16 um; east 350, north 106, south 22, west 158
    check_pin_map: FAIL 1 differences over 636 pins
    pin map: every abstract matches the released A0, and a moved pin fails

The first line stands for each of the three abstracts compared with the
released A0; the failing one is the copy with ``m_axi_wready`` moved by a
track. The densest spare window of the 1.2 GHz grade, 0.826 against the
0.80 aim, stays in ``signoff/pending``.

Release 1.2
===========

Release 1.2 is commit 50a46ea. ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` ran from a clean clone of that commit with an empty build
folder. It synthesized A0 and laid it out to GDS, ran A0's sign-off with
``--release`` and A0's own checks, then applied the B0 patches, wired B0
into A0's final database, and ran B0's sign-off with ``--release`` and B0's
own checks. The target exited 0 after 103 min 6 s (user 467 min) of wall time on 15 cores.
Both final DEFs are byte-identical to those of the recorded runs of eaee5ce
(md5 2eadb07b... for A0, da39f5ab... for B0). The excerpts below are copied
from that run's log and reports.

Verdicts
--------

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compare their figures with ``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

``signoff/pending`` holds one row of the project's own, the power outside
the SRAMs (23.37 mW against the 23.3 mW aim, ``closure_1_2.rst``).

Slack from the two reports (``report.json``), in ps, with release 1.1 in
brackets:

========  ===============  ===============  ===============  =============  =============  =============
revision  setup SS         setup TT         setup FF         hold FF        hold SS        hold TT
========  ===============  ===============  ===============  =============  =============  =============
A0 func   +47.6 (+47.0)    +166.8 (+163.8)  +225.3 (+220.9)  +10.4 (+11.8)  +35.8 (+35.8)  +21.9 (+21.6)
A0 shift  +785.9 (+782.7)  +838.0 (+834.7)  +866.0 (+862.6)  +10.7 (+11.8)  +35.8 (+35.8)  +21.9 (+21.9)
B0 func   +47.6 (+47.3)    +166.6 (+163.9)  +225.3 (+221.0)  +10.5 (+11.8)  +35.8 (+35.8)  +21.9 (+21.7)
B0 shift  +785.9 (+782.7)  +838.0 (+834.7)  +866.0 (+862.6)  +10.5 (+11.8)  +35.8 (+35.8)  +21.9 (+21.9)
========  ===============  ===============  ===============  =============  =============  =============

Power 100.3 mW in A0, 76.9 mW of it counted for the SRAMs (35.9 mW from
their Liberty views and the 41 mW that the specification states), clock
network 6.56 mW, registers 13.14 mW, the rest 3.68 mW. IR
drop 2.21% (15.5 mV, ``VSS``), cell area 11389.4 um2, mutants
93.3% and control 95.0%.

Own checks
----------

Every own check passed in both revisions. A0 (lines of ``a0-checks``)::

    PASS check_floorplan
    PASS check_scan
    PASS check_xprop
    PASS check_vt
    PASS check_spares
    PASS check_b0

B0 (lines of ``b0-checks``)::

    PASS count_eco_gates
    PASS 41 layers through M1 equal
    12 passed, 0 failed
    PASS check_scan
    PASS check_xprop
    PASS check_vt
    PASS check_spares

Clock insertion and skew, the same in both revisions (``check-clock``)::

    clock clk leaves 14597 insertion_ps 258.1 limit 350 pass earliest_ps 231.2 latest u_upscaler.queue_q[1208]$_DFFE_PP_/CLK late_derated_ps 279.1
    clock clk_lite leaves 283 insertion_ps 274.2 limit 420 pass earliest_ps 270.5 latest u_clock_reset.u_lite_reset_sync.second_stage$_DFF_P_/CLK late_derated_ps 296.2
    skew_ps 43.0 limit 80 pass earliest u_upscaler.out_pixels_q[266]$_DFFE_PP_/CLK latest u_clock_reset.u_lite_reset_sync.second_stage$_DFF_P_/CLK

Clock estimates against extraction (``clock-correlation``)::

    pins over 10.0 ps at stage global_route: 0 of 1379

Spares (``check-spares``) and threshold shares (``check-vt``)::

    densest windows with spares (lower left corner, um): 0.757 at (255.2, 130.0), 0.728 at (131.3, 2.2), 0.726 at (75.4, 6.2), 0.678 at (99.4, 42.1), 0.673 at (55.4, 154.0)
    cells 72101: RVT 60262, LVT 7077, SLVT 4762 (6.6%)

``make equivalence`` (A0's placed netlist against the RTL) and ``make
b0-equivalence`` (B0's wiring on A0's placed database against the patched
RTL) both ended EQUIVALENT in this run.

B0's new paths (``make b0-timing``)
-----------------------------------

::

    a b0_enable_0                  setup_ss_ps   186.2 hold_ff_ps   121.1
    a b0_enable_1                  setup_ss_ps   175.1 hold_ff_ps   126.1
    a b0_enable_2                  setup_ss_ps   142.5 hold_ff_ps   141.7
    a b0_enable_3                  setup_ss_ps   170.0 hold_ff_ps   125.9
    a b0_write_conflict_01         setup_ss_ps   101.9 hold_ff_ps   121.1
    a b0_write_conflict_23         setup_ss_ps    93.5 hold_ff_ps   120.1
    a b0_queue_high                setup_ss_ps   216.6 hold_ff_ps    89.1
    a b0_accept                    setup_ss_ps    93.5 hold_ff_ps    89.1
    a ev_rd_accept                 setup_ss_ps    93.5 hold_ff_ps    89.1
    b b0_seam_left_up              setup_ss_ps   487.1 hold_ff_ps   110.0
    b b0_seam_right_down           setup_ss_ps   498.3 hold_ff_ps   113.4
    b b0_seam_no_side              setup_ss_ps   487.1 hold_ff_ps   110.0
    b b0_seam_side_active          setup_ss_ps   487.1 hold_ff_ps    66.1
    b b0_seam_full_rate            setup_ss_ps   573.8 hold_ff_ps    64.2
    b b0_seam_none                 setup_ss_ps   487.1 hold_ff_ps    64.2
    b b0_seam_flag_next            setup_ss_ps   475.4 hold_ff_ps    42.9
    b b0_seam_flag                 setup_ss_ps   500.7 hold_ff_ps    92.5
    b u_axil_regs.seam_flag        setup_ss_ps   500.7 hold_ff_ps    92.5

Gate counts (``make b0-gates``)
-------------------------------

::

    change (a) into u_tile_store.u_accept.u_buffer: 8 gates (at most 20), 0 flops (at most 0)
    change (b) into u_axil_regs.u_seam_flag.u_buffer: 8 gates (at most 10), 1 flops (at most 1)

XOR through M1 (``make b0-xor``)
--------------------------------

All 41 compared layers are equal, and the run ends ``PASS 41 layers through
M1 equal``. The lines of the layers that the ECO could touch::

       1/0    well drawing              614041      614041         0  equal
       7/0    Gate drawing             1854958     1854958         0  equal
      16/0    LIG drawing              1740062     1740062         0  equal
      17/0    LISD drawing             1168945     1168945         0  equal
      18/0    V0 drawing               3805460     3805460         0  equal
      19/0    M1 drawing               2219694     2219706         0  equal
      19/3    M1 net                         0           0         0  equal

M1 counts more shapes in B0 (V1 enclosures on the rewired nets), which lie
inside the cells' pins, so the XOR of M1 is empty. B0's frozen table in
sign-off: no cell added, removed, resized or moved; placement, base layers,
pins, outline, clock tree and M1 unchanged but for the 47 listed names;
99 nets rerouted by sign-off's count (49 by the ECO's).

Earlier releases
----------------

Release 1.1 was commit be95320. Its release run gave SIGNOFF PASS for A0 (29
checks) and B0 (30 checks) and exited 0 in 100 min 59 s, with 3,882 hold
buffers in the design (``closure_1_1.rst``). Release 1.0 was commit
ea36025, signed off with the spare-window check open.
