r38: layouts of the repaired RTL
================================

The RTL repairs of release 1.6 (the completion beat judged at its acceptance, the descriptor reads dropped at a configuration reset with ``PROD`` behind the fetch index taken as behind, the frame's ``QUOTA`` taken at its take-up, pacing charged in the cycle after a grant, ``pause_ack`` from its own flop) were laid out with the flow of this release, which also derates the macros' setup and hold checks (run r37). Each txbuf layout was built with ``make final THREADS=6`` and timed by the sign-off command's slack and electrical checks in all three modes (``--only slack,electrical``).

txbuf
-----

======================================= ================== ================== ==================
Layout                                  Setup, worst       Hold, worst        Electrical
======================================= ================== ================== ==================
T1: beat and ``QUOTA`` repairs only     +4.9 ps            +6.9 ps            19 of 19
T2: every repair                        +6.4 ps            +7.0 ps            19 of 19
======================================= ================== ================== ==================

In T1 the tightest register ends at 1,000 MHz and SS were the tag file's read enable from ``host_cpl_valid`` (+12.4 ps, with the derated setup requirement) and the new group of ``tag_in_use`` bits that the aligner keeps with a beat (``beat_group_in_use``, +20.3 ps from ``host_cpl_tag``). T2 is the layout that release 1.6 signs off (routed DEF MD5 bfedcd2c). Its LEF is byte for byte release 1.3's.

txbuf_north
-----------

The first north layout of the repaired RTL (N10) placed with only four register ends below zero at SS (``make placed_classes``: the new pacing flag ``pace_closed_q`` at -28.8 ps, a ``PROD`` verdict at -4.9 ps), against 14 for release 1.5's. On the global routes the setup repair of the stage reached -15.3 ps and was then taken back as a whole, because within it hold repair could not mend the tag file's write data pin (-27.8 ps), so the stage ended at -240.1 ps, with the bank write data into the macros' ``wd_in`` pins worst. The first round of the routed repair touched 1,695 nets and routed clean; the second, on 36 slew misses (up to 549 ps at the write queue data pins of banks 0 and 1), touched 256 nets, and the router left 96 markers after 35 passes and 97 after the next call, mostly M6 shorts over the descriptor file. The run was stopped.

Two changes were tried on the global route stage alone and judged there. Routability-driven global placement left the placement as it was (the placer kept its target density of 0.60). Leaving the lane outputs' hold checks out of the repair on the global routes, whose misses wait for the lane trim, did not keep the setup repair either (taken back again, worst -145.7 ps). Neither is kept. Without the macros' setup derate in the layout stages the stage ended at -144.1 ps with the same repair taken back, so the derate did not cause it.

A plain lower target density (0.55) crowded the descriptor file more (5.4% of the die above 100%, up to 132% over the file), and the setup repair on the global routes was taken back again. The router's report and the congestion map put the crowded edges over the descriptor file itself, where the file walls off M2 and M4 in the way of the completion data's routes from the south pins (``host_cpl_data`` spans x = 115.9 to 337.3 um) to the aligner beside the spine, and the second round's markers lay on those nets and on the file's read data to the frame fetch. N12 moves the descriptor file 54 um west of the spine, among the ``host_rd_*`` pins:

======================================== ================== ==================
Figure                                   N10 (file at 8 um) N12 (file at 54 um)
======================================== ================== ==================
Crowded gcell edges on the global routes 2,124              715
Die above 100%, tightest                 3.6%, 122%         2.9%, 112%
Setup repair on the global routes        taken back         kept
Worst setup after that stage             -240.1 ps          -18.4 ps
Routed repair                            router stopped     2 rounds, clean
======================================== ================== ==================

The sign-off command's slack check on N12 failed one end by 1.6 ps (``u_sched.offer_len_q[1]`` to ``u_sched.pace_closed_q`` at 1,000 MHz and SS) and passed the electrical check (19 of 19). A threshold trim after the lane trim now moves the data cells of each setup end under 5 ps on the checks' extraction one threshold faster (RVT to LVT to SLVT, which keeps the routes): on N12 it swapped 21 cells on three ends in one pass. txbuf leaves the trim off, and its routed DEF built with the final flow scripts is byte for byte T2's (MD5 bfedcd2c).

Tests of the repairs on the RTL of a89037f
------------------------------------------

Each new test of the testbench was run on the RTL of commit a89037f, where it failed, and on the repaired RTL, where it passes (all twelve runs pass, 11.9 to 14.4 s in all). The lines that the unrepaired RTL gave::

    stale_tag, errors run: BENCH FAIL: cycle 115709 (123461.503 ns): grant to first egress word: frame at 00000140002c0400 of 1024 bytes started 0 cycles after its last completion beat, earlier than the block can make it ready
    cfg_reset_reads, resets run (configuration-reset recovery): BENCH FAIL: test resets, cycle 704 (751.702 ns): descriptor read of class 3 at 00000040030000c0, expected entry 16 at 0000004003000080
    cfg_reset_reads, resets run (PROD behind the fetch index): BENCH FAIL: test resets, cycle 720 (768.774 ns): descriptor read of class 5 at 0000004005000080, expected entry 8 at 0000004005000040
    quota_drop (a), directed run: BENCH FAIL: test directed, cycle 58604 (62531.002 ns): quota drop: class 4 sent 0 of 6 frames in 20000 cycles after QUOTA fell to 4, reads 11111 of its 9000-byte frame offered
    quota_drop (b), resets run: BENCH FAIL: test resets, cycle 36828 (39296.010 ns): quota drop: class 2 sent 0 of 1 frames in 20000 cycles after the configuration reset, reads 1111111111111111 of its 9600-byte frame offered
    pacing_starts, pacing run: BENCH FAIL: test pacing, cycle 20036 (21378.946 ns): pacing_starts: frame 5 of class 3 (64 bytes) started in cycle 18247, 1 after the one before, with the balance at -180 (PACE_GAIN 40)

The pause_ack repair has no zero-delay test; in the synthesized netlist ``pause_ack`` is the output of the flop ``u_pause.ack_q`` through one inverter. The scan-mode reset check of ``scan_resets`` gained a check that ``pause_ack`` falls only after a receive edge samples the reset, which fails on a89037f (``scan mode: pause_ack fell before a receive edge sampled rx_rst_n low``).
