r39: sign-off of release 1.6
============================

Each level's layout was signed off from a clone of the repository, with a read-only copy of the locked limits beside it, on the build that the layout runs had made (the build folder copied in, so that ``make`` found every stage up to date), with ``signoff run signoff/LEVEL.toml --record -j 8`` and then ``make checks LEVEL=...``. txbuf's layout is T2 of run r38 (routed DEF MD5 bfedcd2c), txbuf_north's is N12 with the setup trim (MD5 53b26a55). Both come from one netlist, synthesized for 1,000 MHz. The release run of earlier releases, which builds both levels from an empty folder, was not made for want of time. The clone's ``--record`` output for txbuf was overwritten by a later checkout in that clone, so txbuf's rows of runs/signoff.csv were written from the run's own report (build/signoff/txbuf/report.json), each figure to six significant digits as the command writes them (txbuf_north's rows are the command's own).

txbuf
-----

At commit 7ddd393 (88.6 minutes with the own checks)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        5 of 5 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 96 (control): rtl/txb_desc_fetch.sv:601: 'write_class == 3'(c)' stuck at 1 ...
            note: survivor 98 (control): rtl/txb_page_mgr.sv:369: u_page_mgr.g_class[1].issue_hit[13] inverted ...
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, record

Two of the own checks failed there, and both were mended before the release commit. The fast timing model carried the slow corner's setup factor on the macros from the final constraints, 21.9 ps off flat timing at ``host_cpl_tag[3]`` (``make abstract_timing``: 4 misses); the fast view now takes the typical setup checks, and the check passes 48 of 48 on the same layout (commit 80f9375). The workload's measured window had moved by 50 cycles with the repaired RTL (``make power_window``: from 3,524.835 to 16,328.835 ns); the sign-off configurations of both levels now state it (commit e4808c3), and the power check ran again on the layout with it: ``power_mw`` 129.149 mW, own cells 36.168 mW (the goal item of a ``--only power,goals`` run, whose two other goal items had no figures in such a run), IR drop 1.785%. Survivor 98 got a better test (commit 60d8e2e), and the bench, coverage, mutant, gate-level and fault checks ran again on the release commit's bench: on commit e147d1f, bench 17 of 17, coverage 3 of 3 (lines 99.8%, branches 98.9%), mutants 30 of 30 and 17 of 20 in control logic (survivors 96, 105 and 109), gate-level simulation 24 of 24 and faults 11 of 11.

The rest of the own checks passed: clock tree (skew 40.4 ps, insertion 300.9 ps in all three modes), SLVT 4.5%, lane table in both modes (skew -30.0 to +6.6 ps, lane clocks 82.7 ps apart, pulses 515.0 and 482.0 ps), M7 reservation (976 tracks), scan shift (16 of 16 chains), LEF abstract, the read-number proof (by induction in 113 s), tree table (1,396 gates, none behind another), pacing in both grades, ``pacing_rtl`` (400.006 Gb/s), lane budgets, floorplan check and ``macro_derate``. The four-state check on the synthesized netlist passed, and its bad input failed as it should.

Slacks by kind at SS (``func_1000`` unless named), from the check's path tables:

=============================== ============= =============================== =============
Path                            Setup         Path                            Hold
=============================== ============= =============================== =============
Lane outputs (both modes)       +6.4 ps       Lane outputs (SS)               +7.0 ps
Between registers               +12.6 ps      Between registers (FF)          +10.2 ps
Through a macro (estimate)      +19.7 ps      Into a macro at FF (estimate)   +16.4 ps
Between registers, ``func``     +79.3 ps      ``shift`` (FF)                  +10.2 ps
=============================== ============= =============================== =============

The ECO scripts' test edit (``make eco_test``) failed on this layout: the router found no access point for pin B of the NAND that the edit puts on a decap site (``test_nand_b``), which the held wiring shuts in. Its scripts ran clean on release 1.5's layout (run r36). The test stays in ``make signoff`` and fails there.

txbuf_north
-----------

At commit e4808c3 (the layout N12 of run r38 with the setup trim, built with the flow of commit d6ff3ca and the fast view of commit 80f9375)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  faults       11 of 11 items passed
    OPEN  goals        2 of 3 items passed
            fail own_power_mw: 39.6 (at most 36.579) [open: ...]
    SIGNOFF OPEN txbuf_north (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

=============================== ==================== ====================
Figure                          txbuf (r39)          txbuf_north (r39)
=============================== ==================== ====================
Setup, lanes                    +6.4 ps (SS)         +4.8 ps (FF)
Setup between registers, 1 GHz  +12.6 ps (SS)        +15.7 ps (SS)
Hold, lanes (SS)                +7.0 ps              +6.2 ps
Hold between registers (FF)     +10.2 ps             +11.4 ps
Hold into a macro (FF)          +16.4 ps (estimate)  +16.2 ps (estimate)
Clock skew, latency (sign-off)  40.4 ps, 286.5 ps    48.5 ps, 283.2 ps
Own cells, 937.5 MHz window     36.168 mW            39.600 mW (goal 36.579)
``power_mw``                    129.15 mW            131.92 mW
IR drop                         1.79%                1.75%
Cells placed, cell area         90,952, 14,714.0 um2 94,820, 15,108.0 um2
Die                             56,040 um2           57,103 um2
=============================== ==================== ====================

txbuf_north's hold at FF, +5.2 ps into bank 2's write data in release 1.5, is now +11.4 ps between registers and +16.2 ps into a macro. Its own power rose from 38.887 to 39.600 mW with the larger netlist and the moved descriptor file, and stays open on the pending list.

txbuf_north's own checks (``make checks LEVEL=txbuf_north``) passed 9 of 10: clock tree (skew 48.8 ps, insertion 303.2 ps in all three modes), SLVT 9.1%, lane table in both modes (skew -30.8 to +8.2 ps, lane clocks 76.1 ps apart, pulses 507.7 and 474.7 ps), M7 reservation (1,789 tracks), scan shift (16 of 16 chains), LEF abstract, power window, tree table (1,345 gates) and floorplan check. The timing models failed: the hold of the ``host_cpl_data`` inputs at FF reads 8.7 ps in the model against 19.7 ps flat (``host_cpl_data[338]`` to ``u_aligner.skid_data[338]``), 11.1 ps pessimistic against the limit of 2 ps, in both functional modes; it stays open in the README.
