Stepping C0
===========

Stepping C0 makes ``DROP_COUNT``, ``ERROR_COUNT`` and ``BRESP_COUNT`` stop
at 0xFFFF (specification, Stepping C0). It is built by ``eco/c0.tcl`` on
B0's final database of each grade, from the general spare clusters alone.
The layouts below are those of the released A0 and B0 of both grades
(1.06 GHz A0 2eadb07b..., B0 da39f5ab...; 1.2 GHz A0 5d25c829..., B0
ed769464...), which every rebuild in this record reproduced byte for byte.

Spare supply
------------

``make c0-supply`` (``eco/c0_survey.tcl`` and ``scripts/c0_supply.py``) on
each grade's B0 database, before any C0 wiring. Spares are counted by the
function that each can give, within 15 and 25 um (cell centres, straight
line) of the nearest of the counter's 16 registers and of its enable
register. NOR2 counts NOR2 cells and OAI21 cells, which need a tie-high
made from a spare inverter; the figures in brackets split the two. A count
bit always has its complement (the flop's QN); the "+" list gives the bits
that also have a value net, behind an inverter that synthesis or repair
placed::

    grade standard: 1720 free spares of 1737
      counter  from       um  NAND2      NOR2 AND2 INV clusters
      drop     registers  15     10  10 (5+5)    5   5        5
      drop     registers  25     18  18 (9+9)   10   9       10
      drop     enable     15      6   6 (3+3)    3   4        4
      drop     enable     25     16  16 (8+8)    8   9        9
      error    registers  15      8   8 (4+4)    4   4        4
      error    registers  25     14  14 (7+7)    8   7        8
      error    enable     15      6   6 (3+3)    3   3        3
      error    enable     25     16  16 (8+8)    8   8       10
      bresp    registers  15     12  12 (6+6)    6   6        6
      bresp    registers  25     15  15 (8+7)    9   9       10
      bresp    enable     15      7   7 (3+4)    4   3        6
      bresp    enable     25     24 24 (12+12)   12  12       13
      count bits by polarity (- the complement, + the value):
      drop     - all 16; + 14: 0 1 2 3 4 5 6 7 8 9 10 11 13 14
      error    - all 16; + 11: 2 3 4 5 6 7 8 9 10 11 12
      bresp    - all 16; + 8: 2 3 4 5 6 10 12 14
      enable loads in the counter's next-state cone (net polarity, cell, pin):
      drop     -1 AO32x1.B2, -1 INVx1.A, -1 SDFHx1.SI (outside),  1 AO32x1.A3,  1 AO32x1.A2,  1 AO32x1.A2,  1 AND3x1.A
      error    -1 AO221x1.A2, -1 XOR2x2.A, -1 NOR3x1.C, -1 SDFHx1.SI (outside)
      bresp    -1 BUFx2.A, -1 SDFHx1.SI (outside), -1 OR4x1.A, -1 NAND2x1.B, -1 OR2x2.B
    grade fast: 1720 free spares of 1737
      counter  from       um  NAND2      NOR2 AND2 INV clusters
      drop     registers  15      9   9 (5+4)    5   5        6
      drop     registers  25     19  18 (9+9)   10  10       12
      drop     enable     15      6   6 (3+3)    3   3        3
      drop     enable     25     17  18 (9+9)    8   8        9
      error    registers  15     13  12 (7+5)    7   7        7
      error    registers  25     24 22 (12+10)   13  13       13
      error    enable     15      6   6 (3+3)    3   3        3
      error    enable     25     16  17 (9+8)    8   8        9
      bresp    registers  15     14  13 (7+6)    7   7        7
      bresp    registers  25     25 23 (12+11)   13  13       13
      bresp    enable     15      4   4 (2+2)    2   2        2
      bresp    enable     25      6   6 (3+3)    3   3        3
      count bits by polarity (- the complement, + the value):
      drop     - all 16; + 5: 0 1 2 8 10
      error    - all 16; + 5: 0 1 2 4 8
      bresp    - all 16; + 6: 0 1 2 6 8 10
      enable loads in the counter's next-state cone (net polarity, cell, pin):
      drop     -1 OR4x1.B, -1 INVx1.A, -1 SDFHx1.SI (outside),  1 OA211x2.A2,  1 AND2x2.B
      error    -1 OR3x1.B, -1 INVx1.A, -1 SDFHx1.SI (outside),  1 OA211x2.A2,  1 AND2x2.B
      bresp    -1 SDFHx1.SI (outside), -1 INVx2.A,  1 INVx1.A,  1 OA211x2.A2,  1 AND2x2.B, -1 OR3x1.B

The three counters share one corner of the core (registers at x 53 to 69
um, y 140 to 155 um), so the three supplies overlap: within 25 um of any of
the 48 registers stand 10 clusters in the 1.06 GHz grade and 14 in the
1.2 GHz grade (6 and 7 within 15 um), against 51 gates and three flops, so
some gates come from farther away. The
response counter's enable register stands about 100 um away in both grades,
and repair buffered its enable (``net7108`` and ``net8865``) towards the
counter, which is where the ECO cuts it.

Timing trial
------------

Before ``eco/c0.tcl`` was written, ``eco/c0_trial.tcl`` wired one counter at
a time on B0's database, routed the touched nets globally and timed every
path through the new nets (global-route parasitics, setup at SS and hold at
FF, func). The first trial ran a combinational detect (a working copy of
``eco/c0_procs.tcl`` that the registered detect replaced): the NOR, NAND,
NOR tree of the 16 bits gave two halves, and an AOI21 of the halves and
the enable's complement, with an INVx2, gave the gated enable.

=======  ========  ============================  ===============  ==============
grade    counter   detect                        worst setup, SS  worst hold, FF
=======  ========  ============================  ===============  ==============
1.2 GHz  drop      combinational                 -42.6 ps         +88.2 ps
1.2 GHz  error     combinational                 -35.7 ps         +93.8 ps
1.2 GHz  bresp     combinational                 -24.9 ps         +113.1 ps
1.06     drop      combinational                 +162.4 ps        +71.4 ps
1.06     error     combinational                 +153.9 ps        +82.7 ps
1.06     bresp     combinational                 +178.8 ps        +96.3 ps
1.2 GHz  drop      registered bits 15:1          +118.2 ps        +86.3 ps
1.2 GHz  error     registered bits 15:1          +105.9 ps        +89.6 ps
1.2 GHz  bresp     registered bits 15:1          +66.0 ps         +79.3 ps
1.2 GHz  drop      registered, gate first        +154.1 ps        +66.6 ps
1.2 GHz  error     registered, gate first        +140.2 ps        +68.9 ps
1.2 GHz  bresp     registered, gate first        +45.2 ps         +71.4 ps
=======  ========  ============================  ===============  ==============

The last three rows are the committed ``eco/c0_trial.tcl`` (commit 22ed9d8
onwards); the rows above them ran on working copies, as told below. The
trial wires one counter alone, so its spares differ from the whole ECO's,
and it reads global-route estimates: for the response counter, whose
enable crosses about 100 um of the core, the routed ECO read +108.0 ps
where this trial read +45.2 ps.

The combinational detect misses at 833 ps. Its worst path runs from
``drop_count[2]`` through the four tree levels (about 390 ps with the
flop's clock to output) and then through the counter's own ripple of about
400 ps, which synthesis built behind the enable, to ``drop_count[8]``. So
the detect is registered, as the plan allows: a spare flop takes the AND of
bits 15:1, and an OAI21 of its QN, bit 0's complement and the enable gives
the gated enable. The RTL patch has the same register, and both grades take
it, since the patch is shared; at 1.06 GHz the combinational detect would
have met.

The registered trial and the first whole ECO ran on a working copy in
which the trees took their spares before the gate did. They showed the
gate's place mattering more than the tree's: in that ECO the trees took
the nearest OAI21s as NOR2s first, and
the response counter's gate landed 25 um from its loads: +48.8 ps at SS
after routing. Taking each counter's flop, OAI21 and inverter first,
nearest the enable's loads, gave +108.0 ps, and that is what
``eco/c0.tcl`` does.

Counters as built
-----------------

``make c0-layout`` on each grade. For each counter, the cut net (the copy
of the enable whose loads in the next-state cone move to the gated net),
and each spare with its role, place (um) and distance to the nearest of the
counter's registers (um). The roles are the pair gates (``and_A_B``), the
NAND and NOR levels (``quarter``, ``half``), the last AND (``upper_1``)
into the flop (``upper_full``), the tie-high (``high``), the enable's
inverter and the OAI21 that gates it (``enable_value`` or ``enable``,
``enable_low``).

1.06 GHz grade::

    counter drop cut _012172_ loads 2 spares 18
      drop   and_15_13      spare_142_nor2x1       NOR2x1_ASAP7_75t_R       74.682  155.655   7.25
      drop   and_12_11      spare_141_nor2x1       NOR2x1_ASAP7_75t_R       60.426  156.735   6.74
      drop   and_10_9       spare_141_ao22x1       AO22x1_ASAP7_75t_R       60.021  156.735   7.09
      drop   and_8_5        spare_137_ao22x1       AO22x1_ASAP7_75t_R       60.669  143.775   2.27
      drop   and_7_6        spare_137_nor2x1       NOR2x1_ASAP7_75t_R       60.858  143.505   2.26
      drop   and_4_2        spare_138_ao22x1       AO22x1_ASAP7_75t_R       74.655  143.775   9.32
      drop   and_3_1        spare_138_nor2x1       NOR2x1_ASAP7_75t_R       74.628  143.505   9.44
      drop   quarter_1      spare_142_nand2x1      NAND2x1_ASAP7_75t_R      74.358  155.655   6.97
      drop   quarter_2      spare_141_aoi21x1      AOI21x1_ASAP7_75t_R      60.534  155.925   6.26
      drop   quarter_3      spare_137_aoi21x1      AOI21x1_ASAP7_75t_R      61.236  143.505   1.97
      drop   quarter_4      spare_138_nand2x1      NAND2x1_ASAP7_75t_R      74.250  143.505   9.14
      drop   high           spare_142_invx2        INVx2_ASAP7_75t_R        73.764  155.655   6.48
      drop   half_1         spare_138_oai21x1      OAI21x1_ASAP7_75t_R      75.492  143.505  10.17
      drop   half_2         spare_131_nor2x1       NOR2x1_ASAP7_75t_R       61.290  131.355  13.57
      drop   upper_1        spare_132_ao22x1       AO22x1_ASAP7_75t_R       74.439  131.355  17.91
      drop   upper_full     spare_137_sdfhx1       SDFHx1_ASAP7_75t_R       61.587  143.775   1.53
      drop   enable_value   spare_137_invx2        INVx2_ASAP7_75t_R        59.940  142.695   3.48
      drop   enable_low     spare_137_oai21x1      OAI21x1_ASAP7_75t_R      61.614  142.695   2.40
    counter error cut _012173_ loads 3 spares 18
      error  high           spare_185_invx2        INVx2_ASAP7_75t_R        48.816  161.595  11.46
      error  and_15_13      spare_185_oai21x1      OAI21x1_ASAP7_75t_R      50.598  161.595  10.50
      error  and_14_11      spare_185_nor2x1       NOR2x1_ASAP7_75t_R       49.734  161.595  10.95
      error  and_10_9       spare_185_ao22x1       AO22x1_ASAP7_75t_R       49.491  161.865  11.31
      error  and_8_2        spare_131_ao22x1       AO22x1_ASAP7_75t_R       60.669  132.165  12.97
      error  and_7_6        spare_142_ao22x1       AO22x1_ASAP7_75t_R       74.439  155.925  16.33
      error  and_5_4        spare_142_oai21x1      OAI21x1_ASAP7_75t_R      75.546  155.655  17.39
      error  and_3_1        spare_163_oai21x1      OAI21x1_ASAP7_75t_R      28.350  144.045  27.35
      error  quarter_1      spare_141_nand2x1      NAND2x1_ASAP7_75t_R      60.264  154.845   2.39
      error  quarter_2      spare_185_nand2x1      NAND2x1_ASAP7_75t_R      49.410  161.595  11.13
      error  quarter_3      spare_138_aoi21x1      AOI21x1_ASAP7_75t_R      75.060  143.505  17.14
      error  quarter_4      spare_185_aoi21x1      AOI21x1_ASAP7_75t_R      50.166  161.595  10.72
      error  half_1         spare_164_oai21x1      OAI21x1_ASAP7_75t_R      28.350  158.085  27.26
      error  half_2         spare_143_nor2x1       NOR2x1_ASAP7_75t_R       86.508  155.655  28.30
      error  upper_1        spare_143_ao22x1       AO22x1_ASAP7_75t_R       86.211  155.925  28.02
      error  upper_full     spare_141_sdfhx1       SDFHx1_ASAP7_75t_R       61.425  155.925   3.96
      error  enable_value   spare_141_invx2        INVx2_ASAP7_75t_R        60.048  155.925   3.00
      error  enable_low     spare_141_oai21x1      OAI21x1_ASAP7_75t_R      61.020  154.845   3.04
    counter bresp cut net8865 loads 3 spares 18
      bresp  high           spare_138_invx2        INVx2_ASAP7_75t_R        73.710  143.505  13.14
      bresp  and_15_13      spare_143_oai21x1      OAI21x1_ASAP7_75t_R      87.372  155.655  25.47
      bresp  and_12_11      spare_164_nor2x1       NOR2x1_ASAP7_75t_R       28.404  157.815  30.71
      bresp  and_10_9       spare_139_nor2x1       NOR2x1_ASAP7_75t_R       86.454  143.505  25.65
      bresp  and_8_7        spare_125_nor2x1       NOR2x1_ASAP7_75t_R       59.562  117.855  27.28
      bresp  and_6_4        spare_125_ao22x1       AO22x1_ASAP7_75t_R       60.075  120.285  24.84
      bresp  and_5_3        spare_139_ao22x1       AO22x1_ASAP7_75t_R       86.211  143.775  25.37
      bresp  and_2_1        spare_125_oai21x1      OAI21x1_ASAP7_75t_R      61.938  118.935  26.24
      bresp  quarter_1      spare_142_aoi21x1      AOI21x1_ASAP7_75t_R      75.114  155.655  13.23
      bresp  quarter_2      spare_137_nand2x1      NAND2x1_ASAP7_75t_R      60.804  142.695   2.48
      bresp  quarter_3      spare_139_nand2x1      NAND2x1_ASAP7_75t_R      86.130  143.505  25.33
      bresp  quarter_4      spare_125_nand2x1      NAND2x1_ASAP7_75t_R      60.696  118.125  27.00
      bresp  half_1         spare_139_oai21x1      OAI21x1_ASAP7_75t_R      87.426  143.505  26.61
      bresp  half_2         spare_132_nor2x1       NOR2x1_ASAP7_75t_R       74.736  131.085  20.14
      bresp  upper_1        spare_133_ao22x1       AO22x1_ASAP7_75t_R       85.671  132.165  28.50
      bresp  upper_full     spare_131_sdfhx1       SDFHx1_ASAP7_75t_R       61.803  132.165  13.05
      bresp  enable_value   spare_131_invx2        INVx2_ASAP7_75t_R        60.048  131.085  14.04
      bresp  enable_low     spare_131_oai21x1      OAI21x1_ASAP7_75t_R      62.046  131.085  14.15
    nets_touched 118

1.2 GHz grade::

    counter drop cut _012684_ loads 2 spares 18
      drop   and_15_14      spare_141_nor2x1       NOR2x1_ASAP7_75t_R       61.182  155.655   3.09
      drop   high           spare_141_invx2        INVx2_ASAP7_75t_R        58.590  155.655   3.45
      drop   and_13_12      spare_141_oai21x1      OAI21x1_ASAP7_75t_R      61.992  155.655   3.40
      drop   and_11_9       spare_137_nor2x1       NOR2x1_ASAP7_75t_R       61.236  143.775   4.14
      drop   and_8_7        spare_177_oai21x1      OAI21x1_ASAP7_75t_R      52.650  158.895   8.09
      drop   and_6_5        spare_177_nor2x1       NOR2x1_ASAP7_75t_R       50.922  159.705   9.56
      drop   and_4_3        spare_131_nor2x1       NOR2x1_ASAP7_75t_R       60.642  129.465  12.54
      drop   and_2_1        spare_137_ao22x1       AO22x1_ASAP7_75t_R       58.725  143.775   1.95
      drop   quarter_1      spare_137_aoi21x1      AOI21x1_ASAP7_75t_R      61.614  143.775   4.50
      drop   quarter_2      spare_141_aoi21x1      AOI21x1_ASAP7_75t_R      61.560  155.655   3.21
      drop   quarter_3      spare_137_nand2x1      NAND2x1_ASAP7_75t_R      59.670  141.615   2.13
      drop   quarter_4      spare_177_aoi21x1      AOI21x1_ASAP7_75t_R      52.218  158.895   8.26
      drop   half_1         spare_138_nor2x1       NOR2x1_ASAP7_75t_R       74.034  143.505  16.48
      drop   half_2         spare_142_nor2x1       NOR2x1_ASAP7_75t_R       74.520  155.925  14.54
      drop   upper_1        spare_142_ao22x1       AO22x1_ASAP7_75t_R       74.115  155.925  14.15
      drop   upper_full     spare_137_sdfhx1       SDFHx1_ASAP7_75t_R       60.507  141.615   2.97
      drop   enable_value   spare_137_invx2        INVx2_ASAP7_75t_R        58.860  142.965   1.63
      drop   enable_low     spare_137_oai21x1      OAI21x1_ASAP7_75t_R      62.046  143.775   4.91
    counter error cut _012685_ loads 2 spares 18
      error  high           spare_142_invx2        INVx2_ASAP7_75t_R        72.360  155.655  10.94
      error  and_15_13      spare_142_oai21x1      OAI21x1_ASAP7_75t_R      77.058  155.655  15.59
      error  and_14_12      spare_143_nor2x1       NOR2x1_ASAP7_75t_R       85.752  154.305  24.17
      error  and_11_10      spare_174_nor2x1       NOR2x1_ASAP7_75t_R       52.056  125.145  15.87
      error  and_9_7        spare_174_oai21x1      OAI21x1_ASAP7_75t_R      52.542  124.065  16.81
      error  and_6_5        spare_125_nor2x1       NOR2x1_ASAP7_75t_R       60.048  117.585  22.99
      error  and_4_3        spare_132_nor2x1       NOR2x1_ASAP7_75t_R       74.682  131.085  14.78
      error  and_2_1        spare_138_ao22x1       AO22x1_ASAP7_75t_R       73.629  143.505  10.17
      error  quarter_1      spare_138_nand2x1      NAND2x1_ASAP7_75t_R      72.576  143.505   9.13
      error  quarter_2      spare_143_nand2x1      NAND2x1_ASAP7_75t_R      84.348  155.655  22.84
      error  quarter_3      spare_174_aoi21x1      AOI21x1_ASAP7_75t_R      52.110  124.065  16.90
      error  quarter_4      spare_126_nand2x1      NAND2x1_ASAP7_75t_R      72.576  119.205  23.25
      error  half_1         spare_139_nor2x1       NOR2x1_ASAP7_75t_R       86.886  143.505  23.32
      error  half_2         spare_125_oai21x1      OAI21x1_ASAP7_75t_R      61.506  118.935  21.68
      error  upper_1        spare_132_ao22x1       AO22x1_ASAP7_75t_R       74.439  131.355  14.42
      error  upper_full     spare_131_sdfhx1       SDFHx1_ASAP7_75t_R       61.587  131.085   9.61
      error  enable_value   spare_131_invx2        INVx2_ASAP7_75t_R        58.590  130.275  10.26
      error  enable_low     spare_131_oai21x1      OAI21x1_ASAP7_75t_R      61.506  131.355   9.36
    counter bresp cut net7108 loads 3 spares 18
      bresp  high           spare_177_invx2        INVx2_ASAP7_75t_R        48.654  158.355  14.74
      bresp  and_15_14      spare_143_oai21x1      OAI21x1_ASAP7_75t_R      88.830  155.925  25.32
      bresp  and_13_12      spare_132_oai21x1      OAI21x1_ASAP7_75t_R      75.546  131.085  15.16
      bresp  and_11_9       spare_139_oai21x1      OAI21x1_ASAP7_75t_R      88.938  143.235  22.71
      bresp  and_8_7        spare_133_nor2x1       NOR2x1_ASAP7_75t_R       86.076  131.085  23.22
      bresp  and_6_5        spare_133_oai21x1      OAI21x1_ASAP7_75t_R      87.156  131.085  24.16
      bresp  and_4_3        spare_126_oai21x1      OAI21x1_ASAP7_75t_R      75.600  118.935  25.40
      bresp  and_2_1        spare_141_ao22x1       AO22x1_ASAP7_75t_R       60.777  155.655   2.46
      bresp  quarter_1      spare_141_nand2x1      NAND2x1_ASAP7_75t_R      60.372  155.655   2.80
      bresp  quarter_2      spare_139_aoi21x1      AOI21x1_ASAP7_75t_R      87.588  143.505  21.36
      bresp  quarter_3      spare_133_nand2x1      NAND2x1_ASAP7_75t_R      85.752  131.085  22.94
      bresp  quarter_4      spare_133_aoi21x1      AOI21x1_ASAP7_75t_R      86.616  131.085  23.69
      bresp  half_1         spare_181_nor2x1       NOR2x1_ASAP7_75t_R       92.502  130.815  29.04
      bresp  half_2         spare_181_oai21x1      OAI21x1_ASAP7_75t_R      92.448  129.735  29.46
      bresp  upper_1        spare_181_ao22x1       AO22x1_ASAP7_75t_R       92.421  131.085  28.86
      bresp  upper_full     spare_138_sdfhx1       SDFHx1_ASAP7_75t_R       74.979  143.775   8.75
      bresp  enable_low     spare_138_oai21x1      OAI21x1_ASAP7_75t_R      75.168  143.505   8.94
      bresp  enable         spare_138_invx2        INVx2_ASAP7_75t_R        72.522  143.235   6.31
    nets_touched 119

``make c0-gates`` counts 17 gates and one flop for each counter in both
grades (at most 20 and one), 2 or 3 rewired enable loads each, 0 cells
added, removed or resized, and 71 spares in use against B0's 17. The tree
gates lie up to 30 um from their registers, which the tree's whole cycle
pays for; the flop, OAI21 and inverter of each counter lie within 14.2 um.
``make c0-gates-faults`` shows the count failing on a 21-gate counter, two
flops, a reused B0 spare, a load outside the cone, a rewired design cell
and a spare that belongs to no counter.

New paths
---------

``make c0-timing`` on each grade's C0 database (the layout tool's extraction
with the kit's rules, every path through a new net, both modes). Worst per
counter, in ps; shift runs at 10 ns:

========  =======  ==============  =============  ===============  ==============
grade     counter  setup SS func   hold FF func   setup SS shift   hold FF shift
========  =======  ==============  =============  ===============  ==============
1.06 GHz  drop     +393.0          +53.5          +9,450.0         +53.5
1.06 GHz  error    +354.1          +71.9          +9,411.1         +71.9
1.06 GHz  bresp    +273.9          +57.0          +9,330.9         +57.0
1.2 GHz   drop     +156.3          +65.4          +9,323.3         +65.4
1.2 GHz   error    +143.9          +55.6          +9,310.9         +55.6
1.2 GHz   bresp    +108.0          +64.6          +9,275.0         +64.6
========  =======  ==============  =============  ===============  ==============

Every worst end is the enable's path through the OAI21 into the count
registers. B0's new paths keep, by ``make b0-timing`` on the same
databases: 1.06 GHz (a) +93.5 / +89.1 ps and (b) +475.4 / +42.9 ps; 1.2 GHz
(a) +94.6 / +93.7 ps and (b) +308.5 / +59.0 ps (setup at SS / hold at FF).
C0's worst setup lies above B0's worst in both grades, and its worst hold
between B0's two changes.

Masks and frozen table
----------------------

``make c0-xor``: A0 against C0, 41 layers through M1 equal in both grades.
B0 against C0 differ on 12 of 67 layers above M1, the same in both grades:
V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. M1 itself and V1's M1
enclosures stay inside the cells' pins.

The frozen table of each C0 configuration excepts the nets that hold an M1
shape or a V1 cut found in only one of the A0 and C0 DEFs
(``scripts/m1_changes.py``): 161 nets in the 1.06 GHz grade and 149 in the
1.2 GHz grade. The first tables, written from the two ECOs' lists of
rerouted nets, failed sign-off's frozen check (``--only frozen``): in the
1.06 GHz grade four names matched no change, and in the 1.2 GHz grade 17
did, and the router had moved a V1 cut of ``_015294_``, a net that
neither ECO touched, beside a rerouted one. Sign-off counts a cut that
stays in place under another net as no change (a spare's input cut that
passes from the tie-low to a signal), which the script does too. With the
script's lists both frozen checks pass::

    PASS  frozen       7 of 7 items passed, 245 s
            note: layer/M1: frozen.except allows 161 changes
    PASS  frozen       7 of 7 items passed, 151 s
            note: layer/M1: frozen.except allows 149 changes

Bench
-----

The test ``c0_counters`` (``eco/c0_tb.patch``) checks every reading
against the model and against its own count. Its short form rides in the
design file's ``errors`` run (``+counters=stream``): drops and errors
interleaved, each through 0xFFFE, 0xFFFF and 300 events past it, an
AXI4-Lite reset that keeps the counts and an ``rst_n`` that clears them,
and 514 writes with mixed responses, counted exactly (211,394 cycles). Its
long form (``+counters=long``, 1,009,712 cycles) takes ``FRAME_COUNT``
across its wrap and ``BRESP_COUNT`` through 65,535 error responses and 514
more. Sign-off runs the design file's runs on the RTL and again on the
synthesized and final netlists (``gatesim``), so only the short form is
there; the long form runs on the RTL in ``make c0-bench`` and in the
configurations' extra bench. Sign-off's netlist runs therefore leave out
the wrap of ``FRAME_COUNT`` (65,536 frame ends, about 425,000 cycles) and
the saturation of ``BRESP_COUNT`` (about 550,000 cycles), which together
would add about a million cycles to each of the eight netlist runs. C0
does not touch ``FRAME_COUNT``'s logic.

Since release 1.4's record runs, ``make c0-netlist-bench`` runs the long
form on C0's final netlist itself (``scripts/netlist_bench.py``: the
design file's bench with the kit's cell models, timing paths off, one run
at a time), together with B0's two own tests, and ``make
c0-netlist-bench-fault`` runs the long form on B0's final netlist, where it
must fail; both are among C0's own checks. ``make b0-netlist-bench`` runs
B0's two tests on B0's final netlist, for the 1.2 GHz grade whose design
file does not hold them; all passed in release 1.4's run
(``runs/release.rst``). Run by hand (one thread) on the final netlists of
builds whose DEFs are those above (B0 da39f5ab... and ed769464..., C0
56710b47... and 95a6f0d0...)::

    1.06 GHz C0   pass  +test=same_word,b0_arbiter +seed=2           (11 s)
                  pass  +test=registers,b0_seam_flag +seed=6         (12 s)
                  pass  +test=c0_counters +seed=13 +counters=long    (104 s)
    1.06 GHz B0   FAIL  +test=c0_counters +seed=13 +counters=long    (125 s)
                  ERROR ... cycle=470042: DROP_COUNT with FRAME_COUNT at 0xFFFE
                  and 2 more frame ends: reads 00000000, expected 0000ffff
                  BENCH FAIL (10 errors), as it must
    1.2 GHz C0    pass  +test=same_word,b0_arbiter +seed=2           (11 s)
                  pass  +test=registers,b0_seam_flag +seed=6         (12 s)
                  pass  +test=c0_counters +seed=13 +counters=long    (126 s)
    1.2 GHz B0    pass  +test=same_word,b0_arbiter +seed=2           (20 s)
                  pass  +test=registers,b0_seam_flag +seed=6         (20 s)

On the netlist the long form runs 1,023,652 cycles, against 1,009,712 on
the RTL: the two simulators draw different random fragments from the same
seed (126,068 against 126,118 quads); the AXI writes (66,306), the error
responses (66,049) and the checks (66,434) are the same.

On B0's RTL (B0's patches and C0's bench patch, without C0's RTL patch) the
test fails, as it must::

    ERROR test=c0_counters seed=9 time=192481000 cycle=204116: DROP_COUNT with DROP_COUNT at 0xFFFE and 2 more events: reads 00000000, expected 0000ffff
    BENCH FAIL (24 errors)

and its long form ends ``BENCH FAIL (18 errors)``, among them
``BRESP_COUNT 514 error responses more, bin 1 of 1 evicted: reads
00000201, expected 0000ffff``.

Sign-off
--------

``make c0-signoff SIGNOFF_FLAGS=--record`` for each grade ran on a clean
clone of e445d61, whose build folder started empty (``make layout
b0-layout c0-layout c0-source c0-synth`` for both grades first; every final
DEF came out as above, C0 md5 56710b47... and 95a6f0d0...). One sign-off
ran at a time::

    SIGNOFF PASS tench_rop-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tench_rop_fast-c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They took 45 min 12 s and 38 min 39 s; the first shared the machine with a
CI run. Their figures are the C0 rows of ``runs/signoff.csv``:

========================  ==============  ==============
figure                    1.06 GHz C0     1.2 GHz C0
========================  ==============  ==============
setup slack, SS           +47.5 ps        +40.7 ps
hold slack, FF            +10.3 ps        +12.8 ps
power on the workload     100.3 mW        114.6 mW
wire length               687,918 um      688,908 um
synthesized cells         62,703          64,504
========================  ==============  ==============

The worst ends are A0's, as B0's were: C0's own paths keep over 100 ps at
SS. Sign-off's ``equiv`` proved each final netlist equal to the synthesized
RTL patched by B0 and C0, with scan held off (scan outputs not compared);
``gatesim`` ran the design file's runs, the short form of ``c0_counters``
among them, on both netlists from three random starts and from all ones;
``frozen`` and ``goals`` passed with 0 cells added, removed, resized and
moved. In the same clone ``make c0-checks`` passed in both grades:
``c0-timing``, ``c0-gates``, ``c0-xor``, ``c0-bench`` (13 runs, the long
form included), ``check-clock`` (insertion 258.1 and 274.2 ps, skew 43.1
ps in the 1.06 GHz grade), ``check-scan``, ``check-xprop``, ``check-vt``
and ``check-spares`` (C0 leaves every spare in place, so the densest
window stays 0.757 and 0.826).

What was not run
----------------

The equivalence checker is not run on C0 (``tools/README.rst``), and
sign-off's netlist runs leave out the two long behaviours named under
Bench; ``make c0-netlist-bench`` runs them on the final netlists, outside
sign-off. The 1.2 GHz grade's design file does not carry B0's own tests
(``b0_arbiter`` and ``b0_seam_flag``), as before, since the bench is at its
limit of 12 runs; they pass on that grade's RTL and on its B0 and C0 final
netlists (``make b0-netlist-bench`` and ``c0-netlist-bench``), but not
inside sign-off.
