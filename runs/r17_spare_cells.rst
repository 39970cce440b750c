r17: base layout with spare cells, the frozen design of release 1.2
===================================================================

A metal-only change needs spare cells in the layout, and release 1.1 had none. The flow now adds 56 groups of 18 spare cells after the first global placement, on a staggered 25 um grid over the logic band and the east strip (specification, section Spare cells), and stitches the spare flops into the scan chains of their clock. The first trial, with grid points only where a whole pitch fitted, made 47 groups and left the west edge and the east end of the band up to 27.6 um from a group; one more group at the end of each row that stopped more than half a pitch short of the core edge brought that to 21.3 um, with 99.45% of the logic cells within 16 um of a group (``make spare_map``).

The spare groups moved one port buffer: after the clock tree the ``scan_out[0]`` buffer stood 9.0 um from its pin (4.6 um before the tree). Holding the port buffers LOCKED for the whole clock tree and global route stages, not only around the placer's wire-length pass, kept every one within 4.6 um after the tree (commit 2de3b8c).

The sign-off run of the base, at commit 5d3d773 (``signoff run signoff/txbuf.toml --record``, commit 1fcf95a records it), ended SIGNOFF PASS with 29 checks passed; lock was not applicable in the work tree it ran in, which has no copy of the locked limits beside it. The project's own checks on the same layout passed but for the timing model check (below).

=============================================== ================== ==================
Figure                                          r14 (release 1.1)  r17 (spare cells)
=============================================== ================== ==================
Setup, lane output, worst corner                +6.5 ps (SS)       +4.8 ps (FF), +6.3 ps (SS)
Setup between registers, SS                     +34.2 ps           +31.8 ps
Hold, lane output, SS                           +6.1 ps            +6.4 ps
Hold between registers                          +9.9 ps (FF)       +10.0 ps (FF), +27.0 ps (SS)
Slew, worst pin at SS                           267.9 of 320 ps    257.6 of 320 ps
Load, worst pin                                 12.66 of 23.04 fF  10.7 of 23.04 fF
Placed cells                                    108,786            110,198
Cell area                                       16,204 um2         16,335 um2 (16,205 without
                                                                   spares and physical cells)
Spare cells                                     none               1,008 in 56 groups, 123.3 um2,
                                                                   0.76% of the cell area
Power, sustained workload                       135.9 mW           136.3 mW
Leakage                                         1.55 mW            1.53 mW
IR drop                                         1.76%              1.76%
Clock latency (``clock_latency_ns``)            313.1 ps           288.5 ps
Clock skew (``clock_skew_ns``)                  25.6 ps            29.4 ps
Insertion, clock tree check                     324.9 ps           307.1 ps
Lane skew, lane table                           -30.9 to +6.5 ps   -30.6 to +8.2 ps
Lane clocks apart                               71.4 ps            74.2 ps
SLVT share                                      5.6%               4.8%
Mutants                                         30/30, 19/20       pass (survivor 106, as before)
Bench faults                                    9 of 9             9 of 9
=============================================== ================== ==================

The project's checks (``make checks``) passed the clock tree (skew 30.9 ps, insertion 307.1 ps), SLVT share, lane table, M7 reservation, scan shift (16 of 16 chains, spare flops included), LEF abstract and the read-number proof, and the four-state reset check passed. The timing model check failed: the AXI4-Lite inputs' hold through the model was 6.5 ps (SS) and 3.6 ps (FF) below flat timing, outside its 2 ps bar::

    abstract_timing: ss constraints axi hold: model 41.8 ps against flat 48.3 ps (axi_arvalid to u_regs.stat_class[1]$_SDFFE_PP0P_/D)
    abstract_timing: ff constraints axi hold: model 18.0 ps against flat 21.6 ps (axi_arvalid to u_regs.stat_class[1]$_SDFFE_PP0P_/D)


The model was the pessimistic side, and every other group (host, lanes, pause, scan) agreed within the bar. Run r18 found the cause in how the layout tool writes the timing models (it timed two inputs of one gate as switching together) and wrote the models anew; the timing model check then passed on this layout. The LEF is unchanged against release 1.1.
