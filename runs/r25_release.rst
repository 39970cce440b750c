r25: release 1.3 from a fresh clone
===================================

A fresh clone of commit 956e6ff into an empty build folder, with a read-only copy of the locked limits beside it, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It rebuilt the flow from synthesis to GDS and the views, signed the block off under the release bars and ran every own check, and exited 0 after 67 minutes (09:58 to 11:05), with the work tree clean afterwards. The routed DEF is byte for byte that of run r24 (MD5 b5bd55e2).

::

    PASS  faults       11 of 11 items passed, 321 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS txbuf: 31 passed; not applicable: frozen, antenna, levels
    checks: PASS, 10 of 10
    xprop_check: PASS: no control output unknown after reset
    equiv_release: PASS, build/flow/synth/txbuf.v against release 1.2
    equiv_release-negative: PASS, the 11 points named all lie behind the fault
    negative: PASS, every ECO step failed on its bad input
    negative: PASS, the cone comparison and the path timing failed on their bad inputs
    exit 0

The record check compared 51 figures with run r24's and found each within 2%. The own checks were the clock tree (skew 43.0 ps, insertion 307.8 ps), SLVT share (3.9%), lane table (-30.1 to +6.8 ps), M7 reservation, scan shift (16 of 16 chains), LEF abstract, timing models (24 group checks within 2 ps), the read-number proof on release 1.2's descriptor fetch (85 s), the power window and the tree table (1,353 gates, none behind another). The ECO test edit's scratch route ran twice, because the held wiring shut in a branch start, as its rule provides.

Beside it, ``.ci/run`` from another fresh clone of 956e6ff with an empty home folder passed all six steps in 10.6 minutes: lock, design, bench, coverage and mutants; the flow through placement; the floorplan check; the early constraint check; the proof of the placed netlist; and the proof against release 1.2.

Later commits change only documents and the wording of the single-class row of signoff/pending.
