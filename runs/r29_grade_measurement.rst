r29: release 1.3's layout in the 1,000 MHz mode
===============================================

Before any change to the layout, the sign-off command's timing and crossing checks ran on release 1.3's routed layout (the layout of runs r24 and r25, rebuilt from commit 956e6ff's files) with the constraints of commit 69919b0, which adds the mode ``func_1000`` beside ``func`` and ``shift``::

    signoff run signoff/txbuf.toml --only timing,crossings --out build/signoff/measure -j 8

    PASS  crossings    9 of 9 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 521 s
    PASS  electrical   19 of 19 items passed, 522 s
    PASS  corners      14 of 14 items passed, 524 s
    FAIL  slack        53 of 54 items passed, 526 s
            fail setup/func_1000/SS: -0.041873 ns (at least 0), u_egress.read_en_q[2]$_SDFF_PP0_/QN to u_sched.offer_page_q[2]$_DFF_P_/D; 137 of 46164 endpoints miss, by 2.246 ns in all
    PASS  exceptions   3 of 3 items passed, 2583 s
    PASS  clocks       33 of 33 items passed, 2584 s
    PASS  constrained  26 of 26 items passed, 2584 s
    PASS  sdc          31 of 31 items passed, 2587 s

Crossings and constraints
-------------------------

The reset crossing now names ``func`` and ``func_1000``, so the four raw resets match a listed scheme in the new mode, and the crossing check passed in all three modes (design review, R26). The constraints of ``func`` and ``shift`` as the timer holds them (``effective.sdc`` of each mode at SS) are byte for byte those of run r24, and each exception covers the same endpoints as in run r24; only the file and line of the five period-derived exceptions moved into constraints/functional.tcl (R29). The command's record counts 17 exceptions, as before, and 905 excepted endpoints against 598, the 307 more being the new mode's.

Slack
-----

========== ======= ============================= ======================= ================================
Mode       Corner  Setup between registers       Setup, lane output      Hold
========== ======= ============================= ======================= ================================
func       SS      +24.8 ps                      +8.6 ps                 +6.9 ps (lane output)
func       FF      +324.3 ps                     +6.2 ps                 +9.8 ps
func_1000  SS      -41.9 ps, 137 endpoints       +8.6 ps                 +6.9 ps (lane output)
func_1000  TT      +196.1 ps                     +7.1 ps                 +14.4 ps (lane output)
func_1000  FF      +260.7 ps                     +6.2 ps                 +9.8 ps
shift      SS      +830.9 ps                     \                       +28.0 ps
========== ======= ============================= ======================= ================================

Only the slow corner misses, and only between registers. The lanes meet the new 450 ps window with the same slack as the old one, because both leave -37 / +13 ps. The worst lane clock high time in ``func_1000`` is 484.4 ps at SS (lane 2) against the 455 ps that 450 ps and the duty error need, and 490.1 ps at FF. Registers on port paths lie within 20.3 ps of the mean clock arrival, against 50 ps in the new mode.

Failing endpoints
-----------------

``make path_classes TIMING_RUN=build/signoff/measure`` sorts the 137 failing register endpoints at SS by unit and class (design review, R28). A loop is a path whose endpoint reaches its startpoint again through at most three more registers of the final netlist's register graph; a configuration path starts at a register on ``cfg_clk``; the rest are open chains.

================ ====== ============== =========== ==========
Unit             Loops  Configuration  Open chain  Worst
================ ====== ============== =========== ==========
u_desc_fetch     1      48             21          -28.4 ps
u_frame_fetch    1      0              6           -28.7 ps
u_sched          38     4              12          -41.9 ps
u_stats          0      0              6           -19.2 ps
All              40     52             45
================ ====== ============== =========== ==========

The worst paths of each class:

- Open chain, -41.9 ps: ``u_egress.read_en_q[2]`` to ``u_sched.offer_page_q[2]``, 22 cells of logic after the flop (11 LVT, 10 SLVT, 2 RVT), among them a 28-load AND2 and three inverters of repair. The offer register does not feed the read enable back within four registers.
- Loop, -40.0 ps: ``u_sched.offer_len_q[1]`` to ``u_sched.deficit_q[4][17]``, a ring of three registers (offer, deficit, grant), whose subtraction of the frame length from the deficit is a ripple of 13 full adders (FAx1) followed by five cells.
- Loop, -29.7 ps: the pacing balance ``u_sched.balance_q[0]`` to itself, the cost subtraction and the gain addition in series; 17 bits of the balance fail.
- Configuration, -32.6 ps: ``u_regs.quantum[48]`` into the deficits, and -28.4 ps from ``u_regs.ring_prod[80]`` into the descriptor pick (37 of the 52 configuration paths start at a ring producer index).

The command's figures of the run, for later comparison: ``setup_slack_func_1000_SS_ns`` -0.041873, ``hold_slack_ns`` 0.006885, ``clock_skew_ns`` 0.042958, ``port_skew_ns`` 0.020343, ``clock_latency_ns`` 0.287896.
