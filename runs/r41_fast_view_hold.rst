r41: the fast timing models without the slow corner's hold factor on the macros
==============================================================================

Run r39 left ``make abstract_timing LEVEL=txbuf_north`` failing: the worst hold of the host inputs at FF read 8.7 ps in the fast model against 19.7 ps in flat timing, 11.1 ps apart against the limit of 2 ps. The two figures came from different pins. The model's worst was ``host_cpl_valid``, and a flat session on the same layout, parasitics and constraints gave that pin 24.3 ps at FF, into the tag memory's read enable::

    u_frame_fetch.u_tag_mem.u_macro/rclk (fakeregfile_64x64)     206.49
    clock uncertainty                                              8.00
    library hold time                                             50.00
    data required time                                           264.49
    data arrival time                                            288.76
    slack (MET)                                                   24.27

The final stage loads the slow corner alone, so the constraints that it writes, from which the views are made, carry the SS factors on the macros' setup (1.44) and hold (1.31) checks. The fast views session reset the setup factor only, so the fast model held the macro's 50 ps hold requirement at 65.5 ps, 15.5 ps too much. Commit 0b76359 resets both factors in the fast views session. Both levels' fast models were written again from the layouts of run r39 (txbuf's routed DEF MD5 bfedcd2c, txbuf_north's of commit e4808c3), and ``make abstract_timing`` ran on each. Only the inputs whose hold ends at the tag memory changed, five on each level:

=================== ====================== ====================== ========================= =========================
Input               txbuf, before (ps)     txbuf, after (ps)      txbuf_north, before (ps)  txbuf_north, after (ps)
=================== ====================== ====================== ========================= =========================
``host_cpl_valid``  120.84                 110.92                 139.88                    124.38
``host_cpl_tag[0]`` 116.29                 104.36                 134.56                    119.06
``host_cpl_tag[1]`` 112.90                 97.40                  129.38                    115.60
``host_cpl_tag[2]`` 109.58                 101.06                 128.27                    112.77
``host_cpl_tag[4]`` 117.79                 111.77                 125.58                    112.03
=================== ====================== ====================== ========================= =========================

The figures are the first entry of each input's rising hold table (smallest transitions). Where an input changes by less than 15.5 ps, a register path now sets its hold. After the change::

    abstract_timing: func PASS, 0 misses in 48 group checks at 2 corners, limit 2.0 ps
    abstract_timing: func_1000 PASS, 0 misses in 48 group checks at 2 corners, limit 2.0 ps
    abstract_timing: PASS, func pass, func_1000 pass

Every carried port group of txbuf_north agrees with flat timing within 1.1 ps (an AXI4-Lite output's setup at SS) in both modes, and the host inputs' hold at FF reads 19.6 ps in the model against 19.7 ps flat. txbuf's groups agree within 0.6 ps as before. The slow models, the LEFs, the constraints and the integration tables came out unchanged. The sign-off command was not run again on either level after this change; it compares the committed views with those that ``make handoff`` builds.
