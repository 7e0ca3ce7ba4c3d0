Bometa-ATP design plan
======================

Bometa-ATP is the translation prefetcher of one 800G port. It sits between
transport and the DMA engine, turns every write packet descriptor into a DMA
write command with a physical address, and keeps its translation cache ahead of
each message by prefetching. What is seen at the ports and registers is
specified in the interface specification. This plan specifies how the block is
built: its pipeline and units, the rules of merge, parking and replay, the
derivation of its main sizes and margins, its floorplan, clocking, power grid
and test.

Pipeline
--------

The core domain is one pipeline that never stalls once an item is admitted.
An item is a write packet or open from the intake FIFO, a replayed packet from
a parking chain, or a packet from the waiting chain that looks up again. Edge
numbers count core clock edges from the edge that samples ``dsc_valid``. The
work of a stage is done in the cycle before its edge, and its result is held in
the stage's register from that edge on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Edge
     - Work
   * - S0
     - 0
     - input register at the west edge
   * - S1
     - 1
     - intake FIFO, bypassed when empty; admission picks one item and reserves
       an output credit and two parking slots for it; the context macros
       sample the head's ``msg`` as read address
   * - S2
     - 2
     - the context word arrives and is registered, with the open fields
       bypassed from the opens in flight and the predictor fields forwarded
       from the last updates; valid and hint flops read
   * - S3
     - 3
     - ``va = base + offset``; bounds and length checks; L0 match; cache index
       from the hint; way-cycle choice; the four ways sample the index;
       predictor page numbers
   * - S4
     - 4
     - tag compare and way select; match against the registered pending
       table, then allocate and update in the same cycle; predictor update
       with forwarding
   * - S5
     - 5
     - hit: command built, page crossing split; miss: parked word and chain
       link registered; context word written for opens and predictor updates
   * - S6
     - 6
     - output register drives ``dma_valid`` and ``dma_cmd``; the parking unit
       registers the write once more and writes the bank at edge 7

No carry chain follows a macro read. The context word is registered at S2 as it
leaves the macros, with only the bypass multiplexers in front, and the 48-bit
address adder, the checks, the L0 match and the way-cycle choice run from that
register at S3. The ways sample their index at edge 3, and the tag compare and
way select at S4 start from their outputs. A hit sampled at edge 0 leaves at
edge 6, six cycles at both rates, which the bench measures.

Items that need no context (replays and retries) carry their virtual address
and PASID in the parked word and skip the context and the predictor. Replays
also skip the ways, and take their frame from their pending entry at S4.

Context word
~~~~~~~~~~~~

Each message has one 128-bit word, split over the two ``fakeregfile_128x64``
macros, and two flops (open and page-size hint).

.. list-table:: Context word
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - spare
   * - 125
     - predictor: page-size unit of the counts (the hint they were made in)
   * - 124:104
     - predictor: highest page touched, counted from the base page (21 bits)
   * - 103:100
     - predictor: lead of the frontier over the highest page, 0 to 8
   * - 99:68
     - ``msg_length``
   * - 67:48
     - ``pasid``
   * - 47:0
     - ``base``

The low macro holds bits 63:0 and the high macro bits 127:64. A message of up
to 4 GB spans at most 2\ :sup:`20` + 1 pages of 4 KB, hence 21 bits for the
highest page. Storing the frontier as a lead over the highest page needs only
4 bits, because the frontier never trails the highest page and never leads it
by more than 8.

Opens and predictor updates write the word in one slot, at edge 5 of the item,
four cycles after its admission. An open writes the static fields into both
macros and clears the predictor fields to the first page with nothing asked. A
predictor update writes only the predictor bits of the high macro, through the
write mask. The open and hint flops are written as soon as the open is in the
S1 register, at its edge 2, where the next item reads them, so they need no
bypass.

A read of the word on the edge of a write returns the old data. An item
admitted at edge 1 reads the macros at that edge, so the words written by the
four items admitted just before it are not in what it reads:

* Open fields are taken at S2, newest first, from the S2 and S3 registers,
  which hold the two items ahead, and from the two context write registers,
  which hold the third and fourth.
* Predictor fields are taken from the update register (edge 4 of its item) and
  the write register behind it. At S2 they cover the items three and four
  places ahead, at S3 the item two places ahead, and at S4, in a one-cycle loop
  through the update register, the item one place ahead.

Item record
~~~~~~~~~~~

Each stage register carries what the later stages need: ``kind`` (open, write,
replay, retry), ``msg``, ``seq``, ``handle``, the hint, the second-part flag,
the replay's pending entry and the two reserved parking slots. The S2 register
adds the context fields, the S3 register the virtual address and the fault
code, and the S4 register the outcome, the frame and the chain link. The parked
word packs a packet into 128 bits:

.. list-table:: Parked word
   :header-rows: 1

   * - Bits
     - Field
   * - 127:126
     - ``part``: 00 whole with hint 4 KB, 01 whole with hint 2 MB, 10 second
       part after a 4 KB page, 11 second part after a 2 MB page
   * - 125:117
     - ``next``: the slot reserved for the successor in this chain
   * - 116:110
     - ``msg``
   * - 109:96
     - ``seq``
   * - 95:84
     - ``length - 1`` of the whole packet
   * - 83:68
     - ``handle``
   * - 67:48
     - ``pasid``
   * - 47:0
     - ``va`` of the packet's first byte

A second part is recomputed from the whole packet: its address is the first
page boundary above ``va`` at the page size that ``part`` gives, its
``buffer_offset`` is that boundary minus ``va``, and its length is the rest.
Because a packet is at most 4096 bytes it crosses at most one boundary.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Stages
     - Contents
   * - ``atp_intake``
     - S0, S1
     - input register, 8-entry intake FIFO with bypass, kind decode, credit
       return, admission arbiter (replay, then retry, then new), reservation of
       output credit and parking slots, count of the waiting chain's packets
   * - ``atp_context``
     - S1 to S3
     - two ``fakeregfile_128x64``, 128 open and 128 hint flops, open bypass,
       address adder and checks, context write
   * - ``atp_predictor``
     - S2 to S5
     - forwarding, highest page and frontier update, prefetch request
   * - ``atp_lookup``
     - S3, S4
     - index, four ``fakeram_256x128`` ways, L0 translations in flops, tag
       compare, way select, fill probe and write, random replacement, reset
       and flush sweep
   * - ``atp_merge``
     - S4
     - ``MERGE_DEPTH`` pending entries, match, allocation, update, request
       register, completion intake, chain hand-off, fill register, flush
   * - ``atp_output``
     - S5, S6
     - command assembly, page-crossing split, parking write and slot returns,
       output register, DMA credit count
   * - ``atp_park``
     - S6 and replay
     - two ``fakeram_256x128`` banks of 256 slots, free-slot bitmap with scan
       windows, chain walks, replay queue, waiting chain and retry register
   * - ``atp_ats_req``
     - core
     - request batching (up to 8) into the request FIFO
   * - ``atp_ats_if``
     - core, ``ck_hif``
     - request FIFO (flops, Gray pointers), completion FIFO
       (``fakeregfile_64x64``, Gray pointers), reset crossing, record of the
       tags out, drain after either reset
   * - ``atp_regs``
     - ``ck_cfg``, core
     - register port, configuration, status, statistics, fault log, flush
       handshake
   * - ``atp_clock_switch``, ``atp_clock_mux``
     - none
     - glitch-free switch of ``ck_core`` and ``ck_eco`` with the test mux; test
       muxes of ``ck_hif`` and ``ck_cfg``
   * - ``atp_clock_gate``, ``atp_sync``, ``atp_reset_sync``
     - none
     - wrappers of the ICG cell, the two-flop synchronizer and the reset
       synchronizer
   * - ``atp_sram_256x128``, ``atp_sram_128x64``, ``atp_sram_64x64``
     - none
     - macro wrappers, each with the clock gates of its macro

Parking and chains
~~~~~~~~~~~~~~~~~~

A chain is a linked list of parked packets that ends in an empty slot reserved
for its next member, so that appending a packet is one write: the packet goes
into the chain's tail slot with ``next`` set to a freshly reserved slot, which
becomes the new tail. A new chain uses two slots, a merge uses one. Admission
therefore reserves two slots for every write, replay and retry, and the unused
ones return at S5.

The 512 slots sit in two single-port ``fakeram_256x128`` banks. Bit 0 of a slot
number picks the bank and bits 8:1 the row. Free slots are kept in a bitmap of
256 rows per bank. Each bank moves the free rows of one group of 16 at a time
from the bitmap into a scan window, loading the next group in the cycle that
empties the window, and from the window into a two-deep list. Admission takes
one slot from each list when both hold one, alternating the bank of the first,
and else two from one list. Slots freed by reads and walk ends reach the bitmap
one cycle late, to keep the read arbitration out of the bitmap's decode.

The write of a parked packet at S5 always succeeds. The parking unit registers
it once more and writes the bank at edge 7, and no read is issued to a bank in
the cycle it is written.

Every pending entry owns at most one chain, given by its head and tail slots.
When an entry completes, merge hands its chain to the parking unit two cycles
later. Up to four chains are walked at once, one read per cycle in round
robin, into a three-word replay queue, and a read is issued only if the queue
can take its word without a pop. A read returns the slot of the next packet a
cycle later, so one chain alone replays at one packet in two cycles, and two
chains walked together fill the queue at one per cycle. The queue offers one
replay per cycle to admission. A replayed slot is freed when it is read, and
the chain's empty tail when the walk reaches it.

The waiting chain is one more chain, owned by the parking unit, for misses that
may not take or merge into an entry (rule 3 below) and for the packets that a
replay sends back: second parts of crossing packets and packets outside the page
that a completion returned. It is retried in passes (rule 3). A pass reads one
packet at a time into a retry register when no replay read is due, and reads
the next only once merge has decided the one before at S4. A packet keeps its
slot while it is retried. One that leaves is unlinked: the head moves past it,
or the last packet that the pass kept is written again with the new link in a
cycle without an S5 write, and its slot is freed through the bitmap's release
port in a cycle without a replay read or walk end. One that is kept stays
where it is, so the chain never changes its order. Slot 0 is the waiting
chain's first tail, and the chain always ends in an empty slot, so an empty
parking unit holds 511 free slots.

New descriptors are admitted only while at least 10 slots are free
(``PARK_RESERVE`` + 2), so that 8 remain after their reservation. Replays and
retries need only the two slots of their own reservation. The reserve keeps
replay moving when parking is full, and the argument is this. Take a state in which nothing moves,
after the host has answered every request, with the pipeline empty. Every
pending entry has then completed, so every parked packet lies on a completed
chain or on the waiting chain.

* While a completed chain has unread packets and the replay queue has room,
  the chain is read without admission, and every read frees a slot.
* A replay at the head of the queue finds two free slots: its own, freed by its
  read, and the slot of the word behind it, or the chain's tail once the walk
  has run out of packets. Replays go before retries at admission. A replay
  returns both reserved slots at S5, or keeps one as the waiting chain's new
  tail in place of the one it was read from, so replaying never needs more
  slots than the chain held.
* With no completed chain left, every entry is free and every waiting packet
  keeps its slot, the one in the retry register included. At the last
  admission of a new descriptor at most 503 slots held packets or reservations
  besides the waiting chain's tail, and at most three packets sat outside a
  slot (the queue words). No packet is made after that, because a second part
  takes the place of its first part. So at most 506 packets lie on the waiting
  chain, which with its tail uses at most 507 slots, and the retry finds at
  least 5 free.

The models check their own form of this rule at their small size, and the
bench's replay-reserve case runs the design's at full size.

Pending entries
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - free
     - unused
     - allocated by a demand miss or a prefetch
   * - issued
     - request queued or sent; marked if a flush came while it was out
     - a completion with the entry's tag arrives (taken, or dropped and asked
       again if marked)
   * - done
     - frame and status held; chain replaying; fill queued
     - chain drained, last replay past S4, fill written or dropped

Each entry holds 140 bits: state, generation, PASID, page, owner message,
frame, chain head and tail, the 4-bit bucket of its page (rule 3), and ten
flags (page size, status, chain present, prefetch, request due, fill due,
chain due, chain live, marked, unmatched). Its page fields, bucket included,
and its frame each have their own clock gate, because they are written only
at allocation and at completion.

The match at S4 compares the item's PASID and page with every issued or done
entry at the entry's page size. Merge keeps its own copy of the lookup key,
registered at S3, which drives only the page compares (one per entry and the
prefetch's), and the lookup keeps another for the tag compares of the four
ways. The page fields of a new entry load from the shared S3 register. Each
compare thus starts from a register with few loads. The lookup's copy loads
only for a lookup, so synthesis cannot merge it with the S3 register of the
same input. Allocations and updates of the previous cycle are already in the
registered table, so two packets one cycle apart on a cold page find one
entry, and only the first of them allocates. A completed entry answers a
lookup only under its own page size, as the cache does.

The cache hit is the last input of the S4 decision to settle, since it comes
from the way reads through the tag compares. Merge therefore picks its entry as
if the lookup missed, the first free entry for an allocation or the matching
issued entry for a merge, and the hit only cancels the pick. An allocation's
fields (page size, chain head and tail, chain and prefetch flags) are written
into the picked free entry even when the cache hits, as its page fields are,
because nothing reads them while the entry is free. What waits for the hit is
the state, generation and request flag of an allocation and the chain fields
of a merge. These writes come after every other write of their registers in
the cycle, which is allowed because no other write of the cycle touches a free
entry, and no other write touches the chain fields of an issued one. The picks
and the next values on a hit are kept as nets through synthesis. The mapper
optimizes for area every path shorter than the longest one it sees, a
test-mode net of about 1,500 loads, and without those nets it placed the hit
about ten cells before the table flops. Whether an entry is unseen (rule 3)
comes from registers alone, its unmatched flag and the S4 register, and
reaches the merge pick through one OR over the matched issued entries, formed
beside the issued match. The flags and the bucket counts take the picks and the
wait block but not the hit, so the hit stays the last select.

The prefetch of an item is matched at its S6, beside the S4 decision of the
item two places behind, against every issued or done entry and against that
item's page, both only at the prefetch's own page size. A pending 4 KB page
that is the first of a prefetched 2 MB page therefore does not drop it. The
prefetch always takes the second free entry, so that neither its entry nor
the page written there waits for the demand outcome. A prefetch leaves at
least 4 entries free, counting a demand allocation of the same cycle.

Rules of merge, parking and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol models (*Bometa-ATP protocol models*, Rules for the specification)
found the rules under which merge, parking and replay keep ownership, data and
order and cannot deadlock. The design follows them as below. Rules 4, 6, 8, 13
and 14 are built differently from the models, and the text says how.

1. A pending entry is freed only when its chain is empty, its last replay has
   passed S4, and its fill has been written or dropped. The parking unit
   signals a drained chain after its last replay is taken, and merge waits 4
   more cycles before it frees the entry. (M1)
2. A packet counts as on its entry's chain from the S4 decision on. Merge hands
   a completed chain to parking two cycles after the completion, and until then
   the entry takes packets of its page as if it were still issued, so a packet
   that looks up just after the answer parks behind the chain instead of
   passing it as a hit. The last of them is written to its slot three cycles
   after its decision. The walk reads the head no earlier than two cycles after
   the hand-off and that slot later, so every such packet is in place when the
   walk reaches it. The models hand a chain over at once. (P4)
3. At most one retry is between admission and S4. While a packet is on the
   waiting chain, in the retry register, on its way there from S4 or in flight
   as a retry, a new miss does not allocate, so the retry still finds the free
   entry that it was admitted for. A new miss still parks behind an issued entry
   of its page unless the entry is unseen, that is, unless an older packet of
   its page may be waiting. Otherwise it joins the waiting chain. Merge keeps
   two things for this.

   * A count of waiting packets for each of 16 buckets. A packet's bucket is
     ``va[15:12] ^ va[19:16] ^ pasid[3:0]`` of the 4 KB page that it looks up
     next, which for a second part is the page above its first part. A packet
     counts from the cycle after its decision to wait, when it is in the S4
     register, until its retry is decided at S4. The counts have 3 bits, and one
     that reaches 7 stays there until nothing waits, when all are cleared.
   * An unmatched flag for each entry, set when a waiting packet matched the
     entry at S4 on its way to the waiting chain, when a second part enters
     the entry's bucket, and when the entry is allocated (by a retry or by a
     prefetch) while a packet of its bucket other than the retry waits. It
     clears when the entry's bucket empties. A 2 MB entry takes every bucket
     as its own, so its bucket empties only once nothing waits. The flag also
     clears at the end of a pass (below) in which every packet still waiting
     was compared with the entry and none matched it: the entry was in the
     table when the pass started, or a retry allocated it before any packet of
     the pass was kept, and no packet kept in the pass or joining the chain
     during it matched the entry or looked up in the cycle of its
     allocation.

   An entry is unseen while it is unmatched. The packet in the S4 register is
   not counted yet, so for that cycle it makes unseen the entries that it
   matched, and a command that may cross its page makes unseen the entries of
   the bucket above.

   Waiting packets are retried in passes. A pass starts at the head of the
   chain and retries its packets one at a time in chain order, packets that
   join during the pass included, and ends at the tail. A retry parks behind an
   issued entry of its page (or a completed one before its chain is handed
   over, rule 2), hits, faults or allocates as a lookup would, and then leaves
   the chain. A retry whose page's completed entry still replays (from the
   hand-off of its chain until its last replay has passed S4) is read again
   until the replay has ended. Otherwise a retry that cannot leave is kept in
   its place. Once a retry of the pass is kept, merge keeps three things until
   the pass ends.

   * The entries that a kept retry matched, and those allocated in the cycles
     of its lookup at S3 and S4, are flagged, and so is every prefetch
     allocated later in the pass. A flagged entry is not freed, and a retry
     that matches one is kept.
   * After a retry kept for want of an entry, no retry allocates. The pass
     still runs on to the tail, so later retries of pending and answered pages
     leave with their answers, and the next pass starts from the head, where
     the oldest waiting packet takes an entry that freed meanwhile. No pass
     ends before the tail, so the unmatched flags that a pass end clears
     belong to entries that were compared with every waiting packet.
   * Whether the pass saw a change of the pending table (an allocation, a
     completion, a release, the end of a replayed chain or a flush) or a packet
     join the chain. After a pass that kept a retry without either, no pass
     starts until one of them happens.

   A retry goes ahead of new descriptors at admission when its page matches a
   live entry at that entry's page size, or when an entry is free, so a
   stream of hits can't hold back the pass that leads to the free entry.
   Otherwise it takes a cycle in which no
   new descriptor is admitted, so a long waiting chain costs a stream of hits
   nothing.

   Order holds for every page X, counting every packet that looks X up first
   (a whole packet or a first part). Such a packet that misses is on X's
   chain or in the waiting set, and these four steps keep its order.

   * A new miss parks on X's chain only while no waiting packet is of page X.
     A waiting packet of X either matched X on its way to the waiting chain,
     or it waited before X was allocated. Either way it set X's flag, and it
     keeps X's bucket from emptying while it waits. Every packet on X's chain
     is therefore older than every waiting packet of X.
   * The waiting set keeps the order in which packets joined it, because they
     join at the tail in pipeline order and a kept retry keeps its place.
   * A retry of X leaves only while no older waiting packet of X was kept in
     the pass. Until a retry of the pass is kept, each retry is the oldest
     waiting packet. If an older packet X1 of X was kept, X had no entry that
     X1 could park behind or take, or X's entry replayed, or X1 matched a
     flagged entry. A later retry X2 of X then finds the same: a free entry is
     not taken after X1 was kept for want of one, an entry of X allocated after
     X1 looked up is flagged, an entry that X1 matched is flagged and stays,
     and X's page reaches the cache only through an entry of X. So X2 is kept
     too, behind X1. Otherwise it parks behind X's chain, or it leaves as a
     hit only once X's chain has passed S4, or it allocates when X has no
     entry, and in each case every older packet of X is ahead of it and every
     younger one behind it.
   * Hits are free against earlier misses, as the interface specification
     states. A lookup in the two cycles before X's chain is handed over is no
     hit but parks behind the chain (rule 2). A packet that admission held in
     the intake FIFO behind replays across X's answer therefore leaves after
     X's parked packets if it looks up by then, and as a hit ahead of their
     replays if it looks up later.

   For example, take every entry held for the pages y to y + 30, and packets P
   on page b and R on page c waiting. When y's entry frees, P's retry is the
   first of its pass and allocates b while R waits, and R's retry later in the
   pass is kept without matching b. If c is not in b's bucket, b is not
   unmatched. If c shares b's bucket, or b is a 2 MB page, b is unmatched until
   that pass ends, about 7 cycles for each packet behind P. Either way packets
   Q1 to Q6 on b that look up after that park behind P and leave with b's
   answer, in order, whenever it comes. One that looks up earlier joins the
   waiting chain behind R, and its retry in the same pass parks behind P, or
   leaves after b's chain once it has replayed, in order. If R were on page b,
   b would stay unmatched while R waits, and R's retry parks behind P before
   any of them.

   Second parts and packets that a completion sent back outside its page join
   the waiting chain later than younger packets of their page may have parked.
   A second part's order is free, and a packet sent back can leave after
   younger packets of its page that looked it up under the corrected hint in
   the meantime. Prefetches keep going, because they leave at least 4 entries
   free. The models check the rule at their size with two buckets, and the
   counting of second parts is argued here, since they have no crossing
   packets. (M2, M8, M11, P5, P6)
4. A replay is read out of its slot before admission, and a retry keeps its
   slot until it leaves. Both reserve two slots like any other item, so a
   replay needs one free slot besides its own and a retry two, where the
   model's replay needed none. New descriptors need 10 free slots. The
   argument is given under Parking and chains. (argument)
5. The frontier is raised to the highest page before it is compared, so a
   prefetch never asks for its own packet's page. The prefetch is also matched
   against the page of the demand decided beside it. (P3)
6. A read of the context word on the edge of a write returns the old data. The
   word is written one cycle later than in the model, so the open bypass covers
   four opens and the predictor forwards four updates (see Context word). (P1,
   P2)
7. An entry has at most one request outstanding. A flush does not resend an
   issued entry. It marks it, the answer to its outstanding request is dropped
   and counted when it arrives, and the entry is then requested again under
   its next generation. (M3)
8. After a ``ck_hif`` reset alone, the ATS interface drains as after a core
   reset: it sends no request and takes and drops every completion until no
   tag is out (see Tags and generations). Only then does it pulse the event on
   which merge asks again for every issued entry under its next generation and
   empties its request register. The request batch collected in
   ``atp_ats_req`` is discarded on the same event, and the request path is held
   through that cycle, so no entry has two requests out. (M4, M5)
9. The host answers each request exactly once. A duplicated completion is
   dropped and counted only while its entry has not advanced its generation
   eight times since the request and no core reset lies between the request and
   the duplicate. The bench sends duplicates only inside those limits. (M6, M7)
10. Opens take no output credit and no parking slot.
11. An open sets the highest page and the frontier to the message's first page
    with nothing asked, so the first page is fetched by demand.
12. A lookup that matches a completed entry whose translation failed leaves as
    a fault command (code 4), as the parked packets of that entry do.
13. Each chain is replayed from its head. Completed chains are handed to
    parking lowest entry first and up to four are walked interleaved, and fills
    are written lowest entry first, where the model kept completion order. The
    interface leaves the order between pages free.
14. An entry's reserved tail is freed when the walk of its chain reaches it. A
    prefetched entry that no packet merged into has no chain and no tail. The
    waiting chain keeps its empty tail for good, where the model released it.
15. During a flush, replays and retries are admitted and new descriptors are
    not, and both wait during the sweep. The flush sweeps the cache once the
    pipeline is empty and no completed chain is due or walking. A flush written
    during the sweep comes after the clear, so the flush runs again from its
    drain when the sweep ends, and ``flush_busy`` stays 1 through both runs.
    Entries allocated during the sweep, after the marking, are then marked by
    the second clear.
16. A completion for a free entry, for a completed entry, for an older
    generation, or for a marked entry is dropped and counted.

Tags and generations
~~~~~~~~~~~~~~~~~~~~

A request's 8-bit tag is the pending entry's number in bits 7:3 and its
generation in bits 2:0. Five bits address every depth in the accepted range of
16 to 32 entries, so ``MERGE_DEPTH`` can move without a change of the ATS
format. A completion is taken only if its entry is issued, not marked, and at
its current generation. Anything else is dropped and counted.

The generation advances on every allocation and every resend. A freed entry is
reused for another page, so a duplicate answer for the old page must not match.
Suppose entry 3 at generation 5 completes page P and is freed, and the host
then sends a duplicate answer for P. Entry 3 has meanwhile been allocated for
page Q at generation 6, so the duplicate carries tag (3, 5) and is dropped
instead of giving Q the frame of P. A resend follows a flush or a ``ck_hif``
reset only once the old answer has come and been dropped (rules 7 and 8), so no
answer is ever taken under a repeated tag, and the generation only has to catch
duplicates.

The generations are flops of the core domain, so ``rst_core_n`` returns every
entry to generation 0. An allocation advances the generation before the entry
asks, so the first request of an entry after a core reset carries generation 1,
and the tags after a core reset repeat those before it. For example, entry 0 at
generation 1 requests page A and the host has not yet answered when the core is
reset. After the reset a miss on page B takes entry 0 at generation 1 again.
The answer for A then carries B's tag. To avoid this,
the ``ck_hif`` side keeps one flop for each of the 128 tags that a request can
carry (16 entries of 8 generations). The flop is set when the host takes a
request with that tag and cleared by a completion that carries it. After either
reset alone the request side sends nothing, and takes and drops every
completion, until no tag is out. Every answer that arrives after that belongs
to a request sent after the reset. The cost is that the first request after a
reset waits for the host's last answer to an older one. A duplicate, or a
completion that names entry 16 to 31, finds its flop clear and changes nothing,
so it cannot end a drain early. Both sides of the record are written one
``ck_hif`` edge after the transfer, which keeps the port inputs away from the
128 decoders, and the drain also waits for a request that is still to be
written.

The record follows the host's view of every transfer, so the ATS ports change
only on ``ck_hif`` edges. ``ats_req_valid`` is a flop, and ``ats_cpl_ready``
is gated by ``rst_hif_n`` as registered on the last edge. A ``ck_hif`` reset
therefore closes both ports on the first edge that sees it, and a transfer on
that edge still counts: the request as sent, the completion as the answer to
its tag, dropped and counted in ``STAT_CPL_DROPPED``.

Neither reset alone clears the record, because the host still answers the
requests sent before it. Only a reset of both domains together clears it: both
reset synchronizers on ``ck_hif`` low at once. After such a reset the host
answers no request sent before it.

Fills
~~~~~

A done entry's translation is written into the cache in cycles in which S3
reads no way: a bubble, an open, a replay, a fault, or a lookup that the L0
translations answer. The L0 holds the last 4 translations used, in flops, and
is matched at S3 before the way-cycle choice. A fill first reads its set. It is
dropped if the translation is there already, else written into an empty way,
else into a way picked by a 16-bit LFSR. Until its fill is written, the entry
itself answers lookups at S4. When no entry is free and a fill is waiting,
admission holds back writes and retries, which gives the ways a free cycle.

Page-size hint
~~~~~~~~~~~~~~

The cache keeps 4 KB and 2 MB pages in the same 256 sets, and the set must be
chosen before the page size is known. A lookup with the 4 KB hint indexes with
``va[19:12]``, one with the 2 MB hint with ``va[28:21]``. Every entry's tag holds
its page size and the page number at that size, so an entry found under the
wrong size never matches. Every completion for a message sets the message's
hint to the completion's page size.

A wrong hint therefore costs one request and never a wrong translation. Take a
message opened with the 4 KB hint whose buffer lies in one 2 MB page. Its first
packet indexes with ``va[19:12]``, misses and requests its page. The completion
returns a 2 MB page, which is filled into set ``va[28:21]``, and sets the
message's hint to 2 MB, so the next packets index with ``va[28:21]`` and hit. In
the opposite case, a 2 MB hint answered with a 4 KB page, packets merged behind
the entry that lie outside the returned page look up again with the corrected
hint. Because every completion sets the hint, and not only the first, a message
that mixes page sizes pays one request each time it moves to a page of the
other size, and not one request per page for the rest of the message.

Credits
-------

Intake
~~~~~~

Transport sends a descriptor only against a credit, and we return a credit when
a descriptor of any kind leaves the intake FIFO at admission. The loop that one
credit travels at full rate, counted in core edges from the admission that
frees it, is this:

.. list-table:: Intake credit loop
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - a descriptor is admitted and leaves the FIFO, and the ``dsc_credit``
       register is set
   * - 2
     - transport samples ``dsc_credit`` in its input register
   * - 2 + T
     - transport launches a descriptor against the credit, T cycles later
   * - 3 + T
     - our input register samples it
   * - 4 + T
     - it is admitted, straight through the empty FIFO

A credit is therefore back in use 3 + T cycles after it was freed, and one
descriptor per cycle needs at least 3 + T credits. For an abutting neighbour
with registered inputs and outputs T is at least 1, so the shortest loop is 4
cycles. We return 8 credits, which sustains one descriptor per cycle for any
turn-around T of up to 5 cycles and leaves 4 cycles of margin at T = 1. The
FIFO must hold every credited descriptor, so it has 8 entries of 128 bits. It
is bypassed when empty and adds no latency on hits.

When admission picks a replay, a retry or a bubble, new descriptors wait in the
FIFO and keep their credits, so transport runs out of credits and waits instead
of losing a descriptor. The loop is counted in core cycles, and transport runs
on the same clock, so the same 8 credits serve the reduced rate.

Transport must start with no credits after every core reset, count
``dsc_credit`` pulses, send a descriptor only against a credit, and send within
5 cycles of sampling a credit if it wants full rate. A longer turn-around costs
throughput but never a descriptor.

Command output
~~~~~~~~~~~~~~

Admission reserves a command credit at S1, five cycles before the command
leaves at S6, so the output loop is longer than the intake loop.

.. list-table:: Command credit loop
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - admission reserves a credit
   * - 6
     - the command is launched from the output register
   * - 7
     - the DMA engine samples it
   * - 7 + D
     - the DMA engine returns the credit, D cycles later
   * - 8 + D
     - our input register samples ``dma_credit``
   * - 9 + D
     - the credit count is updated
   * - 10 + D
     - admission reserves the credit again

Each credit is back in use 9 + D cycles after it was reserved, and one command
per cycle needs at least 9 + D credits. The reset value of ``DMA_CREDITS``, 32,
sustains full rate for a DMA engine that returns a credit within 23 cycles of
sampling the command. An engine that holds commands longer sets
``DMA_CREDITS`` to 9 + D, up to 255, provided its buffer holds that many
commands. Both parts of a crossing packet are admitted separately and take a
credit each.

A command carries one frame, so a packet that crosses a page leaves as two
commands, and the east port takes one command per cycle. Take 100-byte packets
laid end to end from a page-aligned base. 25 pages hold 102,400 bytes, or 1,024
packets, and of their 25 page ends only the last falls between two packets, so
24 packets in 1,024 (2.3%) cross. They leave as 1,048 commands, which need
1,048 cycles at the east port, a ceiling of 1,024 / 1,048 = 97.71% of one
descriptor per cycle. Inside the block the second part takes a second pass
from the waiting chain, one more admission cycle per crossing packet, which
gives the same ceiling. The east port is the bound that stays: a pipeline that
split the packet in one pass would still need two output cycles for it. The
bench measures 1,954 descriptors in its 2,000-cycle window at both rates
(97.7%), and the ceiling gives 2,000 x 1,024 / 1,048 = 1,954.2, so nothing else
is lost. Reaching 100% on this stream would take a command with two frames or
two commands per cycle, a change of the DMA interface. The interface
specification's 41 descriptors in 42 cycles (97.6%) rounds the crossing rate to
one packet in 41.

Register block and clock switch
-------------------------------

The register port runs on ``ck_cfg``. ``ID``, ``CONTROL``, ``STATUS`` and
``DMA_CREDITS`` live in the ``ck_cfg`` domain and acknowledge one cycle after
the request is sampled. ``COMMAND``, the statistics and ``FAULT_LOG`` live in
the core domain and are reached by a four-phase request and acknowledge, with
address and data held in flops on each side until the other side has seen the
handshake. The request is registered on the first ``ck_cfg`` edge, crosses two
core flops and is answered within that cycle (under 5 ns even at ``ck_eco``),
and the acknowledge crosses two ``ck_cfg`` flops back, so ``cfg_ack`` comes
about 4 cycles after the request. The handshake returns to idle about 2 cycles
later, so back-to-back accesses to core registers take about 6 ``ck_cfg``
cycles each, well inside the interface's bound. While the core is in reset, a
core register access completes at once and reads 0.

``CONTROL.enable`` and ``DMA_CREDITS`` are ``ck_cfg`` flops that reach the core
through two flops per bit. The command limit that admission uses is a copy in
the core, loaded from the synchronized ``DMA_CREDITS`` only when two samples in
a row agree, so a change never shows a mix of old and new bits, and only while
the core is in reset or sees the port quiesced. Quiesced means the
synchronized ``enable`` is 0 and the core's own ``idle`` is 1, the very signals
that gate admission, so no descriptor is admitted in a cycle that loads the
limit. The copy has no reset value. During ``rst_core_n`` the core domain runs
on ``ck_eco`` from at most 3 cycles after the assertion (see Resets), so the
64 ns minimum leaves 37 core edges for a load that needs 5.

The interface specification promises that a value written while the port is
quiesced is in use before an ``enable`` written in a later access reaches the
core. Take the write of ``DMA_CREDITS`` sampled on ``ck_cfg`` edge E0. A local
register acknowledges in the cycle after E0, so the next access is sampled on
E2 at the earliest, 20 ns after E0. Counting core edges after E0:

.. list-table:: Loading the command limit after a write
   :header-rows: 1

   * - Core edge
     - ``DMA_CREDITS`` path
   * - 1
     - first synchronizer flop samples the new value; a bit caught changing may
       settle to the old one
   * - 2
     - every bit is new in the first flop
   * - 3
     - second flop (``credits_seen``) holds the new value
   * - 4
     - ``credits_last`` holds it too
   * - 5
     - the two samples agree and the limit is loaded

The load is done 5 core cycles after E0 at the latest (4 when no bit is caught
changing), 5.0 ns at full rate and 8.0 ns at reduced rate, plus the ``ck_cfg``
flop's clock-to-output. The ``enable`` written on E2 is first sampled by the
core after E2 and reaches admission one edge later, so the load leads it by at
least 15.0 ns at full rate and 12.0 ns at reduced rate. A rate change under way
in that window stops the core clock for at most 7.8 ns (derived below), which
still leaves 4.2 ns at reduced rate. The argument counts core edges, so it
needs a running core clock. A source selected while it is stopped gives none,
and once a clock returns the ``enable`` arrives after 2 to 3 edges and the limit
after 4 to 5, so the core would keep its old limit. This happens only if
software sets ``enable`` before ``active_rate`` has followed a write of ``rate``
to 1 with ``ck_core`` stopped, which the rate procedure of the interface
specification never does (``ck_eco`` runs on both parts).

``rst_cfg_n`` sets ``enable`` to 1 and ``DMA_CREDITS`` to 32 on the same
``ck_cfg`` edge. Under traffic ``enable`` is 1 already, so the port never looks
quiesced and the limit in use stays. With the port quiesced, the same table
applies to both, and the new ``enable`` (edge 2 or 3) closes the window before
the value 32 could be loaded (edge 4 or 5). The core therefore keeps its limit
through a register-port reset and takes 32 at the next quiesce.

``idle`` and ``flush_busy`` are registered in the core and cross two ``ck_cfg``
flops, and ``active_rate`` is the enable of the switch's ``ck_core`` side
through two ``ck_cfg`` flops. ``core_in_reset`` is ``rst_core_n`` through a reset
synchronizer on ``ck_cfg``.

The clock select (``CONTROL.rate``) is a ``ck_cfg`` flop inside the switch,
cleared asynchronously by ``rst_core_n`` alone. A write of ``rate`` loads it for
one cycle, so the select changes at most once in 10 ns, and in practice once
per register access. A handover closes the old source within two of its cycles
and a low phase, then opens the new one within two of its cycles and a low
phase, at most 7.8 ns between ``ck_eco`` and ``ck_core``, so every handover ends
before the select can change again. A select that changes during a handover
still gives no short pulse, because each side opens only while the other is
off.

A write of ``rate`` under traffic needs nothing more. To the core domain a
handover is one long cycle between two edges, and no state is cleared or
skipped. Nothing in the core counts time in nanoseconds, and its crossings (the
register handshake, the synchronized control and status bits and the two
Gray-pointer FIFOs to ``ck_hif``) work at any core period and across a pause.
Transport and the DMA engine change rate with the block, as the interface
specification requires, so no descriptor or command is lost or repeated.

On a part whose ``ck_core`` is stopped, a write of ``rate`` to 1 closes the
``ck_eco`` side, and the ``ck_core`` side never opens. The core domain then has
no clock until ``rate`` is written back to 0, which the local registers still
accept. ``STATUS.active_rate`` reads 0 meanwhile, since it shows the ``ck_core``
side's enable. An access to a core register started in this state waits until
the clock returns or a register-port reset abandons it. A core reset recovers
too, because it clears the select.

Size
----

The requirements plan about 47,000 placed cells at ``MERGE_DEPTH`` 24, and
this plan estimated 55,000 before the RTL was written. The flow's synthesis and
placement of the RTL at commit 504dd11 measure the design at depth 24 as
follows.

.. list-table:: Size at ``MERGE_DEPTH`` 24
   :header-rows: 1

   * - Figure
     - Planned
     - Synthesis
     - Placement
   * - Standard cells, without taps and macros
     - 55,000
     - 60,027
     - 61,621
   * - Flops
     - 9,200
     - 10,291
     - 10,291, of which 10,229 on the scan chains
   * - Clock gates
     -
     - 80
     - 80
   * - Cell area (um2)
     - 6,890
     -
     - 8,660

Merge is the largest unit. Each pending entry holds 140 bits, and every cycle
it compares its 57-bit key (PASID, page and size) twice, with the demand
lookup and with the prefetch. Merge holds about a third of the flops. The same
RTL synthesized at depth 16, with nothing else changed, gives 52,801 cells and
9,169 flops, so a step of 8 entries moves about 7,200 cells in synthesis, where
this plan assumed 4,300.

``MERGE_DEPTH`` is set from the placed count nearest 47,000 within 16 to 32.
Depth 16 is the nearest, and the design is built at 16. Its figures, from
synthesis and placement at commit cee7e01 (run 6 of the runs table), are
below. Since even the smallest depth places 12% above 47,000, the planned size
of this specification is corrected to the measured one, and nothing is cut. The
depth sets the number of outstanding misses, not hit throughput. Sixteen
entries leave twelve to prefetches and four to demand misses, as the prefetch
reserve sets, and every bench run passes at this depth. The bench and the
reference model keep the depth in their own packages and follow it.

.. list-table:: Size at ``MERGE_DEPTH`` 16
   :header-rows: 1

   * - Figure
     - Planned (corrected)
     - Synthesis
     - Placement
   * - Standard cells, without taps and macros
     - 53,000
     - 52,060
     - 52,760
   * - Flops
     - 9,200
     - 9,169
     - 9,169, of which 9,107 on the scan chains
   * - Clock gates
     - 64
     - 64
     - 64
   * - Cell area (um2)
     - 7,500
     - 6,655
     - 7,442
   * - Utilization of the core
     - 52%
     -
     - 51.1%

The core outline comes from the placed area at depth 24 scaled by synthesis to
depth 16 (7,740 um2 of cells, 141 of taps and 9,220 of macros) over 0.52. The
macro row with its channels needs 221 um of width, so the core is 231.0 um
wide. Run 7 used 231.0 by 142.3 um (1.62:1, 51.1%), which the floorplan check
rejects as off 1.6:1. The outline is now 231.0 by 144.5 um, 1.6:1, which gives
50.4% at the placed area of run 7.

The placed count holds no clock tree and no hold repair yet. The macros have
1,066 data, address and enable inputs (1,258 if the write masks of the
register files are driven), and the abstract view asks 50 ps of hold at every
one. At the fast corner a scan flop launches in about 27 ps (SDFHx1, early
derate), and with 10 ps of hold uncertainty and up to 25 ps of local skew about
58 ps are missing per pin, or about three hold buffers (16 to 27 ps each at
FF). With the macro clocks 30 ps early (see Clocks) about 28 ps are missing, or
one or two buffers per pin. Together with about 500 tree buffers, the routed
design will therefore hold some 2,000 to 4,000 cells more than the placement.
These figures rest on the abstract view and are estimates.

Synthesis prints 160 distinct warnings (320 in all) that a wire is used but
has no driver (``$memory\u_regs/stat_value$rdmux...``). They are the 32 bits
of five words of the statistics read: ``core_rdata`` indexes the 11-entry
``stat_value`` array with a 4-bit offset, so Yosys builds a 16-way read whose
entries 11 to 15 have no register behind them. The offset compare
(``stat_offset <= STAT_LAST``) selects the read only for entries 0 to 10, so
those five words never reach ``core_rdata`` and read as zero. The count is the
same for release 1.2's RTL and for the RTL with prefetch disable.

Timing budgets
--------------

Every path of the core domain is budgeted at the slow corner (SS, 0.63 V,
100 C) at full rate. The reduced rate has 582 ps more on every path (1,600 ps
less 48 ps of uncertainty), so full rate binds. Figures that use the macro's
abstract Liberty view (one view for every corner) are estimates.

.. list-table:: Inputs
   :header-rows: 1

   * - Figure
     - Value
     - Basis
   * - Flop clock to output, setup
     - 70 ps, 28 ps
     - SDFHx1 LVT at SS, 3 fF load
   * - Macro clock to output, setup
     - 218 ps, 50 ps
     - abstract view, estimate
   * - Setup uncertainty
     - 30 ps
     - 3% of the period
   * - OCV on data
     - 5% late on cells and nets, 10% on the macros
     - sign-off derates, doubled on the macros because they have only an
       abstract view
   * - OCV on the clock
     - 25 ps
     - 5% of the roughly 250 ps of tree that launch and capture do not share,
       on each side
   * - Macro clock offset
     - 30 ps early
     - plus 30 ps where a macro launches, minus 30 ps where it captures
   * - Buffered wire on M4 and M5
     - about 1 ps per um
     - BUFx4 LVT driving 60 um of M5 (11 fF) in about 55 ps at SS

The stages were planned so that no carry chain follows a macro read. The
table gives the worst path of each stage in the same placement, timed by the
flow with ideal clocks, 30 ps of setup uncertainty, wires estimated from the
placement and no derates.

.. list-table:: Worst paths at placement, SS, full rate (ps)
   :header-rows: 1

   * - Stage
     - Path
     - Slack
   * - S2
     - context macro, open bypass and predictor forwarding, to the S2 register
     - 381
   * - S3
     - S2 register, address adder, L0 match, way-cycle choice, to the address
       pins of the ways
     - 7
   * - S3
     - the same, to the enables of the ways' clock gates
     - 20
   * - S4
     - merge's copy of the lookup key, 24 page compares, allocate and update,
       to the pending table (the one-cycle loop)
     - 2
   * - S4
     - way output, tag compare and way select, to the S4 register
     - 3
   * - S4
     - predictor update and its forwarding loop
     - 4
   * - S5
     - S4 register, command assembly, to the command register
     - 161
   * - S6
     - parking write stage and read arbitration, to the bank pins
     - 51

About 400 endpoints of S3 and S4 lie within 25 ps of zero, so the placement
meets 1 GHz with almost no margin. Sign-off adds what the table leaves out: 5%
OCV on some 900 ps of data (about 45 ps) and the clock OCV (25 ps), so S3 and
S4 need about 70 ps that they do not have yet. The reduced rate has 582 ps to
spare. The way clock gates' enables arrive 20 ps before the edge on ideal
clocks, so those gates cannot sit high in the tree, where their clock arrives
about 200 ps before the flops' (see Clocks), and the early macro clock would
take 30 ps from S3 at the ways. Both are open until the clock tree is built.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers, so the tree's
insertion delay does not come out of them as long as the port registers sit
near the mean. Every port has a register right behind its pin and no path runs
from an input port to an output port. On the west edge such a path would have
only 1,000 ps less 45%, 40% and the uncertainty, 120 ps.

.. list-table:: Port budgets at full rate (ps)
   :header-rows: 1

   * - Edge
     - Ports
     - Period
     - Outside
     - Inside
     - Used inside
   * - West, in
     - ``dsc_valid``, ``dsc_data``
     - 1,000
     - 450 (45%)
     - 520
     - about 65 (port buffer, 10 um, setup)
   * - West, out
     - ``dsc_credit``
     - 1,000
     - 400 (40%)
     - 570
     - about 115 (clock to output, port buffer, 10 um)
   * - East, out
     - ``dma_valid``, ``dma_cmd``
     - 1,000
     - 400 (40%)
     - 570
     - about 115
   * - East, in
     - ``dma_credit``
     - 1,000
     - 450 (45%)
     - 520
     - about 65
   * - North, both ways
     - ``ats_*``
     - 2,000
     - 1,100 (55%)
     - 840
     - about 200 (up to 90 um over the macros on M5 to M7)
   * - South, both ways
     - ``cfg_*``
     - 10,000
     - 5,000 (50%)
     - 4,700
     - about 100

Inside is the period less the outside delay and the setup uncertainty. At the
reduced rate the percentages apply to 1.6 ns, which leaves 832 ps inside the
west inputs. In shift mode every port has 50% of ``ck_tst``.

Clocks
------

``ck_core``, ``ck_eco`` and ``ck_tst`` enter at the middle of the south edge,
where the clock switch and the test mux sit. ``ck_cfg`` enters on the south edge
beside the register block and ``ck_hif`` on the north edge at the ATS gap. Each
of these two has a test mux of its own (one gate per source and an OR) and a
small tree of two or three levels, about 150 ps at SS.

The core tree starts at the switch output, runs north on an M6 trunk to the
middle of the die, and spreads from there over the macro row and the band. The
farthest sink, at a north corner, is about 250 um of path from the clock pins.
The trunks are on M5 and M6 at double width and spacing, and the tree's buffers
are SLVT from a list of their own. The clock gates of the macros and of the
register banks are a level of the tree near its root, not an extra stage under
it, and ungated sinks get a balancing buffer at that level. A gate at that
level takes its enable about 200 ps before the flops' edge, which the ways'
gates cannot afford as built (see Timing budgets).

Insertion delay
~~~~~~~~~~~~~~~

The core domain must see at most 350 ps of insertion at SS, switch included, at
both rates. The estimates below are the cells' delays at SS with their planned
loads, before wire and balancing.

.. list-table:: Insertion budget of the core tree at SS (ps)
   :header-rows: 1

   * - Part
     - Cells
     - Budget
     - Estimate
     - Run 9, routed
   * - Clock pin to the switch
     - a few um of M5, the port buffer (BUFx16f)
     - 5
     - 2
     - 39
   * - Switch and test mux
     - one ICGx2 per source and one OR3
     - 70
     - 57 in SLVT, 70 in LVT
     - 65
   * - Trunk to the middle of the die
     - BUFx16f, 70 um of M6
     - 35
     - 30
     - 84
   * - Gate level
     - macro and register-bank ICGs, balancing buffers
     - 40
     - 34
     -
   * - Spread over the row and the band
     - four levels of BUFx16f on the register tree
     - 75
     - 67
     - 136
   * - Leaves
     - BUFx16f, up to 30 sinks each
     - 45
     - 37
     - 66
   * - Wire and balancing
     -
     - 80
     -
     - 21
   * - Total
     -
     - 350
     - 227 to 240
     - 412

The routed column is the path to run 9's latest flop (``u_ats_if/req_mem[5][23]``), from the flow's
extraction. Its register tree has no gate level, so the gates' share went into a longer spread, and
the trunk holds a delay buffer of 41 ps that the tree builder put ahead of the whole register tree to
balance it against the gated banks. The OR gate of the switch drove the two trunks at two units with
117 ps of slew. From 71c18e4 on, the OR gates have four units, that delay buffer is removed, and the
bank gates skip buffers of their delay chains while their flops are late. On run 9's placement, the
core tree went from 393 to 372 ps at placement parasitics.

Run 10 showed that the macro gates must not load the upper nets of the tree. The lead step had hung
four of them on the register tree's first net, 85 um from the macro row, and that net's 62 fF made the
first level take 98.5 ps at FF at global route, for every flop below it. Since 13c5585 a net above
1,000 flops gives its far macro gates a buffer of their own beside its driver, and the leaves of the
register tree are brought within 15 ps of its mean, by one net up for a late leaf and a two-unit
buffer ahead of an early one. On run 10's placement the global-route estimate of the core tree then
fell from 406.5 ps with 121.3 ps of skew to 336.4 ps with 54.3 ps at SS.

The switch and the test muxes are SLVT. In RVT the switch's gate and OR would
take about 93 ps at SS, which would leave too little for the tree. The tree below the
switch has 275 ps. A stock tree with four gates in series would need about
450 ps. That is why the gates form a level near the root, and why a trial tree
is built on the first placement, before the outline is frozen. The trial tree
on the first placement reached 486 ps of insertion and 108 ps of skew at full
rate. The tree of 13c5585 met the budget at both rates on run 11b's final
layout (335.3 ps and 52.5 ps at SS), and missed it by 6.4 ps in shift mode,
where ``ck_tst`` passed two buffer levels that the tree builder put on it for
the switch and the two test muxes. Since 44bd881 the ``ck_tst`` port net gets a
single buffer at its pin, as the other clock ports do, because the three test
gates sit within 10 um of the pin. On run 13's final layout (RTL 8c03469)
shift mode comes within 2.3 ps of the full-rate tree, but the tree that the
same scripts built on the new placement is 15.6 ps slower at full rate than
run 11b's. On run 16 (release 1.1), which is run 13's tree routed again by the
ECO round of 03d9ab2, every mode misses the budget by 4.9 to 7.2 ps. The latest
sinks there are the merge unit's page registers, whose bank gates hang on a
leaf below two delay buffers, which the tree stage could not skip. A change
in which a late branch of banks skips the lowest delay buffer above it, and a
late macro gate gets a branch buffer of its own (83094d3), gives 336.9 ps at
the tree stage and 329.0 ps at global route on run 13's placement (348.4 and
342.4 ps before). On run 18 (release 1.2), the final layout of that change,
every mode meets the budget: 333.3 ps at full rate, 334.1 ps at reduced rate
and 335.4 ps in shift mode, with 50.8 ps of skew. The latest sink is now a
parking queue register in a bank with about 20 ps of spread of its own, so a
further gain has to come from within the banks. Release 1.1 (run 16) read
354.9, 355.5 and 357.2 ps with 69.9 ps of skew.

.. list-table:: Insertion and skew on run 18's final layout (ps, latest arrival with derates / spread; own check ``make check-clock-tree``)
   :header-rows: 1

   * - Tree
     - Mode (clock)
     - SS
     - TT
     - FF
   * - core
     - full (``ck_core``)
     - 333.3 / 50.8
     - 259.3 / 42.0
     - 222.1 / 38.1
   * - core
     - reduced (``ck_eco``)
     - 334.1 / 50.8
     - 260.0 / 42.0
     - 222.8 / 38.1
   * - core
     - shift (``ck_tst``)
     - 335.4 / 50.8
     - 261.1 / 42.0
     - 223.6 / 38.1
   * - ``ck_hif``
     - full and reduced
     - 313.4 / 31.9
     - 248.0 / 30.1
     - 215.9 / 30.0
   * - ``ck_hif``
     - shift (``ck_tst``)
     - 331.9 / 31.9
     - 257.6 / 30.1
     - 220.4 / 30.0
   * - ``ck_cfg``
     - full and reduced
     - 114.9 / 1.1
     - 85.6 / 1.2
     - 70.5 / 1.4
   * - ``ck_cfg``
     - shift (``ck_tst``)
     - 303.1 / 1.1
     - 219.9 / 1.2
     - 175.3 / 1.4
   * - every ``ck_tst`` flop
     - shift
     - 335.4 / 50.8
     - 261.1 / 42.4
     - 223.6 / 49.7

Skew and the macro clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 80 ps per domain and mode. The macro clock pins are taken off
before the tree is built and hung on the spread level after it, one level above
the leaves, so they arrive about 30 ps before the flops. The flops get 50 ps of
spread around their mean and the macros sit 30 ps before it, so the skew is
about 55 ps plus the spread among the macro pins. The early macro clock saves
hold buffers (see Size) and gives the two stages that launch from a macro, S2
and S4, 30 ps more. S3 and the parking write lose 30 ps. The parking write can
afford it, but S3 ends at the way pins with the address adder in front and has
7 ps at placement, so the ways may have to stay on time and take the hold
buffers instead.

The lead is set while the macro gates are still the RTL's ICGx2, and sizing them
up to ICGx4 afterwards takes about 22 ps off each macro at SS. On the finished
tree, a macro gate that ends more than 10 ps ahead of the planned lead therefore
gets a BUFx2 in front of it, beside the gate, one per round until it is within.
The skew is judged over every sink, the flops and the macro clock pins (the
write clocks of the register files included), in every mode and corner.

One tree for both rates
~~~~~~~~~~~~~~~~~~~~~~~

The switch is the root of the tree, so every sink sees the same buffers at full
and reduced rate. The two rates differ only in which source gate the clock
passes, and the two gates are the same cell, so insertion and skew differ by a
few ps. Two trees would need a mux in front of every sink. Hold does not depend
on the period, and setup gains 582 ps at the reduced rate, so one placement that
meets full rate meets the reduced rate too. Transport and the DMA engine see the
same insertion at both rates, which keeps their port budgets valid. In shift
mode ``ck_tst`` passes its own gate into the same OR and the same tree.

In shift mode ``ck_tst`` also drives the ``ck_hif`` and ``ck_cfg`` trees, which
are about 200 ps shorter than the core tree. Capture paths between the domains
are timed in shift mode (see Test), and that difference would need hold repair
on every one of them, several hundred paths through the request FIFO alone. The
``ck_tst`` inputs of the two small test muxes therefore get a delay that brings
their trees to the core tree's insertion in shift mode. The functional inputs of
those muxes are not delayed.


Switch and test mux output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.3 the switch merged its three gated clocks in an OR3, which
the tree stage swapped to an OR3x4. The kit's OR3 is a NOR3 with three PMOS in
series driving a large output inverter, so its output falls 26 to 28 ps later
than it rises, and a 50% source comes out of the switch with a low phase of
472.2 ps at SS and 485.8 ps at FF (run records *Clock switch duty cycle* and
*Clock switch duty cycle by structure*). From revision B the switch ends in a NOR3x2 (LVT,
``ck_core`` on A and ``ck_eco`` on B, the inputs nearest the output in the PMOS
stack) and an INVx8 (SLVT) beside it. The NOR3x2's wide PMOS stack rises about
as fast as its NMOS falls, and it drives only the inverter, which drives the
tree's first wire. The three gates are ICGx4, whose sharper edge into the
NOR3's larger input keeps the pair's rise and fall within about 2 ps at SS,
and the ``ck_core``, ``ck_eco`` and ``ck_tst`` port buffers are BUFx6f. On the
placement estimate of run 13's tree this gives a narrower phase of 499.2 ps at
SS and 498.8 ps at FF for about 3 ps more insertion at the first tree level.
The cells are in the switch's RTL wrapper, and the flow keeps them from
resizing. With unequal rise and fall delays one phase stays under 500 ps, so
the rate-switch item stays open with the routed figure unless that reaches
500 ps.

The ``ck_hif`` and ``ck_cfg`` test muxes get the same kind of stage, ICGx4
gates, a NOR2 and an INVx8, and the first buffer of each tree is placed
abutting the inverter. In release 1.2 the ``ck_hif`` mux's OR2x4 output had
94.0 ps of slew at SS, about 74 ps at TT, because it drove a long first wire.

Every clock tree is built to at most 55 ps of slew at TT at every pin from the
port to the sinks (buffers, gates, the switch and mux cells, and the clock
pins). Sign-off's ``clocks`` check reads the sinks only, at 60 ps, and release
1.2 held 0.3 ps of margin there on a ``ck_hif`` leaf, which one longer route
removes. The own clock check ``make check-clock-slew`` therefore judges every
pin against 55 ps at TT, a limit of the project's own that is kept out of the
SDC because an SDC limit would bind at SS. The ``ck_hif`` drivers are sized
after detailed routing on the routed tree.

Upsizing alone leaves wire-bound nets slow: a BUFx24 whose output switches in
17.5 ps reached eight leaf buffers 45 um away with 78 ps at TT. The tree stage
therefore gives a net between tree buffers and gates a second driver of the same
kind on the same input net when it has more than 42 ps at SS at a load, and
hands it the group of loads further from the first driver. The new driver
stands halfway between the first one and that group, and moves halfway back
when it makes the net above it slow, so that a split doesn't stretch the nets
toward the root. The 42 ps leave room for routing, which made trunk nets up to
a third slower than the placement estimate. On run 34's final layout the worst
pin is 50.6 ps at TT (a macro gate's output). Run 30's tree, without the
split, had 77.7 ps at the tree stage.

The split hangs its clones on the input net of the buffer that it splits, so
the clones of a tree's root load the net from that tree's first buffer, which
is held against the switch's or a mux's output inverter and never split. On
run 48's placement the register tree's first buffer drove 87 um of M6 and M7
to the root and its three clones, and the routed net read 58.5 ps at TT. A
first buffer whose net is still over 42 ps at SS after the split therefore gets
a twin of its own size against the same inverter, which takes the group of
loads further from it. On that placement the three first buffers of the core,
``clk`` and ``ck_hif`` trees got twins, and the register tree's root and clones
went from 52 to 37.5 to 41.3 ps at SS by the placement estimate, with the same
arrival (130 ps). A repeater near the loads gave 25 ps but added 13 ps to every
register, which the insertion limit does not leave in shift mode. Routed (run 51), the worst
clock pin at TT was 50.3 ps, a RAM write gate's output, against 58.5 ps at the trunk on run 48.

In ``full`` the case analysis holds only the ``ck_eco`` gate's enable at 0, in
``reduced`` only the ``ck_core`` gate's, and in ``shift`` ``tst_mode`` at 1
closes both through the logic. The enable path of the open gate, from its
side's enable flop through the ``tst_mode`` term to the gate's enable pin, is
then timed as a clock-gating check, for setup at SS and for hold at SS and FF.
Up to release 1.3 both enables were held in every mode, and only the
rate-switch simulation with delays measured their margins.

Clock gates
~~~~~~~~~~~

The design has 80 clock gates, all ``ICGx2`` in SLVT behind ``atp_clock_gate``
or inside the switch and the test muxes. Every gate takes ``tst_se`` on its
test enable, so every gated flop shifts.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Clock
     - Enable
   * - Intake FIFO entries
     - 8
     - one 128-bit entry each
     - a descriptor in the input register and the entry's write-pointer bit,
       both flops
   * - Merge page fields
     - 24
     - PASID, page and owner of one entry
     - a possible allocation of that entry at S4, from the registered table
   * - Merge frames
     - 24
     - frame and status of one entry
     - a completion taken for that entry, from the completion register
   * - Parking write stage, retry register, replay queue
     - 1, 1, 3
     - the registered S5 write, the waiting chain's head, one queue word each
     - the S5 write register, a read arriving, a queue shift
   * - Cache ways and parking banks
     - 6
     - the macro clock
     - the access enable
   * - Context register files
     - 4
     - read and write clock of each macro
     - read and write enables
   * - Completion FIFO
     - 2
     - read clock (core) and write clock (``ck_hif``)
     - pop and push
   * - Clock switch and test muxes
     - 3 and 4
     - one gate per source
     - the switch's enables and ``tst_mode``

The gates of the intake, merge and parking units replace load multiplexers on
about 4,200 flops, and their enables come from flops through short logic,
never from a macro output. The ways' gates take the way enable at the end of
S3, which is their tight point.

Resets
------

Each reset is asserted asynchronously into every domain that it clears and
released there through a two-flop reset synchronizer. The flops have
synchronous resets, so a domain is cleared only by clock edges that see its
synchronized reset. A minimum length is the time, from the assertion, until
every domain that the reset clears has taken two such edges while the reset pin
is still low. The synchronizer's release adds two more edges after that, and
transport and the DMA engine, which share ``rst_core_n``, see the same length.
The core domain counts at its slowest clock, ``ck_eco`` (1.6 ns), which is also
the only core clock of the 400G part.

When ``rst_core_n`` is asserted it clears the select and the ``ck_core`` side of
the switch asynchronously. The ``ck_core`` gate closes on its next low phase,
so a high phase in progress ends normally. The ``ck_eco`` side is not reset. Its
two synchronizer flops see the select at ``ck_eco`` and the other side off, and
its gate opens in the low phase after the second, so the first core edge comes
at most 3 ``ck_eco`` cycles after the assertion, even with ``ck_core`` stopped.
A change of rate that is under way when a reset arrives stops the core clock for
at most 3 cycles of the old clock and 3 of the new, 7.8 ns.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Domain and what it needs
     - Time
     - Specified
   * - ``rst_core_n``
     - core: hand-over to ``ck_eco``, then 2 edges, 4 ``ck_eco`` cycles
     - 6.4 ns
     -
   * -
     - ``ck_hif`` sides of both crossing FIFOs: 2 ``ck_hif`` cycles
     - 4.0 ns
     -
   * -
     - ``ck_cfg``: the register port sees the core in reset (``core_in_reset``)
       and completes core accesses, 2 ``ck_cfg`` cycles
     - 20 ns
     - 64 ns
   * - ``rst_hif_n``
     - ``ck_hif``: 2 cycles
     - 4.0 ns
     -
   * -
     - core sides of both crossing FIFOs and the resend: a change of rate under
       way, then 2 ``ck_eco`` edges
     - 11.0 ns
     - 64 ns
   * - ``rst_cfg_n``
     - ``ck_cfg``: 2 cycles
     - 20 ns
     -
   * -
     - core side of the register handshake back to idle: a change of rate under
       way, then 3 ``ck_eco`` edges
     - 12.6 ns
     - 100 ns

Each specified length covers the longest need at least three times over, so
none of them is too short. The bench applies every reset at its specified
length. The need of ``rst_hif_n`` on the core side counts core edges, so
``rst_hif_n`` alone needs a running core clock. While the core domain has none,
the interface specification asks for ``rst_core_n`` with it, which hands the
core domain to ``ck_eco``.

The host answers every request sent before a reset of one domain alone and
none sent before a reset of both, so the block must tell the two cases apart as
the host does. The interface specification therefore allows two timings of
``rst_core_n`` against ``rst_hif_n``. Either they overlap by at least 64 ns,
the minimum length of each, so that every domain of the ATS crossing is
cleared by both at once, or one rises at least 64 ns before the other falls.
The gap must let the earlier reset leave every reset synchronizer of the
crossing before the later one is asserted, so that the two are never low
together inside the block:

.. list-table:: Gap between ``rst_core_n`` and ``rst_hif_n``
   :header-rows: 1

   * - Reset synchronizers
     - Release after the earlier reset rises
     - Time
   * - on ``ck_hif``
     - 2 ``ck_hif`` edges
     - 4.0 ns
   * - in the core domain
     - a change of rate under way (7.8 ns), then 2 ``ck_eco`` edges
     - 11.0 ns

The 64 ns gap covers the 11.0 ns need more than five times over, as the
minimum length of ``rst_hif_n`` covers the same need.

Floorplan
---------

Area
~~~~

The outline was taken from the first placement of the full RTL, at depth 24,
instead of from the estimate of this plan. That placement covered 8,781 um2
with cells, 141 um2 with taps and 9,220 um2 with macros. At 52% the core is
(8,781 + 141 + 9,220) / 0.52 = 34,890 um2, or 236.7 x 148.0 um at 1.6 to 1,
which is 236.736 x 147.96 um on the site and row grid. The die adds a margin of
2.16 um on every side. Utilization counts cells, taps and macros over the core.

.. list-table:: Core area at placement
   :header-rows: 1

   * - Item
     - First placement (um2)
     - Placement at 504dd11 (um2)
   * - Standard cells
     - 8,781
     - 8,660
   * - Taps and end caps
     - 141
     - 157
   * - Macros: 6 x 16.72 x 84.0, 2 x 8.36 x 33.6, 1 x 8.36 x 28.0
     - 9,220
     - 9,220
   * - Core
     - 35,027
     - 35,027
   * - Utilization
     - 51.8%
     - 51.5%

The clock tree and hold repair will add about half a point to one point (see
Size). The outline is fixed at RTL freeze from the routed cell area.

The 52% target is the figure of the placed design, before the trees, and the
floorplan check in CI holds it to 52 +- 3 points. The final layout carries the
trees, the hold buffers and the cells of the ECO round on top of it, which took
run 8 to 54.0%, so the own check holds the final figure to 49 to 57%. Below
that range the outline would be larger than the design needs, and above it the
repair has grown well past what the rows were sized for.

Macro row
~~~~~~~~~

The 256x128 macros are 84 um tall, so all nine macros form one row along the
north edge, in the order that the data flows west to east. The band south of the
row is about 64 um high and carries the pipeline, which runs west to east under
the row and through its channels. Every macro has all its pins on one vertical
edge on M4, so the macros stay upright, in R0 (pins west) or MY (pins east), and
every pin edge faces a channel of 18 um that holds the read and write registers
and the hold buffers of that macro. Macros stand back to back in pairs, so two
pin edges share each inner channel.

.. list-table:: Macro row, west to east
   :header-rows: 1

   * - Macros
     - Orientation
     - Pin edges face
   * - context, low and high word (``fakeregfile_128x64``)
     - R0, MY
     - the west channel, and a channel shared with way 0
   * - ways 0 and 1 (``fakeram_256x128``)
     - R0, MY
     - the channel shared with the context, and one shared with way 2
   * - ways 2 and 3
     - R0, MY
     - the channel shared with way 1, and the ATS gap
   * - completion FIFO (``fakeregfile_64x64``)
     - R0
     - the ATS gap, at whose east end it sits under the ATS pins
   * - parking banks 0 and 1 (``fakeram_256x128``)
     - MY, R0
     - one channel shared between them

The context sits at the west end where the pipeline starts, and the parking
banks at the east end where replays join the output. The ATS gap between the
cache and the parking banks holds the ATS logic of both domains and the
completion FIFO.

.. list-table:: Width of the row (um)
   :header-rows: 1

   * - Item
     - Width
   * - West channel
     - 18.00
   * - Two context macros
     - 16.72
   * - Two channels between the context and the ways and between the pairs of
       ways
     - 36.00
   * - Four ways
     - 66.88
   * - ATS gap, with the completion FIFO at its east end
     - 30.00
   * - Two parking banks and their shared channel
     - 51.44
   * - Sum, 221.06 on the placement grid
     - 219.04
   * - Core width
     - 236.74
   * - East of the row, band only
     - 15.68

Pins
~~~~

West and east pins are on the horizontal layers M4 and M6, north and south pins
on the vertical layers M5 and M7. Each bus is spread over the part of the edge
nearest its logic. Signals stay on M1 to M7, and M8 and M9 carry only the power
grid.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - ``dsc_valid``, ``dsc_data``, ``dsc_credit``
     - 130
     - over the whole edge, about 2 um per pin on each layer, facing the input
       register and the intake FIFO
   * - East
     - ``dma_valid``, ``dma_cmd``, ``dma_credit``
     - 130
     - over the whole edge, facing the output register
   * - North
     - ``ats_*``, ``ck_hif``, ``rst_hif_n``
     - 134
     - centred on the ATS gap over about 120 um, about 1.8 um per pin on each
       layer. Pins beyond the gap reach it over the macros on M5 to M7, since
       the macros block only M1 to M4.
   * - South
     - ``cfg_*``, ``tst_*``, ``ck_core``, ``ck_eco``, ``ck_cfg``, ``ck_tst``,
       ``rst_core_n``, ``rst_cfg_n``
     - 103
     - core clocks at the middle beside the switch, the register port and
       ``ck_cfg`` beside the register block, test pins beside the clocks

Power grid
----------

The rails are on M1 and M2 along every row. Straps on M5 and M6 cover the whole
core, at twice the density over the macro row, where they also meet the macros'
M4 supply bars. Wide straps on M8 and M9 carry the block's supply pins and feed
the M5 and M6 mesh.

.. list-table:: Macro power at 0.63 V
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Current each
     - Current density
   * - ``fakeram_256x128``
     - 6
     - 6 mW
     - 9.5 mA
     - 6.8 uA/um2
   * - ``fakeregfile_128x64``
     - 2
     - 3 mW
     - 4.8 mA
     - 17 uA/um2
   * - ``fakeregfile_64x64``
     - 1
     - 2 mW
     - 3.2 mA
     - 14 uA/um2
   * - Total
     - 9
     - 44 mW
     - 70 mA
     -

The cells' power comes from the activity of the workload run. Until it exists
we assume 15 to 25 mW, of which the clock network alone is about 7 mW (about
10,300 clock pins and their wire, about 18 pF, switched at 1 GHz). That is 1 to 2
uA/um2 over the 25,800 um2 of core outside the macros, several times less than
under the macros, which is why the straps are denser over the row. The static drop
must stay within 3% of 0.63 V, 18.9 mV, on each rail. The block is flat and
signed off as one level, so the whole 3% is this level's.

Spare cells
~~~~~~~~~~~

From revision B the block holds spare cells, so that a later change in
function can be made by rewiring in metal only. Release 1.3's change is the
pattern: it added 3 flops (two scan flops and a synchronizer's first stage), 16
gates (two OR4, an OR3, three NOR3, an AND4, an AOI21, an AO21, two AND2, a
NOR2, an OR2 and three inverters) and 4 hold buffers, 16 of them within about
12 um of each other at the register decode. Built from two-input gates alone
the same change would need about 27 gates, and hold has no fix in metal
without hold cells.

A cluster holds 22 cells in four rows, about 2.8 um wide.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cells
     - Kinds
   * - Flops
     - two SDFHx1 (LVT, as the design's scan flops) and one DFFHQNx1 for a
       synchronizer's first stage, which stays off the chains
   * - Gates (RVT, as release 1.3's change)
     - NAND2, NOR2 twice, AND2, OR2 twice, NOR3, AND4, OR4, AO21, AOI21, XOR2,
       two inverters
   * - Buffer and hold cells (RVT)
     - BUFx2, HB2xp67 and HB4xp67, about 24, 36 and 67 ps at SS
   * - Tie cells
     - two TIELOx1, one for each pair of rows

Every input of a spare, its flops' clock, scan-enable and scan-input pins
included, is tied low by a tie cell of its own cluster, and every output is
left open. A spare therefore draws no clock power, holds no timing path and
joins no scan chain. All spares are named ``spare_`` followed by the cluster
and the cell (``spare_decode_or4``, ``spare_g22_scan1``), and scan stitching,
the floorplan check's off-chain test, repair, resizing, hold repair and fill
leave every cell of that prefix alone. The gates carry ``dont_touch``; the flops
do not, since a ``dont_touch`` flop stops the tree builder.

Distances are Manhattan, since a metal-only change has to route them. Each kind
lies within 2 um of its cluster's centre, so every logic cell has each kind
within 25 um when a cluster centre lies within about 23 um of every row site.
The clusters are placed by ``flow/spares.tcl`` after the scan flops and before
global placement, and are fixed there. The script finds the rows, macros,
fences and blockages by query.

* The band of full-width rows along the south edge (231.0 x 58.9 um) takes a
  staggered grid. Rows of clusters lie on both edges of the band and at most
  24 um apart (four rows, 19.6 um), clusters lie at most 48 um apart along a
  row (46.2 um) and every other row is shifted by half of that, which gives
  6 + 5 + 6 + 5 = 22 clusters.
* Each strip between macros (8.6 to 19.7 um wide) gets one column of clusters
  on its centre line, at most 48 um less the strip's width apart, with the
  band's top row covering the strip's foot: 23 clusters in all strips.
* One cluster stands at the register decode, at the mean position of the
  cells that read ``cfg_addr``, and one at the core end of each crossing from
  ``ck_cfg`` (``DMA_CREDITS``, ``enable``, the register request and
  ``prefetch_off``), at the mean of its synchronizer's first stages. These
  positions come from a short global placement of the same database inside
  the spare stage, which is thrown away before the clusters are placed.
* One more cluster stands at the mean position of release 1.3's changed cells
  in the band (listed for the reach report below), since the decode cluster
  follows the placement and moved 23 um east of them with the netlist of
  5a03c66, which left one OR4 of that change without a spare of its own.

That is 51 clusters, 1,122 cells and 138.3 um2, 2.0% of the placed cells and
0.41% of the core (spare stage on run 55's scan database). The measured reach is 22.9 um from any row site to
a cluster centre. A uniform 1% of the cells would cover the open area but
leave the band's edges and the 16 um strips with some kinds 35 um away.
Placed and final cell counts, utilization and the SLVT share are given with
and without spares, utilization is judged with them, and the SLVT share is
judged both ways.

The reach report (``make check-spare-reach``, on the placed and final
databases in ``make signoff`` and on the stitched placement in CI) lists
the 23 cells of release 1.3's change with the positions at which release 1.3
placed them, and finds for each a distinct spare that can serve it within
25 um, by a least-cost assignment. An OR3 is served by an OR4 with one input
tied low, an OR2 by an OR2 or an OR4, a NOR2 by a NOR2 or a NOR3, and a hold
buffer by a hold cell or a buffer; every other kind needs its own. It fails
on a grid without the extra clusters (three misses at the decode). A
metal-only change on revision B clocks a spare flop from the nearest ungated
leaf of its own domain, chosen by slack and slew, never from a leaf under a
bank or macro gate, which would clock it only when that bank is accessed.

Test
----

The design is full scan. Synthesis maps every flop to a non-scan flop, and our
own odb script swaps each to its ``SDFH`` twin and stitches the chains, because
the stock scan insertion does not work with this kit. At placement 10,229 flops
form eight chains of 1,276 to 1,279, from ``tst_si[7:0]`` to ``tst_so[7:0]``,
with 2 lockup latches. One load takes 1,279 cycles of ``ck_tst``, 12.8 us.

* The reset synchronizers and the clock switch's own flops have asynchronous
  resets and stay off the chains. In test mode the synchronizers are bypassed
  from the reset ports.
* Chains are ordered by domain. Where a chain crosses from one domain to the
  next, a lockup latch on the low phase of the launching domain's clock holds
  the bit for half a cycle, so the difference between the trees cannot cause a
  hold failure in shift.
* The first stage of every synchronizer stays off the chains, so that it
  drives only its second stage. With the switch and the reset synchronizers,
  62 flops are not scanned.
* Every clock gate takes ``tst_se`` on its test enable, so every gated flop
  shifts.

The shift mode sets ``tst_mode`` to 1 by case analysis and leaves ``tst_se``
free. Shift paths (``tst_se`` high) and capture paths (``tst_se`` low) are then
both timed on ``ck_tst``, including the capture paths between the functional
domains, which no functional mode times because those domains are asynchronous
there.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Flavour
   * - Flops
     - LVT
   * - Logic
     - LVT and RVT, SLVT where synthesis or repair needs it
   * - Clock tree buffers, clock gates, the switch and the test muxes
     - SLVT

SLVT is at most 32% of the cells. The placement has 8.9%, and the clock tree
needs about 500 buffers more, 1% of the cells, so the share stays far below the
limit even if S3 and S4 need more repair.

Prefetch disable
----------------

``CONTROL.prefetch_off`` (interface specification, Prefetch disable) stops
new prefetches for bring-up. The bit is a ``ck_cfg`` flop in the register
block that reaches the core through a two-flop synchronizer. In the core it is
ANDed into the D input of the registered advance compare
(``u_predictor/packet_below3``), one stage ahead of the predictor's update
loop, so the loop itself and its timing stay as they were before the bit
existed. Prefetches already allocated are still sent and counted, and
prefetching resumes from the stored frontier when the bit is cleared.

Release 1.3 added the bit to release 1.2's routed database as an ECO, with
the RTL, testbench and reference-model changes kept as patches and every new
cell placed and connected by query: 19 cells, 4 hold buffers and 50 nets
routed again with every other net held as special wiring. From revision B on
the bit is part of the RTL, the testbench and the reference model, with the
same function, register bit and tests. The ECO's scripts left the main line
with it and stay at da4eafc, from which ``make signoff`` rebuilds releases 1.2
and 1.3. Their approach, cells found by query and the changed nets routed with
every other net held, is the model for the metal-only flow of release 2.1 (see
Spare cells).

Verification
------------

The specification and the reference model came before the RTL. The reference
model is checked by hand-worked unit tests taken from the interface
specification. The self-checking top-level testbench was written from the
interface specification by an engineer other than the RTL's author, and checks
every command, request and register read against the reference model. The
requests of one entry must also count up by one generation each, unless a reset
of either domain lies between them. Its twelve runs are these, each with its
own seed:

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Cases
   * - ``workload``
     - sustained hits on 4 KB pages at full rate for throughput, hit latency
       and the activity for power, then 100-byte packets across 4 KB pages
   * - ``reduced``
     - the same at the reduced rate, with ``ck_core`` stopped
   * - ``merge``
     - packets on one cold page at every spacing, the predictor against the
       reference model (falling and rising offsets, a jump, a hint change,
       faults and replays), mixed page sizes, 1,024 pages held in an emptied
       cache, M1, P2, P3, P4
   * - ``pressure``
     - pending table full with hits flowing, parking full, the replay reserve,
       a random stream with command credits held back, opens alone, M2
   * - ``completions``
     - failed, stale, unknown and duplicated answers, failing pages behind a
       2 MB hint, a lookup meeting a failed entry, M7
   * - ``reopen``
     - reopens while packets are parked or waiting, an open and a write back
       to back, P1
   * - ``crossing``
     - packets across page ends at both sizes and under both hints, with
       either page missing or failing
   * - ``reset_core``
     - core resets in mid-traffic at both rates, in each cycle of a register
       access and of a completion crossing, late answers, a core reset while a
       completed entry's chain replays and a flush after it, all three resets
       together, M5
   * - ``reset_hif``
     - ``ck_hif`` resets in mid-traffic at both rates and in each cycle of a
       request and its completion crossing, M4
   * - ``reset_cfg``
     - register-port resets in mid-traffic at both rates and in each
       ``ck_cfg`` cycle of a core register access, with an access in the first
       cycle after each; the command limit with a DMA engine that buffers 12
       commands (below)
   * - ``clock``
     - traffic with ``ck_core`` stopped, rate changes after quiesce, rate
       writes racing traffic, ``active_rate`` with the selected source
       stopped, core resets at full rate and with ``ck_core`` stopped
   * - ``registers``
     - reset values, read-only and unmapped addresses, ``enable``,
       ``DMA_CREDITS`` written while quiesced, statistics, flushes racing
       traffic and completions, a flush while fills are due, a flush written
       during another's sweep, M3, ``core_in_reset``

Every reset is applied at its specified minimum length. All twelve runs pass on
the RTL of commit 504dd11, with 100% hit throughput and 6-cycle hit latency at
both rates and 97.7% on the 100-byte crossing stream. They have not yet run on
a netlist. Every finding of the design review and of the protocol models is
mapped to its run in the *Bometa-ATP design review*.

The command limit case of ``reset_cfg`` sets ``DMA_CREDITS`` to 12 for a DMA
engine model that buffers 12 commands, holds each for 16 to 40 cycles and
flags an overrun. It pulses ``rst_cfg_n`` for 100 ns at a random phase, twice
under traffic and twice with the port quiesced, at both rates, and checks that
no more than 12 commands are ever outstanding, that ``DMA_CREDITS`` reads 32 and
``enable`` 1 after the pulse, and that admission goes on. Once, software then
quiesces without writing ``DMA_CREDITS`` again, and an engine with 32 buffers
must see 32 outstanding. A write of 4 while enabled must leave 12 outstanding
until the next quiesce, and 4 after it. The ``registers`` run writes
``DMA_CREDITS`` only while quiesced. On the RTL of 00d2fd7, before the take
rule, the case fails with 24 to 32 commands outstanding after each pulse and
with the write of 4 taking effect at once.

The rate race case of ``clock`` parks about 90 packets behind held answers,
releases them around a write of ``rate`` and makes 12 such writes, six each
way, at random phases of ``ck_core`` against ``ck_eco``. The testbench cannot
see the switch output, so from just before the write until ``active_rate``
follows transport sends nothing and the DMA engine model returns no credit.
Completions still cross, parked packets replay, and the DMA port model takes
a command on every change of the port. Every packet must leave once, and no
descriptor credit may come with the intake FIFO empty. Every run also checks
that ``dsc_credit``, ``dma_valid`` and ``dma_cmd`` change only on a rising edge
of the source that drives the core domain, and never twice within 1 ns. This
sees an extra clock edge only where an output changes on it, so the pulse
widths at the switch are left to the rate-switch netlist simulation. A copy of
the RTL that hides the command port for one cycle after each change of
``active_rate`` fails the case (one packet never leaves), and a copy that
drives ``active_rate`` from the select fails the stopped-source case. A copy
whose two sides of the switch ignore each other's enable passes all of it.

The merge unit carries the assertions that the protocol models name for rules
M1 and P4. They are compiled only when ``ATP_ASSERTIONS`` is defined, which
``design.json`` sets for the testbench alone, so synthesis, the ``rtl`` check,
the mutants and the four-state simulation read the RTL without them. M1 checks
that a replay deciding at S4 finds its entry completed, and that the fill
register holds only a completed entry, so no entry is freed before its fill is
written or dropped. P4 counts, for each entry, the packets decided onto its
chain at S4 that have not yet passed S4 again as a replay, and checks that an
entry is freed, by its chain draining or by a flush, only with that count at
zero, so that no entry is freed while a packet decided at S4 is unwritten or
still on its chain. Neither fires in the eleven runs that pass, nor in the
twelve runs of the testbench copy above. Each was seen to fire on a fault
planted in a copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - What fired
   * - The drained pulse of a chain clears ``chain_live`` at once, without the
       4-cycle wait for the last replay to pass S4
     - P4 in all twelve runs, as the entry is freed with its last replay in
       S2; run on past that error, the merge run shows M1 firing 881 times as
       those replays reach S4, while the testbench's own checks pass
   * - The release of an entry ignores a fill that is still due
     - M1 (fill register) in all twelve runs
   * - A packet that merges into an entry without a chain in the cycle of the
       entry's completion leaves ``has_chain`` at 0
     - P4 in the merge run, whose P4 case times a merge into the cycle of a
       prefetched entry's completion; the other runs do not meet that timing

Two more assertions hold what the allocation relies on (see Pending entries). An
entry's request flag may be set only while it is issued, and its fill due,
chain due and chain hand-off only while it is done. The first lets the
allocation write come last in the state update, and the second keeps the
fields that a hit leaves in a free entry unread. Neither fires in the twelve
runs. Each was seen to fire on a planted fault:

.. list-table::
   :header-rows: 1

   * - Planted fault
     - What fired
   * - A ``ck_hif`` reset event sets the request flag of every entry, not only
       of the issued ones
     - the request flag assertion in the ``reset_core`` and ``reset_hif``
       runs, and no other check
   * - The release of an entry ignores the two cycles of the completion delay
     - the done assertion first in four runs (``pressure``, ``reopen``,
       ``clock``, ``registers``), P4 first in five others
   * - A flush frees a completed entry without clearing its fill due
     - the done assertion in the ``registers`` run, and no other run

The ``registers`` run reaches that fault with a flush while fills are due.
Eight prefetched pages of one message are answered while a stream of hits on
16 other cached pages misses the L0 translations and reads the ways in every
cycle, so the eight fills wait, and the flush is written while the stream
still runs. The case checks that transport sends a descriptor
in every cycle from the release of the answers to the flush write, and that
after the flush every flushed page is requested again and leaves with the frame
of its new mapping. It passes on the RTL of 8c03469. On the planted copy
compiled without the assertions, the stale fills reach the cache after the
sweep, some under the flushed page and some under a stream page whose key the
freed entry has taken meanwhile. The run then fails on stream commands and
flushed pages that carry a wrong physical address, and on flushed pages that
are not requested again.

A short four-state simulation in Icarus (``make reset-4state``) resets the
design with ``ck_core`` running and stopped, as on the 400G part, and checks
that no control output is unknown after reset. It then reads one register and
requests a flush, whose drain waits on the merge unit's chain flags, and reads
``STATUS`` until ``flush_busy`` clears, within 40 reads, each read known. It
passes on the RTL, and a broken stand-in proves that it can fail. It also
fails on a copy of the RTL whose merge unit leaves ``chain_live`` out of its
reset, where ``flush_busy`` reads unknown and ``dsc_credit`` turns unknown.

The reset case ``case_reset_under_replay`` of ``reset_core`` shows the same
flag stuck at 1 after a core reset. It holds the DMA port while a completed
entry's waiting chain replays, checks that a flush stays busy (so the chain is
live), pulses ``rst_core_n``, then flushes and sends one packet of a new page.
The flush must end and the packet must be requested once and leave. On the
copy above the flush stays busy and the packet never leaves.

The reset simulation carries no traffic, so a register without reset that
traffic reads is not seen there. The rate-switch testbench therefore also runs
on the RTL (``make rate-switch-rtl``), elaborated by Yosys as for the reset
simulation and simulated in four states in Icarus. It has the pass criteria of
the netlist run (10 switches each way, every descriptor out exactly once, no
unknown on a control output), seed 1 and a limit of 300 s. It needs no layout,
so CI runs it on every landing. ``make rate-switch-rtl-fails`` turns both switch
gates into AND gates without their enable latches and must find the short
pulses. In these zero-delay runs ``ck_core`` and ``ck_eco`` can rise in the same
time step, so each rising edge of the switch output is credited to the source
whose gate output is high, and that source must have risen in the same step.

The ordering and replay rules of merge, parking and completion were
model-checked in two small Murphi models before their RTL was written, one of
the messages and one of the pipeline cycle by cycle (``make model``, outside
CI). They are described, with what they leave out, in the protocol models
document, and each counterexample they found is a bench case.

At sign-off the ``signoff`` command judges function, logic, timing, layout and
decks in all three modes on one layout. Our own scripts cover the rest:

.. list-table::
   :header-rows: 1

   * - Script
     - Passes when
     - State
   * - Scan shift simulation
     - a pattern passes through every chain unchanged in shift mode
     - not written
   * - Insertion and skew
     - every domain and mode of the routed design has at most 350 ps of
       insertion (core) and 80 ps of skew at SS
     - run on the trial tree only
   * - Utilization and floorplan
     - cells, taps and macros over the core are 52% on the frozen outline, and
       macros, pins, layers and chains are as planned
     - held by CI on every placement
   * - SLVT share
     - at most 32% of the cells are SLVT
     - 8.9% at placement
   * - Rate-switch netlist simulation
     - 10 switches each way at random source phases, no pulse under 500 ps at
       the switch output, every descriptor out exactly once
     - passes on the final netlist of run 9 (2,609 packets, shortest pulse
       500 ps)
   * - Rate-switch simulation with delays
     - the same switches with the final layout's delays at SS and at FF, no
       pulse at the switch output, the tree root or a register clock pin
       shorter than 500 ps less the duty-cycle loss of its path, and both
       switch gates' enables inside their setup and hold limits
     - run on run 9's final database (see below)

The rate-switch simulation with delays (``make rate-switch-sdf``, or one corner
with ``rate-switch-sdf-slow`` and ``rate-switch-sdf-fast``; ``make signoff`` runs
both corners beside the sign-off run) takes the final
database and netlist from ``NETSIM_DB`` and ``NETSIM_NETLIST`` and never starts
the back end. One OpenROAD session per corner reads the database in the full
mode of the flow, extracts the parasitics with OpenRCX and writes an SDF of that
corner. The rate switch is an event of the functional modes, and the full mode
times both switch gates with the tree built. Verilator has no SDF annotation,
so Icarus Verilog (``-gspecify``), the simulator of the zero-delay run, runs the
same testbench on the netlist with the SDF annotated, taking the
late values at SS and the early ones at FF. The cell models that the script
builds from the Liberty files get one specify path per delay arc and no delays
of their own. Three things are done differently from a plain annotation:

* Icarus annotates ``INTERCONNECT`` entries only by searching the whole top
  level for each port, which would take hours on this netlist, so the script
  puts each wire delay into the netlist copy as a delayed assignment in front
  of its load pin (132,872 of them on run 9). Wire delays to output ports are
  left out.
* Icarus takes an escaped dot in an SDF name for a level of hierarchy, so
  instance names get a colon in place of the dot in both copies.
* Conditional arcs are dropped where an unconditional arc exists, and merged
  into one otherwise (only the XOR and XNOR cells).

Transport, the DMA engine and the host model take their clock from the register
clock pin nearest the mean arrival of each tree that no clock gate stops,
because the port budgets count from the mean arrival. From the switch output
on, a ck_core pulse is shorter low than high by the difference of the fall and
rise delays of its path, which the SDF gives as 12.3 ps to the switch output,
18.4 ps to the tree root (``clkbuf_0_clk/Y``) and 33.9 ps to
``fill_data[81]_reg/CLK`` at SS. Each point is therefore held to 500 ps less
that difference, rounded down to 0.1 ps and less 0.1 ps, which allows for the
tree's duty-cycle loss and nothing more.

Icarus Verilog evaluates no timing check: the 351,886 checks of the SDF are
left out, and the run says so. The mode constraints hold the ``ENA`` pins of
``u_clock_switch/u_core_gate`` and ``u_clock_switch/u_eco_gate`` constant by case
analysis in all three modes, so no sign-off timing checks these enables
either. The testbench therefore measures, at every enable change, its margin
to the setup and hold that the SDF gives the gate. The setup and hold of every
other register are left to sign-off's timing at SS and FF in each mode. The
switch's synchronizer flops take their asynchronous inputs without
metastability, and no minimum pulse width is checked beyond the pulses measured
here.

Both corners pass on run 9's final database and netlist, which are not signed
off, with seed 1. The narrowest pulse at each point is the steady ck_core low
phase, 0.1 ps above its limit as the limits are set, and the enables change far
from the gates' rising edges:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Switches each way, with traffic flowing
     - 10 and 10, 10
     - 10 and 10, 10
   * - Packets sent, out exactly once
     - 2,487, 2,487
     - 2,659, 2,659
   * - Switch output, narrowest high and low (limit)
     - 512.3 and 487.7 ps (487.6)
     - 508.0 and 492.0 ps (491.9)
   * - Tree root ``clkbuf_0_clk/Y`` (limit)
     - 518.4 and 481.6 ps (481.5)
     - 512.2 and 487.8 ps (487.7)
   * - Register clock pin (limit)
     - ``fill_data[81]_reg/CLK``, 533.9 and 466.1 ps (466.0)
     - ``s4[83]_reg/CLK``, 521.2 and 478.8 ps (478.7)
   * - Low phase at a handover
     - 1,363 to 3,970 ps
     - 1,338 to 4,304 ps
   * - Switch output behind its source
     - 99.1 ps
     - 47.3 to 47.9 ps
   * - Enable setup margin, ``u_core_gate`` and ``u_eco_gate``
     - 869.0 and 1,482.0 ps
     - 933.2 and 1,539.2 ps
   * - Enable hold margin, ``u_core_gate`` and ``u_eco_gate``
     - 108.2 and 93.7 ps
     - 51.3 and 44.8 ps
   * - Run time
     - 1,325 s
     - 1,310 s

A copy of the SS run with the rise delay of ``u_clock_switch/u_clock_or`` from
its ``ck_eco`` input 400 ps longer in the SDF (``make rate-switch-sdf-fails``, one
switch each way) fails as it must: ``ck_eco`` high pulses of 413.1 ps at the
switch output, 419.2 ps at the tree root and 434.7 ps at the register clock pin,
942 of them at each point. Its low pulses, 487.7, 481.6 and 466.1 ps, match the
limits summed from the SDF to 0.1 ps, which shows the delays annotated.

Rebuilding the layout
---------------------

From revision B the rebuilt layout depends on the committed files, the
installed tools (Yosys 0.69 with its ABC and ``read_slang``, OpenROAD 26Q2 and
the ``signoff`` command), the ASAP7 files under ``FLOW_HOME`` and the pinned
thread counts (4 for the OpenROAD stages, 12 for routing, 8 for sign-off), and
on nothing else. Up to release 1.3 it also depended on the memory layout of the
Yosys process. ``splitnets`` keeps the multi-bit wires that it splits in a map
ordered by their addresses and adds the bit wires in that order, ``opt_clean``
then rebuilds its list of connections in wire order and ``insbuf`` numbers its
buffers in list order. The size of the environment, the build folder's name,
the checkout's path and even two runs under the same conditions could
therefore give netlists whose buffers carry each other's names, and placement
then started from another order (run record *Runs 20 and 21*). Synthesis now
sorts the design by name after each ``splitnets``, so that every later pass
sees wires and cells in an order that follows from the design alone. Register
names are made from the bit wires as before.

``make check-synth-determinism`` shows it. It synthesizes twice at once, in
``build/determinism/a`` under a fixed environment and in
``build/determinism/a_longer_name`` with a variable of 2,048 characters added,
and compares the two netlists byte for byte. Release 1.2's script fails it in
7 of 9 runs, with the two netlists of runs 20 and 21. The sort changes the
order in which ABC sees the logic, so the netlist of the same RTL is another
one (52,062 cells and 6,670.8 um2 against 52,848 and 6,753.7 um2, with the same
9,266 registers), and all 50 syntheses of run 26 gave it (run record *Run 26*).

Releases 1.2 and 1.3 keep their script at da4eafc, from which ``make signoff``
rebuilds both. Their netlist is the ``synth.v`` whose SHA-256 begins with
``cb0815e380c7a64c`` and release 1.2's final DEF begins with
``e9e14ae923eb51b2``. Since that script depends on the memory layout, a
rebuild of them can give the second host's netlist (``e090815d8fd18ca8``) and
another layout, which also passed sign-off in run 20.

Status
------

RTL freeze is declared at commit a04899b, with ``MERGE_DEPTH`` 16 and the
outline of 231.0 by 144.5 um. From then on an RTL change needs a reason from a
report, a review or a failing test, given in its commit. Coverage runs in CI
from the freeze. Every figure that rests on the abstract macro view remains an
estimate.

Revision B changes the RTL after the freeze, for three reasons. Release 1.3's
function (``CONTROL.prefetch_off``) becomes part of the RTL, with the same
register bit, gate and tests, so that the next base layer carries no ECO. The
switch's OR3 is replaced by a NOR3 and an inverter, with four-unit gates, to
close the rate-switch item that release 1.2 left open (see Switch and test mux
output stage). The test muxes get the same output stage, because the design
review of revision B found their OR2 outputs over the clock-path slew goal
(finding B2). The outline, macro row, pins, power grid and limits stay as they
were. Release 1.3 remains the signed-off release. Run 34, one ``make signoff``
of revision B from a clean checkout, passed every sign-off check but ``record``,
which still held release 1.2's figures until run 35 recorded revision B's, and
every own check but ``make check-views``, whose ``ats_cpl_ready``
clock-to-output arc is 4.0 ps early against 3 ps. Its core tree also reads
83.5 ps over every sink against 80 ps, which the check of that time did not
judge. After run 34 four RTL defects were mended, each with a failing test:
the drain after a reset (Tags and generations), the ATS ports under
``rst_hif_n``, the prefetch's page size (Pending entries) and the merge while packets
wait (rule 3). Run 43 built the mended RTL from a clean checkout and failed
sign-off on setup (-63.6 ps at SS), slew (473 ps on two placement-buffer nets)
and hold (-1.1 ps at FF), while every own check passed, the core tree with
51.6 ps over every sink. Global route now repairs twice with 20 ps of setup
margin and the tree stage holds macros back only beyond 75 ps, which read
+19.9 ps and 69.0 ps at global route on run 43's placement (runs 44 and 45).
The post-route round still routes every net again, which lost 94 ps against
its estimate in run 43, and a stage after it now swaps cells of the remaining
setup and hold paths to another threshold-voltage flavour without changing a
wire; on run 43's rerouted database it reached +3.0 ps of setup at SS and
+3.1 ps of hold at FF with 159 swaps (run 47). The merge unit now keeps the
packets of a page with an issued entry behind that entry while packets of
other pages wait (rule 3). Run 48, the layout of that RTL from a clean
checkout, passes sign-off with 13.6 ps of setup at SS and 5.4 ps of hold at FF,
but five inner pins of the core tree read up to 58.5 ps at TT against the own
55 ps clock-path slew limit, on a trunk net of about 75 um from the rate
switch to four BUFx24. A larger driver gains 0.7 ps there (run 49), so the
tree stage now gives such a first buffer a twin against the same inverter,
and run 51 (run 48's RTL with that tree) read 50.3 ps at TT on its routed
database. After run 48 the waiting chain is retried in passes that end only at
the tail (rule 3), so that a packet of a pending or answered page leaves in the
next pass that reaches it however often other answers come. The retry's page
compare checks each bit against the carry from the bits below instead of adding
1 for a second part, because that adder set the worst setup path of the tree
stage (-47.7 ps at SS) once the passes had lengthened the admission path.
Release 2.0 waits for a clean run of the head with its figures recorded.

These points are open:

* A stream of 100-byte packets on 4 KB pages runs at 97.7% at both rates, the
  ceiling of the east port, since each of the 24 crossing packets in 1,024
  leaves as two commands (see Command output). Hits run at 100%.
* The design places 53,613 cells at depth 16 in run 13, the smallest depth,
  against the 47,000 of the requirements. The planned size is corrected (see
  Size). Delay-oriented mapping places about 47,000 but misses setup at the
  tree stage (run record *Delay-targeted mapping trial*).
* The core clock tree meets 350 ps at SS in every mode on run 18's final
  layout (333.3 ps at full rate, 335.4 ps in shift mode, 50.8 ps of skew, see
  Insertion delay). Release 1.1 (run 16) missed it by 4.9 to 7.2 ps.
* Release 1.3, the prefetch-disable ECO on release 1.2's layout (see Prefetch
  disable as an ECO), is signed off. Run 24, one ``make signoff`` of da4eafc
  from an empty build, rebuilt release 1.2 byte for byte, signed it off, built
  the ECO on it and signed that off with its own configuration: ``SIGNOFF
  PASS`` for both, 23 cells added, 50 nets routed again, no start cell moved
  or removed, setup and hold as in release 1.2, and every own check passes on
  both layouts. The ECO has been built on this one layout of release 1.2 only.
* Release 1.2 (run 18, fb7c6c2) is signed off: ``SIGNOFF PASS`` with setup
  met by 17.6 ps at SS and hold by 5.3 ps at FF in every mode, and every own
  check that ``make signoff`` runs passes on the same layout. Run 19, the same
  ``make signoff`` from an empty build, rebuilds that layout (final DEF and
  netlist equal byte for byte) with the same figures. Release 1.1
  (run 16, 695469d) met setup by 10.8 ps and hold by 5.3 ps. The ECO round
  repairs on the routed parasitics and then routes every net again, which lost
  3.9 to 33.3 ps of setup in runs 9 to 14. It now repairs setup with 30 ps of
  margin and repairs shift-mode hold a second time with the changed nets
  unwired, because the repair's estimate of a buffered synchronizer input was
  17 ps slow (run record *Runs 15 and 16*). Scan flops may be sized there,
  since the worst paths of run 13 started at one-unit scan flops with up to
  237 ps of output slew. What the reroute still loses is taken back by
  threshold-voltage swaps on the rerouted database: in each mode, cells of the
  paths under 10 ps of setup slack move one flavour faster and cells of the
  paths under 2 ps of hold slack one flavour slower, while the other check
  keeps 2 ps of hold and 4 ps of setup. The flavours of a cell differ only in
  the implant layer, so no wire changes. Flops keep their flavour, since a
  flop of another flavour loads its clock net differently.
* ``tst_se`` reaches its loads through one port buffer that the ECO round
  places at the pin.
* Routing, DRC and LVS are clean on run 18, and slew and capacitance are met at
  every corner.
* The M1 and P4 assertions are in the merge unit, for the testbench only (see
  Verification). Each fires on its planted fault, and neither fires in the
  eleven runs that pass or in the twelve runs of the quiescing testbench copy.
* The core now takes ``DMA_CREDITS`` only during its reset and while the port
  is quiesced, so ``rst_cfg_n`` alone leaves the limit in use. The
  ``reset_cfg`` run checks it with a DMA engine that buffers 12 commands (see
  Verification), and all twelve runs pass.
* The testbench's rate race holds transport and the DMA engine's credits over
  each handover, since it cannot see the switch output, and so a descriptor
  or credit crossing the switch at the west and east ports is left to the
  rate-switch netlist simulation. That simulation writes ``rate`` with
  traffic flowing in half of its switches. On the synthesized netlist of this
  RTL it made 10 switches each way, 10 of them with traffic, every one of
  2,609 packets came out once, and no pulse was shorter than 500 ps.
* The clock gates of the switch are held enabled or disabled by case analysis
  in every mode, so sign-off's timing never checks their enables. The
  rate-switch simulation with delays measures their margins at SS and FF on
  run 18 (at least 44.5 ps of hold and 868.2 ps of setup), but the simulator
  evaluates none of the SDF's timing checks (see Verification).
