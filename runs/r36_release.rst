r36: release 1.5 from a fresh clone, both levels
=================================================

A fresh clone of commit 96bbc1d into an empty build folder, with a read-only copy of the locked limits beside it, ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It built txbuf and txbuf_north from synthesis to GDS and their hand-off views, checked txbuf's routed DEF against release 1.4's, and ran the sign-off command, the project's own checks and the proof against release 1.2 on each level, then the four-state reset check and the bad-input tests. ``--release`` was not used, because the pending list holds txbuf_north's power goal, which that bar does not allow. ``--record`` wrote both levels' figures to runs/signoff.csv, so the run's own record check did not apply (N/A), and the rows committed with this record are the ones that it wrote.

Both levels' netlists are byte for byte one netlist, synthesized for 1,000 MHz. txbuf's routed DEF is byte for byte release 1.4's (``release_def: PASS``, SHA-256 b5fe17f4...), and txbuf_north's is the one that runs r35's variants led to (MD5 2d1f6753..., equal to the layout built in the work tree).

txbuf
-----

::

    PASS  sdc          31 of 31 items passed
    PASS  slack        54 of 54 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, record
    checks: PASS, 14 of 14
    equiv_release: PASS, build/flow/synth/txbuf.v against release 1.2

With the mended lock the sdc check holds the 1,000 MHz lanes' 450 ps against the pin, and passes. Every figure equals run r31's: setup +6.6 ps and hold +7.1 ps, own cells 35.940 mW, IR drop 1.78%, clock skew 38.6 ps.

txbuf_north
-----------

::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          31 of 31 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       11 of 11 items passed
    OPEN  goals        2 of 3 items passed
            fail own_power_mw: 38.887 (at most 36.579) [open: ...]
    SIGNOFF OPEN txbuf_north (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

================================ ============================== ==============================
Figure                           txbuf (r36, as r31)            txbuf_north (r36)
================================ ============================== ==============================
Setup, worst (SS)                +6.6 ps, between registers,    +1.6 ps, between registers,
                                 ``func_1000``                  ``func_1000``
Hold, worst                      +7.1 ps (SS)                   +5.2 ps (FF, bank 2 ``wd_in``)
Lanes, setup and hold            +8.0 ps, +7.1 ps (SS)          +6.0 ps, +6.5 ps (SS)
Clock skew, latency (sign-off)   38.6 ps, 269.9 ps              51.2 ps, 295.7 ps
Own cells, 937.5 MHz window      35.940 mW                      38.887 mW (goal 36.579)
``power_mw``                     129.08 mW                      131.39 mW
IR drop                          1.78%                          1.78%
Cells placed, cell area          88,628, 14,529.4 um2           92,964, 14,887.3 um2
Die                              56,040 um2                     56,547 um2
================================ ============================== ==============================

The sdc check passed in ``func_1000`` on both levels with no pending row (R34). txbuf_north's hold at FF into bank 2's write data pin, +5.2 ps, is over the sign-off bar of 0 but under the +6 ps that the project holds for flat timing at the chip, and it stays open in the README.

The rest of the run
-------------------

txbuf_north's own checks: 10 of 11 passed (clock tree: skew 55.8 ps, insertion 330.8 ps in all three modes; SLVT 8.4%; lane table in both modes; M7 reservation, 1,789 tracks; scan shift, 16 of 16 chains; LEF abstract; power window; tree table, 1,366 gates; floorplan check). The timing models failed: the setup arc of ``host_cpl_ready`` reads 208.6 ps in the SS model against 206.6 ps flat in ``func`` and 142.0 against 140.0 ps in ``func_1000``, against a limit of 2 ps. The tables that the checks wrote equal the committed doc/txbuf_north/ files. ``make equiv_release LEVEL=txbuf_north`` passed, as did the four-state reset check, the proof's bad input (the checker found the 11 points behind the fault) and the ECO scripts' bad-input tests. ``make`` exited 2 after 173 minutes, on txbuf_north's own checks alone. The work tree afterwards held the rewritten runs/signoff.csv, which ``--record`` writes, and the north tables, which commit 96bbc1d did not yet hold.

