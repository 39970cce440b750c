r14: port buffers at their pins, timing models that match flat timing
======================================================================

Release 1.0 left the timing models of the AXI4-Lite and scan inputs off flat timing by up to 9.7 ps (``make abstract_timing``, 6 misses of 12 on the layout of run r11). Their pins stood over the hard-blocked 7 um gap between the two bank pairs, so their port buffers were legalized into the logic band, 84 um below the north pins and above the south ones. Each pin then drove 9 to 22 fF of wire to its first cell, and a model can give that wire only as capacitance at the pin::

    r11  SS  axi   setup  flat 382.4  model 374.2  -8.2  axi_arvalid to u_regs.stat_index[0]/D
    r11  SS  axi   hold   flat  40.0  model  44.2  +4.2  axi_wdata[25] to u_regs.write_data[25]/D
    r11  SS  scan  hold   flat  66.9  model  71.3  +4.4  scan_in[14] to u_regs.floor_value[19]/SI
    r11  FF  axi   setup  flat 632.8  model 623.1  -9.7  axi_wvalid to u_regs.write_data[21]/D

Fixes
-----

- The AXI4-Lite pins moved to the east end of the north edge and the scan pins to the east end of the south edge, over the 28 um logic strip beside the macro rows (commit 30e879b). The AXI4-Lite port stays on the north edge, the die stays 192.726 x 307.8 um, and the gap, the channels and the M7 reservation are unchanged.
- Every port buffer but the lanes' and the clocks' is moved onto its pin before repair and legalized there (commit 30e879b). That alone left buffers up to 28 um from their pins, and the placement report showed why: legalization put every one within 4.4 um, and the wire length pass that follows drew some of them inward. The port buffers are now held in place during that pass, after detailed placement and after the clock tree (commit b9292a2). The final stage reports the farthest cell on a port net: 4.7 um (``axi_wdata[13]``).
- The abstract timing check also times every group with BUFx24, the kit's strongest buffer, on every input, since an input's hold depends on the chip's driver, and writes the flat hold of each group with either driver for the integration notes (commits d1db52f and 9a890a8).

Two findings of the same work changed the checks and the lane trim:

- The project's extraction (``checks/extract.tcl``) left out the kit's via resistances, which the layout sessions set. With them, the lane table's worst skew margin (5.9 ps on the layout of commit 30e879b) equalled sign-off's worst lane hold (5.93 ps); without them, lane hold read 3.5 to 4.5 ps higher than sign-off's on the layout of run r11 (commit d5b5ac9). The clock tree check's insertion reads 327.7 ps with the vias on the layout of commit 30e879b; run r11's 303.5 ps was read without them.
- The lane trim balanced each lane's setup against its hold on the layout tool's own extraction. On the first layout with the held buffers, lane 5 read balanced there (-11.4 and -11.9 ps without the credit) and 5.6 ps off centre in sign-off (setup +10.7, hold +5.1 ps at SS). The trim now reads the extraction of the checks on the routed ECO database (commit 176d004), on which lane 5 reads 3.8 ps off centre, as sign-off does. Two other trials on the layout of commit 30e879b gave nothing and were dropped: the thresholds of the lane registers and those of the output inverters as a third choice for each lane (each step moved a lane by more than its imbalance).

Abstract timing
---------------

``make abstract_timing`` on the final layout (commit 176d004), worst slack of each carried group, flat and through the model, in ps::

    corner  driver  group  check     flat    model   diff
    SS      BUFx2   host   setup    110.4    110.6   +0.1
    SS      BUFx2   host   hold      55.8     55.3   -0.6
    SS      BUFx2   axi    setup    416.7    416.4   -0.3
    SS      BUFx2   axi    hold      42.6     42.5   -0.1
    SS      BUFx2   scan   setup   1121.0   1120.5   -0.5
    SS      BUFx2   scan   hold      83.8     83.8   +0.0
    SS      BUFx24  host   hold      54.2     53.5   -0.7
    SS      BUFx24  axi    hold      39.9     39.8   -0.1
    SS      BUFx24  scan   hold      82.6     82.5   -0.0
    FF      BUFx2   host   hold      30.4     30.0   -0.4
    FF      BUFx2   axi    setup    666.8    666.7   -0.1
    FF      BUFx2   axi    hold      17.4     17.3   -0.1
    FF      BUFx2   scan   hold      40.3     40.3   -0.0
    FF      BUFx24  host   hold      29.3     28.9   -0.4
    FF      BUFx24  axi    hold      16.1     15.9   -0.1
    FF      BUFx24  scan   hold      39.4     39.4   -0.1
    abstract_timing: PASS, 24 group checks compared at 2 corners, limit 2.0 ps

Setup with BUFx24 and the FF setup rows not shown agree within 0.2 ps. The lanes and the pause port are not carried by a model, as before. The same check on the layout of commit 30e879b, with the buffers moved but not held, passed with every group within 0.9 ps.

Sign-off
--------

Run r14 ran every check with ``--record`` on commit 09bfd59, whose layout is that of commit 176d004, in 34 minutes at 8 jobs, and ended SIGNOFF PASS with 30 checks passed. The faults check now plants the nine bench faults of signoff/txbuf.toml::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        17 of 17 items passed, 249 s
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  slack        36 of 36 items passed, 304 s
    PASS  ir           2 of 2 items passed, 1274 s
    PASS  gatesim      24 of 24 items passed, 1304 s
    PASS  drc          3 of 3 items passed, 1549 s
    PASS  mutants      2 of 2 items passed, 1673 s
    PASS  faults       9 of 9 items passed, 352 s
    N/A   record       48 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, record

Its slack and electrical items name the worst ends::

    output_setup/func/SS  0.006503 ns, u_egress.u_lane[3].data_q[14]$_SDFF_PP0_/QN to lane3_data[14]
    output_hold/func/SS   0.006069 ns, u_egress.u_lane[4].data_q[36]$_SDFF_PP0_/QN to lane4_data[36]
    setup/func/SS         0.034216 ns, u_sched.charge_q$_SDFF_PP0_/QN to u_sched.balance_q[1]$_SDFF_PP0_/D
    hold/func/FF          0.009889 ns, u_regs.ring_prod[77]$_SDFFE_PP0P_/QN to u_regs.ring_base_high[141]$_SDFFE_PP0P_/SI
    hold/shift/SS         0.026137 ns, as hold/func/SS
    slew/func/SS          worst remap19090/Y 0.2679 ns (at most 0.32)
    capacitance/func/FF   worst _149545_/Y 12.66 fF (at most 23.04)

================================ ======================== ========================
Figure                           r11                      r14
================================ ======================== ========================
AXI4-Lite and scan, model - flat up to 9.7 ps             up to 0.7 ps (any group)
Farthest port buffer from pin    84 um (over the gap)     4.7 um
Setup slack, worst               +9.3 ps (func, FF)       +6.5 ps (func, SS)
Hold slack, worst                +6.9 ps (func, SS)       +6.1 ps (func, SS)
Hold between registers           +9.7 ps (FF)             +9.9 ps (FF)
Lane setup plus hold, SS         17.2 to 20.5 ps          15.5 to 19.6 ps
Worst slew, SS                   280.4 ps of 320          267.9 ps of 320 (83.7%)
Worst load                       11.4 fF of 23.0          12.7 fF of 23.0 (55%)
Clock skew (sign-off)            not noted                25.6 ps
Clock insertion (sign-off)       305.0 ps                 313.1 ps
Placed cells                     109,110                  108,786
Cell area                        16,222 um2               16,204 um2
IR drop, worst rail              1.76%                    1.76%
Power, workload                  136.2 mW                 135.9 mW
Mutants caught, all and control  30 of 30, 19 of 20       30 of 30, 19 of 20
================================ ======================== ========================

The worst setup and hold are lane outputs at SS, where the lane trim can move a lane only in steps of a few picoseconds. Lanes 0 to 7 have 6.1 to 10.3 ps of hold and 6.5 to 11.0 ps of setup at SS in the command's report. The lanes leave the block with their forwarded clocks, so flat timing at the chip does not time them against a register of its own.

Layout report against sign-off
------------------------------

The final stage's report (build/flow/final/timing.txt) now gives the core paths apart from the lanes, and the lanes with the whole credit of the clock path that a lane's data and its forwarded clock share. The layout tool credits only the derates on that path, because the two edges run in opposite directions there (lane 0 on the layout of commit ffd3423: 28.2 ps of credit against sign-off's 44.7 ps, -6.8 against +9.8 ps of setup on the same parasitics). The view sessions report the same way, and a model session says that it reads the constraints without port drivers. No timing report of the final layout shows VIOLATED; the full path of lane 0 (lane0_path.txt) keeps the tool's figures under a line that gives the credited slacks and the reason. On the final layout the core paths compare with sign-off as follows:

=============================== ======================== ========================
Core paths (all but the lanes)  Implementation report    Sign-off, run r14
=============================== ======================== ========================
Setup, SS                       +29.9 ps (final stage)   +34.2 ps
Hold, SS                        +26.7 ps (final stage)   +26.1 ps
Hold, FF                        +9.9 ps (FF view)        +9.9 ps
Lanes, setup and hold, SS       +5.4 and +6.7 ps         +6.5 and +6.1 ps
=============================== ======================== ========================

The final stage reads setup about 4 ps low and hold within 1 ps. Its lane figures come from the layout tool's own extraction, on which lane hold reads 0.6 ps high; the lane trim uses the extraction of the checks instead.

Not run here
------------

The project's own checks on this layout, but for scan shift, the read-number proof and the four-state reset check, ran before the sign-off run: clock tree skew 29.8 ps and insertion 324.9 ps, SLVT 5.6%, lane skew -30.9 to +6.5 ps with lane clocks 71.4 ps apart and pulses of at least 513.7 ps, 1,004 reserved M7 tracks clear, LEF abstract 1,477 pins. The release run (r15) runs all of them from a fresh clone.
