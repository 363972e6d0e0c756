Placement timing, first netlist at two lanes
============================================

The first placement of the two-lane netlist (commit 553995f, ``make place``)
missed 943 ps by 93.5 ps, TNS -5,671 ps, with ideal clocks and no timing
repair. All the worst paths were in the tile store::

    -93.5  u_tile_store.r_word[3]          -> u_tile_store.b1_rest[44]
    -44.5  u_upscaler.req_addr_q[27]       -> u_tile_store.evict_keep[3]
    -30.2  u_lookup.g_bank[0]              -> g_bank_port[3].u_bank.u_macro

The forwarding compare ran in the bank-read stage and its select fanned out
to 128 bits of mux, the pending-bit lookup (1,024 words) sat on the bank
enables, and the blend 1 multiplier took a late destination. We fixed each in
the RTL, one commit per path, and checked the bench after each:

=======  ==========================================================  ===============  ===============
commit   change                                                      path before      WNS / TNS after
=======  ==========================================================  ===============  ===============
4f5889c  forwarding choice made at the grant, registered one-hot     -93.5 to +109.5  -54.6 / -522
bc719f6  blend 2 forms both source sums beside the rounding carry    -54.6 to +29     -25.0 / -118
5f28f01  one forwarding select register per byte                     -25.0 to +0.9    -22.0 / -22
30426ec  pending lookup off the bank enables                         -30.2 to +181.7  -12.0 / -24
105c0a8  pending wait clears on an offered last read                 -56.5 to +208.1  -47.8 / -391
3a51720  blend 1 takes two destination bits a step                   -47.8 to -23.5   -53.5
eda62e4  grant selects between counts formed from the register       -53.5 to +35.2   -15.1 / -47.8
=======  ==========================================================  ===============  ===============

The grant path (lookup ``g_*`` registers to the banks' address and enable
pins) went from -30.2 to +172.2 ps at placement. The same RTL placed again
after later layout changes (port buffers, kept buffers) came out between -15
and -61 ps, all in blend 1, so the placement figure moves by about 50 ps with
small netlist changes. After the clock tree and repair every later run meets
setup; the routed figures are in ``first_signoff.rst``.

Not done: once B0 drives the eviction accept, the accept term reaches every
grant endpoint, which have +14 to +35 ps at placement, short of the plan's
150 ps there. Taking the pending lookup off the grant needs the word a cycle
earlier from the lookup.
