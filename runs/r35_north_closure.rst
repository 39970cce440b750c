r35: txbuf_north, closure and first sign-off
=============================================

Layout N2 of run r34 was carried through detailed routing and the routed stages with ``make handoff LEVEL=txbuf_north THREADS=8``, and then signed off with ``signoff run signoff/txbuf_north.toml --record`` from a clone of commit c634af8 (layout N9 below). The variants after it were timed by the sign-off command's slack, electrical and power checks alone (``--only``, each in its own output folder).

Closure by class
----------------

The placed classes of run r34 (nine scheduler loops from ``offer_len_q`` to the deficits, worst -27.1 ps, and five open chains into the descriptor pick, worst -21.2 ps, at SS in ``func_1000``) were all closed by timing repair after the tree and on the global routes, both driven by the 1,000 MHz constraints: the flow's final stage reported no core end below zero in either grade, with no RTL change, no useful skew and no added stage. The clock tree, built with SLVT buffers (run r34), passed the clock tree check in all three modes.

The routed repair met two things that txbuf had not. A buffer that its first round added in the south band beside the spine was routed 120 um round the descriptor file, and five pins ended over the slew limit (``rebuffer11822/A`` 414.6 ps against 320 ps at SS). The repair now runs in rounds: each round after the first extracts the new routes and repairs the slew and load misses on them, up to ``eco_rounds`` (txbuf keeps one round, and its routed DEF is unchanged, ``make release_def``). With a margin of 12% the rounds did not settle (6, 12, ... misses), and with 30% kept in hand they reached zero in three to five rounds.

Sign-off of N9
--------------

::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          31 of 31 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  goals        2 of 3 items passed
            fail own_power_mw: 39.028 (at most 36.579)
    SIGNOFF FAIL txbuf_north (not signed off): 29 passed; failed: goals

The sdc check passed in all three modes with no pending row, the lanes of ``func_1000`` among them (R34). ``func_1000`` at SS: +2.5 ps between registers, +6.4 ps at the lane outputs; hold +5.0 ps at ``lane3_data[36]`` at SS, under the +6 ps that flat timing at the chip needs. ``func`` at FF: +4.4 ps at the lane outputs. The lane table found every lane's bits 32.0 ps early to 8.6 ps late against the window of -37 to +13 ps: the 72 bits of a lane were spread over its whole 36 um share of the north edge. Clock tree check: 47.4 ps of skew, 308.8 ps of insertion at SS. SLVT share 9.9%. Die 56,547 um2.

Power
-----

By kind, against txbuf's layout of run r31 (mW in the 937.5 MHz window, from the power check's instance table):

================= ============ ============
Kind              txbuf (r31)  N9
================= ============ ============
Registers         14.575       14.381
Clock buffers     6.338        6.407
Clock gates       1.366        1.887
Repair buffers    4.724        6.241
Hold buffers      2.149        2.413
Port buffers      0.363        0.797
Other logic       6.426        6.903
Own cells         35.940       39.028
================= ============ ============

The one-row floorplan spreads the four banks over 339 um, so the aligner's 512-bit write data to every bank, the completions from the host pins and the long fan-outs need more and larger buffers; the SLVT gates cost 0.5 mW. Attempts after N9:

- RVT gates, a first-round slew margin of 12%, and power recovered unit by unit after routing (the method of run r33; 9,157 cells resized): about 38.73 mW from the power check's ``power_mw`` of 131.19, but the resized cells were routed again and a host input (``host_cpl_data[124]`` to the aligner) missed setup by 35.0 ps in ``func_1000`` at SS.
- Recovery unit by unit on the global routes, ahead of detailed routing (5,558 cells resized), with the south register files lifted 2.16 um off the core's edge: the later repair rounds left slews up to 586 ps, and the router could not finish over the descriptor file (hundreds of M6 shorts); stopped.
- Recovery after routing with the files at the core's edge and the first-round margin of 12%: the router did not settle in the third round; stopped.

The released layout keeps N9's floorplan and margins, packs each lane's 72 pins at the middle of its share (as on txbuf's east edge, 8.5 um), and uses RVT gates. Its figures are in run r36. The power goal stays open on the pending list.
