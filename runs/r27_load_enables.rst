r27: load enable table from the synthesis reading
=================================================

Up to release 1.3, ``make load_enables`` found the registers with a load enable by an elaboration of its own in Yosys (``opt_dff -nosdff`` on the flattened RTL, run r21). Synthesis itself can give them, so the table now takes them from synthesis, stopped after its word-level optimization, where every register still carries its clock, enable and synchronous reset and no clock gate has been inferred. The bench runs the Verilog of that stage in place of the RTL, with the same monitor and window as before (``tools/README.rst`` describes the extraction). The run was made on commit f0109a4 from an empty build folder.

::

    load_enables: 1718 registers, 21162 bits in the dump
    load_enables: 1271 enable groups, 19280 bits, 78 clocks, 2343 bits behind a clock gate alone
    FIGURE cycles 21844
    load_enables: window of 12000 core cycles, 6000 cfg_clk edges, 10003 rx_clk edges
    load_enables: 1271 enables of 19280 bits in 110 registers
    load_enables: PASS, table in build/checks/load_enables/enables.rst

The bench passes and ends at cycle 21,844, as the netlist run and the earlier table's run do. The check took 68 s in all, against 139 s with the Yosys elaboration.

Against the netlist
-------------------

The extraction lists 16,937 bits with an enable of their own. The synthesized netlist of the same RTL (``make synth``) has 13,643 flops named ``$_DFFE_`` and 3,294 named ``$_SDFFE_``, also 16,937, and they are the same registers bit for bit in every unit. The Yosys elaboration of the same RTL gave 16,910 bits. The other 2,343 bits have no enable of their own but sit behind a clock gate of the RTL, which loads them only at the gated clock's edges, so they are now listed with the gate as their enable (``clock gate``). The Yosys table left them out.

By unit
-------

The first column is run r21 (release 1.2's RTL, Yosys), the second the Yosys elaboration of the present RTL, built in this run's folder before the change, and the third this run. Shares are the bit-weighted mean over the window.

================  ========  =====  ==========  =======  ========  =====
Unit              r21 bits  r21 %  Yosys bits  Yosys %  r27 bits  r27 %
================  ========  =====  ==========  =======  ========  =====
u_aligner            2,141  99.58       2,141    99.58     2,125  99.58
u_bank0              1,562  18.72       1,562    18.72     1,562  18.72
u_bank1              1,562  16.45       1,562    16.45     1,562  16.45
u_bank2              1,562  15.56       1,562    15.56     1,562  15.56
u_bank3              1,562  14.66       1,562    14.66     1,562  14.66
u_desc_fetch         1,799   0.67       1,280     0.48     1,808   0.67
u_egress                31  43.58          31    43.58        31  43.58
u_egress+u_sched        26   9.09          26     9.09        26   9.09
u_frame_fetch        1,548   2.84       1,548     2.84     1,548   2.83
u_page_mgr           4,240   4.58       4,208     4.61     4,240   4.58
u_pause                128   9.60         128     9.60       128   9.60
u_regs               1,140   1.02       1,140     0.89     1,142   1.08
u_sched                160   1.98         160     1.98       160   1.98
u_stats              1,696   0.43           0              1,824   0.48
Total               19,157  18.03      16,910    20.34    19,280  17.84
================  ========  =====  ==========  =======  ========  =====

Differences
-----------

Between the Yosys table of the present RTL and this run:

- ``u_aligner``, 16 bits fewer. The hold of ``saved_frame``, ``saved_rotation``, ``saved_rotation_zero``, ``saved_below``, ``saved_below_after`` and the low 6 bits of ``skid_tag`` is the same choice that the RTL already makes for ``live_rotation`` and the other ``live_`` signals and for ``tag_rd_addr``, so synthesis loads these registers from that choice in every cycle and gives them no enable. The netlist agrees, as it did in run r21 (2,125).
- ``u_desc_fetch``, 9 bits more. Yosys takes the enable off the bits of ``dreq_addr`` and ``dreq_len`` that load a constant, and synthesis keeps it, as the netlist does. The other 519 bits are the beat register behind its RTL gate (1.14%, as in run r21).
- ``u_page_mgr``, 32 bits more. Yosys finds no enable on ``head_index``, whose entries are written by class in a loop, and synthesis finds one per class (1.14%).
- ``u_regs``, 2 bits more. ``write_address_held`` and ``write_data_held`` are set and cleared in separate branches, which synthesis reads as one enable (36.2%). The share of the unit rises from 0.89% to 1.08% because a register behind a gate of ``cfg_clk`` now counts against ``cfg_clk`` edges. The Yosys table counted it against core cycles, which halved the class settings' shares (``ring_prod`` 1.13% against 2.26% in run r21).
- ``u_frame_fetch``. ``desc_number`` is written at the index ``dreq_class``. Yosys gives each class the enable of every write (1.16% for each of the 8 classes), and synthesis the write to that class alone (0.14%, 0.11 to 0.18%). ``frame_remaining`` has two enables, which the table lists in two rows (72 bits at 1.14% with ``frame_discard``, 40 bits at 2.05% with ``frame_started``), 1.46% on the mean as before.
- ``u_stats``, 1,824 bits behind the class gates of the RTL, now listed with the gate as their enable. Run r21 listed 1,696 of them with their own enables. The other 128 bits are the ``done`` flags, which release 1.2 loaded in every cycle.

The Enables column falls from 5,821 to 1,271, because Yosys names an enable net for each bit of a word written at a run-time index (512 nets for ``frame_address``), where synthesis has one a word (8). The shares and ranges of such registers are the same. Families of registers that share one enable now stand in one row (``head_bad``, ``head_len`` and ``head_page`` of ``u_page_mgr``), and enable names are those nearest the top (``sent_en`` for the grant registers, ``grant_en`` before). The mean over all bits moves from 18.03% in run r21 to 17.84%, mostly because the 16 aligner bits at 99.6% are no longer listed and the 128 ``done`` flags at 1.1% are.

What was run
------------

===================================================================  ================================================
Command                                                              Output
===================================================================  ================================================
``checks/load_enables.sh`` of commit 022fcbb (Yosys elaboration)     16,910 bits at 20.34%, 139 s
``make synth THREADS=4``                                             68,963 cells, 16,937 enable flops, 12 s
``make load_enables`` from an empty build folder                     the table above, 68 s
``make load_enables-negative``                                       fails on the configuration without a window
===================================================================  ================================================

Not checked
-----------

The Verilog of the word-level stage was not proved equal to the RTL. The bench passes on it and ends at the same cycle, and the extraction checks that every register with an enable is loaded there under the clock and enable nets that it lists. The shares of registers whose enable holds their synchronous reset are those of the enable alone, which is the whole load while no reset is asserted, as in the window.
