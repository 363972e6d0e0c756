Runs
====

Every figure below names the commit whose files made it. Slack is at SS in
``func`` with 5% derates and 30 ps of setup uncertainty unless the row says
otherwise; placed figures have ideal clocks and no timing repair. Overflow
is the global router's count of tracks over the adjusted capacity, after
the repair on the routed estimates, with the first route's count in
brackets where both are known; no edge was short of tracks in any routed
run. DRC is the router's own count, then
the kit deck's where sign-off ran it.

=======  ==============  ===========  ==========  ============  ==========  =============  ==========  ===========  ==========================
commit   run             stage        WNS (ps)    TNS (ps)      hold (ps)   overflow       DRC         area (um2)   record
=======  ==============  ===========  ==========  ============  ==========  =============  ==========  ===========  ==========================
c87f8c9  trial, 4 lanes  synthesis    +1 (est.)                                                        10,497       ``synthesis_trial.rst``
c87f8c9  trial, 2 lanes  synthesis    +4 (est.)                                                        9,493        ``synthesis_trial.rst``
c87f8c9  trial, 6 lanes  synthesis    +9 (est.)                                                        11,956       ``synthesis_trial.rst``
c87f8c9  4 lanes         placement    -96.5       -314                                                 12,325       ``synthesis_trial.rst``
553995f  2 lanes         placement    -93.5       -5,671                                               22,987 [1]_  ``placement_timing.rst``
eda62e4  RTL fixes       placement    -15.1       -47.8                                                             ``placement_timing.rst``
67527b4  first pass      sign-off     +42.2       0             +7.1 (FF)   83 (77 edges)  235 deck    23,294 [2]_  ``first_signoff.rst``
8279c4d  recorded run    sign-off     +46.3       0             +10.6 (FF)  83 (77 edges)  0 deck      23,312 [2]_  ``first_signoff.rst``
c763ffd  G               routed       +32.8       0             +8.4 (FF)   4 (3)          0 router                 ``closure.rst``
a030899  I               sign-off     +33.6       0             +8.1 (FF)   3 (1)          0 deck      23,407 [2]_  ``closure.rst``
704bf53  recorded run    sign-off     +33.6       0             +8.1 (FF)   3 (1)          0 deck      23,407 [2]_  ``closure.rst``, PASS
dbd0a83  A0 release      sign-off     +33.6       0             +8.1 (FF)   3 (1)          0 deck      23,407 [2]_  ``closure.rst``, PASS
704bf53  B0 recorded     sign-off     +33.6       0             +8.3 (FF)                  0 deck                   ``closure.rst``, PASS
ea36025  A0 release 1.0  sign-off     +33.6       0             +8.1 (FF)   3 (1)          0 deck      23,407 [2]_  ``release.rst``, PASS
ea36025  B0 release 1.0  sign-off     +33.6       0             +8.3 (FF)                  0 deck                   ``release.rst``, PASS
149f31b  run 4           routed       +39.3       0             +12.2 (FF)  0 (0)          0 router                 ``closure_1_1.rst``
48d1f39  A0 recorded     sign-off     +47.0       0             +11.8 (FF)  0 (0)          0 deck      23,405 [2]_  ``closure_1_1.rst``, PASS
48d1f39  B0 recorded     sign-off     +47.3       0             +11.8 (FF)                 0 deck                   ``closure_1_1.rst``, PASS
be95320  A0 release 1.1  sign-off     +47.0       0             +11.8 (FF)  0 (0)          0 deck      23,405 [2]_  ``release.rst``, PASS
be95320  B0 release 1.1  sign-off     +47.3       0             +11.8 (FF)                 0 deck                   ``release.rst``, PASS
7400bf6  run I           routed       +44.7 [3]_  0             +14.1 (FF)  0 (0)          0 router                 ``closure_1_2.rst``
7400bf6  run I, partial  sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``closure_1_2.rst``
eaee5ce  A0 recorded     sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``closure_1_2.rst``, PASS
eaee5ce  B0 recorded     sign-off     +47.6       0             +10.5 (FF)                 0 deck                   ``closure_1_2.rst``, PASS
50a46ea  A0 release 1.2  sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``release.rst``, PASS
50a46ea  B0 release 1.2  sign-off     +47.6       0             +10.5 (FF)                 0 deck                   ``release.rst``, PASS
5698412  fast F1         sign-off     +63.7 [4]_  0             +11.9 (FF)  1                                       ``closure_1_3.rst``
(none)   fast F2         global rte   +25.6 [5]_  0             +36.3       1                                       ``closure_1_3.rst``
(none)   fast F3         sign-off     +55.8 [4]_  0             +12.7 (FF)  2                                       ``closure_1_3.rst``
eff09da  fast F4         sign-off     +58.9 [4]_  0             +9.4 (FF)   1                                       ``closure_1_3.rst``
(none)   fast F5         global rte   +14.0 [5]_  0             +35.2       1                                       ``closure_1_3.rst``
19de85e  fast F6         own checks                                                                                 ``closure_1_3.rst``
(none)   fast F7         own checks                                                                                 ``closure_1_3.rst``
ad71e98  fast F8         own checks   +23.0 [5]_  0             +33.7       0 (0)          0 router                 ``closure_1_3.rst``
84818fe  fast A0 record  sign-off     +40.7       0             +12.8 (FF)  0 (0)          0 deck      23,491 [2]_  ``closure_1_3.rst``, PASS
84818fe  fast B0 record  sign-off     +40.8       0             +12.8 (FF)                 0 deck                   ``closure_1_3.rst``, PASS
6c1110b  A0 rel. 1.3     sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``release.rst``, PASS
6c1110b  B0 rel. 1.3     sign-off     +47.6       0             +10.5 (FF)                 0 deck                   ``release.rst``, PASS
6c1110b  fast A0 1.3     sign-off     +40.7       0             +12.8 (FF)  0 (0)          0 deck      23,491 [2]_  ``release.rst``, PASS
6c1110b  fast B0 1.3     sign-off     +40.8       0             +12.8 (FF)                 0 deck                   ``release.rst``, PASS
e226941  rebuild         slack [6]_   +47.6       0             +10.4 (FF)  0 (0)                                   ``findings_1_3.rst``
e226941  rebuild fast    slack [6]_   +40.7       0             +12.8 (FF)  0 (0)                                   ``findings_1_3.rst``
(none)   C0 trial comb.  trial [7]_   -42.6       0             +88.2 (FF)                                          ``stepping_c0.rst``
(none)   C0 trial 1.06   trial [7]_   +153.9      0             +71.4 (FF)                                          ``stepping_c0.rst``
(none)   C0 trial reg.   trial [7]_   +66.0       0             +79.3 (FF)                                          ``stepping_c0.rst``
(none)   C0 first ECO    routed [7]_  +48.8       0                                                                 ``stepping_c0.rst``
e445d61  C0 ECO          routed [7]_  +273.9      0             +53.5 (FF)                                          ``stepping_c0.rst``
e445d61  fast C0 ECO     routed [7]_  +108.0      0             +55.6 (FF)                                          ``stepping_c0.rst``
e445d61  C0 record       sign-off     +47.5       0             +10.3 (FF)                 0 deck                   ``stepping_c0.rst``, PASS
e445d61  fast C0 record  sign-off     +40.7       0             +12.8 (FF)                 0 deck                   ``stepping_c0.rst``, PASS
84e2091  A0 1.4 run 1    sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``release.rst``, PASS
84e2091  B0 1.4 run 1    sign-off     +47.6       0             +10.5 (FF)                 0 deck                   ``release.rst``, PASS
84e2091  C0 1.4 run 1    sign-off     +47.5       0             +10.3 (FF)                 0 deck                   ``release.rst``, PASS
84e2091  fast A0 run 1   sign-off     +40.7       0             +12.8 (FF)  0 (0)          0 deck      23,490 [2]_  ``release.rst``, PASS
84e2091  fast B0 run 1   sign-off     +40.8       0             +12.8 (FF)                 0 deck                   ``release.rst``, PASS
84e2091  fast C0 run 1   sign-off     +40.7       0             +12.8 (FF)                 0 deck                   ``release.rst``, PASS
3acc07a  A0 rel. 1.4     sign-off     +47.6       0             +10.4 (FF)  0 (0)          0 deck      23,138 [2]_  ``release.rst``, PASS
3acc07a  B0 rel. 1.4     sign-off     +47.6       0             +10.5 (FF)                 0 deck                   ``release.rst``, PASS
3acc07a  C0 rel. 1.4     sign-off     +47.5       0             +10.3 (FF)                 0 deck                   ``release.rst``, PASS
3acc07a  fast A0 1.4     sign-off     +40.7       0             +12.8 (FF)  0 (0)          0 deck      23,490 [2]_  ``release.rst``, PASS
3acc07a  fast B0 1.4     sign-off     +40.8       0             +12.8 (FF)                 0 deck                   ``release.rst``, PASS
3acc07a  fast C0 1.4     sign-off     +40.7       0             +12.8 (FF)                 0 deck                   ``release.rst``, PASS
80d1e20  square first    placement    -89.1                                                                         ``square.rst``
(none)   sq. NW abut     placement    -66.2       -231.6                    0 (18,587)                              ``square.rst``
(none)   sq. low abut    placement    -94.4       -945.8                    0 (18,675)                              ``square.rst``
89e46e5  sq. north_west  placement    -138.8      -1,030.7                  0 (17,983)                              ``square.rst``
89e46e5  sq. west_low    placement    -41.3       -334.3                    0 (17,946)                              ``square.rst``
(none)   square run 1    routed       +53.5       0             +14.1 (FF)  0              2 router                 ``square.rst``
(none)   square run 4    routed       +32.9       0             +14.1 (FF)  0              0 router                 ``square.rst``
89e46e5  square run 5    routed       +55.1       0             +14.2 (FF)  0 (17,946)     0 router                 ``square.rst``
89e46e5  square first    sign-off     +65.3       0             +8.5 (FF)   0 (17,946)     0 deck      23,004 [2]_  ``square.rst``
a8de43f  square record   sign-off     +65.3       0             +8.5 (FF)   0 (17,946)     0 deck      23,004 [2]_  ``square.rst``, PASS
8e10367  A0 mended       routed       +42.2       0             +14.2 (FF)  0 (13,936)     0 router                 ``reset_ports.rst``
8e10367  fast A0 mended  routed       +38.9       0             +14.1 (FF)  0 (13,056)     0 router                 ``reset_ports.rst``
8e10367  square mended   routed       +49.5       0             +11.3 (FF)  0 (15,164)     0 router                 ``reset_ports.rst``
28c2a60  A0 record       sign-off     +38.3       0             +10.9 (FF)  0 (13,936)     0 deck      23,096 [2]_  ``reset_ports.rst``, PASS
28c2a60  fast A0 record  sign-off     +48.3       0             +11.9 (FF)  0 (13,056)     0 deck      23,457 [2]_  ``reset_ports.rst``, PASS
28c2a60  square record   sign-off     +58.0       0             +9.1 (FF)   0 (15,164)     0 deck      23,035 [2]_  ``reset_ports.rst``, PASS
28c2a60  B0 record       sign-off     +12.0       0             +10.9 (FF)                 0 deck                   ``reset_ports.rst``, PASS
28c2a60  fast B0 record  sign-off     +29.8       0             +11.9 (FF)                 0 deck                   ``reset_ports.rst``, PASS
28c2a60  C0 record       sign-off     +12.1       0             +10.9 (FF)                 0 deck                   ``reset_ports.rst``, PASS
b17b21f  fast C0 record  sign-off     +27.2       0             +11.9 (FF)                 0 deck                   ``reset_ports.rst``, PASS
6c4f8cd  A0 pins         routed       +48.9       0             +14.0 (FF)  0 (15,440)     0 router                 ``reset_ports.rst``
de6213b  A0 pins         sign-off     +57.1       0             +11.8 (FF)  0 (15,440)     0 deck      23,050 [2]_  ``reset_ports.rst``, FAIL
2cde2ca  A0 pins, slew   sign-off     +57.4       0             +11.8 (FF)  0 (15,440)     0 deck      23,050 [2]_  ``reset_ports.rst``, PASS
e14d589  A0 spares       routed       +29.1       0             +14.1 (FF)  0 (14,638)     0 router                 ``reset_ports.rst``
b7ce41e  A0 record       sign-off     +51.3       0             +10.2 (FF)  0 (14,638)     0 deck      23,142 [2]_  ``reset_ports.rst``, PASS
8f140bd  B0 record       sign-off     +51.3       0             +10.2 (FF)                 0 deck                   ``reset_ports.rst``, PASS
5b58350  C0 record       sign-off     +51.3       0             +10.2 (FF)                 0 deck                   ``reset_ports.rst``, PASS
=======  ==============  ===========  ==========  ============  ==========  =============  ==========  ===========  ==========================

.. [1] cells and macros, as the layout tool reports its design area
.. [2] sign-off's cell area (no fill, decap or tap) plus the macros
.. [4] the 1.2 GHz grade at 833 ps, sign-off with ``--only
   slack,electrical,clocks,power,ir`` on the run's layout
.. [5] the layout's own session after global routing's repair; F2, F3,
   F5 and F7 ran on working copies of the scripts that the next commit took
   in
.. [3] the layout timed one corner at a time with the committed SDC on the
   kit's extraction, not the layout's two-corner session, whose worst setup
   end is B0's reserve path
.. [7] C0's new paths alone (trials: ``eco/c0_trial.tcl`` on global-route
   parasitics; routed: ``make c0-timing``), in the 1.2 GHz grade unless the
   row says 1.06 or is C0 ECO; rows without a commit ran on working copies
   of ``eco/c0_procs.tcl``, the first two with a combinational detect, the
   next two with the registered detect before the gate's spares were taken
   first
.. [6] sign-off's parasitics and slack checks alone, on layouts built
   afresh from the grade settings table, whose final DEFs and B0 ECOs are
   byte-identical to release 1.3's

``signoff.csv`` holds the main figures of the last whole sign-off run, which
the sign-off command compares each run against.
