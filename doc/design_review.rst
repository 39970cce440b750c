Design review
=============

The plan was read against the requirements once, before any design work, in four readings that each looked for one kind of failure: ordinary operation (twice), limits, errors and mode changes, and the budgets. Only the requirements and the plan were read, and nothing was run. Each finding below has the case that fails, its severity, the fix now in the specification, and the test or run that covers it. A second set of cases (S1 to S6) came from a later reading of the plan and the requirements, in which nothing was run; each case held for the plan and is fixed in the specification. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A divider in the block could start on either core edge, so AXI paths lose a core period against their 1,173 ps budget
     - serious
     - ``cfg_clk`` is a port from the chip's clock generator and a generated clock of ``core_clk`` on that port
     - AXI port budgets in ``signoff run``, func mode, SS and FF
   * - R2
     - Divider and scan mux moved config leaves by about 135 ps between modes, so skew or insertion failed in one of them
     - serious
     - Removed with R1; the tester drives every clock port in shift
     - Clock tree script, both modes
   * - R3
     - The host read-latency bound of 500 cycles was wrong
     - serious
     - Both bounds stated, with all classes busy and for one class
     - ``workload`` at 256, 257 and 513 bytes; ``single_class``
   * - R4
     - One descriptor read per freed slot cost a host beat per frame
     - serious
     - Descriptors read in aligned batches of up to eight
     - ``workload`` at 257 bytes
   * - R5
     - A short frame could be granted twice from stale flags
     - serious
     - Granted class masked until its flags and head frame reflect the grant
     - ``directed``: back-to-back 64- and 128-byte frames in one class, no frame sent twice
   * - R6
     - Late completions of tags issued before a core reset landed in new frames
     - serious
     - Epoch bit in the tag; stale or unknown completions dropped and counted; spacing of core resets stated
     - ``resets`` with stale completions after release
   * - R7
     - A completion error hung its class or sent bad data as good
     - serious
     - An err beat ends its tag; the frame is sent in order with abort
     - ``errors``: first, middle and last read
   * - R8
     - Statistics counters on ``cfg_clk`` missed core events
     - serious
     - Counters live in core and are read as synchronous paths
     - Counters checked after every phase of every run
   * - R9
     - Lane control needed more than 8 bits
     - serious
     - Per-lane valid count, start, end, abort and parity
     - Lane monitors check each lane alone
   * - R10
     - A page word split over a 4 KiB boundary had nowhere to merge
     - serious
     - The bridge splits requests itself and returns each tag's beats in order; the block never splits a request
     - ``random`` with buffers across 4 KiB boundaries
   * - R11
     - A write queue of one entry stalled completions at 257 bytes
     - serious
     - Depth 2 or 3, chosen by cell count
     - Reference model's bank schedule at depth 1, 2 and 3
   * - R12
     - Reset did not reach registers behind closed gates, and ready outputs accepted transfers in reset
     - serious
     - Gates forced open in reset; ready outputs low in reset
     - Four-state check; ``resets``
   * - R13
     - Utilization came out at 55%
     - minor
     - Outline derived from the real cell area at 52%
     - Floorplan check script
   * - R14
     - The tree has 14 macro clock pins, not 11
     - minor
     - Stated; the register-file models keep both clocks
     - Macro check in ``signoff run``
   * - R15
     - Whole-byte pacing credit could not express 400 Gb/s
     - minor
     - Balance gains 160 a cycle, a frame costs 3 x (L + 20)
     - ``pacing``, within 0.1% of the rate
   * - R16
     - A descriptor could not hold a 64-bit address and a length
     - minor
     - Address bits 47:0 in the descriptor, 63:48 from the ring register
     - Descriptor format in bench and model
   * - R17
     - Stitched ``scan_out`` differs from the RTL's tied-low outputs
     - minor
     - Scan ports listed as inserted; equivalence holds ``scan_en`` and ``scan_mode`` at 0 and leaves ``scan_out`` uncompared
     - Equivalence in CI and in ``signoff run``

Second set of cases
-------------------

.. list-table:: Cases of the second reading
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A configuration reset cleared the epoch, so outstanding reads were dropped and their class hung; a joint reset could bring the epoch back to its old value
     - serious
     - The epoch toggles at the end of every core reset, a joint one too, and only ``por_n`` (with the bridge's reset) clears it
     - ``resets``: configuration reset with reads outstanding, all resets together with stale completions
   * - S2
     - No quota both admits a 9,600-byte frame and keeps paused classes from blocking others
     - serious
     - Quotas sum to at most 256; a descriptor that needs more pages than its quota is discarded and counted
     - ``directed`` (9,600 bytes with quota 38); ``errors`` (discards)
   * - S3
     - A reset asserted asynchronously dropped ready outputs at any time, which a running neighbour could sample half-way
     - serious
     - Every reset is synchronized for assertion as well as release, and ready outputs follow the synchronized reset
     - ``resets``, ``handshake_resets``; crossings check
   * - S4
     - Masking a granted strict class let a DRR class with long frames take egress between two short strict frames
     - serious
     - A standing DRR offer is withdrawn when a strict class becomes eligible; the mask lasts at most four cycles
     - ``directed``: 64-byte strict frames against 9,600-byte DRR frames
   * - S5
     - A batch of eight descriptors had no rule for a partly posted line
     - serious
     - Producer index per class; a read stops at ``PROD`` and the line is read again once more entries are posted
     - ``directed``: three descriptors, then a fourth
   * - S6
     - The lane eye depends on the duty cycle of ``core_clk``
     - serious
     - Duty cycle at the pin specified as 50% plus or minus 0.5%, and added to the lane checks
     - Lane table; lane output checks in ``signoff run``

Found by the project
--------------------

.. list-table:: Faults found while building
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A parked class whose ready frames filled its quota waited on itself: the scheduler held the ready frames while the class was parked, and the parked frame waited for pages
     - serious
     - The park ends with the pause when the class is at its quota
     - ``random`` (seed 11 hung before the fix)
   * - P2
     - The reset synchronizer's scan bypass was merged by synthesis into a cell with a consensus term that passed the raw receive reset in functional mode
     - serious
     - Bypass built from fixed cells
     - Crossings check in ``signoff run``
   * - P3
     - A page list has 128 slots, but the quota allowed 256 pages
     - serious
     - A quota above 128 acts as 128
     - ``directed``
   * - P4
     - One class alone held line rate only up to about 44 cycles of read latency, against about 80 in the plan, because each descriptor read waited for eight free slots and a class had two reads at most
     - moderate
     - Up to eight reads per class, and reads of two entries or more while 16 tags are spare; line rate now holds to about 66 cycles, which is still short of the plan and listed as open
     - ``single_class``, ``all_busy``; ``errors`` for failed reads with younger reads written and in flight

Release 1.2 plan
----------------

The plan for release 1.2 (spare cells in the base layout, then the ``STATUS`` parked flags as a change in metal alone) had the same kind of reading, against the requirements and the plan, before the work started. Nothing was run for it.

.. list-table:: Findings on the release 1.2 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - M1 cannot be a held mask of the ECO. A spare's pins are on M1 and routing starts on M2, so each used spare gets a new V1 via, and a via counts as a change on both metals that it joins. An incremental route also moves other nets' wires on any layer
     - serious
     - The frozen table holds V0 and the masks from V4 up. The patch routes on M2 and M3, and its highest change is one VIA34 that an old net, laid again as a whole, loses. Every other net is held by routing the changed nets in a scratch session in which the held nets are special, and splicing only their wiring into the patched DEF
     - The ECO run record's mask list and the ``frozen`` check of signoff/txbuf_eco.toml (run r19); ``make eco_check`` compares every held net's wiring with the base
   * - R19
     - ``make signoff`` left the ECO out, so a fresh clone signed off only the base, while the requirements have it rebuild every level to GDS, ECOs included
     - serious
     - ``make signoff`` builds the base, signs it off and runs the own checks, then applies the ECO, signs it off with its own configuration and runs the own checks on the ECO layout, and fails if either fails
     - The release run from a fresh clone (run r20)
   * - R20
     - The interface description kept only in eco/: the released block reports parked flags in ``STATUS`` 15:8 while doc/interface.rst said that unused bits read 0, and eco/ may only hold RTL and test patches
     - serious
     - Documents edited in place, saying that the base layout without the ECO reads 0 there
     - The interface description's ``STATUS`` row
   * - R21
     - The field's meaning was stated wider than the RTL's parked flag: a paused class holding only ready frames, or whose frame's last read has issued, reads 0, so "a paused class holding pages" is not what the bit shows
     - serious
     - The field is the parked flag as the frame fetch keeps it: set while a started frame's reads are still to issue, and possibly still set after the pause ends until the frame's next read issues. The documents claim no more
     - The ``pause`` run reads ``STATUS`` with a frame parked, after the pause ends (still set), after the next read issues (clear), and for a class whose last read has issued (0)
   * - R22
     - The ECO cannot keep release 1.1's masks: adding spare cells re-places and re-routes the block, so every mask changes against 1.1
     - serious
     - The spare-cell base is signed off as the frozen design and named by its commit; the README says that every mask changed against 1.1 and that the ECO keeps the base's own upper layers
     - The README's release 1.2 section; the base sign-off (run r17)

Release 1.3 plan
----------------

The plan for release 1.3 (clock gates in place of hold multiplexers as a new base, with release 1.2's ``STATUS`` field in the RTL) had the same reading before the work started. Nothing was run for it.

.. list-table:: Findings on the release 1.3 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - Power over the whole workload run hides the saving: about 45% of the run is configuration, ramp, drain and counter reads, in which a gated design stops most of its registers and the base does not, so the whole-run figure flatters the gated design against the sustained traffic that sets the chip's budget
     - serious
     - Power is judged over the window of the workload run's 12,000 measured cycles (3471.485 to 16275.485 ns), the same times for both bases, since their function is the same cycle for cycle; the whole-run figure is reported beside it
     - Run r21 (release 1.2's base in the window and over the whole run) and run r24 (the new base in both); ``make power_window`` fails when the bench's window moves
   * - R24
     - The proofs of the layout compare it with the new RTL, so a gate written with a wrong enable into the RTL passes them, and the bench cannot change
     - serious
     - A proof of the new synthesized netlist against release 1.2's RTL with its ``STATUS`` patch (a committed copy, regenerated from release 1.2's commit), with ``scan_en`` and ``scan_mode`` at 0 and every gate read as a load enable, in CI and in ``make signoff``
     - Run r22: ``make equiv_release`` passes, and fails on a netlist copy with one gate's enable missing a term and on an RTL copy with a write queue entry's enable missing a term. Run r26: the read-number proof reads the descriptor fetch's gates as load enables and fails on an RTL copy whose class gate lacks the grant term
   * - R25
     - A gate under the bank or class gates puts two gate delays (42 to 66 ps each at SS) on the clock path, against 42.9 ps of insertion headroom
     - serious
     - The bank and class gates leave the RTL, their enables become part of each register's own, synthesis puts no gate behind a gate of the RTL, and layout lets each gate drive its registers itself, with the trees balanced against the gates
     - The clock tree check's insertion (307.8 ps at SS, run r24) and the tree report (``checks/tree_table.py``: every gate's clock pin on a tree net from a clock port)


Release 1.4 plan
----------------

The plan for release 1.4 (a 1,000 MHz grade on release 1.3's layout, outline, pins and function, signed off in a third timing mode) was read against the requirements, the constraints, the sign-off configuration, the sign-off command's help and release 1.3's timing reports read at 1000 ps, before the work started.

.. list-table:: Findings on the release 1.4 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The reset crossing entry names only ``func``, so in the new mode the four raw resets, which keep their ``set_max_delay`` and hold false paths, match no listed scheme and the crossing check fails
     - serious
     - Every mode-bound entry of the sign-off configuration is extended to ``func_1000`` where it applies: the reset crossing, the ``*`` port entry, and a ``scan_*`` entry of the new mode's budget
     - Run r29: the crossing check passes in all three modes on release 1.3's layout (9 of 9 items), and again on the new layout (run r31)
   * - R27
     - ``PACE_GAIN`` resets to 160, which paces 53 1/3 bytes per cycle, 426.7 Gb/s at 1,000 MHz, above the line with no back-pressure from the lanes, and every configuration reset restores it
     - serious
     - The reset value stays 160, since the function does not change. The interface description and the integration notes give 150 for the faster product, written after power-up and after every configuration reset
     - ``make pacing`` runs the reference model at 150 with a 1000 ps clock and at 160 with 1066.667 ps and holds both to 400 Gb/s within 0.01%; ``make pacing-negative`` fails it at 160 with 1000 ps (426.68 Gb/s). ``make pacing_rtl`` writes 150 into the RTL at 1000 ps and measures 400.006 Gb/s at the lanes; ``make pacing_rtl-negative`` leaves 160 and fails at 426.661 Gb/s
   * - R28
     - Useful skew, the plan's first lever, gains nothing on the worst paths: they are loops (the pacing balance to itself, the grant ring from the egress read enable through the offer to the deficits) and paths from configuration registers
     - serious
     - Failing paths are sorted into loops, configuration paths and open chains (``make path_classes``), and each class gets the levers that can reach it; the closure runs record which lever closed which class
     - Run r29 (137 endpoints: 40 loops, 52 configuration paths, 45 open chains) and run r30 (the class record of the closure layouts: placement, sizing and threshold closed all three classes)
   * - R29
     - The receive-to-core synchronizer bound sits in the constraints that the shift mode sources too, so a bound taken from the core period would stop shift or give it 10,000 ps
     - serious
     - Each mode's SDC sets its period-derived figures before it sources the shared files; shift sets the 937.5 MHz bound, so ``func`` and ``shift`` keep every figure
     - Run r29: the constraints of ``func`` and ``shift`` as the timer holds them are byte for byte run r24's, and each exception covers the same endpoints
   * - R30
     - The specification's lane figures (483 ps either side, 480 ps high and low) leave -20 ps on the setup side at 1000 ps before any skew
     - serious
     - The specification's figures bind ``func``; the faster product's receiver takes 450 ps either side and 450 ps high and low, stated in the integration notes and the README as figures that the chip's MAC must accept
     - The lane table in both functional modes (``make lane_table``) and ``make lane_budget`` on both grades' constraints (run r31). ``make lane_table-short_high`` gives lane 3 a clock high for 468.5 ps at its pin in both modes and must see ``func`` fail and ``func_1000`` pass, so a mode judged against the other's figure fails it. The sign-off command's sdc check holds the grade's lane budget since release 1.5, whose locked limits give it (R34)


Release 1.5 plan
----------------

The plan for release 1.5 (a derivative of txbuf for a slot against the chip's north edge, signed off in both grades beside txbuf) was read against the requirements, the kit's memory abstract, release 1.4's run records and the sign-off configuration before the work started.

.. list-table:: Findings on the release 1.5 plan
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The kit's abstract lets a memory turn a quarter, but a real memory's transistors and M1 to M4 wiring run one way on the die; turned, the bank buses would have to escape each column on horizontal layers alone, about 92% of the tracks, against 49% in txbuf
     - serious
     - Memories only in R0, MX, MY or R180: one row of four banks across the block between a south and a north band, channels vertical with the write pins at their south ends and the read data at their north ends, a spine of cells through the row's middle
     - The floorplan check holds every macro to R0, MX, MY or R180 and fails on a copy with one bank macro turned to R90 (``make floorplan_check-turned_macro``); run r34 gives the first layouts' global routing by layer and region (no overflow, and why the page-list file moved)
   * - R32
     - Both ports of a chip take ``core_clk`` from one PLL, so the faster product runs txbuf_north at 1,000 MHz too; signed off in ``func`` and ``shift`` alone it would be untimed there
     - serious
     - txbuf_north carries ``func``, ``func_1000`` and ``shift`` with both grades' limits locked, one netlist for both grades (byte for byte txbuf's, synthesized for 1,000 MHz), ``PACE_GAIN`` 150 for both ports in the faster product
     - Run r35: txbuf_north's sign-off in all three modes; ``make equiv_release LEVEL=txbuf_north``
   * - R33
     - Two layouts would share one cell name and one build folder: the chip holds both, so its LEF, Liberty, GDS and netlist would hold two masters named ``txbuf``, and a build of the derivative would leave its layout where txbuf's sign-off and ECO read
     - serious
     - Each level has its own build folder (build/txbuf_north/ beside txbuf's build/), ``[files]`` entries and views; the derivative's hand-off views name the cell ``txbuf_north``, written from the signed-off layout by a renaming step; the ECO base stays txbuf's
     - ``make release_def``: txbuf's routed DEF is byte for byte release 1.4's after both levels are built (fails on a copy with one cell moved one unit); ``make rename_check LEVEL=txbuf_north`` compares every renamed view with its input and fails on nine bad inputs
   * - R34
     - The faster grade's lane budget had no locked limit, and the sign-off command lets only the locked limits set ``against``, so release 1.4's sdc item for the grade's lanes stood open as a 'tool:' row
     - serious
     - The locked limits of both levels hold the grade's clocks and port budgets with ``modes = ["func_1000"]``, the lanes' 450 ps against the pin among them; the project's configuration keeps only what the lock leaves out (scan ports, the reset crossing, the driver and load of the other ports)
     - The sdc check passes in ``func_1000`` on both levels with no pending row for it (runs r35 and r36)

