Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and read only the requirements and the plan. Each finding below has the case that fails, its severity, the fix now in the specification, and the test or run that covers it. A second set of cases (S1 to S6) came from a later reading of the plan and the requirements, in which nothing was run. Bench runs are named by their ``+test`` argument.

First review
------------

===== ================================================================ ======== ================================================================= ==========================================
Id    Failing case                                                     Severity Fix                                                               Covered by
===== ================================================================ ======== ================================================================= ==========================================
R1    A divider in the block could start on either core edge, so AXI   serious  ``cfg_clk`` is a port from the chip's clock generator and a        AXI port budgets in ``signoff run``, func
      paths lose a core period against their 1,173 ps budget                    generated clock of ``core_clk`` on that port                       mode, SS and FF
R2    Divider and scan mux moved config leaves by about 135 ps between  serious  Removed with R1; the tester drives every clock port in shift       Skew and insertion script, both modes
      modes, so skew or insertion failed in one of them
R3    The host read-latency bound of 500 cycles was wrong               serious  Both bounds stated: about 290 cycles with all classes busy, about  ``workload`` at 256, 257 and 513 bytes;
                                                                                 80 for one class                                                  ``single``
R4    One descriptor read per freed slot cost a host beat per frame     serious  Descriptors read in aligned batches of up to eight               ``workload`` at 257 bytes
R5    A short frame could be granted twice from stale flags             serious  Granted class masked until its flags and head frame reflect the   ``short``: back-to-back 64- and 128-byte
                                                                                 grant                                                             frames in one class, no frame sent twice
R6    Late completions of tags issued before a core reset landed in     serious  Epoch bit in the tag; stale or unknown completions dropped and    ``core_reset`` with stale completions after
      new frames                                                                 counted; spacing of core resets stated                            release
R7    A completion error hung its class or sent bad data as good        serious  An err beat ends its tag; the frame is sent in order with abort   ``errors``: first, middle and last read
R8    Statistics counters on ``cfg_clk`` missed core events             serious  Counters live in core and are read as synchronous paths           Counters checked after every run
R9    Lane control needed more than 8 bits                              serious  Per-lane valid count, start, end, abort and parity                 Lane monitor checks each lane alone
R10   A page word split over a 4 KiB boundary had nowhere to merge      serious  The bridge splits requests itself and returns each tag's beats in ``random`` with buffers across 4 KiB
                                                                                 order; the block never splits a request                           boundaries
R11   A write queue of one entry stalled completions at 257 bytes       serious  Depth 2 or 3, chosen by cell count                                Reference model's bank schedule at depth
                                                                                                                                                   1, 2 and 3
R12   Reset did not reach registers behind closed gates, and ready      serious  Gates forced open in reset; ready outputs low in reset            Four-state check; reset runs
      outputs accepted transfers in reset
R13   Utilization came out at 55%                                       minor    Logic band about 93 um, core about 160 x 261 um                   Floorplan check script
R14   The tree has 14 macro clock pins, not 11                          minor    Stated; the register-file models keep both clocks                  Macro check in ``signoff run``
R15   Whole-byte pacing credit could not express 400 Gb/s               minor    Balance gains 160 a cycle, a frame costs 3 x (L + 20)             ``pacing``, within 0.1% of the rate
R16   A descriptor could not hold a 64-bit address and a length         minor    Address bits 47:0 in the descriptor, 63:48 from the ring register  Descriptor format in bench and model
R17   Stitched ``scan_out`` differs from the RTL's tied-low outputs     minor    Scan ports listed as inserted; equivalence holds ``scan_en`` and    Equivalence in CI and in ``signoff run``
                                                                                 ``scan_mode`` at 0 and leaves ``scan_out`` uncompared
===== ================================================================ ======== ================================================================= ==========================================

Second set of cases
-------------------

===== ================================================================ ======== ================================================================= ==========================================
Id    Failing case                                                     Severity Fix                                                               Covered by
===== ================================================================ ======== ================================================================= ==========================================
S1    A configuration reset cleared the epoch, so outstanding reads     serious  The epoch toggles at the end of every core reset, a joint one     ``cfg_reset`` with reads outstanding;
      were dropped and their class hung; a joint reset could bring              too, and only ``por_n`` (with the bridge's reset) clears it       ``all_resets`` with stale completions
      the epoch back to its old value
S2    No quota both admits a 9,600-byte frame and keeps paused classes  serious  Quotas sum to at most 256; a descriptor that needs more pages    ``directed`` (9,600 bytes with quota 38);
      from blocking others                                                       than its quota is discarded and counted                           ``errors`` (discards)
S3    A reset asserted asynchronously dropped ready outputs at any      serious  Every reset is synchronized for assertion as well as release,      Reset runs; crossings check
      time, which a running neighbour could sample half-way                      and ready outputs follow the synchronized reset
S4    Masking a granted strict class let a DRR class with long frames   serious  No DRR grant while a strict class is masked; the mask lasts at    ``strict``: 64-byte strict frames against
      take egress between two short strict frames                               most four cycles                                                   9,600-byte DRR frames
S5    A batch of eight descriptors had no rule for a partly posted      serious  Producer index per class; a read stops at ``PROD`` and the line   ``partial``: three descriptors, then a
      line                                                                       is read again once more entries are posted                        fourth
S6    The lane eye depends on the duty cycle of ``core_clk``            serious  Duty cycle at the pin specified as 50% plus or minus 0.5%, and     Lane table; lane output checks in
                                                                                 added to the lane checks                                          ``signoff run``
===== ================================================================ ======== ================================================================= ==========================================
