Bometa-ATP protocol models
==========================

The ordering and replay rules of merge, parking and completion are checked in
two small Murphi models before their RTL is written. The message model
(``model/messages.m``) follows descriptors, pending entries, parking chains and
the ATS exchange one event at a time. The pipeline model
(``model/pipeline.m``) follows S1 to S6 cycle by cycle with the tables that the
pipeline reads early and writes late. Both are checked with Rumur, which
explores every reachable state, and both run with ``make model`` outside CI.

Each model keeps the rules of the design plan, and where the plan was silent
we had to pick one. Where a rule of the plan failed, the model carries the
smallest change that passes, and a constant named ``PLAN_...`` switches the
plan's own rule back in. ``make model-plan`` runs every such variant and
requires it to fail with its recorded message, so each counterexample below can
be replayed from ``build/model/plan-*.log``.

Message model
-------------

A run starts with one open message whose base maps it onto the pages. Transport
sends up to ``DESCS`` descriptors, each an open (with a new base, so a reopen
moves the message to other pages) or a write packet (with a page offset). The
page of a packet is fixed when it is looked up, and from then on it travels in
the parked word, as in the plan. Admission takes a replay, then a retry, then a
new descriptor, and reserves parking slots for it. Between admission and the S4
lookup sit up to two admitted items, so a decision taken at admission can be
stale by the time the item looks up, as in the pipeline. A lookup hits the
cache, hits a completed entry, merges behind an issued entry, allocates a free
entry and sends a request, or joins the waiting chain. While a packet waits or
a retry is in flight, a new miss does not allocate, and it merges only into an
entry that is not unmatched. An entry is unmatched from the time a waiting
packet of its page matched it, or from its allocation while a packet of its
bucket waited, until no packet of its bucket waits. Pages fall into two
buckets (page modulo 2), so pages 0 and 2 share one, as pages that share a hash
do in the design. The head of the waiting chain is retried while an entry is
free or while its bucket holds an entry in use. A
retry goes back to the head, into the retry register, while a completed entry
of its page still has packets on its chain or in the pipeline, and when it
finds neither its page nor a free entry, and is then retried only after the
next change of the pending table.

Parking slots have names. A chain ends in an empty slot reserved for its next
packet, a new chain takes two slots and a merge one, and a replayed or retried
slot is freed when it is read. Requests and completions travel on unordered
channels. The host takes a request, keeps it across any reset of ours, and
answers it with the frame of the mapping it holds at that moment, or with a
failure, and may send one answer twice. The ``ck_hif`` side records which
tags have a request that the host took and has not yet answered, and after a
reset it drains until none is left. A
core reset clears the core domain, loses every descriptor inside the block and
returns every generation to 0. A ``ck_hif`` reset drops the requests still in
the crossing FIFO. The host may change the mapping of a page and then write a
flush, which runs as the interface specification describes (Flushing the
translation cache).

The model checks these properties:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - Every used slot lies on exactly one chain (an entry's or the waiting
       chain), every free slot on none, and a chain belongs to an entry only
       while the entry is in use. Every packet that is parked or admitted is
       held by exactly one slot or item. No item uses more slots than it
       reserved.
   * - Data
     - Every command that is not a fault carries the frame that the host gave
       for the packet's own page. A frame that a completed flush has removed
       is never used.
   * - Order
     - Every descriptor leaves exactly once. Packets on one pending entry join
       its chain and leave in the order they were accepted. Every packet that
       missed leaves after every older packet of its page that missed. A
       retry never joins the waiting chain at its tail.
   * - Deadlock
     - From every reachable state, the host answers each outstanding request
       once and successfully, nothing new arrives, and a fixed schedule of the
       block's own steps must then bring every descriptor out.
   * - Expected messages
     - Every completion is handled by a named case of the entry's state and
       generation. A replay that finds its entry no longer completed is an
       error.
   * - One entry per page
     - No two pending entries in use hold the same page.

The deadlock check is a rule that fires in every state and runs the rest of
the run to its end inside one step. It shows that a way out exists from every
state, which is what "every descriptor can leave once the host answers" asks,
at a small fraction of the cost of Rumur's liveness search.

The message model runs at three sizes, because a waiting chain needs more
pages than entries and the reset events multiply the states. A younger packet
can pass a waiting one only with three packets on one page behind two busy
entries. The waiting scenario reaches that with five descriptors and seven
slots, and leaves out reopens and failed answers to stay within five minutes.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Constant
     - Tags (``SCENARIO`` 0)
     - Parking (``SCENARIO`` 1)
     - Waiting (``SCENARIO`` 2)
   * - Descriptors
     - 3
     - 4
     - 5, writes only
   * - Pending entries, generation bits
     - 2, 1
     - 2, 1
     - 2, 1
   * - Pages
     - 2
     - 3
     - 3
   * - Parking slots, new-descriptor reserve
     - 5, 2
     - 5, 2
     - 7, 2
   * - Items between admission and S4
     - 2
     - 2
     - 2
   * - Core resets, ``ck_hif`` resets, remap and flush, duplicate answers
     - 1, 1, 1, 1
     - none
     - none
   * - Failed answers
     - yes
     - yes
     - no
   * - Buckets of waiting pages
     - 2
     - 2
     - 2
   * - Prefetches (after a hit, next page, only while both entries are free,
       also while packets wait)
     - none
     - 1
     - none

With two entries and two pages every miss finds a free entry or its own page,
so the waiting chain is only reached in the parking and waiting scenarios.

Two more runs of the tags scenario (``messages-drain-core`` and
``messages-drain-hif``) take four descriptors, with no remap and with only one
kind of reset each. A duplicate answered before a reset can then be followed by
a miss that takes the tag of an answer still owed (M9, M10).

Pipeline model
--------------

The pipeline model clocks S1 to S6 together. In each cycle it may take one
descriptor, one completion and one DMA credit return, in any combination. Every
stage reads the registers and tables as they stood at the start of the cycle,
and what a stage writes is seen from the next cycle on.

* The context word of the message (base and open) and its predictor fields
  (highest page, frontier) are one macro word. S1 reads it, and on a write at
  the same edge the read returns the old data. Opens write it at S4, and S2
  takes the base from an open in S3, S4 or S5 when there is one.
* The predictor runs at S4 with forwarding of the updates of the last three
  cycles. It raises the highest page to the packet's page and the frontier to
  at least the highest page, and then asks for the frontier's next page while
  the frontier is below the highest page plus one (8 in the design), inside the
  message.
* The pending table is registered. S4 matches it, allocates for a demand miss
  and then for a prefetch, and updates it in the same cycle. A prefetch takes
  an entry only while both are free in the registered table, also while
  packets wait. While a packet waits, is on its way to the waiting chain or
  follows as a retry, a new miss does not allocate and merges only into an
  entry that is not unmatched, and retries go back to the head, as in the
  message model. A retry that went back waits in the retry register, and the
  next head is taken only once the retry ahead of it has left S5.
* S3 reads the ways unless the L0 (one translation here) answered at S2. In a
  cycle without a way read the oldest waiting fill is written. When no entry is
  free and a fill waits, admission inserts a bubble instead of a write.
* Admission reserves a DMA credit and two parking slots for a write or retry,
  keeps the replay reserve, and returns a descriptor credit when a descriptor
  leaves the intake FIFO. S5 writes a missed packet to its chain or to the
  waiting chain and returns the unused slots.
* Completed entries replay their chains in the order they completed. An entry
  is freed when its chain is empty, nothing is on its way into it, its last
  replay has passed S4 and its fill is written.

It checks the design review's cases directly:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - Check
   * - R1
     - No two pending entries in use hold one page, demand and prefetch
       together.
   * - R2
     - The highest page and the frontier never fall between opens, no page is
       asked for twice by one message between opens, and every S4 update
       starts from the latest one.
   * - R3
     - A fill takes a way cycle only when S3 reads no way, and admission holds
       a write back for a fill only while no pending entry is free.
   * - R4
     - From every state, with the host answering and the DMA engine returning
       credits, the pipeline drains within 60 cycles, also with the pending
       table full and admission held by the parking reserve.
   * - R5
     - The intake FIFO never overflows its credits, every descriptor leaves
       exactly once, and no packet is written into a freed entry.
   * - Context
     - Every write uses the base of the last open accepted before it.

Its size is one message of three pages at two bases (four pages in all), four
descriptors, two pending entries, seven parking slots with a reserve of two, a
two-entry intake FIFO and two DMA credits. With five slots no third packet of a
page could be admitted behind two waiting ones.

Results
-------

The figures come from a run of ``make model`` with Rumur 2025.02.02 (the
Debian package), 4 threads and ``cc -O2 -mcx16``, on the models as committed
with this document. States are counted after symmetry reduction over entries and slots.
Generating and compiling each verifier takes about 8 s more.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages-tags``
     - 1,768,766
     - 10,978,044
     - 80 s
     - pass
   * - ``messages-parking``
     - 533,101
     - 2,820,273
     - 27 s
     - pass
   * - ``messages-waiting``
     - 1,092,813
     - 6,379,134
     - 156 s
     - pass
   * - ``messages-drain-core``
     - 301,201
     - 1,780,673
     - 15 s
     - pass
   * - ``messages-drain-hif``
     - 1,282,011
     - 7,776,058
     - 61 s
     - pass
   * - ``pipeline``
     - 1,715,197
     - 8,509,752
     - 64 s
     - pass

All six pass with the rules proposed below, and ``make model`` takes 7
minutes 35 seconds in all. ``make model-plan`` runs the seventeen plan
variants on one thread, so that each trace is a shortest one, and all of them
fail as recorded, in 13 minutes 6 seconds. The longest are ``plan-m10``
(158 s), ``plan-p5`` (116 s), ``plan-p6`` (101 s) and ``plan-m8`` (96 s, with
lost cache lines and dropped fills left out, which its trace and that of
``plan-m11`` do not need).

What the models leave out
-------------------------

Both models keep one message, so forwarding and bypass are checked by timing
and not by message ID matching. Neither models page sizes, the page-size hint,
or page-crossing packets and their second parts, so the counting of a second
part under the page above its first part, and the unmatched marking of the
entries of its bucket, are argued in the design plan (rule 3) and not checked.
The same holds for the one-cycle terms of the packet in the S4 register, since
the message model has no cycles, and the pipeline model takes a packet as
waiting from its decision on. Both models count waiting packets exactly per
bucket, without the design's 3-bit limit, and take a 2 MB entry as any other.
Both reach an entry allocated by a retry while another packet of its page
waits. A prefetch allocated while a packet waits is reached in the pipeline
model, but not with a younger packet of that page behind it, which would take
a reopen and a fifth descriptor. The flag is set the same way for both kinds
of allocation. The message model has no output credits and no cycle timing, and its cache holds any number of pages. The
pipeline model has no resets, flush, failed or duplicated completions, and its
L0 holds one translation. The message model uses a 1-bit generation, so a
generation wraps after two advances where the design needs eight. The flush, the duplicate and
the resets run only in the tags scenario, the waiting chain only in the
parking and waiting scenarios and the pipeline, and prefetch only in the
parking scenario and the pipeline.

The generation width, the reserve of 8 slots, the depth of 24 entries and the
prefetch window of 8 pages are far beyond what the models can reach, so they
are argued in the text below, not checked.

Counterexamples
---------------

Each counterexample is named M (message model) or P (pipeline model) and is
replayed by ``make model-plan``. Cycles in the P traces are core cycles.

M1, entry freed under its last replay
  Packet P is parked alone on entry 1 for page 0. The completion arrives, P is
  admitted as a replay, which empties the chain, and the fill is written while
  P is still before S4. The plan frees the entry at that point, because its
  chain has drained and its fill is written. P reaches S4 and finds the entry
  free (in the RTL, possibly reallocated to another page, whose frame it would
  then take). Rule 1 fixes it.

M2, a new miss passes a waiting packet of its page
  Entries hold pages 0 and 1. Packet P2 on page 2 finds no free entry and
  waits. Packet P3, also on page 2, is admitted next. The answer for page 0
  fails, its packet replays as a fault, and the entry is freed, so P2 is
  admitted as a retry behind P3. P3 looks up first, finds the free entry and
  allocates page 2. P2 merges behind P3, so the older packet leaves after the
  younger one on the same entry. Rule 3 fixes it.

M8, a new miss merges into an entry allocated while a packet waits
  This holds for a rule that lets a new miss merge into any issued entry while
  packets wait. Entries hold pages 0 and 1, and packets P2 and P3 on page 2
  wait. Page 0's entry completes and frees, P2 is retried and allocates page
  2, and packet P4 on page 2 arrives while P3 still waits. P4 merges behind
  P2, and when page 1's entry frees, P3 is retried and merges behind P4. Rule
  3 fixes it: the entry that P2's retry allocated is unmatched while P3
  waits, so P4 waits too and is retried after P3.

M11, a retry leaves ahead of the chain of its page
  This holds for a retry that leaves as soon as it finds a completed entry of
  its page. Packets on pages 0 and 1 take both
  entries, and P2 and P3 on page 2 wait. Page 0's entry frees, and P2's retry
  allocates page 2. P3's retry is admitted while page 2 is pending, and page
  2's answer comes before P3 looks up, so P3 finds the completed entry and
  leaves while P2 is still on its chain. Rule 3 fixes it: the retry goes back
  to the head until the chain has replayed.

M3, stale answer after a flush
  Packet P on page 0 takes entry 0 at generation 1. The host takes the request
  and holds its answer, which carries the current mapping. The host remaps
  page 0 and flushes. The flush resends under generation 0, that answer (a
  failure here) frees the entry, and the next miss on page 0 takes entry 0 at
  generation 1 again. The held answer then matches, and the packet leaves with
  the frame that the flush removed. Had the miss been on another page, it
  would have taken page 0's frame. With the 3-bit generation the same happens
  once the entry has advanced 8 times while the host holds one answer, which
  the interface allows because answers may come in any order. Rule 7 fixes
  it.

M4, stale answer after a ``ck_hif`` reset
  As M3, with a ``ck_hif`` reset in place of the flush: the entry is resent
  under a new generation at once while the host still holds the old request,
  and the generation wraps back to the old value on another page. This is the
  current specification's rule, and rule 8 fixes it.

M5, count cleared during the drain
  With the count cleared by ``rst_hif_n``, as the specification first read:
  packet P on page 0 takes entry 1 at generation 1 and the host holds its
  answer. A core reset starts the drain, a ``ck_hif`` reset clears the count
  and so ends it, and a new miss on page 1 takes entry 1 at generation 1. The
  held answer for page 0 is taken for page 1. The interface specification now
  keeps the count through a ``ck_hif`` reset, and the model passes with that
  rule (checked with a 2-bit generation, so no wrap is involved).

M6, duplicate answer after a core reset
  Packet P on page 0 takes entry 1 at generation 1. The host takes the request
  and answers it twice, and a core reset comes before either copy arrives. The
  reset returns the generations to 0 and starts the drain with a count of 1.
  After the reset the message is opened again and a miss on page 1 takes entry
  1 at generation 1. The first copy ends the drain, and the second is taken for
  page 1. The generation width does not help, because the core reset repeats
  the tags. Rule 9 states the limit.

M7, duplicate answer after the tag is reused
  The host answers entry 0 twice and the second copy is held back. Entry 0
  completes, is freed, and is reused until its generation is back at the old
  value (twice with one bit, eight times in the design). The second copy is
  then taken for another page. Rule 9 states the limit.

M9, drain ended by a duplicate before a core reset
  With the drain on a count of requests taken minus completions taken, as the
  plan first read: packet A takes entry 0 and the host holds its answer.
  Packet B takes entry 1 and the host answers it twice, so the count is 0
  although A is still out. A core reset then starts no drain, a miss on
  another page takes entry 0 at A's generation, and A's answer is taken for
  it. Rule 8's record of the tags out fixes it, because a duplicate finds its
  tag already answered and changes nothing.

M10, drain ended by a duplicate across a ``ck_hif`` reset
  As M9 with a ``ck_hif`` reset in place of the core reset, and the duplicate
  taken during the drain: the drain ends while A is out, entry 0 is asked
  again under the next generation, and once the generation has wrapped A's
  late answer is taken for another page. Rule 8 fixes it as in M9.

P1, open bypass one stage short
  An open with a new base is admitted, and a write of the same message three
  cycles after it. The write reads the context at S1 at the edge where the open
  writes it at S4, and gets the old word. At S2 the open is in S5, so a bypass
  from S3 and S4 alone misses it, and the write goes to the page of the old
  base. Rule 6 fixes it.

P2, predictor forwarding one cycle short
  Write A of the open message reaches S4 and moves the frontier from 0 to 1.
  Write B of the same message, three cycles behind A, reads the predictor
  fields at S1 at that same edge and gets the old frontier. When B reaches S4,
  the forwarding of the last two updates covers only the two cycles after A's
  update, so B starts from frontier 0 and would ask for page 1 a second time.
  Rule 6 fixes it.

P3, demand and prefetch allocate one page in one cycle
  This one holds for the predictor rule as the interface specification first
  read, under which the frontier could trail the highest page. After an open
  the frontier is at the message's first page. The first write falls on the
  second page, so at S4 it misses and allocates that page, and the predictor
  asks for the frontier's next page, which is the same page. Matched only
  against the registered table, the prefetch takes the second entry for it.
  The specification now raises the frontier to the highest page first, so a
  prefetch always lies above its own packet's page, and the model passes with
  the plan's registered match (rule 5).

P4, parking write into a freed entry
  Write W1 on page 0 allocates entry 0, and its prefetch takes entry 1 for page
  1. Write W2 on page 1 reaches S4 in the cycle in which page 1's completion
  arrives, so it merges behind entry 1. In the next cycle W2 is written at S5
  while S3 is idle, so the fill of entry 1 is written in the same cycle. Judged
  on the chain state registered at the start of that cycle, the chain is empty
  and the entry is freed with W2 in it, and W2 never leaves. Rule 2 fixes it.

P5, the same in the pipeline
  Write W1 on page 0 allocates it and prefetches page 1, which fills both
  entries. Writes W2 and W3 on page 2 wait. Both answers come back and both
  entries free. W2 is retried and allocates page 2 while W3 still waits, and
  write W4 on page 2, admitted right behind the retry, merges behind W2 under
  the rule of M8. W3 is retried once W2's retry has passed S4 and is written
  behind W4. Rule 3 fixes it.

P6, the same as M11 in the pipeline
  A retry that finds its page's entry completed in the cycles in which that
  entry's chain replays leaves ahead of the replays. Rule 3 fixes it.

Found by argument: replay reserve at full size
  The models do not reach this case, because their reserve of 2 slots is large
  against 2 entries. In the design, take 20 entries held by prefetches and 4 by
  demand misses. New misses on 10 cold pages, two packets per page, join the
  waiting chain until admission stops with 7 or 8 free slots. The prefetches
  complete and free their entries without releasing a slot, because a prefetch
  has no chain. Each retry that allocates then takes one slot more than it
  frees, and a merge behind it takes as many as it frees, so after seven pages
  no slot is free. Every completed chain now holds two packets. With two slots
  reserved per replay, a replay needs one free slot besides its own and none is
  left, and a retry needs one as well, so nothing moves. Rule 4 fixes it.

Rules for the specification
---------------------------

These are the rules with which both models pass. Rules 1 to 9 change or
complete the plan, rules 10 to 16 fill in what it left open.

1. A pending entry is freed only when its chain is empty, its last replay has
   passed S4, and its fill has been written or dropped. (M1)
2. A packet counts as on its entry's chain from the S4 decision on. The entry
   is not freed, and its chain is not taken as drained, while such a packet
   has not been written at S5. The models hand a completed chain over for
   replay at once, so a lookup that matches a completed entry is a hit there.
   The design hands it to parking two cycles after the completion and parks a
   lookup of its page behind it until then, which the models leave out
   (*Bometa-ATP design plan*, Rules of merge, parking and replay, rule 2).
   (P4)
3. At most one retry is in flight between admission and S4. While the waiting
   chain holds a packet, a packet is on its way into it from S4, or a retry is
   in flight behind the miss, a demand miss that finds a free entry still
   joins the waiting chain, and one that matches an issued entry merges only
   if no older packet of its page may wait. That is, the entry is not
   unmatched: no waiting packet matched it and it was not allocated while a
   packet of its bucket waited, or no packet of its bucket has waited since.
   Prefetches go on while
   packets wait, as long as they leave an entry free. The head of the waiting
   chain is retried while an entry is free or while an entry in use shares its
   bucket. A retry goes back to the head while a completed entry of its page
   still replays, and when it finds neither its page nor a free entry, and is
   retried again after the next change of the pending table. (M2, M8, M11, P5,
   P6)
4. A replay reserves no parking slot beyond the one that it frees, and a
   packet that a replay sends back (a second part, or a packet outside a
   returned page) is written into that slot on the waiting chain. A retry
   reserves two slots, counting the one it frees. New descriptors are admitted
   only while more than 8 slots are free. Once the host has answered and
   nothing else can move, every packet is on the waiting chain, and there are
   no more packets than when a new descriptor was last admitted with more
   than 8 slots free. Some slots are then free, so a retry can always
   allocate. (argument)
5. The frontier is raised to the highest page before it is compared, as the
   interface specification now states. A prefetch then never asks for its own
   packet's page, and the match against the registered table is enough. A
   predictor that lets the frontier trail must also match its prefetch against
   the demand allocation of the same cycle. (P3)
6. A read of the context word at the edge of a write returns the old data. The
   open bypass at S2 therefore covers opens in S3, S4 and S5, and the
   predictor at S4 forwards the updates of the last three cycles for the same
   message. (P1, P2)
7. An entry has at most one request outstanding. A flush does not resend an
   issued entry. It marks it, the answer to its outstanding request is dropped
   when it arrives, and the entry is then requested again under its next
   generation. (M3)
8. After a ``ck_hif`` reset alone, as after a core reset, no request is sent
   until every request sent before the reset has been answered, and those
   answers are dropped. Every issued entry is then requested again. The
   ``ck_hif`` side keeps a record of the tags out through a ``ck_hif`` reset,
   and only a completion whose tag is out clears its mark, so a duplicate
   cannot end a drain. With rules 7 and 8 no answer is ever taken under a
   repeated tag, whatever its delay, and the generation only has to catch
   duplicates. (M4, M5, M9, M10)
9. The host answers each request exactly once. A duplicated completion is
   dropped and counted only while its entry has not advanced its generation
   eight times since the request and no core reset lies between the request
   and the duplicate. Any other duplicate can be taken for another page's
   request, so the bench sends duplicates only inside those limits. (M6, M7)
10. Opens take no output credit and no parking slot.
11. An open sets the highest page and the frontier to the message's first page
    with nothing asked, as the interface specification now states, so the
    first page is fetched by demand.
12. A lookup that matches a completed entry whose translation failed leaves as
    a fault command (code 4), as the parked packets of that entry do.
13. Completed entries replay their chains in the order the entries completed,
    each chain from its head. Fills are written in the same order.
14. An entry's reserved tail slot is released when the entry is freed. The
    waiting chain's tail slot is released when the chain is empty and no
    packet is on its way into it.
15. During a flush, replays and retries are still admitted, and new
    descriptors are not. The flush clears once the pipeline is empty and no
    completed entry has a packet on its chain.
16. A completion for a free entry, for a completed entry, or for an older
    generation is dropped and counted. A completion that arrives while an
    entry is marked by a flush (rule 7) is dropped and counted as well.

Bench cases
-----------

Each counterexample becomes a bench case. The expected outcomes assume the
rules above. Where the ports cannot show the fault itself, an assertion in
``atp_merge`` or ``atp_park`` is named with it.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - From
     - Case
     - Expected outcome
   * - M1
     - One packet parked alone on page A. Complete A, send nothing for the
       next cycles so the fill is written at once, then miss on page B, and
       complete B soon after.
     - The packet leaves once with A's frame. Assertion: a replay at S4 always
       finds its entry completed.
   * - M2
     - Fill every pending entry. Send P2 and then P3 on one cold page, so both
       wait. Complete one entry so that it frees while P3 is in the pipeline.
     - P2 leaves before P3, and the page is requested once.
   * - M8, P5
     - Fill every pending entry and hold the answers. Send P2 and P3 on one
       cold page, so both wait, and then packets on a page that is pending.
       Answer one entry so that P2's retry allocates the page, and send P4 on
       it before P3's retry.
     - The packets on the pending page park behind its entry at once and
       leave with its answer. P2, P3 and P4 leave in that order, and the page
       is requested once.
   * - M11, P6
     - Fill every pending entry and hold the answers. Send two packets on one
       cold page, so both wait, and packets on other cold pages behind them.
       Answer entries so that the first packet's retry allocates the page,
       answer the page, and vary the answer against the second packet's retry.
     - The packets on the page leave in the order they were accepted,
       whatever the timing of the answer against the retries.
   * - M3
     - Miss on page A and hold its answer. Remap A and flush. Miss on other
       pages for at least 8 round trips, then release A's held answer.
     - A is not requested again until its held answer comes. That answer is
       dropped and counted (``STAT_CPL_DROPPED``), A is requested again, and
       its packets leave with the new frame. No command carries A's old frame
       after ``flush_busy`` clears.
   * - M4
     - Miss on page A, the host takes the request and holds it. Reset
       ``rst_hif_n`` alone. Miss on other pages, then release A's answer.
     - No request leaves until A's old answer has come. It is dropped and
       counted, every issued entry is then requested again, and every packet
       leaves with its own page's frame.
   * - M5
     - Miss on page A, hold its answer. Reset ``rst_core_n``, then reset
       ``rst_hif_n`` during the drain. Open the message again and miss on page
       B, then release A's answer.
     - A's answer is dropped. B's request leaves only after it, and B's
       packet leaves with B's frame.
   * - M6
     - Miss on page A, the host takes the request. Reset ``rst_core_n``, then
       answer A twice, the second copy after a new miss on page B.
     - Outside the host's contract (rule 9): the bench must not send it. The
       case within the contract, a duplicate with no reset and no tag reuse in
       between, is dropped and counted.
   * - M7
     - Answer one request twice, holding the second copy while the entry is
       freed and reused once.
     - The second copy is dropped and counted. With the copy held over 8 reuses
       the case is outside the contract (rule 9).
   * - P1
     - Open message m with a new base and PASID, then a write of m 1, 2, 3 and
       4 cycles after it.
     - Every write uses the new base and PASID.
   * - P2
     - Open a message, then writes of it on rising and falling pages 1, 2, 3
       and 4 cycles apart.
     - Prefetch requests as the reference model gives them. No page is asked
       for twice between opens.
   * - P3
     - Open a message, then its first write on the message's second page,
       with more than 4 entries free.
     - One demand request for the second page and one prefetch for the third,
       and never two requests for one page.
   * - P4
     - Write W1 on page 0 with prefetching on, so that page 1 is prefetched.
       Write W2 on page 1 timed so that page 1's completion arrives as W2
       reaches S4, with no descriptor after W2.
     - W2 leaves exactly once with page 1's frame. Assertion: no entry is
       freed while a packet decided at S4 is not yet written.
   * - argument
     - 20 prefetched pages held by the host, 4 demand pages held too. New
       packets on cold pages, two per page, until admission stops. Answer the
       prefetches, then the demand pages.
     - Every descriptor leaves and admission resumes.
