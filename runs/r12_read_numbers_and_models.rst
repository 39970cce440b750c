r12: read-number proof and protocol models with several descriptor reads
========================================================================

Mutant 106 survived run r09: it drops the grant branch from the logic of ``read_written`` in ``txb_desc_fetch``, and the sign-off command's proof of it did not finish in its time. The protocol models had not run since the prefetch moved to eight reads per class, and the message model still kept one descriptor read of one entry per class in flight. Both ran on commit 491e457, on 3 threads at most.

Read-number proof
-----------------

At a grant of number ``r`` the mutant lets the later branches act on ``read_written[c][r]``. That is harmless when three facts hold in every cycle: a read is marked written only while busy, a held beat belongs to a busy read, and a grant takes a number that is not busy. The flag is then already clear at the grant, and no held beat can set it in that cycle. ``make formal`` proves the three facts, and that the host never holds two reads of one class under one number, by induction on ``txb_desc_fetch`` as it stands in rtl/. The checker is bound to the module, starts in reset, and numbers the ``dreq`` handshakes of each class the way the frame fetch does. Its host answers only a read that is open, once, and a core reset closes every open read, since the aligner drops their beats by epoch. Every other input is free.

The four properties alone were not inductive. PDR (``abc pdr``) on them ran for two to four minutes without a result, first with one output per property, then with one combined output, and then with the ring arithmetic cut free. The proof went through once the checker also asserted what the properties rest on: each busy read is in exactly one place (waiting in the pick or request register, open at the host, held, or written), a dropped read has not been answered, the next number runs ahead of the host's count by the reads waiting, and a visible beat belongs to the oldest read. With these, SBY's k-induction on z3 at depth 3 closes::

    SBY [desc_fetch] engine_0.induction: ##   0:01:38  Temporal induction successful.
    SBY [desc_fetch] summary: successful proof by k-induction.
    formal: PASS, proved by induction in 101 s

Depth 2 also closes, in 142 s. The proof takes 101 s on one thread, so it runs in ``make checks``. Its negative case (tests/cases/formal/grant_not_busy.patch) removes the busy flag that a grant sets, in a copy of the RTL, and the proof fails in its base case::

    formal: failed assertion txb_desc_fetch._witness_.check_5239 at desc_fetch_props.sv:132.7-132.91 step 2
    formal: FAIL, counterexample after 5 s

A first negative case removed the free-number condition from the request. Its counterexample needs eight reads of one class in flight, about 18 cycles, and a bounded search (``abc bmc3``) reached only depth 14 in 12 minutes before it was stopped, so the negative case uses the shorter fault. The proof does not check the slot contents or ``CONS`` order (the testbench and the message model do), nor the frame fetch's own numbering, which the checker takes as given.

Protocol models
---------------

The message model now keeps a table of read numbers per class, with busy, written and dropped flags and the entries that each read reserved. A read is cut at its line end, at ``PROD``, at the free slots while tags are spare, and at the pause floor. Beats are written out of order and shown in ring order, a failed read rewinds its class and drops the later reads, and a dropped number waits for its beat. The bridge remembers which entries each read covers, so a beat written to the wrong slots, or written after its read was dropped, is an error. Five covers fail a run that never reaches two outstanding reads of a class, a written read waiting for an older one, a dropped read in flight, entries waiting for a busy number, and a read cut to the free slots.

The model is scaled: two read numbers instead of eight, two slots instead of 16, lines of two entries instead of eight and a shortest read of one entry instead of two, with two tags that are spare only while both are free. Trials at larger sizes ran past the limit of 300 s:

=================================================================== ===============================
Trial                                                               States explored in 300 s
=================================================================== ===============================
Three entries and three slots per class, frames of three pages      13.6 million (2 threads)
Two entries per class, two read numbers, frames of three pages      29 million (3 threads)
Three entries per class, frames of one page                         27.7 million (3 threads)
Three entries in class 0 and one in class 1, frames of three pages  30 million (3 threads)
As reads_resets below, with eight read numbers                      22.9 million (3 threads)
=================================================================== ===============================

The runs therefore split the size. The frame runs keep one read of one entry per class (``READS=1 LINE=1``), and give exactly the state counts of the model before the change. The descriptor read runs give class 0 three entries and class 1 one, with frames of one page (``ENTRIES=3 ENTRIES1=1 MAX_PAGES=1 READ_PAGES=1 LONGEST1=1``). ``make model THREADS=3 all broken`` ran every run in 19.9 minutes, before reads_both_classes was added and run alone:

======================== ============ ========== ======= ========================================================
Run                      States       Time       Result  Before (one read per class, 2 threads)
======================== ============ ========== ======= ========================================================
messages_resets          2,967,456    98 s       pass    2,967,456 states, 119 s
messages_deadlock        1,078,932    87 s       pass    1,078,932 states, 88 s
reads_resets             882,448      28 s       pass    new
reads_deadlock           861,736      67 s       pass    new
reads_both_classes       6,049,840    207 s      pass    new, class 1 with two entries
pipeline_pause_drr       2,550,748    168 s      pass    2,550,748 states, 261 s
pipeline_pause_strict    2,687,324    179 s      pass    2,687,324 states, 278 s
======================== ============ ========== ======= ========================================================

The deadlock check of reads_both_classes ran past 300 s in its liveness pass, so only the run with resets gives class 1 two entries. In reads_resets the covers were reached 1,632 times (read cut to the free slots), 98,320 (two reads outstanding), 39,312 (written read waiting), 297,984 (dropped read in flight) and 246,192 (busy next number). Every broken copy failed as it must. The two new ones fail at once:

======================== =========================================================== ========= =======
Broken copy              Error                                                       States    Time
======================== =========================================================== ========= =======
broken_dropped_number    descriptor beat for a read number not in use                859       0 s
broken_write_order       descriptor entries shown out of ring order                  237       0 s
broken_quota_sum         liveness: posted descriptors finish                         3,259,912 275 s
broken_park              liveness: posted descriptors finish                         1,078,932 104 s
======================== =========================================================== ========= =======

No pass run found a counterexample. The traces of the two new broken copies are the testbench cases that catch those faults in the RTL. In broken_dropped_number, class 0 has three entries posted and is paused with a floor of one, so its first read covers entry 0 alone. After the resume its second read covers the rest. The first read fails, and then the second returns good. Its beat must be dropped, ``CONS`` must stay at 0, the class must read entries 0 to 2 again, and the frames must leave in ring order with one descriptor error counted. In broken_write_order, entry 0 is posted and read, entry 1 is posted and read, and the second read completes first. ``CONS`` must not move until the first read is written, and then it moves by two. The ``errors`` run of the testbench makes both patterns, with failed reads ahead of younger ones in flight and a host that completes out of order. No directed case fails a read that the pause floor cut while a younger read of its class is in flight, so that is the case to add.

What the models leave out
-------------------------

The message model leaves out the four-phase pause handshake, the cycle timing of the units, the frame fetch holding one descriptor ahead of its frame, the one-cycle lag of the spare-tag flag, pacing, counters, the configuration reset and the byte rotation of unaligned buffers. At its run sizes it never has more than two descriptor reads of a class in flight, never has several reads of a class beside frames of more than one page, and checks deadlock with several reads in class 0 only. The pipeline model leaves out completion errors, stale completions and resets, descriptor fetch, pacing, rotating priority among several strict or several deficit round robin classes, both classes pausing in one run, page allocation one page at a time and the cycle that a tag waits to be freed. It keeps a deficit as its sign.
