r05: first full sign-off run
============================

The sign-off command ran every check on the routed layout of commit 1b965f8 (RTL of commit 95a4f59), in both modes at SS, TT and FF, in 29 minutes with 8 cores. It ended SIGNOFF FAIL with 25 checks passed and four failed::

    FAIL  structure    4 of 6 items passed, 66 s
            fail constant_output: 4 constant outputs not listed under [[allow]] ...: axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
            fail unread_input: 4 unread inputs not listed under [[allow]] ...: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    FAIL  electrical   12 of 13 items passed, 345 s
            fail port_buffers: 204 ports meet logic with no buffer or pad between: axi_araddr[10], ...
    PASS  slack        36 of 36 items passed, 349 s
    FAIL  ir           0 of 2 items passed, 1200 s
            fail drop/VDD: 4.5973 % (at most 3), 32.2 mV at u_frame_fetch.u_tag_mem.u_macro (23.35, 102.48)
            fail drop/VSS: 3.7456 % (at most 3), 26.2 mV at u_frame_fetch.u_tag_mem.u_macro (23.35, 102.48)
    PASS  drc          3 of 3 items passed, 1635 s
    SIGNOFF FAIL txbuf (not signed off): 25 passed; failed: structure, ir, electrical, record

The structure items are the interface's own rules (every response OKAY, address bits 1:0 ignored) and are now listed under ``[[allow]]`` with their reasons. The record check fails because no run had been recorded yet. Port buffers and the IR drop at the tag register file went to the flow. The slack check passed every item, the lane outputs included, although the flow's own report had the lanes 6 to 15 ps short (run r04), so the sign-off timer credits more of the common clock path.

=========================== ============================
Figure                      Value
=========================== ============================
Setup slack, worst          +4.9 ps (func, SS)
Hold slack, worst           +2.0 ps (func, SS)
Clock skew, latency         33 ps, 303 ps
Power, workload             134.7 mW (93 mW in macros)
IR drop                     4.60% VDD, 3.75% VSS
Placed cells                104,008
Utilization (cells, macros) 69.6% of the core
Router and DRC markers      0 and 0
=========================== ============================

Mutants caught 29 of 30 over all modules and 18 of 20 in control logic; the three survivors are listed in signoff/pending with the reason each stays.
