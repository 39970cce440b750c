r16: metal-only ECO routing on the routed layout
=================================================

Release 1.2 changes the function in metal alone, on a routed base that carries spare cells. Until that base exists, the routing method was tried on the routed layout of release 1.1 (``build/flow/final/txbuf.def`` and ``.odb``, 221,389 components and 112,518 nets), with a test edit of its own from ``tests/cases/eco_route/test_edit.tcl``. The edit replaced four decaps beside the scan flop ``u_aligner.beat_data[0]`` with two NAND2, a NOR2 and a buffer, joined their inputs to three nearby nets (four branches), joined the gates with two new nets, moved the flop's D pin to the buffer's output and gave its old net (``net26873``) the free NOR2 input. The change list held four ``route`` lines and four ``branch`` lines. The commands, at commit 889a75e::

    make eco_test THREADS=4 ECO_BASE=build/base/txbuf
    make eco-negative THREADS=4 ECO_BASE=build/base/txbuf

First attempt
-------------

An incremental route on the database moves neighbouring wires, so the scratch session turns every other net into a special net. In the first session each branch started from the nearest pin of its net, and that pin was moved to the branch's temporary net. The router then reported a short and a minimum-area fault at every start pin, because the held net's via still sat on the pin, and one start pin (the SI pin of a scan flop, which has M2 metal) carried a held M2 wire::

    violation type: Short
        srcs: net:_077949_ net:eco_branch_1
        bbox = (4.1110, 209.9680) - (4.1290, 209.9900) on Layer M1

Handing the whole bottom half of that via (metal and cut) to the branch's net then left an enclosure fault on V1, since the cut had no M2 of its own net. The session now gives the via's bottom metal to the branch's net, keeps its top metal on the held net and turns its cut into a blockage, and it skips start pins that a held wire (not a via) touches.

Result
------

The scratch session held 112,290 nets with 2,339,133 shapes and split four vias at branch starts::

    scratch: held 112290 nets with 2339133 shapes as special wires, 4 vias split at branch starts, at 2.6 s
    scratch: 0 violations in build/eco_test/scratch_drc.rpt
    scratch: 2442987 special shapes before routing, 2442987 after
    scratch: 0 opens
    check: 0 violations in (1.793, 207.425, 7.789, 212.425) um
    held: 112514 unchanged nets compared, 2467766 lines
    held: PASS, every unchanged net and the wiring sections are identical
    gds_vias: signal cuts added by the DEF: V1 +14 V2 +12 V3 +10
    gds_vias: PASS

A second session on the same inputs gave a byte-identical patched DEF. The M7 reservation check passed on it (1004 reserved tracks, no shape within 0.048 um of one). The sign-off command's ``frozen`` check ran on a trial configuration in the build folder, with the base DEF as its start, the base synthesized netlist and every layer listed::

    signoff run build/eco_test/frozen_layers.toml --only frozen --out build/signoff/frozen_layers -j 4

It failed only on ``base_layers`` (the four gates that the test adds in place of decaps, as expected of this test) and on the layers that the patch uses. ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree`` passed. A second run with ``ECO_TOP_LAYER=M3`` also closed with no violation and left V3 and M4 unchanged as well:

============== ================ ================= ================== =========================== ==================
Top layer      Scratch session  Routing lines     Changed layers     Unchanged layers            frozen run
============== ================ ================= ================== =========================== ==================
M4 (default)   17 s             +73               M1 to M4, V1 to V3 V4 to V8, M5 to M9          frozen_layers
M3             20 s             +57               M1 to M3, V1, V2   V3 to V8, M4 to M9          frozen_m3
============== ================ ================= ================== =========================== ==================

Of the 17 s, reading the DEF took 0.8 s, holding the nets 1.8 s, global routing 2.9 s, detailed routing 8.0 s, and the checks and the DEF writing 3.6 s. The splice took 5 s, the check session 2 s, the held-wiring comparison 5 s, the GDS merge 77 s and the via count 20 s. The ``frozen`` check took 144 to 173 s.

Negative cases
--------------

Each step failed on its bad input: a scratch session whose new pins were walled in by blockages (142 violations), a splice from a scratch DEF without routing, an open left by removing one via, a held via moved by one track, and the base GDS given as the patched one (three via layers short). A session whose change list left out a net that had lost a pin, with its old wiring kept, failed on a short between that wiring and the pin's new net.

Not checked
-----------

Timing, antennas and the full sign-off of a patched layout were not run. The test adds cells, which a real metal-only change does not, so ``base_layers`` could not pass here. The method has not yet run on a base with spare cells, nor on a change list with a high-fanout net.
