Trial synthesis
===============

We synthesized the whole block at ``UPSCALE_LANES`` 4, 2 and 6 from one
snapshot of the RTL (commit c87f8c9), with the committed flow (``make synth
UPSCALE_LANES=N``): slow corner, RVT, LVT and SLVT cells, registers kept by
name, constraints from ``constraints/func.sdc``. Each run took about 15 s on
4 threads. The SRAM timing views are typical-only, so every slack below is an
estimate.

Results
-------

=====  =======  =========  ===========  ==========  =========  ========  ========  ======
lanes  cells    registers  logic cells  cell area   all area   estimate  ideal     SLVT
                                        (um2)       (um2)      slack     WNS
=====  =======  =========  ===========  ==========  =========  ========  ========  ======
2      63,358   14,564     63,098       9,493       20,986     +4 ps     -192 ps   2.5%
4      71,227   15,828     70,926       10,497      21,990     +1 ps     -199 ps   2.4%
6      83,131   17,102     82,779       11,956      23,449     +9 ps     -211 ps   3.3%
=====  =======  =========  ===========  ==========  =========  ========  ========  ======

Cells and registers are the synthesis tool's own count, and the all-area
column adds the twelve macros (11,749 um2). Logic cells are the standard cells
less buffers and tie cells, as sign-off counts its size figure. Cell area is
the sum of the cells' LEF outlines from ``scripts/cell_report.py``. The
estimate slack counts the synthesis tool's model of wires, clock tree and port
buffers. The ideal WNS is its timing with ideal clocks and wire loads by
fan-out, before any repair.

Each lane costs about 4,900 cells and 616 um2 on average: 3,935 cells a lane
from 2 to 4 and 5,952 from 4 to 6, and 632 to 637 registers a lane. The lane
count moves the block by less than a quarter, so no setting comes near the
planned 50,000 placed cells. Two lanes would save 7,900 cells (11%) and halve
the eviction rate.

Choice
------

``UPSCALE_LANES`` is set to 2, the setting that comes nearest the planned
50,000 placed cells (63,358 at synthesis). The eviction rate follows the lane
count, to two pixels a cycle, and the figure ``evict_lane_rate`` is measured
against it. The remaining overrun is in the units themselves and is taken as
measured: nothing is cut to reach the estimate.

Where the cells go
------------------

Each unit was also synthesized alone at 943 ps (ports at a fifth of the
period), to compare with the plan's estimates. The sum is 68,900 cells against
71,227 flat, which adds port buffers and the clock and reset unit.

==========================================  ======  ========
unit                                        plan    measured
==========================================  ======  ========
input queue                                 4,000   4,274
lookup and map store                        2,500   2,032
tile store and blend lanes                  17,000  21,679
upscaler, 4 lanes                           14,000  25,222
compressor and packer                       9,000   9,051
AXI4 writer and staging                     3,000   4,722
AXI4-Lite registers and frame control       1,500   1,892
==========================================  ======  ========

The upscaler and the tile store hold the growth. The upscaler at 4 lanes is
80% over its estimate, and each lane costs more than the planned 3,500 cells.

Placement at 4 lanes
--------------------

The CI flow placed the 4-lane netlist with scan and spares: 79,325 standard
cells (2,824 buffers, 16,028 scan flops in eight chains of 2,003 or 2,004),
12,325 um2 of cells, a core of 262.7 x 164.2 um at 51.6% utilization and 3.7%
SLVT. The placed design had a WNS of -96.5 ps and a TNS of -314 ps before the
clock tree. The placed netlist was proved equal to the RTL.

Worst paths
-----------

The latest paths at synthesis start at the ``m_axi_awready`` port, which has
470 ps of input delay and is not registered before the writer's page counter::

    Endpoint u_axi_writer.page_count[2]$_SDFF_PP0_/D, slack -198.9823
    Startpoint m_axi_awready, rising edge of clk

The next group runs from the lookup's bank select into the tile store's write
counters (-119 ps) and through the compressor's width choice (-115 ps).

Not checked
-----------

No clock tree, routing or extraction was run, and the SRAM views are
typical-only. The per-unit counts come from separate runs with a flat port
budget, so they are a guide only.
