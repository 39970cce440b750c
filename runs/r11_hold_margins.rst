r11: hold and electrical margins for flat timing at the chip
=============================================================

The chip times the block flat, and flat timing on this kit has read hold inside a block 4 to 6 ps worse than the block alone. Run r09 left +3.6 ps of hold (func, FF), and its worst slew at SS, 319.1 ps at a hold buffer's output, lay within 1 ps of the libraries' 320 ps limit. The aim was hold of at least +6 ps at SS and FF in both modes, setup at or above 0, and no signal pin within 10% of its slew or capacitance limit.

The worst 200 hold ends
-----------------------

The worst 200 hold ends of each mode and corner were read from the sign-off command's timing facts and grouped by the kind of path. Macro pins, port paths other than the lanes, and synchronizers were never among the worst with less than 10 ps::

    r09  func/SS   lane outputs 200 (worst 4.3 ps)
    r09  func/FF   scan shift from lane registers 185 (worst 3.6), other scan shift 14 (11.0), synchronizers 1 (10.8)
    r09  shift/SS  scan shift from lane registers 195 (worst 12.6), other scan shift 5 (25.6)
    r09  shift/FF  as func/FF

Both classes had one cause. Each lane register's output drives the lane's output inverter and, through the scan chain, the scan input of the next register, often on another clock leaf or in another lane. The worst path ran from ``u_egress.u_lane[3].data_q[21]`` to ``u_desc_fetch.slot_head[2]/SI`` with 0.6 ps of wire, launched at 165.8 ps on the lane leaf and captured at 193.1 ps on a core leaf. Repair could not pad it, because the lane outputs are kept out of repair once their forwarded clocks are tuned. The scan wire also loaded the lane outputs unevenly: in lane 2 at SS, ``data_q[10]`` drove 9.3 fF and left its register 14 ps later than ``ctrl_q[7]`` with 2.6 fF. That spread, 12 ps within one lane, left lane 2 only 9 ps of setup and hold together (4.6 and 4.3 ps), against 14 to 18 ps in the other lanes and about 21 ps at every single pin.

The slew was a hold buffer (BUFx2) driving eight 5 fF inputs of the page list's register file, one data bit written to eight lanes of the word, with 42 fF in all.

Fixes (commit ffd3423)
----------------------

- Every scan input on a lane register's output now hangs behind a tap buffer placed beside the register (568 BUFx2 cells, 41.4 um2), before the lane outputs are frozen. The lane outputs then carry only their inverter and the tap, and the shift path behind the tap is an ordinary net that hold repair pads.
- Repair on the global and extracted routes keeps 12% of every slew and capacitance limit in hand, and the ECO sizes the hold buffers again after hold repair and pads the ends that lost hold.
- Margins, the lane trim and the macro leaf timing were left as they were.

Results
-------

The layout of commit ffd3423 (made with ``make all`` at 8 threads) was checked first with ``--only slack,electrical`` (run r11a) and the layout checks (r11b), then signed off in full with ``--record`` on commit d384088, whose flow inputs are those of ffd3423. The worst 200 hold ends then fell into these classes::

    r11  func/SS   lane outputs 200 (worst 6.9 ps)
    r11  func/FF   other scan shift 197 (worst 9.7), scan shift from lane registers 1 (15.6), lane outputs 1 (15.9), synchronizers 1 (12.2)
    r11  shift/SS  other scan shift 167 (worst 20.4), scan shift from lane registers 28 (32.6), synchronizers 2, input ports 3
    r11  shift/FF  as func/FF without the lane output

The full run took 40.5 minutes at 8 jobs::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  electrical   13 of 13 items passed, 449 s
    PASS  slack        36 of 36 items passed, 453 s
    PASS  bench        17 of 17 items passed, 739 s
    PASS  ir           2 of 2 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2301 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS txbuf: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its slack and electrical items name the worst ends::

    output_hold/func/SS   0.006859 ns, u_egress.u_lane[2].data_q[33]$_SDFF_PP0_/QN to lane2_data[33]
    hold/func/FF          0.009704 ns, u_frame_fetch.discard_en$_SDFF_PP0_/QN to u_page_mgr.list_wr_row[4]$_DFF_P_/SI
    hold/shift/SS         0.020445 ns, u_sched.offer_class_q[1]$_SDFF_PP0_/QN to u_page_mgr.g_class[5].record_pending[7][2]$_SDFFE_PP0P_/SI
    output_setup/func/FF  0.009287 ns, u_egress.u_lane[1].data_q[1]$_SDFF_PP0_/QN to lane1_data[1]
    setup/func/SS         0.023421 ns, u_regs.quantum[96]$_SDFFE_PP0P_/QN to u_sched.deficit_q[6][16]$_SDFFE_PP0P_/D
    slew/func/SS          worst hold22364/Y 0.2804 ns (at most 0.32)
    capacitance/func/FF   worst _146284_/Y 11.37 fF (at most 23.04)

The mutant check caught 30 of 30 mutants over all modules and 19 of 20 in control logic, with two more proved equivalent, on the testbench merged in commit 693dbc7. The project's own checks (``make checks xprop``) on the same layout: clock tree skew 32.6 ps and insertion 303.5 ps, SLVT 4.0%, lane skew -26.3 to +5.2 ps with lane clocks 66.2 ps apart and pulses of at least 515.5 ps, 1,004 reserved M7 tracks clear, 16 of 16 scan chains flushed, no control output unknown after reset.

================================ ======================== ========================
Figure                           r09                      r11
================================ ======================== ========================
Setup slack, worst               +4.6 ps (func, SS)       +9.3 ps (func, FF)
Hold slack, worst                +3.6 ps (func, FF)       +6.9 ps (func, SS)
Hold slack, shift                +3.6 ps (FF)             +9.7 ps (FF)
Lane setup plus hold, SS         9.0 to 17.8 ps           17.2 to 20.5 ps
Worst slew, SS                   319.1 ps of 320          280.4 ps of 320 (87.6%)
Worst load                       12.8 fF of 23.0          11.4 fF of 23.0 (49%)
Hold buffers                     7,689 (624 um2)          7,984 (653 um2)
Lane scan taps                   none                     568 (41 um2)
Placed cells                     108,372                  109,110
Cell area                        16,164 um2               16,222 um2
IR drop, worst rail              1.76%                    1.76%
Power, workload                  136.0 mW                 136.2 mW
Mutants caught, all and control  29 of 30, 18 of 20       30 of 30, 19 of 20
================================ ======================== ========================

The hold buffers grew by 295, mostly BUFx4 from the sizing pass after hold repair (2,192 to 2,422). The worst hold end is now a lane output at SS (``lane2_data[33]``, +6.9 ps), where the lane trim balances setup and hold from the layout's own extraction. Lanes 0 to 7 have 7.2 to 10.2 ps of hold and 10.0 to 11.4 ps of setup at SS in the sign-off command's report. Flat timing at the chip does not time the lane outputs against a register of its own, since the lanes leave the block with their forwarded clocks.

Not done: the lane trim still balances setup against hold at SS only, so the hold margin of the lane outputs is 0.9 ps above the aim, and no trial moved it further. Flat timing of two instances at the chip level was not run, since the chip netlist does not exist here.
