Release 1.1
===========

Release 1.1 is commit be95320. ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` ran from a clean clone of that commit with an empty build
folder. It synthesized A0 and laid it out to GDS, ran A0's sign-off with
``--release`` and A0's own checks, then applied the B0 patches, wired B0
into A0's final database, and ran B0's sign-off with ``--release`` and B0's
own checks. The target exited 0 after 100 min 59 s (user 458 min) of wall time on 15 cores.
Both final DEFs are byte-identical to those of the recorded runs of 48d1f39
(md5 1ef0866f... for A0, 7daa0697... for B0). The excerpts below are copied
from that run's log and reports.

Verdicts
--------

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compare their figures with ``runs/signoff.csv`` (record: 21 of 21
items for A0, 24 of 24 for B0), and ``signoff/pending`` is empty.

Slack from the two reports (``report.json``), in ps, with release 1.0 in
brackets:

========  ===============  ===============  ===============  ============  =============  =============
revision  setup SS         setup TT         setup FF         hold FF       hold SS        hold TT
========  ===============  ===============  ===============  ============  =============  =============
A0 func   +47.0 (+33.6)    +163.8 (+183.1)  +220.9 (+231.1)  +11.8 (+9.3)  +35.8 (+29.4)  +21.6 (+18.0)
A0 shift  +782.7 (+775.9)  +834.7 (+829.6)  +862.6 (+858.4)  +11.8 (+8.1)  +35.8 (+29.4)  +21.9 (+18.0)
B0 func   +47.3 (+33.6)    +163.9 (+183.1)  +221.0 (+230.8)  +11.8 (+9.3)  +35.8 (+29.4)  +21.7 (+18.0)
B0 shift  +782.7 (+775.9)  +834.7 (+829.6)  +862.6 (+858.4)  +11.8 (+8.3)  +35.8 (+29.4)  +21.9 (+18.0)
========  ===============  ===============  ===============  ============  =============  =============

Power 101.4 mW in A0, 76.9 mW of it in the SRAMs by their Liberty views
(the specification states 41 mW for them, for the drop analysis). IR drop
2.22% (15.5 mV, ``VSS``), mutants 93.3% and control 95.0%.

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

    clock clk leaves 14597 insertion_ps 259.4 limit 350 pass earliest_ps 225.3 latest u_upscaler.u_window.top_q[75]$_DFF_P_/CLK late_derated_ps 279.9
    clock clk_lite leaves 283 insertion_ps 285.8 limit 420 pass earliest_ps 279.6 latest u_axil_regs.write_data[14]$_DFFE_PP_/CLK late_derated_ps 309.3
    skew_ps 60.5 limit 80 pass earliest u_map_store.g_bank[1].u_map.u_macro/clk latest u_axil_regs.write_data[14]$_DFFE_PP_/CLK

Spares (``check-spares``) and threshold shares (``check-vt``)::

    densest windows with spares (lower left corner, um): 0.847 at (55.4, 154.0), 0.704 at (75.4, 142.0), 0.702 at (75.4, 6.2), 0.676 at (99.4, 42.1), 0.675 at (255.2, 118.0)
    cells 74858: RVT 64797, LVT 6215, SLVT 3846 (5.1%)

``make equivalence`` (A0's placed netlist against the RTL) and ``make
b0-equivalence`` (B0's wiring on A0's placed database against the patched
RTL) both ended EQUIVALENT in this run.

B0's new paths (``make b0-timing``)
-----------------------------------

::

    a b0_enable_0                  setup_ss_ps   190.5 hold_ff_ps   134.1
    a b0_enable_1                  setup_ss_ps   178.0 hold_ff_ps   140.3
    a b0_enable_2                  setup_ss_ps   173.4 hold_ff_ps   142.5
    a b0_enable_3                  setup_ss_ps   178.5 hold_ff_ps   137.7
    a b0_write_conflict_01         setup_ss_ps    99.0 hold_ff_ps   134.1
    a b0_write_conflict_23         setup_ss_ps   116.1 hold_ff_ps   137.7
    a b0_queue_high                setup_ss_ps   183.0 hold_ff_ps   109.8
    a b0_accept                    setup_ss_ps    99.0 hold_ff_ps   109.8
    a ev_rd_accept                 setup_ss_ps    99.0 hold_ff_ps   109.8
    b b0_seam_left_up              setup_ss_ps   486.8 hold_ff_ps   102.2
    b b0_seam_right_down           setup_ss_ps   504.9 hold_ff_ps   103.6
    b b0_seam_no_side              setup_ss_ps   486.8 hold_ff_ps   102.2
    b b0_seam_side_active          setup_ss_ps   486.8 hold_ff_ps    71.1
    b b0_seam_full_rate            setup_ss_ps   616.3 hold_ff_ps    69.0
    b b0_seam_none                 setup_ss_ps   486.8 hold_ff_ps    69.0
    b b0_seam_flag_next            setup_ss_ps   486.8 hold_ff_ps    41.0
    b b0_seam_flag                 setup_ss_ps   505.5 hold_ff_ps    92.5
    b u_axil_regs.seam_flag        setup_ss_ps   505.5 hold_ff_ps    92.5

Gate counts (``make b0-gates``)
-------------------------------

::

    change (a) into u_tile_store.u_accept.u_buffer: 8 gates (at most 20), 0 flops (at most 0)
    change (b) into u_axil_regs.u_seam_flag.u_buffer: 8 gates (at most 10), 1 flops (at most 1)

XOR through M1 (``make b0-xor``)
--------------------------------

All 41 compared layers are equal, and the run ends ``PASS 41 layers through
M1 equal``. The lines of the layers that the ECO could touch::

       1/0    well drawing              607719      607719         0  equal
       7/0    Gate drawing             1854909     1854909         0  equal
      16/0    LIG drawing              1737202     1737202         0  equal
      17/0    LISD drawing             1200143     1200143         0  equal
      18/0    V0 drawing               3844205     3844205         0  equal
      19/0    M1 drawing               2221033     2221046         0  equal
      19/3    M1 net                         0           0         0  equal

M1 counts 13 more shapes in B0 (V1 enclosures on the rewired nets), which
lie inside the cells' pins, so the XOR of M1 is empty.

Release 1.0
-----------

Release 1.0 was commit ea36025. Its release run gave SIGNOFF PASS for A0 (29
checks) and B0 (30 checks) in 74 min 42 s, but ``make signoff`` exited with
a failure on the spare-window check (2 of 411 windows at 0.892 and 1.000 in
the map-bank channel). Release 1.1 is laid out again from the same netlist
to close that, the global-route overflow and the two scan pins under tile
banks (``closure_1_1.rst``).
