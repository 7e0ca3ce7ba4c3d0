Bometa-ATP design review
========================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Every fault below
was shown with a failing case, and the plan was fixed before the RTL. The
protocol models later worked the rules of merge, parking and replay cycle by
cycle, and their counterexamples are listed in the same form.

The last column names what covers each fix. Bench runs are named by their
``+test`` argument of the testbench (twelve runs, all passing on the RTL).
Model runs are those of ``make model`` (``messages-tags``,
``messages-parking``, ``messages-waiting``, ``messages-drain-core``,
``messages-drain-hif``, ``pipeline``, all passing) and ``make model-plan``,
which
replays each counterexample of the protocol models document against the rule
it broke. A row marked open is not yet covered by a run that has been done, and
the reason is given.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Match at S3 and allocation at S4 formed a two-cycle loop. Two packets on
       one cold page, one cycle apart, both missed the table, so the page got
       two entries, two requests and two fills into one set.
     - high
     - Match against the registered table, then allocate and update at S4 in
       the same cycle, with the previous cycle's demand and prefetch
       allocations already in the table.
     - * ``+test=merge``: 2 and 3 packets on one cold page 1, 2, 3 and 5
         cycles apart, and a second packet in each cycle of the first one's
         round trip, one request each
       * model ``pipeline`` (one entry per page), P3
   * - R2
     - The predictor fields were read at S1 and written at S4. Packets at pages
       10 and 5 of one message, one cycle apart, let the second write a stale
       highest page, and the predictor asked again for pages already pending.
     - high
     - Predictor update at S4 with forwarding of the last updates by message
       ID. The S2 bypass serves opens only, and the macro model defines a read
       on the same edge as a write.
     - * ``+test=merge``: falling and rising offsets 1 to 4 cycles apart and a
         jump of 100 pages, requests compared with the reference predictor
       * model ``pipeline`` (R2 check), P2
   * - R3
     - Fills took a descriptor slot on the one-port ways. 100-byte packets on
       4 KB pages with prefetch lost one cycle in 42 (97.6%, 781 Gb/s).
     - high
     - A completed translation answers lookups from its pending entry, and the
       way is written only in a cycle without a way read. A fill forces a
       bubble only when the pending table is full.
     - ``+test=workload`` and ``+test=reduced``: hit throughput 100% at both
       rates (``bench_hit_throughput_full_pct``,
       ``bench_hit_throughput_reduced_pct``), hit latency 6 cycles. Open as a
       figure of its own: 100-byte packets across 4 KB pages run at 97.7%
       (``bench_crossing_throughput_full_pct``), because a crossing packet
       takes a second pass (second review, case 1).
   * - R4
     - Admission reserved a pending entry for every descriptor. The first
       packets of 24 new messages filled the table, and no hit was admitted
       for a whole ATS round trip.
     - high
     - Admission reserves only an output credit and parking slots. A miss
       without a free entry waits on the waiting chain, and prefetches leave 4
       entries to demand misses.
     - * ``+test=pressure``: 30 cold pages held, then hits at one per cycle
         (at least 396 in 400 cycles); parking full; the replay reserve at
         full size
       * models ``messages-parking`` and ``pipeline`` (deadlock checks)
   * - R5
     - With one input register and a pipeline that never stalls, a credited
       descriptor was lost whenever admission picked a fill. Opens returned no
       credit.
     - high
     - Intake FIFO as deep as the credits (8), bypassed when empty. Every
       descriptor that leaves it returns a credit.
     - * ``+test=pressure``: full-rate random stream with command credits held
         back, every descriptor counted in and out; 300 opens alone
       * model ``pipeline`` (R5 check)
   * - R6
     - A replay recomputed its address from the current context. Reopening
       message 9 with another base and PASID while packet X was parked sent X
       into the other address space.
     - high
     - A replay reads neither the context nor the cache. The parked word and
       the chain's pending entry hold all it needs.
     - * ``+test=reopen``: reopen while packets are parked, and while they wait
         for an entry, addresses compared with the reference model
       * model ``messages-tags``
   * - R7
     - The clock select reset to ``ck_core``, which the 400G part powers down,
       so the core had no clock during its synchronous reset and
       ``dma_valid`` stayed unknown. A register-port reset alone changed the
       rate under the neighbours.
     - high
     - The select resets to ``ck_eco``, and only on ``rst_core_n``.
       ``dsc_credit`` and ``dma_valid`` are low from the asynchronous core
       reset.
     - * four-state reset simulation (``make reset-4state``) with ``ck_core``
         running and stopped
       * ``+test=reset_cfg``: ``rst_cfg_n`` alone in mid-traffic at both rates
       * ``+test=clock``: core reset at full rate and with ``ck_core`` stopped
       * rate-switch netlist simulation (``make rate-switch``): 10 switches
         each way at random phases of both sources on the final netlist
   * - R8
     - The tag was the entry number alone. After a core reset, entry 3 was
       reused for page Q and the late answer for page P filled Q with P's
       frame.
     - high
     - 8-bit tag of entry and 3-bit generation, advanced on allocation and
       resend. An answer that matches no issued tag is dropped and counted.
       The drain after either reset completes the fix (second review, case 4,
       and M4).
     - * ``+test=reset_core`` and ``+test=reset_hif``: resets with answers
         outstanding
       * ``+test=completions``: stale, duplicated, unknown and failed answers
         from the bench's host model
   * - R9
     - ``rst_hif_n`` reset only the ``ck_hif`` side of each crossing FIFO. The
       core read stale completions behind a reset write pointer, and old
       requests were sent again.
     - high
     - A reset of either side resets both sides of each crossing FIFO, and the
       ATS ports hold off until both are out of reset. Minimum reset lengths
       count every clock involved.
     - * ``+test=reset_hif``: ``rst_hif_n`` alone in mid-traffic at both rates,
         and in each cycle of a request and its completion crossing
       * ``+test=reset_core``: in each cycle of a completion crossing and of a
         register access, and all three resets together
   * - R10
     - The switch gate, its OR, the test mux and a clock gate sat in series
       above a tree of about 300 ps, about 455 ps against 350.
     - high
     - SLVT clock buffers, clock gates as a level near the root, switch and
       test mux as one gate per source and one OR, a budget per part, a trial
       tree on the first placement.
     - Met on run 18 (release 1.2): 333.3 ps at full rate, 334.1 ps at
       reduced rate and 335.4 ps in shift mode at SS, with 50.8 ps of skew,
       measured by the own check ``make check-clock-tree`` on each tree, mode
       and corner of the final layout. Three trees on the depth-16 placement
       had measured 391, 398 and 402 ps (run 7), the designed tree of 13c5585
       335.3 ps at full rate (run 11b), and release 1.1 354.9 ps (run 16).
   * - R11
     - 3,500 buffers were planned, but hold at the macro inputs and on scan
       paths needs about 7,700. Placed cells reach about 51,000 at depth 24,
       and utilization 55 to 58% on the planned core.
     - medium
     - Macro clocks 30 ps early, ``MERGE_DEPTH`` set from the placed count,
       the outline from the routed area, the size table corrected.
     - * cell counts of synthesis and placement recorded in the run table
         (about 60,000 synthesized and 62,000 placed at depth 24)
       * outline taken from the first placement, 51.7% utilization, held by
         the floorplan check
       * depth 16 chosen from the placed count, 52,760 cells (run 7); the
         planned size is corrected to it (design plan, Size)
   * - R12
     - Only the first completion set a message's page-size hint, so a message
       that mixes 4 KB and 2 MB pages kept looking in the wrong set.
     - low
     - Every completion sets the hint. A wrong hint costs one redundant
       request.
     - * ``+test=merge``: one message mixing 4 KB and 2 MB pages, and a hint
         change that restarts the predictor
       * ``+test=crossing``: 2 MB pages behind a 4 KB hint and the reverse

Second review
-------------

A second review of the plan worked six more cases. Each holds for the plan as
it was, and the table gives its state in the design as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 18 22 25

   * - Case
     - Failing case
     - Status
     - Fix
     - Covered by
   * - 1
     - A 100-byte packet at offset 4000 on 4 KB pages, with virtual pages 0
       and 1 on frames X and Y, left as one command into X, so its last 4 bytes
       went to the frame after X instead of Y.
     - fixed in the RTL. Throughput open: 97.7% on such a stream at both
       rates.
     - A packet that crosses its page leaves as two commands, split after
       translation, and the second part is translated on its own (interface
       specification, Page-crossing packets). It costs one more pass.
     - * ``+test=crossing``: packets across page ends at both page sizes, with
         the first or the second page missing or failing
       * ``+test=workload`` and ``+test=reduced``: crossing throughput
   * - 2
     - With all 24 entries busy, packet P of message 5 waited on the waiting
       chain. Message 5 was reopened with another base and PASID, and P's
       second lookup used the new base.
     - fixed in the RTL
     - The parked word holds the VA and PASID. Retries never read the
       context.
     - * ``+test=reopen``: reopen while packets wait for a free entry
       * model ``messages-parking``
   * - 3
     - ``rst_core_n`` alone at full rate moved the block to ``ck_eco`` but left
       transport and the DMA engine on ``ck_core``, with five unspent
       descriptor credits and six command credits out. Descriptors sent during
       the reset were lost, intake hung, and the DMA engine could be overrun.
     - fixed in the specification, the integration notes and the RTL
     - The core reset is a reset of the port. Transport and the DMA engine are
       reset with it and follow to ``ck_eco``, and transport gets its credits
       only after the release.
     - * ``+test=reset_core``: core resets in mid-traffic at both rates, the
         bench's transport and DMA models reset with the block
       * ``+test=clock``: a core reset at full rate comes back on ``ck_eco``
       * four-state reset simulation with ``ck_core`` stopped
   * - 4
     - Entry 0 at generation 0 asked for page A. A core reset returned it to
       generation 0, a new miss on page B took it, and A's late answer was
       taken for B.
     - fixed in the RTL
     - The ``ck_hif`` side counts unanswered requests, and neither reset alone
       clears the count. After either reset no request leaves, and every
       answer is dropped, until the count is zero.
     - ``+test=reset_core``: requests held for 3,000 cycles across a core
       reset, answers in each cycle of a completion crossing, and M5
   * - 5
     - After the host remapped virtual page V from frame A to frame B, a new
       message on V hit the cached V to A translation and wrote into A.
     - fixed in the RTL
     - ``COMMAND`` bit 0 flushes the cache and marks pending pages, which are
       requested again once their old answer is dropped. ``flush_busy``
       clears when the flush is complete.
     - ``+test=registers``: remap and flush, a flush racing traffic, a flush
       racing a completion, the old answer released in each stretch of a
       running flush, two flushes merged, a flush while fills are due, and M3
   * - 6
     - In capture, ``ck_tst`` clocks every domain at once, and a ``ck_hif``
       flop that feeds a core synchronizer changed about 200 ps before the
       core flop's edge. No mode timed the path, because shift mode held
       ``tst_se`` at 1.
     - fixed in the shift-mode constraints and the shift step of the clock
       tree, which delays the ``ck_tst`` legs of the ``ck_hif`` and ``ck_cfg``
       muxes to the core tree (run 7).
     - Shift mode leaves ``tst_se`` free, so capture paths between domains are
       timed on ``ck_tst``. The ``ck_tst`` legs of the ``ck_hif`` and
       ``ck_cfg`` trees are delayed to the core tree's insertion.
     - Sign-off timing in shift mode, runs 8 and 9. Run 9 misses hold by
       42.3 ps at FF on the capture paths from the core into the ``ck_hif``
       synchronizers (78 endpoints), which were repaired at placement only;
       from ce9fdc6 on they are repaired on the global routes as well. Every
       ``ck_tst`` flop lies within 98.7 ps at SS in run 9 (157.1 ps in run 8),
       and the scan shift simulation passes on run 9's final netlist. Run 10
       missed shift-mode hold by 23.3 ps after its ECO round; run 11b, whose
       ECO round repairs shift-mode hold first (f48bb49), meets hold in every
       mode (+4.9 ps at FF in shift), every ``ck_tst`` flop lies within 55.5 ps
       at SS, and scan shift passes on its final netlist. Run 13 (release 1.0)
       misses shift-mode hold by 2.5 ps at FF on one synchronizer input
       (``u_ats_if/cpl_wptr_gray[2]``) after its ECO reroute, every ``ck_tst`` flop lies
       within 66.4 ps at SS, and scan shift passes on its final netlist.
       The ECO round of 03d9ab2 repairs shift-mode hold a second time with
       the changed nets unwired, and run 16 (release 1.1) meets hold in every
       mode (+5.3 ps at FF), every ``ck_tst`` flop lies within 69.9 ps at SS,
       and scan shift passes on its final netlist. Run 18 (release 1.2), with
       the tree of 83094d3, meets hold in every mode (+5.3 ps at FF), every
       ``ck_tst`` flop lies within 50.8 ps at SS, and scan shift passes on
       its final netlist.

Protocol models
---------------

The protocol models found these faults in the rules of the plan before the RTL
of merge and parking was written (*Bometa-ATP protocol models*,
Counterexamples). Each fix is a rule of the design plan (Rules of merge,
parking and replay).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A packet parked alone on a page replayed, the chain was empty and the
       fill written, so the entry was freed while the replay was still before
       S4. The replay then took the frame of whatever page reused the entry.
     - high
     - Rule 1: an entry is freed only after its last replay has passed S4.
     - * ``+test=merge``: a lone parked packet replays while the next miss
         comes 0 to 24 cycles after the answer
       * ``make model-plan`` (``plan-m1``)
       * open: the assertion that a replay at S4 finds its entry completed is
         not in the RTL
   * - M2
     - With every entry in use, packets P2 and P3 on one page waited. An entry
       freed while P3 was in the pipeline, P3 allocated and P2 merged behind
       it, so the older packet left after the younger one.
     - medium
     - Rule 3: one retry in flight, and while a packet waits or a retry
       follows, a new miss does not allocate and merges only into an entry
       that is not unseen.
     - * ``+test=pressure``: a younger miss 0 to 40 cycles after an entry
         frees, one request and the waiting packet first
       * ``make model-plan`` (``plan-m2``)
   * - M8, P5
     - With new misses allowed to merge into any issued entry while packets
       wait, packets P2 and P3 on one page waited, P2's retry allocated the
       page, and P4 on the page merged behind P2 before P3 was retried, so
       P3 left after the younger P4.
     - medium
     - Rule 3: an entry allocated while a packet of its bucket waits, by a
       retry or a prefetch, is unseen until that bucket is empty, and so is
       an entry that waiting packets matched on their way to the waiting
       chain. A second part counts under the page above its first part.
       Other entries take merges at once.
     - * models ``messages-waiting`` and ``pipeline``
       * ``make model-plan`` (``plan-m8``, ``plan-p5``)
       * ``+test=pressure`` (``case_waiting_prefetch_order``): a page
         prefetched while an older packet of it waits, and a younger packet
         2 or 5 cycles later, which must not leave first; it fails on a
         scratch RTL that merges regardless of the waiting chain
       * open: the retry that allocates the page behind two waiting packets
         (the model's trace) has no bench case of its own
       * not checked by the models: packets that skip the lookup (argued in
         the design plan, rule 3)
   * - M3
     - A flush resent an issued entry at once. The host's held answer, which
       carried the removed mapping, matched again once the generation wrapped,
       and a packet left with the removed frame.
     - high
     - Rule 7: one request per entry. A flush marks the entry, its old answer
       is dropped and counted, and only then is it asked again.
     - * ``+test=registers``: an answer held across a remap and a flush, 12
         round trips on other pages, one drop counted, one resend
       * ``make model-plan`` (``plan-m3``)
   * - M4
     - A ``ck_hif`` reset resent every issued entry at once while the host
       still held the old requests, and a held answer was later taken under a
       wrapped generation for another page.
     - high
     - Rule 8: after a ``ck_hif`` reset alone the ATS interface drains like
       after a core reset, then merge resends and the collected batch is
       discarded.
     - * ``+test=reset_hif``: an answer held across ``rst_hif_n``, no request
         during the drain, one drop counted, one resend
       * ``make model-plan`` (``plan-m4``)
   * - M5
     - With the count cleared by ``rst_hif_n``, a ``ck_hif`` reset during the
       drain after a core reset ended the drain, and a held answer was taken
       for a new page on the same tag.
     - high
     - The count is kept through a ``ck_hif`` reset alone, and a reset during a
       drain keeps it going.
     - * ``+test=reset_core``: ``rst_hif_n`` during the drain after a core
         reset, the new page asked only after the held answer
       * ``make model-plan`` (``plan-m5``)
   * - M6
     - A request answered twice, with a core reset before either copy came:
       the first copy ended the drain and the second was taken for a new page
       on the repeated tag.
     - low
     - Rule 9: outside the host's contract, which the interface specification
       states. No design change.
     - * the bench's host never sends a duplicate across a core reset
       * ``make model-plan`` (``plan-m6``)
   * - M7
     - A duplicate answer held while its entry was freed and reused until the
       generation came round was taken for another page.
     - low
     - Rule 9: a duplicate is dropped while its entry has advanced fewer than
       eight times. Beyond that it is outside the host's contract.
     - * ``+test=completions``: a copy held while the entry is freed and taken
         again, one drop counted
       * ``make model-plan`` (``plan-m7``)
   * - P1
     - A write three cycles after an open of its message read the context on
       the edge of the open's write and got the old word, and the bypass from
       S3 and S4 missed the open.
     - high
     - Rule 6: the open bypass covers every open whose write the read cannot
       see (four as built).
     - * ``+test=reopen``: writes 0 to 4 cycles after an open with a new base
         and PASID
       * ``make model-plan`` (``plan-p1``)
   * - P2
     - Predictor forwarding one cycle short: a write three cycles behind
       another of its message started from the old frontier and asked for a
       page a second time.
     - medium
     - Rule 6: forwarding covers every update that the read cannot see (four
       as built).
     - * ``+test=merge``: rising and falling pages 1 to 4 cycles apart against
         the reference predictor, no page asked twice
       * ``make model-plan`` (``plan-p2``)
   * - P3
     - With a frontier that could trail the highest page, a first write on the
       message's second page allocated it and its prefetch took a second entry
       for the same page.
     - medium
     - Rule 5: the frontier is raised to the highest page first, and the
       prefetch is also matched against the demand page of its cycle.
     - * ``+test=merge``: first write on the second page, one demand request
         and one prefetch
       * ``make model-plan`` (``plan-p3``)
   * - P4
     - A write merged into an entry in the cycle its completion arrived, and
       the fill was written in the next cycle, so the entry was freed with the
       write still on its way into the chain, and the write never left.
     - high
     - Rule 2: a chain goes to parking two cycles after the completion, and an
       entry is not freed while a packet decided at S4 is unwritten.
     - * ``+test=merge``: a write on a prefetched page timed to meet the
         page's completion, 0 to 16 cycles after the release
       * ``make model-plan`` (``plan-p4``)
       * open: the assertion that no entry is freed while a packet decided at
         S4 is unwritten is not in the RTL
   * - Reserve
     - Argument at full size: 20 entries held by prefetches and 4 by demand
       misses, cold pages two packets each until admission stops. Each retry
       that allocated took one slot more than it freed, and with two slots
       reserved per replay nothing could move.
     - high
     - Rule 4: new descriptors need 10 free slots, and a replay or retry needs
       one besides its own, which the argument in the design plan shows is
       always there.
     - ``+test=pressure``: the same case, prefetches answered first, every
       descriptor out

Review of the prefetch-disable ECO
----------------------------------

The plan's section on the prefetch-disable ECO (release 1.3) was reviewed in
the same way, against the requirements, the plan and release 1.2 as built, and
the plan was fixed before the ECO was made. The ECO's scripts, patches and
configuration named below are those of commit da4eafc, from which release 1.3
rebuilds. From revision B the change is part of the sources, and the patched
bench's tests are the bench's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Resynthesis renames every gate, so the only change that could be
       carried into the routed database was each changed register's whole
       fan-in cone, here the predictor's forwarding loop, which met timing at
       placement by 4 ps before derates. The copied cone would be unsized,
       squeezed between locked cells and would load the loop's start registers
       twice, and removing the old gates removes start cells.
     - high
     - No cone is copied. The bit is ANDed into the D input of the registered
       advance compare (``packet_below3``) ahead of the loop, and the register
       bit, the synchronizer and the read path are added by hand
       (``eco/place.tcl``). The resynthesis is the reference for equivalence
       only.
     - Runs 22 and 24: ``slack`` in ``full`` at SS +17.6 ps on the ECO layout as on
       release 1.2, and the predictor's registers 52.0 ps against 52.1 ps
       (``make eco-reports``); ``frozen`` with no start cell moved, resized or
       removed; ``equiv`` against the resynthesis and ``rtl`` against the
       patched RTL pass (run records *Runs 22 and 23* and *Runs 24 and 25*).
   * - E2
     - In ``shift`` every domain runs on ``ck_tst``, and ``ck_cfg`` flops are
       clocked at 175.3 ps and core flops up to 223.6 ps at FF, so the new
       register-to-synchronizer path sees about 48 ps of skew plus 10 ps of
       uncertainty against hold.
     - medium
     - Hold repair in ``shift`` at FF on the new crossing and scan nets, with
       the changed nets unwired (``eco/hold.tcl``).
     - ``eco/hold.tcl`` found the path at -30.8 ps and repaired it with four
       buffers; sign-off hold in ``shift`` at FF on the ECO layout is +5.3 ps,
       on a path of release 1.2 (runs 22 and 24).
   * - E3
     - A new clock pin changes a ``ck_cfg`` leaf and a core leaf, which are
       routed again, and the router also moves neighbouring wires and trunks.
       A predictor leaf lost 24 ps in one reroute before, and the ``ck_hif``
       leaf of ``ats_req_data[21]`` has 0.3 ps of clock-path slew margin.
     - medium
     - Leaves chosen by the slack of their flops and by slew, never on
       ``ck_hif``; every path on a rerouted leaf timed again; the changed nets
       routed with every other net held as special wiring and copied back
       (``eco/route.py``, ``eco/splice.py``); nets routed again bounded by the
       ECO's own goal.
     - Runs 22 and 24: ``clocks`` passes with 59.7 ps of clock-path slew at TT, as on
       release 1.2; 50 nets routed again against the goal of 60; the core tree
       333.4 ps with 50.8 ps of skew (``make check-clock-tree``); the flops on
       the two rerouted leaves keep 63.5 ps of setup and 12.7 ps of hold.
   * - E4
     - Prefetches allocated before the write wait with ``ats_req_ready`` low
       (up to 12 at ``MERGE_DEPTH`` 16), and ``STAT_PF`` counts them when they
       are sent, after the bound, against the plan's first wording that it
       stops counting.
     - low
     - Allocated prefetches are sent and counted as before; only new
       allocations and ``STAT_PF_DROPPED`` stop within the bound.
     - The patched bench (``+then=prefetch_off`` after ``+test=merge``):
       ``ats_req_ready`` held low across the write, 9 prefetches waiting, all
       sent and counted after it rises, ``STAT_PF_DROPPED`` unchanged.
   * - E5
     - Resuming from the highest page: pages 0, 0 ask for 1 and 2, a packet on
       page 0 with the bit set leaves the frontier at 2, and with the bit
       cleared the next packet on page 0 would ask for page 1 again.
     - low
     - Prefetching resumes from the stored frontier, which never falls, so no
       page is asked twice by one message between opens.
     - The patched bench: that sequence and two more, prefetch requests
       compared with the reference predictor; a variant whose frontier falls
       fails it ("page 1 requested twice").

Review of revision B
--------------------

The plan's section on revision B (release 2.0) was reviewed in the same way,
against the requirements, the plan and releases 1.2 and 1.3 as built, and the
plan was fixed. The changed case analysis of the switch was found sound: the
kit's clock gate passes no rising edge while its enable is held low, and the
enable of the open gate is timed on that gate's own clock.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Release 1.3's change made again in metal on revision B: 3 flops, 16
       gates (2 OR4, an OR3, 3 NOR3, an AND4 and an AOI21 among them) and 4
       hold buffers. Built from two-input gates it needs about 27 gates, 24
       of them at the register block, where a 25 um half-disk holds about 22
       spares at 1% of the cells. The twelfth OR2 would be 60 um away, and
       hold has no metal-only fix without hold cells.
     - high
     - The spare mix follows that change (NOR3, four-input AND and OR, AO21,
       AOI21, OR2 and NOR2 twice, a plain flop, RVT hold buffers), with extra
       clusters at the register decode and at the core end of each ``ck_cfg``
       crossing (see Spare cells in the plan).
     - The spare reach report on revision B's placed and final databases: a
       distinct spare of each kind within 25 um of every cell of release
       1.3's change, seen to fail on a bad input (three misses on a grid
       without the extra clusters). It passes on the placement, every cell
       served within 18.0 um, in CI on the stitched placement, and on run
       34's final database (worst 18.0 um). The metal-only change itself is
       release 2.1.
   * - B2
     - The 55 ps slew goal at TT, read at every tree pin, fails at the
       ``ck_hif`` test mux's OR2x4 output (94.0 ps at SS in run 18, about
       74 ps at TT), which the plan did not touch. The own check passed as
       not applicable without an SDC limit, and an SDC limit binds at SS.
       Leaf sizing moved the worst sink between 52.0 and 56.9 ps from one
       reroute to the next.
     - high
     - The test muxes' outputs get the switch's kind of stage, with their
       first tree buffer abutting. The ``ck_hif`` drivers are sized after
       detailed routing on revision B's own tree. The own clock check takes
       55 ps at TT over every pin as its own limit, outside the SDC.
     - ``make check-clock-slew`` (every tree, corner and mode, failing above
       55 ps at TT) fails on release 1.2's final layout (138.6 ps on the
       ``ck_hif`` tree) and on revision B's first tree (run 29: 67.7 ps on the
       ``ck_hif`` leaves, 247.4 ps at the context macros' gates). It passes on
       run 34's final layout (50.6 ps on the core tree, 48.1 ps on the
       ``ck_hif`` tree, no ``ck_hif`` driver resized), as does sign-off
       ``clocks`` (34.5 ps at the sinks).
   * - B3
     - The estimate of 499.2 and 498.8 ps for about 3 ps of insertion holds
       only with ICGx4 gates and BUFx6f port buffers besides the NOR3 and
       the inverter; the pair alone adds 11.2 ps. In ``shift`` (335.4 ps in
       release 1.2) that leaves 5.1 ps under 350 ps, on a tree that moved by
       9.5 to 15.6 ps between placements.
     - medium
     - The whole candidate is built: NOR3x2 (LVT) and INVx8 (SLVT), ICGx4
       gates on all three sources and BUFx6f port buffers on ``ck_core``,
       ``ck_eco`` and ``ck_tst``. The ``shift`` insertion is measured on
       revision B's first placement before the tree is frozen.
     - ``make check-clock-tree`` in ``shift`` on the first tree of revision B
       (run 29): 363.4 ps at SS on the placement estimate, 11.1 ps above full
       rate, so the tree was redone; run 30's tree reads 338.8 ps. ``make
       rate-switch-sdf`` on run 29 after detailed routing: narrower phase
       499.2 ps at SS and 498.7 ps at FF, every descriptor out once. On run
       34's final layout: 333.6 ps in ``shift`` at SS, and with its routed
       delays a narrower phase of 499.9 ps at SS and 498.7 ps at FF.
   * - B4
     - A spare flop beside a cache way, used as a synchronizer stage and
       clocked from the nearest core leaf, which hangs under that way's bank
       gate. It clocks only in cycles that access the bank, so the new bit
       stalls while the cache is idle.
     - medium
     - A metal-only change clocks a spare flop from the nearest ungated leaf
       of its own domain, chosen by slack and slew.
     - Release 2.1's metal-only change: a bench run with the cache idle after
       the change, and sign-off ``clocks`` and ``frozen``. Not part of
       release 2.0.
   * - B5
     - Spare scan flops with their clocks tied fail the CI floorplan check's
       off-chain test on every landing, and scan stitching groups flops by
       clock root (here the tie cell), so each cluster would become a domain
       with its own lockup latches.
     - medium
     - Spares share the ``spare_`` prefix, which stitching and the off-chain
       test skip, and their count is reported apart.
     - The CI floorplan check on revision B's placement, with every spare
       present and none on a chain, passes, and refuses a spare on a chain
       and a spare missing or moved. ``make scan-shift`` counts the spares
       apart and refuses a netlist with one on a chain; it passes on run
       34's final netlist (9,206 flops on 8 chains, 100 spare scan flops
       off them).

Review of revision B's RTL and checks
-------------------------------------

Revision B's RTL, its sign-off configuration and its own clock-tree check were
reviewed against the requirements and the interface specification from run 34
on. Each fault below was shown by a bench case that fails on the RTL before its
mend and passes on the mended RTL, or by the check failing on a database of that
RTL. The last column names the RTL on which each case failed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Request A held by the host, request B answered, then a second copy of
       B's answer or a completion naming entry 16 to 31, and a core reset
       (or a ``ck_hif`` reset with the copy right after it). Every completion
       lowered the outstanding count, so the drain ended while A was still
       owed, the next request took A's tag, and A's answer was taken as that
       page's translation.
     - high
     - The ``ck_hif`` side keeps one flop per tag, set when the host takes a
       request and cleared only by a completion with that tag. The drain
       ends when no tag is out.
     - ``+test=reset_core`` and ``+test=reset_hif`` (``case_drain_copy``,
       both resets, copy and stray): fail on run 34's RTL with a request
       under a tag still owed and a command carrying A's frame. Message
       model: ``messages-drain-core`` and ``messages-drain-hif`` pass, and
       ``plan-m9`` and ``plan-m10`` fail with the count (M9, M10).
   * - D2
     - A host whose flops see the ATS outputs 800 ps late, with
       ``rst_hif_n`` falling 100 to 700 ps before a ``ck_hif`` edge on which
       it takes a completion or a request. The ports fell with the reset's
       asynchronous clear while the count used the edge, so the host took
       transfers that the block did not count. The drain then never ended,
       or ended one answer early.
     - high
     - ``ats_req_valid`` is its flop, and ``ats_cpl_ready`` is gated by
       ``rst_hif_n`` registered on ``ck_hif``. The ports close on the first
       edge that sees the reset, and a transfer on that edge counts.
     - ``+test=reset_hif`` (``case_far_host_reset`` at 100, 300, 500 and
       700 ps, completion and request side): fails on run 34's RTL (the drain
       never ends, or a request leaves under a tag still owed).
   * - D3
     - A 2 MB prefetch on page r + 1 and a 4 KB demand on the first 4 KB page
       of r + 1, in either order and 0 to 12 cycles apart. The prefetch was
       matched against every live entry at the entry's size, so the 4 KB
       entry matched it and the prefetch was dropped (``STAT_PF_DROPPED``).
     - low
     - A prefetch matches only entries of its own page size, as the cache
       keys its lines. A 4 KB prefetch inside a live 2 MB entry is now
       requested as well.
     - ``+test=pressure`` (``case_prefetch_first_page``, both orders, every
       spacing): fails on run 34's RTL with ``STAT_PF`` unchanged. The
       reference model's test of the three cases fails on the old model.
   * - D4
     - Sixteen pending pages held, six misses waiting for an entry, then four
       packets on the first pending page and only its answer returned. A
       packet that matched an issued entry joined the waiting chain while
       another packet waited, so the four left only after other answers. The
       same held for a page whose entry a retry allocated while a packet of
       another page waited: its packets waited for an unrelated entry to free
       with the table full, and with entries free a retry that found the
       completed entry left ahead of older packets still on its chain, as did
       a packet that admission held behind replays until just after the
       answer.
     - low
     - A new miss parks behind an issued entry unless an older packet of its
       page may wait: one matched the entry on its way to the waiting chain,
       or the entry was allocated while a packet of its page bucket waited,
       until a pass over the waiting chain has compared every waiting packet
       with the entry without a match. Waiting packets are counted per bucket.
       The waiting chain is retried in passes from its head, a packet that
       cannot leave in order keeps its place, and the later retries of the
       pass take no free entry after one was kept for want of one and are kept
       when they match an entry that a kept one matched or that was allocated
       after it. A retry whose page's completed entry replays is read again. A
       completed entry takes packets of its page like an issued one until its
       chain is handed to parking (rules 2 and 3, M8, M11, P5, P6).
     - ``+test=pressure`` (``case_merge_while_waiting``): none of the four
       leaves within 400 core cycles of the answer on run 34's RTL; all four
       leave, in order, on the mended RTL. ``+test=pressure``
       (``case_issued_page_full_table`` and ``case_issued_page_answer_race``,
       at both rates): P and six packets on its issued page b behind a miss
       that waits, b answered with the table full, or after the other 15
       answers at 10 to 127 cycles. All seven must leave within the replay
       bound of b's answer and in the order accepted, and every page keeps
       its order. Both fail on ff5f096: with the table full Q1 to Q6 leave
       only after unrelated answers, and with entries free they leave out of
       order or after retries that hit b's completed entry. In the seed-4
       run at reduced rate with b answered 12 cycles after Q6, admission holds
       Q6 behind replays until two cycles after b's completion, and Q6 must
       park behind b's chain. ``+test=issued_page_other_waiting``
       (``case_issued_page_two_mb`` and ``case_issued_page_bucket_head``, also
       in ``+test=pressure`` at both rates): the same with the 2 MB hint, and
       with the 4 KB hint behind a waiting packet of b's bucket that needs an
       entry, b answered 10 to 118 cycles after Q6 and the other answers held.
       On d0ef878 none of Q1 to Q6 leaves before the other answers are
       released, in all 40 rounds; on the mended RTL all seven leave within
       the replay bound, in order, as six merges. ``make model-plan``
       (``plan-m11``, ``plan-p6``; the pass rules ``plan-m12`` to ``plan-m15``
       and ``plan-p7`` to ``plan-p9``; the head-only rule ``plan-m16``, which
       fails the models' check that a waiting packet of an answered page leaves
       with its answer).
   * - D5
     - The own clock-tree check judged the skew of the flops alone and only
       printed the macro clock pins, and it missed three of them (the write
       clocks, which have no clock-to-output arc). Run 34's core tree reads
       83.5 ps over every sink against 80 ps, the macro pins early because
       their lead was set before the gates were sized up.
     - medium
     - The check judges every sink of each tree, mode and corner. The tree
       stage holds back a macro gate that ends more than 10 ps ahead of its
       planned lead.
     - ``make check-clock-tree`` fails on e9f40c1's global route (85.6 ps,
       run 37), and ``make check-clock-tree-fails`` refuses a macro-pin miss,
       a flop miss, a flops-only figure and a missing macro figure. Run 43's
       final layout of the mended RTL reads 51.6 ps, and with the hold-back
       reach at 75 ps the tree stage reads 64.2 ps and global route 69.0 ps
       (run 45). Open until a signed-off layout meets it.
   * - D6
     - The crossing entry of ``rst_core_n`` named no flops, so its reason,
       which speaks of the switch, also passed the OR of both resets ahead
       of a third synchronizer on ``ck_hif``.
     - low
     - The clear on a reset of both takes the two ``ck_hif`` reset
       synchronizers low together. The ``other`` entry names the switch's
       three flops, and a ``reset`` entry takes the three synchronizers of
       ``rst_core_n``.
     - ``signoff run --only crossings`` on the mended netlist: 17 of 17, with
       ``other/rst_core_n`` at 3 crossings and ``reset/rst_core_n`` at 6.
   * - D7
     - Sixteen pending pages held, P and 59 packets of other pages waiting,
       P's retry allocating page 100 when the first answer frees an entry,
       and Q1 to Q6 on page 100 joining the waiting chain. The held answers
       then return one every 20 to 30 cycles, page 100's third. Every freed
       entry ended the pass and started a new one at the head, which took
       the entry, so the passes never reached Q1 to Q6 while answers kept
       coming: they left 1,082 to 1,153 cycles after page 100's answer.
     - low
     - A pass ends only at the tail. After a retry kept for want of an entry
       no retry of the pass allocates, and the next pass starts at the head,
       where the oldest waiting packet takes the freed entry. While an entry
       is free every retry goes ahead of new descriptors (plan, rule 3).
     - ``+test=pressure`` and ``+test=answer_stream``
       (``case_answer_stream``, both rates): Q1 to Q6 must leave after P, in
       order, within one pass over the waiting chain (8 cycles a packet, 536
       to 545 cycles). Fails on 86ba540 (1,082 to 1,153 cycles, after the
       stream stops), passes on 6e68fec (290 to 349 cycles, seeds 1 to 14).
       ``case_pass_restart`` now checks that the head's page is requested
       first within one pass (410 and 407 cycles).
   * - D8
     - The same start, then two answers 25 to 30 cycles apart, Q7 on page
       100 30 to 50 cycles after the second, and page 100 answered 1,500
       cycles later. The second answer cut the first one's pass short, and
       the pass end still cleared the waited-on flag of entries that it had
       not compared with Q1 to Q6, so Q7 parked behind page 100's entry and
       left 2 cycles after P, ahead of Q1 to Q6.
     - low
     - With the restart gone a pass ends only at the tail, so every pass end
       that clears a flag follows a comparison of every waiting packet.
     - ``+test=pressure`` and ``+test=pass_cut_short``
       (``case_pass_cut_short``, both rates): order P, Q1 to Q6, Q7. Fails on
       86ba540 (Q7 2 cycles after P at seeds 1 and 4), passes on 6e68fec.
   * - D9
     - Full rate, 4 KB pages, more missed pages than the 16 pending entries,
       answers 20 to 60 ns after each request. A flush drains and clears,
       and in the clear cycle a waiting packet on page P is retried, so it
       allocates an entry after the marking. The entry's request leaves
       during the sweep and the host answers with P's frame, and the answer
       waits while ``flush_busy`` is 1. The host then remaps P and writes a
       second flush, which arrives during the sweep. The flush state machine
       took a request only when idle, so the second write marked nothing,
       the held answer was taken when the sweep ended, and P's packets left
       with the old frame after ``flush_busy`` read 0.
     - high
     - A flush written during the sweep is kept, and the flush runs again
       from its drain when the sweep ends, with ``flush_busy`` at 1 through
       the second drain, clear and sweep (plan, rule 15; interface
       specification, Flushing the translation cache).
     - ``+test=registers`` (``case_flush_in_sweep``, 32 rounds at full
       rate, the second write 50 to 300 ns after the first, the DMA engine
       slowed from the second write): fails on 0a913f5 with packets of a page
       allocated during the sweep leaving with the old frame after
       ``flush_busy`` reads 0 (7 rounds at seed 12), passes on 5a03c66.
