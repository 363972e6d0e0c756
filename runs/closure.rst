Closure of A0
=============

This record takes the open classes of the recorded run on the layout of
8279c4d one at a time: the scan enable's slew, global-route overflow, clock
skew, the room round the spares, and B0's paths on the routed database. The
closing layout is that of commit a030899 (run I below). Its whole sign-off
run passed every check but electrical, which failed only on pending rows
that the fix had emptied, and gives the figures of the table in
``README.rst``.

Margins by mode and corner, sign-off on run I against the recorded run:

=====  ======  ===============  =============
mode   corner  setup (ps)       hold (ps)
=====  ======  ===============  =============
func   SS      +33.6 (+46.3)    +29.4 (+23.0)
func   TT      +183.1 (+157.6)  +18.0 (+19.0)
func   FF      +231.1 (+210.9)  +9.3 (+10.6)
shift  SS      +775.9 (+794.9)  +29.4
shift  TT      +829.6           +18.0
shift  FF      +858.4           +8.1 (+10.6)
=====  ======  ===============  =============

Setup at SS and hold at FF came out 12.7 ps and 2.5 ps below the recorded
run. The B0 margins that synthesis and layout now hold take part of the
repair's effort, and that was accepted: without them B0's change (a) missed
by 364 ps.

Runs
----

Each row is one layout from the synthesized netlist. Overflow is the global
router's count of tracks over its adjusted capacity after the repair on the
routed estimates, with the first route's count in brackets; no edge was
short of real tracks in any of them.

====  ========  =============================================  =============  =========  =================  =============
run   commit    change                                         overflow       skew (ps)  B0 (a) setup (ps)  spare windows
====  ========  =============================================  =============  =========  =================  =============
rec.  8279c4d   recorded run                                   83 (77 edges)  77.0                          4
A     e0fdb90+  scan pins by their chains, rings round spares  63             40.3                          2
B     e0fdb90+  A with the tile banks turned                   8 (11)
D     e0fdb90+  B with a 10% reserve on M6 and M7              2 (2)
F2    121b99e+  D, arbiter by the address pins, early B0 term  5 (4)                     -399.5
G     c763ffd   F2 with the lowest M8 strap raised             4 (3)          36.3       -364.2             1
I     a030899   G with the B0 margins in synthesis and layout  3 (1)          25.0       +109.7             2
====  ========  =============================================  =============  =========  =================  =============

Runs A to D placed the netlist of the first session's RTL; a ``+`` marks
scripts changed beyond that commit. A run of the scripts of e0fdb90 on the
netlist of 121b99e ended at 8 tracks (8 edges), so part of the drop from 83
came with the netlist, and runs A and B, which differ only in the banks'
orientation, show what the turn alone did (63 to 8).

Scan enable slew
----------------

The recorded run failed electrical on four clock-gate test-enable pins::

    slew/func/SS   4 pins over 320 ps, worst 326 ps at u_packer.u_field_gate.u_icg_copy21/SE
    slew/shift/SS  the same 4 pins

``scan_en`` had no structure of its own: global placement's repair put 876
inverters and buffers on it, and the copies of each clock gate shared one
buffer spread over the die. The scan stage now removes those and builds a
tree by location: 512 leaf buffers (BUFx4f) of at most 32 pins, 64 and 8
upper buffers (BUFx12f) of at most 12 loads and one root, aiming at about
60 ps at the pins. Every clock-gate copy takes its test enable from the
nearest leaf. The ECO stage, which lifts the case analysis on ``scan_en`` to
count slew, found 0 pins over the limit on run I before any repair. In
sign-off on run I no pin fails slew in either mode; the check failed only
on the now empty pending rows::

    fail pending/slew/func/SS: nothing fails under the pending row tench_rop:electrical:slew/func/SS: remove the row
    fail pending/slew/shift/SS: nothing fails under the pending row tench_rop:electrical:slew/shift/SS: remove the row

Global-route overflow
---------------------

The recorded run's overflow sat along the south edge over the tile banks
(``congestion_before.png`` shows the same place for the netlist of 121b99e).
Two things crossed there on M6, the only horizontal layer over a macro: the
chains' scan wires, whose pins were grouped east of the banks, and the read
data of all four banks, whose pins fill the lower 37 um of each bank's pin
edge. The scan pins now sit at the foot of their chains (63 tracks in run
A), and the banks are turned (R180 and MX), which brings the read data out at
the top beside the readers (8 in run B). The rest sat under the M5-to-M8
via stacks of the lowest M8 strap, which ran along the turned banks' address
pins; raising that strap and giving M6 and M7, which reach no cell pin, a
10% reserve in place of 20% left 1 track after the first route of run I and
3 after the repair (``congestion_after.png``). All three are single tracks
on gcell edges over T1 and T2 where the real track count has room, and
detailed routing ended with 0 violations. Zero overflow was not reached:
what is left is tile-store logic that the placer splits between the two
channels, whose wires cross T1 and T2 near the address pins.

Clock skew
----------

The recorded run's 77.0 ps was set by ``clk_lite``: its leaves arrived at
298 to 304 ps against 227 to 255 ps for ``clk``, because they wait for the
divider's clock-to-output and the bypass gate (means 302.3 and 239.5 ps).
The clock-tree stage now measures both clocks' mean late arrival after the
trees are built and puts BUFx12f stages on the trunk after the divider's
tap until the means meet (three stages in run I, 44 ps). Run I: ``clk`` 268.4 to
293.5 ps, ``clk_lite`` 279.8 to 287.3 ps, skew 25.0 ps over both clocks'
leaves, insertion 293.5 and 287.3 ps against 350 and 420 ps.

Room round the spares
---------------------

Clock-tree, repair and hold cells filled the sites beside the clusters
after placement. Clusters now stand on rows and sites clear of the taps,
with a ring of hard placement blockage (two rows above and below, 0.8 um at
the sides) that lasts until fill; left in place, its gaps cut 384 n-wells
off from their taps in LVS (run G). The clusters by the AXI4-Lite read mux
were dropped, since the flag's inverter sits by its flop. Two windows stay
over the 0.85 bar in run I (0.892 and 1.000), both in the 10 um channel
between the two map banks, where 63 and 83 hold buffers for the banks'
inputs fill every free site round the cluster that serves that channel.

B0 on the routed database
-------------------------

``eco/b0.tcl`` wires both changes from spare cells of the final database
and routes the 49 touched nets; ``eco/b0_timing.tcl`` times every new net.
Change (a) missed setup on every trial until A0 itself was changed:

* the first trial (layout of e0fdb90) missed by 171.3 ps through the grant's
  same-word compare, which fed the kept waiting net;
* with an early waiting term (F2, G) it missed by 364 to 399 ps: the accept
  leads into the upscaler's request advance and the write buffers' commit,
  about 500 ps of logic that A0, whose accept was a constant, never timed;
* the kept accept buffer now takes the read's valid, A0's write term reads
  the kept waiting net, and synthesis and layout keep 230 ps and 160 ps for
  the spare gates (``constraints/b0_reserve.sdc``).

Run I, from ``make b0-layout b0-timing b0-gates b0-xor``:

==========  =====================================  =============  ==========
change      gates                                  setup SS (ps)  hold FF (ps)
==========  =====================================  =============  ==========
(a)         4 INV, 2 AO22, 2 OAI21 (8 of 20)       +109.7         +91.3
(b)         2 AO22, 3 NOR2, NAND2, AOI21, INV      +475.8         +43.5
            (8 of 10) and one flop
==========  =====================================  =============  ==========

No instance was added, removed, moved or resized, the spare flop stayed on
its clock leaf and scan chain, detailed routing of the 49 nets ended with 0
violations, and the XOR of the two GDS files is empty on all 41 layers
through M1. The whole sign-off of B0 (``signoff/tench_rop_b0.toml``) from a
clean clone of 704bf53 ended SIGNOFF PASS on 29 checks. Its frozen table
first failed on M1::

    fail layer/M1: 47 changes: _009061_ (VIA12 new at 102.789 12.645), ...

Each is the V1 cut of a new connection to a spare's or a kept buffer's pin;
its M1 enclosure lies inside the cell's pin, so the M1 mask is unchanged,
as the XOR shows. The 47 nets are listed under the table's ``except`` with
that reason.

Open after closure
------------------

* Global routing ends 3 tracks over its adjusted capacity (1 after the
  first route), not 0; see above.
* Two spare windows stay over the 0.85 bar (``signoff/pending``).
* ``scan_out[2]`` and ``scan_out[3]`` sit on the south edge below tile banks
  1 and 2 (x 90.7 and 123.0 um): the scan stage's test for a macro on the
  south edge takes only macros at the core edge itself, and the turned banks
  stand 24 nm above it. Their M5 stubs run in the 2.16 um margin below the
  banks and routed clean, but the pins should move to the channels at the
  next layout.
* The equivalence checker decides no routed netlist, of A0 or of B0
  (INCONCLUSIVE, about 8,000 registers without partner, after 950 to
  1,160 s). Both revisions are proved on the placed netlist: A0's as placed,
  B0's as its wiring on A0's placed database (``make b0-equivalence``,
  EQUIVALENT in about 40 s on this layout, ``tools/README.rst``). The routed
  netlists rest on sign-off's equiv check, which passes on both.
* Mutants 12, 22 and 102 of the campaign survive (93.3% and 95.0% by the
  design's own bench). 12 and 102 are argued in the specification (Mutants
  that survive); 22, a clock gate's test enable inverted, is caught by the
  scan shift simulation (``scripts/check_scan.py`` on the routed netlist with
  the upscaler's front gate's test enable held low in shift: ``SCAN FAIL: 4
  chains do not shift``), not by the campaign, whose netlist the RTL-only
  clock checks cannot reach. Mutant 11 is caught since this closure.
