Design review
=============

The plan was reviewed twice against the requirements alone, by working
concrete cases through it, and the later rows come from the bench runs. The
table keeps each finding, its severity, what changed, and the bench run,
assertion or layout stage that covers it. Bench runs are named by their
``+test`` argument (``tb/tench_tb.sv``).

Ordinary operation
------------------

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
O1    two quads to one word in consecutive cycles:  serious    forwarded data enters blend 1 as the destination; a   ``same_word``; tile store assertions
      the second blended the stale bank value                  quad to the word just ahead holds one cycle at the    ``grant_to_write`` and
                                                               grant                                                 ``no_same_word_behind``
O2    the single-ported staging SRAM limited W to   serious    the SRAM is a stall buffer behind a two-beat bypass;  ``backpressure``
      half a beat a cycle after one stall                      once W moves again it only reads
O3    a bin end overtook its last write, and a      serious    the bin end waits at the grant until the previous     ``swap``
      short bin merged its pending bits with a                 eviction has finished and the closing bin's writes
      running eviction                                         are in the banks
O4    a seam with a finer left or upper neighbor    serious    the finer region conforms its last column or row to   ``seams``
      did not filter alike from both sides                     the coarser neighbor's grid
O5    quarter-rate weights are not powers of two    minor      weights in sixteenths, one rounding at the end        ``seams``
====  ============================================  =========  ====================================================  ========================================

Limits, errors and mode changes
-------------------------------

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
L1    the divider's phase was not fixed after       serious    ``lite_phase`` realigns a free-running divider        every run (start phase from the seed)
      reset or scan shift
L2    a joint reset stopped ``clk_lite``, so the    serious    the divider has no reset and never stops              ``resets``, two of them from random
      AXI4-Lite registers never reset                                                                                starts
L3    the first quads of a new frame were looked    serious    the lookup changes maps when the frame end passes     ``swap``
      up in the old map                                        it, the eviction when its last bin ends
L4    settings copied at every frame start could    serious    settings are copied only at a swap; no quad before    ``registers``, ``resets``
      be reset values or half written                          the first swap
L5    no mux cell in the kit                        minor      gate-level clock bypass; AO22 in the spare cluster    placement
L6    scan ports had no budget in ``func``          minor      the west budget applies to them                       early sign-off (sdc)
====  ============================================  =========  ====================================================  ========================================

Budgets
-------

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
B1    no room for the upscaler between the tile     serious    tile banks west of centre, upscaler east of them      placement
      banks and the border rows                                under the border memories
B2    east outputs against insertion delay          none       port budgets count from the mean clock arrival        early sign-off (sdc)
B3    ``clk_lite`` could not meet 420 ps and 80 ps  serious    the divider's clock pin is tapped from the trunk and  clock tree stage and its clock check
      of skew                                                  left out of the skew figure
B4    staging bandwidth                             serious    as O2                                                 ``backpressure``
B5    four tile banks cannot face one channel       minor      two mirrored pairs with the grant logic between       placement
B6    no MUX2 in the kit                            minor      as L5                                                 placement
====  ============================================  =========  ====================================================  ========================================

Second review
-------------

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
S1    a divider forced high after the registered    serious    the divider is forced low; the bench clocks its       every run (AXI4-Lite outputs change only
      ``lite_phase`` ran in antiphase to the                   AXI4-Lite master from the ``lite_phase`` definition   at the bench's own edges)
      backend's ``clk_lite``
S2    a write that commits while the next quad to   serious    the bank's last committed write is a forwarding       ``same_word`` (distances 1 to 6)
      its word is in bank read was lost                        source into blend 1
S3    a tile word released after its first          serious    a word stays pending until its last eviction read     ``swap``, ``random``
      eviction read was overwritten before a later
      block read it again
S4    the swap's single settings copy could be      serious    the frame end latches a core-domain next set, which   ``swap``, ``resets``
      taken too early or cleared by an AXI4-Lite               the eviction adopts after its last bin; a further
      reset                                                    frame end waits
S5    A0 could not hold the upscaler if B0 refused  serious    the eviction read has an accept signal that holds     unit benches of the tile store and the
      an eviction read                                         the address, the pending-bit update and the data      upscaler, accept driven low at random   
                                                               valid, kept through synthesis by a kept buffer        (not kept in the repository)
S6    at the frame's left or top edge, repeating    serious    the position before a conformed edge's first sample   ``seams``
      the region's own first sample broke seam                 takes the first value on the coarser grid at the
      agreement with a coarser neighbor                        frame edges
S7    from a random start the core took the         serious    the core takes a swap request only while the          ``resets`` (seed 40)
      AXI4-Lite domain's unreset swap request and              AXI4-Lite domain is out of reset
      came up active
S8    a core reset dropped an offered AXI4-Lite     serious    an offered response stays offered through a core      ``resets``
      response, which the master waits for                     reset
====  ============================================  =========  ====================================================  ========================================

Speed grade at 1.2 GHz
----------------------

The plan for the 1.2 GHz grade (specification, "Speed grade at 1.2 GHz")
was reviewed for its budgets before layout (G1 to G5), and again by a
reviewer who had not worked on it and who got only the requirements and
the plan (R1 to R8).

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
G1    ``m_axi_wready`` into the staging SRAM has    serious    the 1.2 GHz grade registers ``m_axi_wready`` in a     first trial with and without the option
      283 ps at 833 ps, and its hold padding at SS             W slice with a skid register (a define that only      (``runs/closure_1_3.rst``); the bench
      takes about half                                         its design file sets); one beat a cycle kept          on both grades
G2    B0's accept path, +93.5 ps at 943 ps, would   serious    the grade's reserve bounds the paths behind the       ``make GRADE=fast b0-timing`` on each
      miss by 16.5 ps at 833 ps; A0's bound counts             accept from B0's own arrival there                    candidate; B0's sign-off
      from A0's earlier start
G3    the drop would rise to about 2.4% against     serious    the limits hold the block to 2.3% and scale the       the grade's sign-off IR check
      the block's 2.3% share                                   SRAMs' stated power to 4.53 and 3.40 mW
G4    budgets assumed a 30 to 50 ps flop; the       minor      budgets restated with about 100 ps clock to output    specification
      kit's scan flop takes about 100 ps and 35 ps             and 35 ps setup at SS, 50 ps SRAM checks not
      setup at SS                                              derated
G5    useful skew has only about 35 ps of room      minor      none on port registers or on SRAM clocks that a       ``make check-clock``; sign-off clocks
      under the 80 ps limit                                    port feeds                                            check
R1    the reserve's parts (30 + 200 + 180 + 40 +    serious    stated that the bound behind the accept is before     ``make GRADE=fast b0-timing``
      383) add up to 833 ps with no endpoint                   the endpoint's setup, which the timer takes off it;
      setup left                                               the clock allowance covers the 36 ps clock term
R2    the budget table leaves out the clock term    minor      the table is stated before the launch-to-capture      specification
      and the flop's derate (about 623 ps with a               clock difference, with that term named
      40 ps clock difference)
R3    the two tables give different east-input      minor      one formula for both tables: period less port delay   specification
      budgets (298 against 320 ps)                             and setup uncertainty, port register inside
R4    scaling all power by 943/833 gives 113.5      minor      the grade's drop is measured at sign-off and the      the grade's sign-off IR and power checks
      mW, and the drop 2.5% at the border column               grid planned from it
R5    no budget for the ``clk``/``clk_lite``        minor      crossings are timed in one core period at sign-off;   sign-off slack; ``make check-clock``
      crossings, which lose the clock lag and                  the lag and insertion are reported by grade
      variation on unshared branches
R6    minimum input delays not given                minor      every port's minimum input delay is 0 ps, so hold     sign-off slack (hold at FF)
                                                               padding at the pins is needed
R7    the reset wire's bound cannot be checked      minor      both reset pins are bounded to one core period to     sign-off slack
      from the plan                                            their synchronizers' first stage
R8    ``shift.sdc`` takes ``CLK_PERIOD_PS`` and     minor      shift keeps its 10 ns clock; the variable bounds      sign-off slack in shift
      could time shift at 833 ps                               only the reset wire there
====  ============================================  =========  ====================================================  ========================================

Stepping C0
-----------

The plan for stepping C0 (specification, "Stepping C0") was read by a
reviewer who had no part in it and who got the requirements, the plan and
the released design's records. The counters' behaviour at 0xFFFF with an
event pending, under reset priority, after a reset of the AXI4-Lite domain
alone and for reads on the divided clock was worked through and found
sound.

====  ============================================  =========  ====================================================  ========================================
id    failing case                                  severity   fix                                                   covered by
====  ============================================  =========  ====================================================  ========================================
C1    with saturation, per-frame differences of a   serious    saturation serves totals since ``rst_n`` compared     the ``c0_counters`` bench test;
      count go wrong: at 100 drops a frame the                 with zero; the interface document says that two       interface document, "Counters"
      difference reads 35 in frame 656 and 0 after             readings' difference is exact only while the later
                                                               one is below 0xFFFF, and ``FRAME_COUNT`` wraps
C2    the spares near the counters cannot build     serious    a tie-high from a spare inverter on the tie-low       ``make c0-supply`` on both grades' B0
      the detect as planned: every tie is a                    lets an OAI21 act as NOR2; the supply is counted by   databases (``runs/stepping_c0.rst``)
      tie-low, each cluster has one NOR2, and                  function and each count bit's polarities listed
      registers give their value on QN only
C3    the combinational detect takes about 470 ps   serious    the timing trial missed at 833 ps, so bits 15:1 are   ``eco/c0_trial.tcl`` on the 1.2 GHz
      against 665 ps of room at 833 ps                         registered in a spare flop on a clock leaf and a      grade's B0; ``make c0-timing`` on both
                                                               scan chain, and the RTL patch has the same register   grades
C4    B0's gate count rejects any rewired cell      minor      the count learns C0: its roots are each counter's     ``make c0-gates``; ``make
      that is not a spare or a kept buffer, so                 rewired enable loads, the cone runs back to the       c0-gates-faults`` (a 21-gate counter
      nothing counts C0's 20-gate budget                       count bits and the enable register, and it fails      fails)
                                                               over 20 gates or one flop a counter
====  ============================================  =========  ====================================================  ========================================

Square derivative
-----------------

The plan for the derivative (specification, "Derivative for a square slot")
was read by a reviewer who had no part in it and who got the requirements
and the whole plan. The reviewer worked area and pin counts against the
outline, the distances at SS and FF, the clock, the grid, the spares and
the design's own hazards, and found two serious faults and three minor
ones. S1 and S4 were worked from the plan's first cell estimate (about
5,400 um2) in place of the outline frozen at RTL freeze. With the frozen
outline the derivative's sizing stands, so their fix is to the plan's text.

====  ============================================  ============  ====================================================  ========================================
id    failing case                                  severity      fix                                                   covered by
====  ============================================  ============  ====================================================  ========================================
S1    with about 5,400 um2 of cells a core at 52%   serious as    the released core (255.744 x 159.840 um at 52%)       the derivative's first synthesis gives
      is 181.6 um square, too narrow for the        reported, a   holds about 9,500 um2 of cells; the derivative is     its own cell area (9,237.6 um2), and
      first north row (193.1 um), and the planned   stale figure  sized from its own first synthesis                    ``make GRADE=square check-floorplan``
      core of about 40,900 um2 would stand at                                                                           holds the core to 52% (52.01% in the
      41.9%                                                                                                             first floorplan's report)
S2    the derivative was held to the whole 3% a     serious       ``tench_rop_square``'s locked limits hold 2.3% a      the sign-off command's IR check on
      rail, but the drops of block and chip add:                  rail with the SRAMs' stated power; the grid is        ``tench_rop_square`` at 2.3% a rail:
      a block at 2.6% passes and its cells see                    planned for that margin from the first layout         1.24% on ``VDD``, 1.23% on ``VSS``
      3.3%, and the expected 2.21% is only 0.09                   (0.216 um M5 straps, stacks kept on the map banks
      points under the share                                      and the border memories)
S3    the second floorplan cannot be placed: five   minor         the second arrangement is not fixed in advance; at    both arrangements placed, with placed
      border memories in one column are 189.6 um                  placement at least one other is chosen from the       timing at SS and global-route overflow
      tall against about 117 um above the tile                    first placement's worst paths and congestion map,     in ``runs/square.rst``:
      banks                                                       and the better of the two at SS with less overflow    the map banks in the northwest corner
                                                                                                                        placed at -138.8 ps, low on the west
                                                                                                                        edge at -41.3 ps, both with no
                                                                                                                        overflow; the low stack is kept
                                                                  is kept
S4    from the stale core (229.7 x 143.6 um) the    minor, from   the derivative's section gives the baselines of the   insertion and skew from the first clock
      farthest register is 373 um from the clock    the same      frozen core: about 415 um to the farthest register    tree, and the band-crossing paths' slack
      entry and the middle band 17.6 um, so the     stale figure  and about 34 um of band, against about 404 um and     at the first placement beside release
      row-slot baselines were wrong                               74.88 um in the square, so the eviction and seam      1.4's (``runs/square.rst``):
                                                                  paths gain about 43 um of wire                        insertion 272.8 / 296.2 ps, skew
                                                                                                                        44.6 ps; border read +595.4 against
                                                                                                                        +616.1 ps, write-back +99.9 against
                                                                                                                        +124.7 ps, eviction +142.5 against
                                                                                                                        +141.3 ps
S5    a 206.6 x 208.6 um die (ratio 1.0097,         minor         each side is at most 207.6 um, besides the area       the floorplan check fails a die side
      43,097 um2) passes a 1% ratio and the area                  limit                                                 over 207.6 um (``make GRADE=square
      limit but is 0.95 um taller than the slot's                                                                       check-floorplan-faults``),
      207.65 um side                                                                                                    seen failing with ``FAIL die height
                                                                                                                        208.600 um, over the slot's side of
                                                                                                                        207.6 um``)
====  ============================================  ============  ====================================================  ========================================
