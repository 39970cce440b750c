r06: sign-off after port buffers and grid straps
================================================

The layout of commit cf1b8ab (RTL of commit 95a4f59) was rebuilt from synthesis with ``make all`` at 8 threads in about 5 minutes; its DEF was byte-identical to the trial rebuild in a separate folder. The sign-off command ran every check with ``--record`` in 29 minutes. Every check passed but for the rows of signoff/pending that no longer failed, which the command reports as stale::

    FAIL  electrical   13 of 14 items passed, 363 s
            fail pending/port_buffers: nothing fails under the pending row txbuf:electrical:port_buffers: remove the row
    PASS  slack        36 of 36 items passed, 367 s
    FAIL  ir           2 of 4 items passed, 1276 s
            fail pending/drop/VDD: nothing fails under the pending row txbuf:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row txbuf:ir:drop/VSS: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row txbuf:record: remove the row
    SIGNOFF FAIL txbuf (not signed off): 26 passed; failed: ir, electrical, record

The rows were removed, and run r07 repeats the whole sign-off on the same layout without them.

================================ ======================== ========================
Figure                           r05                      r06
================================ ======================== ========================
Ports without a buffer           204                      0
IR drop, worst rail              4.60% (32.2 mV)          1.77% (12.4 mV)
Setup slack, worst (func, SS)    +4.9 ps                  +2.7 ps
Hold slack, worst                +2.0 ps (SS)             +4.4 ps (FF)
Clock skew, latency              33 ps, 303 ps            34 ps, 307 ps
Power, workload                  134.7 mW                 134.9 mW
Placed cells                     104,008                  104,309
Router and DRC markers           0 and 0                  0 and 0
================================ ======================== ========================

The project's own checks ran on the same layout with ``make checks xprop``: clock tree skew 34.2 ps and insertion 316.2 ps at worst over SS, TT and FF in both modes, SLVT 3.5% of cells, lane skew -30.7 to +13.0 ps against the window of -37 to +13 ps with lane 0 on its upper edge, lane clocks 78.0 ps apart and at least 512.4 ps high and low, no shape on the 994 reserved M7 tracks, all 16 scan chains flushed, and no control output unknown after reset.
