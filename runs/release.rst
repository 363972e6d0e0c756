Release 1.0
===========

Release 1.0 is commit ea36025. ``make signoff SIGNOFF_FLAGS=--release
THREADS=6`` ran from a clean clone of that commit with an empty build
folder: it synthesized A0 and laid it out to GDS, ran A0's sign-off with
``--release``, A0's own checks, then applied the B0 patches, wired B0 into
A0's final database, ran B0's sign-off with ``--release`` and B0's own
checks. Wall time 74 min 42 s (user 337 min) on 15 cores. The excerpts below
are copied from that run's log; nothing else was run for this record.

Verdicts
--------

::

    SIGNOFF PASS tench_rop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tench_rop-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both compare their figures with ``runs/signoff.csv`` (record: 21 of 21 items
for A0, 24 of 24 for B0) and list nothing as open.

Slack from the two reports (``report.json``), in ps:

=========  ==========  ==========  ==========  ==========  ==========  ==========
revision   setup SS    setup TT    setup FF    hold FF     hold SS     hold TT
=========  ==========  ==========  ==========  ==========  ==========  ==========
A0 func    +33.6       +183.1      +231.1      +9.3        +29.4       +18.0
A0 shift   +775.9      +829.6      +858.4      +8.1        +29.4       +18.0
B0 func    +33.6       +183.1      +230.8      +9.3        +29.4       +18.0
B0 shift   +775.9      +829.6      +858.4      +8.3        +29.4       +18.0
=========  ==========  ==========  ==========  ==========  ==========  ==========

Power 101.5 mW in both (an estimate on the SRAMs' stated powers), IR drop
2.02% (14.2 mV), mutants 93.3% and control 95.0%.

Own checks
----------

``make signoff`` itself ends with ``signoff failed: a0-checks b0-checks``:
in both revisions every own check passes except ``check-spares``, the
project's spare-window density bar that ``signoff/pending`` lists
(``spares_window_density``). The release goes on with that item open.

A0 (lines of ``a0-checks``)::

    PASS check_floorplan
    PASS check_scan
    PASS check_xprop
    PASS check_vt
    FAIL 2 windows with spares are over 0.85 dense
    PASS check_b0

B0 (lines of ``b0-checks``)::

    PASS count_eco_gates
    PASS 41 layers through M1 equal
    12 passed, 0 failed
    PASS check_scan
    PASS check_xprop
    PASS check_vt
    FAIL 2 windows with spares are over 0.85 dense

Clock insertion and skew, the same in both revisions (``check-clock``)::

    clock clk leaves 14597 insertion_ps 293.5 limit 350 pass earliest_ps 268.4 latest u_upscaler.l2_tag_q[6]$_DFF_P_/CLK late_derated_ps 316.2
    clock clk_lite leaves 283 insertion_ps 287.3 limit 420 pass earliest_ps 279.8 latest u_axil_regs.window_data[57]$_DFFE_PP_/CLK late_derated_ps 310.8
    skew_ps 25.0 limit 80 pass earliest spare_153_sdfhx1/CLK latest u_upscaler.l2_tag_q[6]$_DFF_P_/CLK

``make equivalence`` (A0's placed netlist against the RTL) and ``make
b0-equivalence`` (B0's wiring on A0's placed database against the patched
RTL) both ended EQUIVALENT in this run; the line ``12 passed, 0 failed`` is
the B0 bench on the patched sources.

B0's new paths (``make b0-timing``)
-----------------------------------

::

    a b0_enable_0                  setup_ss_ps   191.1 hold_ff_ps   109.6
    a b0_enable_1                  setup_ss_ps   173.1 hold_ff_ps   115.9
    a b0_enable_2                  setup_ss_ps   165.2 hold_ff_ps   121.8
    a b0_enable_3                  setup_ss_ps   175.9 hold_ff_ps   113.0
    a b0_write_conflict_01         setup_ss_ps   109.7 hold_ff_ps   109.6
    a b0_write_conflict_23         setup_ss_ps   115.1 hold_ff_ps   113.0
    a b0_queue_high                setup_ss_ps   197.7 hold_ff_ps    91.3
    a b0_accept                    setup_ss_ps   109.7 hold_ff_ps    91.3
    a ev_rd_accept                 setup_ss_ps   109.7 hold_ff_ps    91.3
    b b0_seam_left_up              setup_ss_ps   475.8 hold_ff_ps   106.0
    b b0_seam_right_down           setup_ss_ps   491.7 hold_ff_ps   107.0
    b b0_seam_no_side              setup_ss_ps   475.8 hold_ff_ps   106.0
    b b0_seam_side_active          setup_ss_ps   475.8 hold_ff_ps    80.4
    b b0_seam_full_rate            setup_ss_ps   625.0 hold_ff_ps    78.8
    b b0_seam_none                 setup_ss_ps   475.8 hold_ff_ps    78.8
    b b0_seam_flag_next            setup_ss_ps   475.8 hold_ff_ps    43.5
    b b0_seam_flag                 setup_ss_ps   477.4 hold_ff_ps   110.2
    b u_axil_regs.seam_flag        setup_ss_ps   477.4 hold_ff_ps   110.2

Gate counts (``make b0-gates``)
-------------------------------

::

    change (a) into u_tile_store.u_accept.u_buffer: 8 gates (at most 20), 0 flops (at most 0)
    change (b) into u_axil_regs.u_seam_flag.u_buffer: 8 gates (at most 10), 1 flops (at most 1)

XOR through M1 (``make b0-xor``)
--------------------------------

::

    XOR of build/layout/tench_rop.gds and build/b0/layout/tench_rop.gds, top cell tench_rop, flattened, layers through M1
    
       layer  name                   A0 shapes   B0 shapes       XOR  result
       1/0    well drawing              607728      607728         0  equal
       1/251  well pin                       0           0         0  equal
       2/0    fin drawing              6079620     6079620         0  equal
       3/251  P_SUB pin                      0           0         0  equal
       7/0    Gate drawing             1854985     1854985         0  equal
       7/2    Gate label                     0           0         0  equal
       7/3    Gate net                       0           0         0  equal
       7/251  Gate pin                       0           0         0  equal
       8/0    Dummy drawing                  0           0         0  equal
      10/0    GCut drawing             1927577     1927577         0  equal
      11/0    Active drawing            304709      304709         0  equal
      12/0    Nselect drawing           607962      607962         0  equal
      13/0    Pselect drawing           607962      607962         0  equal
      16/0    LIG drawing              1737767     1737767         0  equal
      16/2    LIG label                      0           0         0  equal
      16/3    LIG net                        0           0         0  equal
      16/4    LIG blockage                   0           0         0  equal
      16/251  LIG pin                        0           0         0  equal
      17/0    LISD drawing             1200665     1200665         0  equal
      17/2    LISD label                     0           0         0  equal
      17/3    LISD net                       0           0         0  equal
      17/4    LISD blockage                  0           0         0  equal
      17/251  LISD pin                       0           0         0  equal
      18/0    V0 drawing               3845288     3845288         0  equal
      18/4    V0 blockage                    0           0         0  equal
      18/251  V0 PIN                         0           0         0  equal
      19/0    M1 drawing               2219892     2219903         0  equal
      19/2    M1 label                       0           0         0  equal
      19/3    M1 net                         0           0         0  equal
      19/4    M1 blockage                    0           0         0  equal
      19/251  M1 pin                         0           0         0  equal
      88/0    SDT drawing              1265323     1265323         0  equal
      88/4    SDT blockage                   0           0         0  equal
      97/0    SLVT drawing               27810       27810         0  equal
      98/0    LVT drawing                41418       41418         0  equal
      99/0    SRAMDRC drawing                0           0         0  equal
     100/0    BOUNDARY drawing          607728      607728         0  equal
     101/0    TEXT drawing                   0           0         0  equal
     110/0    SRAMVT drawing                 0           0         0  equal
     235/0    Die Area /0                    1           1         0  equal
     235/5    Die Area                       0           0         0  equal
    PASS 41 layers through M1 equal

M1 counts 11 more shapes in B0 (the V1 enclosures of the 47 rewired nets),
which lie inside the cells' pins, so the XOR of M1 is empty.

Hand-off views
--------------

``make handoff THREADS=6`` in the same build folder, after the run above,
wrote for A0 and B0: GDS, LEF abstract, netlist, the SDC of each mode, and
Liberty and SPEF at SS, TT and FF, in 45 s. Each corner's Liberty comes from
a session with that corner alone; the clock-to-output of ``m_axi_awvalid``
at the smallest load in A0's views is 458.9 ps (SS), 335.3 ps (TT) and
266.8 ps (FF), so the fast view does not carry slow delays.
