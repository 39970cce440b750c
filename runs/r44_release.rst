r44: release 1.7 from a fresh clone
====================================

A fresh clone of commit e3b6eb6 into an empty build folder, with a read-only copy of the locked limits beside it, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--record

CI ran from another fresh clone of the same commit at ``THREADS=4`` in the first 54 minutes, so the machine was shared.

txbuf's routed DEF came out as in run r43 (MD5 af1c9022), with the 35 V7 columns pulled back, and the rebuilt check found every committed view equal to the one built (6 of 6).

txbuf
-----

::

    PASS  drc          3 of 3 items passed, 5055 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5370 s
    ERROR sdc          0 of 1 items passed, 8431 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 8431 s
    ERROR constrained  0 of 1 items passed, 8431 s
    ERROR clocks       0 of 1 items passed, 8431 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1669 s
    SIGNOFF FAIL txbuf (not signed off): 26 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, record
    via_enclosure: PASS, every cut of 9 rules enclosed on two opposite sides
    checks: PASS, 16 of 16

Every check that reads the layout passed, with run r42's figures: setup +6.4 ps and hold +7.0 ps at SS, own cells 36.168 mW, ``power_mw`` 129.15, IR drop 1.79%, 0 DRC markers in the windows, LVS passed. The new bench faults fail their runs (13 of 13), and the mutant check caught 30 of 30 and 17 of 20 in control logic with the same three survivors (96, 105, 109). The four timing audit checks ended ERROR: the audit of ``func`` at SS, one process on one core, did not finish within the command's one-hour time-out. The same checks took 4,062 s in run r42 with no other run on the machine; here CI and later a second sign-off shared it. ``--record`` dropped the audit figures from txbuf's rows, so runs/signoff.csv keeps run r42's rows, whose other figures r44 repeats.

The configurations now set ``patience = 2`` (commits d321297 and ae52707), and the four checks ran again in the main checkout's build, whose txbuf layout is the clone's (routed DEF af1c9022)::

    signoff run signoff/txbuf.toml --only sdc,exceptions,constrained,clocks --out build/so_timing_txbuf -j 4

::

    PASS  exceptions   3 of 3 items passed, 7203 s
    PASS  constrained  26 of 26 items passed, 7203 s
    PASS  clocks       33 of 33 items passed, 7204 s
    PASS  sdc          31 of 31 items passed, 7206 s
    SIGNOFF PARTIAL txbuf (not signed off): 4 passed; not run: ...

The audits again took about two hours beside txbuf_north's sign-off, within the doubled time-out. Every check of the command has now passed on this layout, in two runs; no single run ended SIGNOFF PASS.

The clone's make was stopped when it reached txbuf_north, to give the machine to the runs below.

txbuf_north
-----------

txbuf_north's routed DEF is release 1.6's byte for byte (53b26a55): its final stage trims no V7 column. The sign-off command ran on it in the main checkout's build at commit ae52707, which differs from e3b6eb6 in documents and the patience setting alone::

    signoff run signoff/txbuf_north.toml --out build/signoff/txbuf_north -j 6

::

    PASS  sdc          31 of 31 items passed, 7544 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail own_power_mw: 39.6 (at most 36.579) [open: ...]
    PASS  faults       13 of 13 items passed, 1272 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF OPEN txbuf_north (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, levels

Its figures lie within 2% of run r42's rows, and its power goal stays open on the pending list.

Not run
-------

In this run: txbuf_north's own checks, the four-state reset check, the ECO test and the bad-input tests of ``make checks-negative``; ``make via_enclosure-negative`` ran by itself and passed.
