r21: power window and power breakdown of release 1.2's base
===========================================================

Release 1.3 replaces hold multiplexers with clock gates, and its power is to be judged over the sustained part of the workload run (``+test=workload +seed=8``) rather than over the whole run, which includes power-up, the ramp to 200 frames and the drain. This run fixes that window, measures the base of release 1.2 (commit 3335ac0, its routed database unchanged) with and without it, splits the windowed power by kind and by unit, and lists the registers with a load enable with the share of the window's cycles in which each enable is active.

Power window
------------

The window starts at the core edge at which the workload task records its first frame (200 frames in the bench's egress log) and ends 12,000 core cycles later, at the edge at which the task stops its feeders. ``checks/power_window.sh`` binds a monitor into the unchanged bench, which notes the time of every rising core edge and takes the edge at which ``feeders_stop`` rises as the end, and the edge 12,000 earlier as the start. The start must lie within the task's 50-cycle polling interval after the 200th frame, or the script fails::

    power_window: 200 frames in the egress log at the core edge of 3425.604 ns
    power_window: window of 12000 core cycles of 1.067 ns, edges 3253 to 15253
    [power]
    from_ns = 3471.485
    to_ns = 16275.485

The power check counts a toggle at time t when from_ns < t <= to_ns, in nanoseconds of the netlist simulation, with the core period rounded to 1.067 ns as the bench rounds it. The window therefore holds exactly the 12,000 rising core edges after the start edge, and the check reports ``workload_ns`` 12804.0 = 12,000 x 1.067 ns. The RTL run is built as the sign-off builds its runs (``--x-assign unique --x-initial unique``, ``+verilator+seed+1``), and it reaches the same cycle counts as the activity run of the power check (250 frames at cycle 3,807, 1,250 at 14,753, the end at 21,844), so its times are the netlist run's. A first monitor, which waited 0.1 ns after each edge before it looked, moved the workload itself in a build with Verilator's default for unknown values: 250 frames at cycle 3,896 and the end at 21,912, a window 100 cycles later (3578.185 to 16382.185 ns). Neither the assignment of unknown values nor the design was the cause, since ``tb/run_bench.sh`` with the default ends at 21,844, and so does the present monitor, which waits on no delay of its own, in both builds. The workload's schedule therefore depends on the order in which the simulator runs the bench's processes of one instant, and a change to the bench, a monitor or the build can move the window. Both schedules pass. The window is the same for the release 1.2 RTL and for the current RTL, whose only change is the STATUS parked flags.

``make power_window`` compares the derived window with the ``[power]`` lines of ``signoff/txbuf.toml`` and fails where they differ, so such a move is seen. ``make power_window-negative`` runs it on ``tests/cases/power_window/cut_short.args``, a workload run stopped by its time-out at 15 us, and sees it fail.

Release 1.2 base, whole run and window
--------------------------------------

Both runs are ``signoff run signoff/txbuf.toml --only power -j 4`` in the release 1.2 work tree, whose configuration had the ``[power]`` window added (uncommitted there) for the second. Both passed 5 of 5 items with 100% of 448,985 pins annotated.

=============================  ===============================  =====================================
Figure                         Whole run (``power_whole``)      Window (``power_window``)
=============================  ===============================  =====================================
``power_mw``                   136.254                          138.581
``macro_power_mw``             92.687                           92.857
Own cells (power - macro)      43.567                           45.724
``internal_power_mw``          61.106                           62.087
``switching_power_mw``         19.618                           20.964
``leakage_power_mw``           1.530                            1.531
``clock_power_mw``             8.023                            8.178
``sequential_power_mw``        20.718                           21.445
``combinational_power_mw``     14.826                           16.102
``workload_ns``                23308.082                        12804.0
``workload_energy_nj``         3175.816                         1774.396
Check time                     484 s                            539 s
=============================  ===============================  =====================================

The whole-run figures equal those of the release run's full sign-off (136.3 mW). The window raises the design's own cells by 2.16 mW (5.0%), because the idle power-up and drain no longer dilute the traffic. The macro figure includes 54.0 mW of configured macro power (6 mW per 256x256 and 2 mW per register file, from the limits), so only its 38.9 mW of Liberty power follows the activity. The internal, switching and leakage figures include the macros' Liberty power and leave out the configured part.

Power by kind in the window
---------------------------

``make power_table POWER_RUN=.../power_window`` reads the run's ``power/instances.tsv`` and ``layout/final.v`` and names each instance's kind from its name and cell. The layout names its cells as follows: clock tree ``clkbuf_*``, ``*_clk_leaf_buffer``, ``lane*_clk_delay*``, ``cfg_clk_balance*``, the lane forwarding inverters and the ICG cells; repair ``rebuffer*``, ``load_slew*`` and ``remap*`` (gates that timing repair remapped); hold ``hold*``; port ``input*``, ``output*`` and ``*_port``; lane scan taps ``lane*_scan_tap*``; spares ``spare_*``. Synthesized cells are ``_N_`` or keep a unit name (ties, reset synchronizer bypasses), and registers keep their RTL name with the register kind as suffix (``$_DFFE_PP_``). An instance of any other name stops the script.

==================================  ======  ===========  ============  ==========  ========  ========
Kind                                Cells   Internal mW  Switching mW  Leakage mW  Total mW  % of own
==================================  ======  ===========  ============  ==========  ========  ========
Macros                                  11       35.418         2.021       1.418    92.857
Register clock pins (estimated)      21162       15.878         0.000       0.000    15.878      34.7
Register data                                     3.439         1.957       0.045     5.441      11.9
Clock tree buffers and clock gates    1154        2.989         5.185       0.003     8.178      17.9
Repair buffers and remapped gates    12975        0.644         6.446       0.013     7.103      15.5
Hold buffers                          7874        1.254         1.053       0.001     2.308       5.0
Port buffers                           843        0.222         0.100       0.011     0.332       0.7
Lane scan tap buffers                  477        0.100         0.066       0.000     0.165       0.4
Spare cells                           1008        0.125         0.000       0.000     0.125       0.3
Synthesized logic                    64705        2.017         4.136       0.040     6.193      13.5
Fill, tap and decap cells           111781        0.000         0.000       0.000     0.000       0.0
Own cells                           110198       26.669        18.943       0.113    45.724     100.0
==================================  ======  ===========  ============  ==========  ========  ========

The register clock pin row is an estimate. ``checks/register_clock_power.tcl`` loads the run's database, TT parasitics, port loads and activity, takes each flip-flop's power, then sets every data, scan and output pin of every flip-flop to zero toggles with its duty kept and takes the power again. What is left is the clock pin's own internal power at the clock's real toggle rate, which equals the Liberty clock pin energy times the clock toggles. Register data is the rest of the registers' power, their output nets and leakage included. The same script sums all 21,274 flip-flops (spares included) to 21.445 mW, the check's ``sequential_power_mw``.

Against the whole run, in mW:

====================================  ==========  ======
Kind                                  Whole run   Window
====================================  ==========  ======
Macros                                92.687      92.857
Register clock pins (estimated)       15.566      15.878
Register data                         5.026       5.441
Clock tree buffers and clock gates    8.023       8.178
Repair buffers and remapped gates     6.536       7.103
Hold buffers                          2.120       2.308
Port buffers                          0.306       0.332
Lane scan tap buffers                 0.153       0.165
Spare cells                           0.125       0.125
Synthesized logic                     5.711       6.193
Own cells                             43.567      45.724
====================================  ==========  ======

Power by unit in the window
---------------------------

Registers, macros, clock gates and ties carry their unit in their name; the 64,705 synthesized cells and the layout's buffers do not. The script gives each such cell the unit of its nearest named loads (by majority, level by level back through the netlist, clock pins aside), and a cell that reaches no named load the unit of its nearest named drivers. Clock tree buffers without a unit name and spare cells are listed apart. The unit of a shared cell is thus its main consumer's, so the split between units is an estimate, while the totals are exact. The banks differ in their layout buffers, not in their logic: each bank's attributed synthesized cells lie between 2,555 and 2,659, while ``u_bank0`` takes 1,855 hold and 1,828 repair buffers against 557 and 1,101 for ``u_bank1``. Macro power here is the Liberty part alone.

===================  ======  =========  ===========  ======  =========  ========  ========  =============  ==============
Unit                 Cells   Registers  With enable  Macros  Macros mW  Cells mW  % of own  Clock pins mW  With enable mW
===================  ======  =========  ===========  ======  =========  ========  ========  =============  ==============
u_bank0                7822       1566         1562       2      5.958     4.402       9.6          0.996           0.992
u_bank1                5888       1566         1562       2      5.790     2.636       5.8          0.911           0.907
u_bank2                7214       1566         1562       2      5.829     3.697       8.1          0.878           0.874
u_bank3                6044       1566         1562       2      5.738     2.368       5.2          0.843           0.839
u_aligner             12776       2145         2125       0      0.000     7.612      16.6          2.222           2.200
u_desc_fetch          11772       1818         1808       1      5.180     2.212       4.8          2.024           2.011
u_frame_fetch          8093       1598         1548       1      5.179     2.070       4.5          1.756           1.700
u_page_mgr            23283       4773         4240       1      5.183     1.640       3.6          1.307           0.722
u_sched                1816        248          176       0      0.000     0.307       0.7          0.264           0.184
u_egress               6751       1174           41       0      0.000     7.595      16.6          1.811           0.043
u_regs                 7329       1143         1142       0      0.000     0.688       1.5          0.652           0.652
u_stats                8128       1832         1696       0      0.000     2.094       4.6          2.053           1.905
u_pause                1072        155          128       0      0.000     0.159       0.3          0.150           0.122
reset synchronizers      53         12            0       0      0.000     0.015       0.0          0.012           0.000
clock tree             1134          0            0       0      0.000     8.103      17.7          0.000           0.000
spare cells            1008          0            0       0      0.000     0.125       0.3          0.000           0.000
unattributed             15          0            0       0      0.000     0.000       0.0          0.000           0.000
Total                110198      21162        19152      11     38.857    45.724     100.0         15.878          13.152
===================  ======  =========  ===========  ======  =========  ========  ========  =============  ==============

The last two columns are the estimated clock pin power of all registers of the unit and of those with a load enable (netlist register suffix ``DFFE``, ``SDFFE`` or ``SDFFCE``). The 19,152 registers with an enable in the netlist draw 13.15 mW at their clock pins in the window, 28.8% of the design's own cells.

Registers with a load enable
----------------------------

``make load_enables`` elaborates the RTL with Yosys as synthesis sees it (arrays mapped to registers, so the page manager's frame records appear with one enable per entry), finds every register with an enable (``opt_dff -nosdff``), and adds a named probe on each enable and each clock. The bench is then built around that design with a bound monitor and run as the power check runs it; it passes and ends at cycle 21,844, as the netlist run does. Each enable is sampled at the falling core edge (the receive clock's for the pause timers), where the bench's inputs have settled, and counted at the next rising edge of the register's own clock within the window. A register behind a clock gate counts only at the gated clock's edges, so its share is of core cycles with the gate and the enable both open. Shares are of the window's 12,000 core cycles, 6,000 ``cfg_clk`` edges (``u_regs``) or 10,003 ``rx_clk`` edges (``u_pause``). Where one register has an enable per entry or per class, the share is the bit-weighted mean and the range gives the least and most active entry. ``logic`` is an enable that the RTL does not name, and ``~`` marks an enable that is active low.

================  ====================================================================  =======================  ====  ========  ================  ====================
Unit              Registers                                                             Enable                   Bits  Active %  Range %           Clock
================  ====================================================================  =======================  ====  ========  ================  ====================
u_aligner         flush_addr, flush_bank, held_data, out_class, and 3 more              take                      528     99.58                    core_clk
u_aligner         beat_data, beat_err, beat_last, beat_tag                              beat_open                 521     99.57                    core_clk
u_aligner         skid_data, skid_err, skid_last, skid_tag                              ~skid_valid               521     99.57                    core_clk
u_aligner         out_data                                                              out_free                  512     99.58                    core_clk
u_aligner         saved_below, saved_below_after, saved_class, saved_frame, and 5 more  beat_fresh                 33     99.58                    core_clk
u_aligner         out_addr                                                              logic                       8     99.58                    core_clk
u_aligner         merge_shift                                                           logic                       6     99.58                    core_clk
u_aligner         word_index                                                            logic                       4     99.58                    core_clk
u_aligner         out_bank                                                              logic                       4     99.58                    core_clk
u_aligner         tag_first                                                             logic                       1     99.58                    core_clk
u_aligner         flush_pending                                                         logic                       1     99.58                    core_clk
u_aligner         out_desc                                                              logic                       1     99.58                    core_clk
u_aligner         out_done                                                              logic                       1     99.58                    core_clk
u_bank0           queue_addr, queue_data                                                2 nets                   1040     14.08    14.07 to 14.08  u_bank0.gated_clk
u_bank0           rd_data                                                               read_return               512     27.96                    u_bank0.gated_clk
u_bank0           enq_count                                                             logic                       3     28.16                    u_bank0.gated_clk
u_bank0           wr_count                                                              logic                       3     28.17                    u_bank0.gated_clk
u_bank0           queue_head                                                            logic                       2     28.17                    u_bank0.gated_clk
u_bank0           queue_tail                                                            logic                       2     28.16                    u_bank0.gated_clk
u_bank1           queue_addr, queue_data                                                2 nets                   1040     12.38    12.38 to 12.38  u_bank1.gated_clk
u_bank1           rd_data                                                               read_return               512     24.55                    u_bank1.gated_clk
u_bank1           enq_count                                                             logic                       3     24.76                    u_bank1.gated_clk
u_bank1           wr_count                                                              logic                       3     24.75                    u_bank1.gated_clk
u_bank1           queue_head                                                            logic                       2     24.75                    u_bank1.gated_clk
u_bank1           queue_tail                                                            logic                       2     24.76                    u_bank1.gated_clk
u_bank2           queue_addr, queue_data                                                2 nets                   1040     11.72    11.72 to 11.72  u_bank2.gated_clk
u_bank2           rd_data                                                               read_return               512     23.21                    u_bank2.gated_clk
u_bank2           enq_count                                                             logic                       3     23.43                    u_bank2.gated_clk
u_bank2           wr_count                                                              logic                       3     23.43                    u_bank2.gated_clk
u_bank2           queue_head                                                            logic                       2     23.43                    u_bank2.gated_clk
u_bank2           queue_tail                                                            logic                       2     23.43                    u_bank2.gated_clk
u_bank3           queue_addr, queue_data                                                2 nets                   1040     11.04    11.04 to 11.04  u_bank3.gated_clk
u_bank3           rd_data                                                               read_return               512     21.88                    u_bank3.gated_clk
u_bank3           enq_count                                                             logic                       3     22.08                    u_bank3.gated_clk
u_bank3           wr_count                                                              logic                       3     22.08                    u_bank3.gated_clk
u_bank3           queue_head                                                            logic                       2     22.08                    u_bank3.gated_clk
u_bank3           queue_tail                                                            logic                       2     22.08                    u_bank3.gated_clk
u_desc_fetch      read_count, read_start                                                64 nets                   576      0.02      0.01 to 0.03  core_clk
u_desc_fetch      beat_data, write_class, write_number, write_visible                   beat_store                519      1.14                    core_clk
u_desc_fetch      consumer                                                              8 nets                    128      1.14      0.87 to 1.40  core_clk
u_desc_fetch      fetch_index                                                           8 nets                    128      0.14      0.11 to 0.18  core_clk
u_desc_fetch      pick_base, pick_count, pick_index, pick_size                          logic                      78      1.16                    core_clk
u_desc_fetch      dreq_addr, dreq_len                                                   pick_advance               65      1.16                    core_clk
u_desc_fetch      read_busy                                                             64 nets                    64      0.04      0.02 to 0.05  core_clk
u_desc_fetch      read_written                                                          64 nets                    64      0.02      0.01 to 0.03  core_clk
u_desc_fetch      read_dropped                                                          64 nets                    64      0.00      0.00 to 0.00  core_clk
u_desc_fetch      slot_head                                                             8 nets                     40      1.14      0.86 to 1.39  core_clk
u_desc_fetch      next_number                                                           8 nets                     24      0.14      0.11 to 0.18  core_clk
u_desc_fetch      oldest_number                                                         8 nets                     24      0.14      0.11 to 0.18  core_clk
u_desc_fetch      rewind_start                                                          beat_fail                   5      0.00                    core_clk
u_desc_fetch      write_slot                                                            logic                       4     10.27                    core_clk
u_desc_fetch      write_left                                                            logic                       4     10.27                    core_clk
u_desc_fetch      dreq_class                                                            logic                       3      1.16                    core_clk
u_desc_fetch      pick_class                                                            logic                       3      1.16                    core_clk
u_desc_fetch      fetch_pointer                                                         logic                       3      1.16                    core_clk
u_desc_fetch      pick_valid                                                            logic                       1     99.97                    core_clk
u_desc_fetch      dreq_valid                                                            logic                       1     18.52                    core_clk
u_desc_fetch      beat_held                                                             logic                       1      2.28                    core_clk
u_egress          words_left_q                                                          logic                       8     97.59                    core_clk
u_egress          read_page_q                                                           logic                       8     27.95                    core_clk
u_egress          next_page_q                                                           list_return_q               8     18.87                    core_clk
u_egress          list_slot_q                                                           logic                       7     27.96                    core_clk
u_egress+u_sched  frame_bad_q, frame_class_q, frame_tail_q, start_cost_q                grant_en                   26      9.09                    core_clk
u_frame_fetch     frame_address[*]                                                      512 nets                  512      2.05      1.62 to 2.38  core_clk
u_frame_fetch     next_address[*]                                                       384 nets                  384      1.14      0.86 to 1.39  core_clk
u_frame_fetch     frame_remaining[*]                                                    112 nets                  112      1.46      0.86 to 2.38  core_clk
u_frame_fetch     next_length[*]                                                        112 nets                  112      1.14      0.86 to 1.39  core_clk
u_frame_fetch     host_rd_addr                                                          logic                      64     17.52                    core_clk
u_frame_fetch     tag_in_use                                                            64 nets                    64      0.55      0.53 to 0.55  core_clk
u_frame_fetch     first_page[*]                                                         64 nets                    64      2.05      1.62 to 2.38  core_clk
u_frame_fetch     second_page[*]                                                        64 nets                    64      1.48      1.18 to 1.73  core_clk
u_frame_fetch     frame_record[*]                                                       32 nets                    32      1.14      0.86 to 1.39  core_clk
u_frame_fetch     desc_number                                                           8 nets                     24      1.16      1.16 to 1.16  core_clk
u_frame_fetch     frame_pages[*]                                                        16 nets                    16      5.57      4.44 to 6.46  core_clk
u_frame_fetch     host_rd_len                                                           logic                      10     17.52                    core_clk
u_frame_fetch     issued_first_page                                                     logic                       8     17.52                    core_clk
u_frame_fetch     issued_second_page                                                    logic                       8     17.52                    core_clk
u_frame_fetch     next_valid                                                            8 nets                      8      2.28      1.72 to 2.78  core_clk
u_frame_fetch     next_pending                                                          8 nets                      8      2.28      1.72 to 2.78  core_clk
u_frame_fetch     frame_active                                                          8 nets                      8      1.14      0.86 to 1.39  core_clk
u_frame_fetch     frame_discard                                                         8 nets                      8      1.14      0.86 to 1.39  core_clk
u_frame_fetch     frame_open                                                            8 nets                      8      4.67      3.68 to 5.44  core_clk
u_frame_fetch     frame_started                                                         8 nets                      8      2.05      1.62 to 2.38  core_clk
u_frame_fetch     host_rd_tag                                                           logic                       7     17.52                    core_clk
u_frame_fetch     issued_record                                                         logic                       4     17.52                    core_clk
u_frame_fetch     start_pointer                                                         logic                       3      9.13                    core_clk
u_frame_fetch     issue_pointer                                                         logic                       3     16.37                    core_clk
u_frame_fetch     issued_class                                                          logic                       3     17.52                    core_clk
u_frame_fetch     alloc_pointer                                                         logic                       3     28.19                    core_clk
u_frame_fetch     host_rd_valid                                                         logic                       1    100.00                    core_clk
u_frame_fetch     issued_last                                                           logic                       1     17.52                    core_clk
u_frame_fetch     epoch                                                                 logic                       1      0.00                    core_clk
u_page_mgr        g_class[*].record_len[*]                                              1792 nets                1792      0.07      0.05 to 0.09  8 class gated clocks
u_page_mgr        g_class[*].record_page[*]                                             1024 nets                1024      0.07      0.05 to 0.09  8 class gated clocks
u_page_mgr        g_class[*].record_pending[*]                                          640 nets                  640      0.33      0.17 to 0.47  8 class gated clocks
u_page_mgr        g_class[*].record_bad[*]                                              128 nets                  128      0.07      0.05 to 0.09  8 class gated clocks
u_page_mgr        g_class[*].record_issued[*]                                           128 nets                  128      0.14      0.10 to 0.18  8 class gated clocks
u_page_mgr        head_len                                                              8 nets                    112    100.00  100.00 to 100.00  core_clk
u_page_mgr        drain_snapshot                                                        8 nets                     96      1.14      0.88 to 1.40  core_clk
u_page_mgr        head_page                                                             8 nets                     64    100.00  100.00 to 100.00  core_clk
u_page_mgr        list_tail                                                             8 nets                     56      3.52      2.81 to 4.09  core_clk
u_page_mgr        head_slot                                                             8 nets                     56      1.14      0.86 to 1.40  core_clk
u_page_mgr        rec_tail                                                              8 nets                     32      1.14      0.86 to 1.39  core_clk
u_page_mgr        head_index                                                            8 nets                     32      1.14      0.86 to 1.40  core_clk
u_page_mgr        drain_index                                                           8 nets                     32      1.14      0.88 to 1.40  core_clk
u_page_mgr        drain_bank_done                                                       8 nets                     32      2.58      2.02 to 3.17  core_clk
u_page_mgr        draining                                                              8 nets                      8      2.28      1.77 to 2.80  core_clk
u_page_mgr        head_bad                                                              8 nets                      8    100.00  100.00 to 100.00  core_clk
u_pause           timer                                                                 8 nets                    128      9.60     0.00 to 23.62  rx_clk
u_regs            ring_base_high                                                        8 nets                    256      0.00      0.00 to 0.00  cfg_clk
u_regs            ring_base_low                                                         8 nets                    208      0.00      0.00 to 0.00  cfg_clk
u_regs            ring_prod                                                             8 nets                    128      2.26      1.73 to 2.77  cfg_clk
u_regs            quantum                                                               8 nets                    128      0.00      0.00 to 0.00  cfg_clk
u_regs            bytes_high                                                            8 nets                    128      0.00      0.00 to 0.00  cfg_clk
u_regs            quota_value                                                           8 nets                     72      0.00      0.00 to 0.00  cfg_clk
u_regs            floor_value                                                           8 nets                     40      0.00      0.00 to 0.00  cfg_clk
u_regs            write_data, write_strobe                                              write_data_handshake       36     18.10                    cfg_clk
u_regs            axi_rdata                                                             logic                      32      0.00                    cfg_clk
u_regs            ring_size_value                                                       8 nets                     32      0.00      0.00 to 0.00  cfg_clk
u_regs            bytes_high_first                                                      logic                      16      0.00                    cfg_clk
u_regs            pace_gain                                                             logic                      16      0.00                    cfg_clk
u_regs            read_address                                                          read_handshake             10      0.00                    cfg_clk
u_regs            write_address                                                         write_address_handshake    10     18.10                    cfg_clk
u_regs            class_enable                                                          8 nets                      8      0.00      0.00 to 0.00  cfg_clk
u_regs            class_strict                                                          8 nets                      8      0.00      0.00 to 0.00  cfg_clk
u_regs            stat_class                                                            logic                       3      0.00                    cfg_clk
u_regs            stat_index                                                            logic                       3      0.00                    cfg_clk
u_regs            read_step                                                             logic                       2      0.00                    cfg_clk
u_regs            axi_bvalid                                                            logic                       1     36.20                    cfg_clk
u_regs            pace_enable                                                           logic                       1      0.00                    cfg_clk
u_regs            axi_rvalid                                                            logic                       1      0.00                    cfg_clk
u_regs            read_pending                                                          logic                       1      0.00                    cfg_clk
u_sched           deficit_q[*]                                                          144 nets                  144      1.69      1.28 to 2.08  core_clk
u_sched           strict_rotate_q                                                       logic                       8      0.00                    core_clk
u_sched           drr_rotate_q                                                          logic                       8      9.09                    core_clk
u_stats           bytes                                                                 8 nets                    384      1.14      0.86 to 1.40  core_clk
u_stats           frames                                                                8 nets                    256      1.14      0.86 to 1.40  core_clk
u_stats           aborts                                                                8 nets                    256      0.00      0.00 to 0.00  core_clk
u_stats           discards                                                              8 nets                    256      0.00      0.00 to 0.00  core_clk
u_stats           pauses                                                                8 nets                    256      0.03      0.00 to 0.08  core_clk
u_stats           desc_errors                                                           8 nets                    256      0.00      0.00 to 0.00  core_clk
u_stats           stale_count                                                           logic                      32      0.00                    core_clk
================  ====================================================================  =======================  ====  ========  ================  ====================

By unit:

================  =======  =====  ========
Unit              Enables  Bits   Active %
================  =======  =====  ========
u_aligner              13   2141     99.58
u_bank0                 7   1562     18.72
u_bank1                 7   1562     16.45
u_bank2                 7   1562     15.56
u_bank3                 7   1562     14.66
u_desc_fetch          308   1799      0.67
u_egress                4     31     43.58
u_egress+u_sched        1     26      9.09
u_frame_fetch        1429   1548      2.84
u_page_mgr           3800   4240      4.58
u_pause                 8    128      9.60
u_regs                 93   1140      1.02
u_sched               146    160      1.98
u_stats                49   1696      0.43
Total                5879  19157     18.03
================  =======  =====  ========

The elaborated RTL has 19,157 enable bits, and the routed netlist has 19,152 registers with an enable suffix. The RTL and the netlist agree unit by unit except in ``u_aligner`` (2,141 and 2,125), ``u_desc_fetch`` (1,799 and 1,808), ``u_regs`` (1,140 and 1,142) and the grant registers between ``u_egress`` and ``u_sched``. The same table was made from the release 1.2 RTL (3335ac0) and from the current RTL, and the two are identical.

What was run
------------

=====================================================================================  ====================================
Command                                                                                Output
=====================================================================================  ====================================
``signoff run signoff/txbuf.toml --only power --out build/signoff/power_whole -j 4``   release 1.2 tree, whole run
``signoff run signoff/txbuf.toml --only power --out build/signoff/power_window -j 4``  release 1.2 tree, with the window
``make power_window``                                                                  the window, 3471.485 to 16275.485 ns
``make power_table POWER_RUN=<release 1.2 build>/signoff/power_window``                kind and unit tables above
``make power_table POWER_RUN=<release 1.2 build>/signoff/power_whole``                 whole-run column of the kind table
``make load_enables``                                                                  enable tables above
``make power_window-negative power_table-negative load_enables-negative``              each fails on its bad input
=====================================================================================  ====================================

Each power check took 8 to 9 minutes, and each clock pin run a few minutes on one thread. The window run takes under a minute and the enable run about 4 minutes with four jobs.

Not checked
-----------

The clock pin split rests on the Liberty model of each flip-flop with its data held still, and was not compared with a transistor-level run. The unit split of shared cells is by connectivity and can move cells between units that share logic (the bank write path, the scan enable tree). The power check counts no glitches, and the macros' power is their Liberty figure plus the configured per-macro power, so every macro figure is an estimate. The 15 cells that reach no named cell (0.000 mW) were not looked at one by one. The full sign-off of release 1.3 with the window has not been run.
