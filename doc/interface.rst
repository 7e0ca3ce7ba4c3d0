Bometa-ATP interface specification
==================================

Bometa-ATP takes write packet descriptors from transport, translates each
packet's virtual address through its translation cache or over ATS, and hands
the DMA engine one write command per packet (two for a packet that crosses a
page). This document states what is seen at the ports and registers, closely
enough to verify the block from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dsc_valid``
     - in
     - 1
     - core
     - A descriptor is on ``dsc_data`` in this cycle
   * - ``dsc_data``
     - in
     - 128
     - core
     - Descriptor (write packet or message open)
   * - ``dsc_credit``
     - out
     - 1
     - core
     - One pulse returns one descriptor credit to transport
   * - ``dma_valid``
     - out
     - 1
     - core
     - A DMA write command is on ``dma_cmd`` in this cycle
   * - ``dma_cmd``
     - out
     - 128
     - core
     - DMA write command
   * - ``dma_credit``
     - in
     - 1
     - core
     - One pulse grants one command credit
   * - ``ats_req_valid``, ``ats_req_data[63:0]``, ``ats_req_ready``
     - out, out, in
     - 1, 64, 1
     - ``ck_hif``
     - Translation requests, valid/ready
   * - ``ats_cpl_valid``, ``ats_cpl_data[63:0]``, ``ats_cpl_ready``
     - in, in, out
     - 1, 64, 1
     - ``ck_hif``
     - Translation completions, valid/ready
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
     - in
     - 1, 1, 12, 32
     - ``ck_cfg``
     - Register access request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - 1, 32
     - ``ck_cfg``
     - Register access acknowledge and read data
   * - ``tst_mode``, ``tst_se``, ``tst_si[7:0]``
     - in
     - 1, 1, 8
     - ``ck_tst``
     - Test mode, scan enable, scan inputs
   * - ``tst_so[7:0]``
     - out
     - 8
     - ``ck_tst``
     - Scan outputs
   * - ``ck_core``, ``ck_eco``, ``ck_hif``, ``ck_cfg``, ``ck_tst``
     - in
     - 1 each
     -
     - Clocks (1.0 GHz, 625 MHz, 500 MHz, 100 MHz, 100 MHz)
   * - ``rst_core_n``, ``rst_hif_n``, ``rst_cfg_n``
     - in
     - 1 each
     -
     - Resets, active low, asynchronous assertion

"Core" is the output of the clock switch: ``ck_core`` at full rate and
``ck_eco`` at reduced rate. Every port of the core domain is sampled and driven
on the rising edge of that clock. ``tst_mode`` and ``tst_se`` are held low in
functional operation, and ``ck_tst`` may then run, because the test clock muxes
let it through only while ``tst_mode`` is high. In functional operation ``tst_so`` is low.

Descriptor intake
-----------------

Transport may send one descriptor per cycle, and only against a credit. Once
the translation cache has been cleared after the core reset, the block returns
8 credits as 8 ``dsc_credit`` pulses, the last of them within 270 core cycles
of the release of ``rst_core_n``. Transport starts with no credits, and a
reset of the core domain takes all of them back (transport is reset with it,
see Resets). Each descriptor that leaves the
intake FIFO, of any kind, returns one credit. A descriptor sent without a credit
is a protocol error of transport and may be lost.

A descriptor sampled on the edge where ``dsc_valid`` is high is accepted. Its
first bits give its kind.

.. list-table:: Descriptor kinds, ``dsc_data[127:126]``
   :header-rows: 1

   * - Code
     - Kind
     - Handling
   * - ``01``
     - write packet
     - translated, one or two DMA commands
   * - ``10``
     - message open
     - writes the message context, no command
   * - ``00``, ``11``
     - reserved
     - dropped and counted (``STAT_DROPPED``), credit returned

.. list-table:: Write packet
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - ``01``
   * - 125:119
     - ``msg``
     - message ID, 0 to 127
   * - 118:105
     - ``seq``
     - packet sequence number, carried to the command
   * - 104:73
     - ``offset``
     - byte offset of the payload in the message
   * - 72:60
     - ``length``
     - payload bytes, 1 to 4096
   * - 59:44
     - ``handle``
     - transport's buffer handle of the payload
   * - 43:0
     - reserved
     - ignored

.. list-table:: Message open
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - kind
     - ``10``
   * - 125:119
     - ``msg``
     - message ID
   * - 118:71
     - ``base``
     - virtual address of the message's first byte (48 bits)
   * - 70:51
     - ``pasid``
     - address space of the message
   * - 50:19
     - ``msg_length``
     - message length in bytes
   * - 18
     - ``hint``
     - initial page-size hint, 0 for 4 KB, 1 for 2 MB
   * - 17:0
     - reserved
     - ignored

An open replaces the message's context whether or not the message was open
before. Every descriptor of the message that is accepted after the open uses the
new context, and every descriptor accepted before it keeps the old one, whether
it is still in the pipeline, parked behind a pending translation, or waiting for
a pending entry. A write packet needs exactly this:

1. The message is open, else the command is a fault (code 1).
2. ``length`` is 1 to 4096, else fault (code 3).
3. ``offset + length <= msg_length``, else fault (code 2).

The virtual address is ``va = base + offset`` (48 bits, wrapping).

Page-crossing packets
~~~~~~~~~~~~~~~~~~~~~

The page size of a translation is known only once it is found. A packet whose
bytes ``va`` to ``va + length - 1`` cross the end of the page that holds
``va`` leaves as two commands. The first covers ``va`` up to the end of that
page. The second covers the rest, with ``buffer_offset`` equal to the first
part's length, and is translated on its own, so the two parts may leave in
either order and far apart. Both carry the packet's ``msg``, ``seq`` and
``handle``. ``last`` is 1 on the second part, and on every packet that does not
cross. A crossing packet costs one more pass through the pipeline, so a stream
of 100-byte packets on 4 KB pages runs at 41 descriptors in 42 cycles.

DMA commands
------------

A command goes out only against a command credit. The number of commands that
may be outstanding is ``DMA_CREDITS`` (reset value 32). The count of available
credits is ``DMA_CREDITS`` minus the commands sent plus the ``dma_credit``
pulses received since the core reset ended. The DMA engine never returns more
credits than the commands it has received.

The core keeps its own copy of the limit. It takes the value of
``DMA_CREDITS`` during the core reset and while the port is quiesced, that is
while ``enable`` is 0 and ``idle`` is 1, and holds it at all other times. A
write of ``DMA_CREDITS`` while the port is not quiesced takes effect at the
next quiesce, and a read returns the value written, not the limit in use.
Software writes ``DMA_CREDITS`` while the port is quiesced and before it sets
``enable``, and the core has taken the value by the time an ``enable`` written
in a later access reaches it.

``rst_cfg_n`` returns ``enable`` to 1 and ``DMA_CREDITS`` to 32. Under traffic
``enable`` is 1 already, so a register-port reset alone leaves admission running
and the limit in use unchanged. With the port quiesced, the ``enable`` of 1
reaches the core before the value 32 can be taken, so the limit in use stays
there too. The core takes 32 at the next quiesce, so software writes
``DMA_CREDITS`` again before it sets ``enable``. For example, with a DMA engine
that buffers 12 commands and ``DMA_CREDITS`` at 12, a pulse of ``rst_cfg_n`` in
mid-traffic never lets more than 12 commands be outstanding.

.. list-table:: DMA write command, ``dma_cmd``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127
     - ``fault``
     - 1: no translation; the DMA engine drops the payload and reports the fault
   * - 126
     - ``last``
     - 1 on the only or the last command of a packet
   * - 125:119
     - ``msg``
     - from the descriptor
   * - 118:105
     - ``seq``
     - from the descriptor
   * - 104:92
     - ``length``
     - bytes of this command, 1 to 4096
   * - 91:79
     - ``buffer_offset``
     - first payload byte of this command in the handle's buffer
   * - 78:63
     - ``handle``
     - from the descriptor
   * - 62:60
     - ``fault_code``
     - 0 none, 1 message not open, 2 out of bounds, 3 bad length,
       4 translation failed
   * - 59:52
     - reserved
     - 0
   * - 51:0
     - ``pa``
     - physical address of the first byte; 0 when ``fault`` is 1

For a 4 KB page ``pa = {ppn, va[11:0]}``, and for a 2 MB page
``pa = {ppn[39:9], va[20:0]}``. A fault command has ``last`` set and carries
the ``length`` and ``buffer_offset`` of the whole packet, or of the second part
when the second part of a crossing packet fails.

Every accepted write packet leaves exactly once: as one command, as two parts,
or as one fault command. Commands of packets that hit leave in the order their
descriptors were accepted. This order includes the first part of a crossing
packet whose first page hits, and the second part is free. A packet that
misses leaves once its translation returns, and the order between packets of
different pages, and between a missed packet and later hits, is free. Packets
parked on one pending page leave in the order they were accepted.

Hit latency
~~~~~~~~~~~

A write packet that hits, with the intake FIFO empty, an output credit
available and no replay competing, is sampled with ``dsc_valid`` on edge 0 and
its command is launched with ``dma_valid`` from edge 6, six core cycles, at
both rates.

Translation and ATS
-------------------

The translation cache holds 1,024 entries, 4 ways of 256 sets, of 4 KB or 2 MB
pages, tagged with PASID, page number and page size. A message's page-size hint
picks the set. Every completion for a message sets its hint to the completion's
page size. A wrong hint costs a redundant ATS request, never a wrong
translation.

A packet that misses the cache is matched against the pending pages
(``MERGE_DEPTH`` = 16 entries). A match on an issued entry parks the packet
behind that entry. A match on a completed entry is a hit, except in the two
core cycles after its completion while packets parked on it have not yet been
handed to replay, when the packet parks behind them too. No match allocates a
free entry and sends a request. Two packets on one page never cause two
requests while the first is pending, whatever their spacing. With no free
entry the packet parks on the waiting chain and looks up again later. While
packets wait there, a new miss allocates nothing. It still parks behind an
issued entry of its page and leaves with that entry's answer, unless an older
packet of that page may be waiting. In that case it joins the waiting chain
too, so that it cannot pass an older packet of its page. An entry counts as
waited on once a waiting packet matched it on its way to the waiting chain, or
when it is allocated while a waiting packet's 4 KB page falls in its bucket (a
2 MB entry while any packet waits). It stays so until no packet of its bucket
waits, or until a pass over the waiting chain (below) has compared every
waiting packet with it and none of them matched it (*Bometa-ATP design plan*,
Rules of merge, parking and replay, rule 3). A second part, and a packet
outside the page that a completion returned, go to the waiting chain without
being matched and count for the page they will look up.

Waiting packets look up again in passes over the waiting chain. A pass starts
at the head and takes the packets one at a time in the order they joined the
chain, packets that join during the pass included. A packet that finds its page
in the cache or in the pending table, or a free entry, leaves the chain as any
lookup would. One that cannot leave in order keeps its place for the next pass.
Once a packet of the pass has kept its place, the later packets of that pass
take no free entry, and they also keep their place when they match an entry
that a kept packet matched or that was allocated after it looked up. Such
entries stay in the table until the pass ends. A pass ends only at the tail, so
a pass that kept a packet for want of a free entry still lets the later packets
of pending and answered pages leave, and the next pass starts at the head,
where the oldest waiting packet takes the entry that has freed. A packet whose
page's completed entry is still replaying looks up again once the replay has
ended. After a pass that kept a packet while the pending table stayed the same
and no packet joined the chain, the next pass waits for a change of either. So
a waiting packet never leaves ahead of an older packet of its page, and one
whose page is pending or answered leaves with that answer in the next pass that
reaches it, whatever waits ahead of it and however often other answers come. At
admission a waiting packet goes ahead of new descriptors when its page is in
the pending table or an entry is free, and otherwise takes a cycle in which no
new descriptor is admitted.

The predictor keeps, per message, the highest page that any of its packets has
touched and the prefetch frontier, the highest page it has asked for. Pages
are counted from the page that holds the message's base, in units of the
message's hint, and a message starts with both at page 0 and nothing asked.
With every write packet that is not a replay, a retry or a fault, it raises the
highest page to the packet's last page and raises the frontier to at least the
highest page. Then, when the frontier is less than ``min(highest + 8, last
page of the message)``, it asks for the frontier's next page and advances the
frontier by one. The first packet of a message asks for the page after its
last page. A jump forward therefore restarts prefetching just above the new
highest page, and pages skipped by the jump are fetched on demand.

For example, with answers held, packets on pages 0, 0, 100, 100, 100 of a
128-page message give the requests 0 (demand), 1, 2 (prefetch), 100 (demand),
101, 102, 103 (prefetch).

A change of the message's hint restarts both counts at the page that holds the
next packet. A prefetch is dropped (``STAT_PF_DROPPED``) when a pending entry of
its own page size holds its page, or when it finds 4 or fewer free entries, and
the frontier advances all the same. Pending pages of the other size do not
count, so a 2 MB prefetch over a pending 4 KB page and a 4 KB prefetch inside a
pending 2 MB page are both requested. Prefetches are not checked against the
cache.

Prefetch disable
~~~~~~~~~~~~~~~~

From release 1.3, ``CONTROL.prefetch_off`` turns the predictor off for
bring-up. While the core sees 1, no new prefetch is allocated. The highest page
still rises with every write packet and the frontier is still raised to at
least the highest page, but the frontier does not advance beyond it.
Prefetches allocated before the bit took effect are sent, completed, filled
and counted as usual, so ``STAT_PF`` can still rise after the bound, when
they enter the request FIFO toward ``ck_hif``, which drains only while
``ats_req_ready`` is high. ``STAT_PF_DROPPED`` stops, since nothing new is
allocated or dropped. When the bit returns to 0, prefetching resumes under the
rule above from the stored frontier, which never falls, so no page is asked
twice by one message between opens. For example, packets on pages 0, 0 ask for
pages 1 and 2; with the bit set a packet on page 0 asks for nothing and the
frontier stays at 2; with the bit cleared again the next packet on page 0 asks
for page 3. Demand misses, merging, parking, hit throughput and hit latency do
not change, and the bit can be written at any time without a quiesce.
``rst_cfg_n`` alone clears it, and prefetching resumes.

The bit takes its new value at the ``ck_cfg`` edge that raises ``cfg_ack``. The
core samples it through a two-flop synchronizer and registers it once more
ahead of the predictor's update, so a write packet that enters the update
stage (S3) on the 4th core clock edge after ``cfg_ack`` rises, or later, sees
the new value, and earlier packets may see either value. A packet sampled on
``dsc_data`` on the first core edge after ``cfg_ack`` rises enters S3 three
edges later, so it is the first one that is sure to see the new value, and a
wait in the intake FIFO only delays it. The same bound holds when the bit is
cleared. A prefetch request leaves on ``ats_req_data`` later than the update
that allocates it (18 to 22 core cycles in the testbench), and only while
``ats_req_ready`` is high. ``CONTROL`` holds ``enable``, ``rate`` and
``prefetch_off`` in one word, so software writes the bit together with the
current values of the other two.

ATS request, ``ats_req_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``tag``
     - pending entry (bits 63:59) and its generation (bits 58:56), which is 1
       in an entry's first request after a core reset
   * - 55:36
     - ``pasid``
     -
   * - 35:0
     - ``vpn``
     - ``va[47:12]`` of the address that missed or was prefetched, and for a
       prefetch under the 2 MB hint the first 4 KB page of the 2 MB page

ATS completion, ``ats_cpl_data``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - ``tag``
     - as in the request
   * - 55:54
     - ``status``
     - ``00`` success, any other value failure
   * - 53
     - ``size``
     - 0 for a 4 KB page, 1 for a 2 MB page
   * - 52:40
     - reserved
     - ignored
   * - 39:0
     - ``ppn``
     - physical page number in 4 KB units (bits 8:0 ignored for 2 MB)

On ``ats_req`` and ``ats_cpl`` a transfer takes place on a ``ck_hif`` edge
with valid and ready high. Valid, once high, stays high with its data
unchanged until that edge, and only a reset withdraws ``ats_req_valid`` (see
Resets).

Requests leave in batches of up to 8, back to back while ``ats_req_ready`` is
high. A batch closes when it holds 8 requests or when 4 core cycles pass
without a new one, so misses that come less than 4 cycles apart leave
together. Completions may return in any order. A completion whose tag names an
entry that is not waiting, or an older generation, is dropped and counted
(``STAT_CPL_DROPPED``). A parked packet whose address lies outside the page
that a completion returned (a 2 MB hint answered with a 4 KB page) looks up
again. A failed completion covers the page that its ``size`` bit gives, as a
successful one does, so its parked packets inside that page leave as fault
commands (code 4) and the others look up again. A lookup inside the page that
matches the failed entry before it is freed leaves as a fault too. The
generation of an entry advances on every allocation and every resend.

An entry never has more than one request outstanding. After a ``ck_hif``
reset alone, as after a core reset, no request is sent until every request
sent before the reset has been answered, and those answers are dropped and
counted (``STAT_CPL_DROPPED``). The ``ck_hif`` side knows which tags have a
request out, so a duplicate or a completion with an unknown tag that arrives
during the drain is dropped and counted without ending it. Every issued entry
is then requested again under its next generation. With this rule
no answer can be taken under a repeated tag, and the generation only has to
catch duplicates.

The host must answer every request exactly once, including requests that were
sent before a reset of either domain alone. A duplicated completion is dropped
and counted only while its entry has not advanced its generation eight times
since the request and no core reset lies between the request and the
duplicate. Any other duplicate is outside this contract, because the block
cannot tell it from an answer.

Registers
---------

The register port is a request/acknowledge handshake on ``ck_cfg``. The
requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
stable and holds them until the cycle in which ``cfg_ack`` is high for one
cycle. ``cfg_rdata`` is valid in that cycle, and is 0 after a write. In the
next cycle ``cfg_req`` may stay high for a new access. Addresses are byte
addresses of 32-bit registers. An address that names no register reads 0 and
ignores writes. Bits that name no field read 0 and ignore writes, and
``COMMAND`` reads 0. Registers of the core domain are reached through a
handshake into the core clock and take up to about 16 ``ck_cfg`` cycles. While
the core domain is in reset they read 0 and ignore writes, and the access
completes. An access to a core register that is under way when ``rst_core_n``
is asserted completes, returning the register's value or 0.

Outside a reset of the register port, ``cfg_rdata`` changes only in a cycle in
which ``cfg_ack`` is high, so it holds the data of the last access until the
next acknowledge. During the reset it may still change, because an
acknowledge that the reset masks can load it in the cycle in which
``rst_cfg_n`` falls. From the first ``ck_cfg`` edge after ``rst_cfg_n`` rises
it reads 0 until the next acknowledge.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x41545001
     - block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``enable``: admit new descriptors; bit 1 ``rate``: 1 selects
       ``ck_core``, 0 ``ck_eco`` (reset by ``rst_core_n`` only); bit 2
       ``prefetch_off``: 1 stops new prefetches (release 1.3 on, reset by
       ``rst_cfg_n``; reads 0 in release 1.2)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - bit 0 ``idle``; bit 1 ``active_rate``: 1 while the switch lets
       ``ck_core`` through to the core domain (see Changing the rate); bit 2
       ``flush_busy``; bit 3 ``core_in_reset``: 1 from the assertion of
       ``rst_core_n`` until the second ``ck_cfg`` edge after its release
   * - 0x00C
     - ``DMA_CREDITS``
     - RW
     - 32
     - command credits the DMA engine grants, 1 to 255; the core takes a new
       value only during the core reset and while the port is quiesced
   * - 0x010
     - ``COMMAND``
     - WO
     -
     - bit 0: flush the translation cache
   * - 0x020
     - ``STAT_DESC``
     - RO
     - 0
     - descriptors accepted
   * - 0x024
     - ``STAT_CMD``
     - RO
     - 0
     - commands sent
   * - 0x028
     - ``STAT_HIT``
     - RO
     - 0
     - lookups that hit the cache or a completed entry
   * - 0x02C
     - ``STAT_MISS``
     - RO
     - 0
     - lookups that missed
   * - 0x030
     - ``STAT_MERGE``
     - RO
     - 0
     - misses parked behind a pending entry
   * - 0x034
     - ``STAT_ATS_REQ``
     - RO
     - 0
     - requests, demand, prefetch and resend
   * - 0x038
     - ``STAT_PF``
     - RO
     - 0
     - prefetch requests
   * - 0x03C
     - ``STAT_PF_DROPPED``
     - RO
     - 0
     - prefetches dropped
   * - 0x040
     - ``STAT_CPL_DROPPED``
     - RO
     - 0
     - completions dropped by tag
   * - 0x044
     - ``STAT_FAULT``
     - RO
     - 0
     - fault commands sent
   * - 0x048
     - ``STAT_DROPPED``
     - RO
     - 0
     - reserved descriptors dropped
   * - 0x04C
     - ``FAULT_LOG``
     - RO
     - 0
     - last fault: code (bits 31:29), ``msg`` (bits 20:14), ``seq`` (bits 13:0)

Statistics are 32-bit counters of the core domain that wrap, and are cleared by
the core reset. A lookup, as ``STAT_HIT`` and ``STAT_MISS`` count it, is the
first pass of a write packet that passes the checks under Descriptor intake,
or a retry. Replays are not lookups. A request is counted in ``STAT_ATS_REQ``,
and a prefetch in ``STAT_PF`` too, when it enters the request FIFO toward
``ck_hif``. A prefetch whose request a ``ck_hif`` reset discards before then is
counted only as a resend. ``idle`` is 1 when the intake FIFO is empty, no item
is in the pipeline, nothing is parked and no pending entry is in use.

Changing the rate
~~~~~~~~~~~~~~~~~

Software quiesces the port before it changes the rate. It stops transport and
waits until transport holds all 8 of its descriptor credits, clears ``enable``,
waits for ``idle``, writes ``rate``, and waits until ``active_rate`` follows
before it sets ``enable`` again and restarts transport.

The credit wait is needed because ``enable`` stops admission from the intake
FIFO and leaves the FIFO itself alone. A descriptor that is still in the FIFO
when ``enable`` clears stays there and returns no credit until ``enable`` is
set again, and ``idle`` does not come meanwhile. Transport's credit count shows
when the FIFO is empty, since every descriptor that leaves it returns one. For
example, if transport stops with three descriptors queued behind a short run of
command credits and ``enable`` is cleared at once, ``idle`` stays 0 until
software sets ``enable`` again.

Transport and the DMA engine change their clock with the block's, and nothing
crosses the west and east ports from the write of ``rate`` until
``active_rate`` follows (*Bometa-ATP integration notes*, Changing the rate).
The switch stops the old clock on its low phase, then starts the new one on
its low phase, so the core clock never has a high or low phase shorter than
that of the slower source (no pulse under 500 ps). ``rate`` is written only
with the block idle, as in the procedure above, because with packets inside
the block commands and credits can cross the ports between the write and
``active_rate``.

``active_rate`` is the ``ck_core`` side of the switch, seen through two
``ck_cfg`` flops, so it follows the switch two to three ``ck_cfg`` cycles late.
It rises at the end of a handover to ``ck_core``, once ``ck_eco`` has stopped
and ``ck_core`` is let through, and falls at the start of a handover to
``ck_eco``, as soon as ``ck_core`` is held off and before ``ck_eco`` starts.
During a handover in either direction the core clock stops for a few cycles of
the two sources, and ``active_rate`` reads 0 in that gap. It reads 0 from the
assertion of ``rst_core_n`` on, since the reset selects ``ck_eco``.

A source that is selected while it is stopped never takes over, and the core
domain then has no clock at all. With ``rate`` at 1 and ``ck_core`` stopped (on
the 400G part, for example), ``active_rate`` reads 0 until ``ck_core`` runs,
and writing ``rate`` back to 0 hands the core domain to ``ck_eco`` again. With
``ck_eco`` selected and stopped, ``active_rate`` falls as usual and reads 0
although no clock runs. If ``ck_core`` stops while it drives the core domain,
``active_rate`` keeps reading 1, because only a ``ck_core`` edge or a core reset
takes it back, and a write of ``rate`` to 0 takes effect only then. While the
core domain has no clock, ``idle`` and ``flush_busy`` hold their last values,
and an access to a register of the core domain is acknowledged only when the
clock returns or a core reset comes, unless a register-port reset abandons it.

Flushing the translation cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to ``COMMAND`` bit 0 sets ``flush_busy``. The block stops admitting
new descriptors from transport, while replays and retries still go. Once the
pipeline is empty and no entry whose translation has arrived has a packet on
its chain, it clears every cache entry and the translations held in flops,
and frees every pending entry whose translation has arrived without filling
it. Every entry still waiting for its answer is marked, its answer is dropped
and counted when it comes, and it is then requested again under its next
generation, so that its parked packets are translated afresh. ``flush_busy``
then clears and admission resumes, possibly before the marked entries are
answered. Host software issues the flush after it changes a mapping that the
block may have cached, and takes the invalidation as complete once
``flush_busy`` reads 0. A flush written while one is running is merged with
it during its drain, as the clear is still ahead, and makes it run again from
its drain when written during its sweep, so that the entries requested during
the sweep are marked too; ``flush_busy`` stays 1 until that second run ends.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
each clock domain that it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Effect elsewhere
   * - ``rst_core_n``
     - 64 ns
     - pipeline, intake FIFO, contexts (valid bits), translation cache (by a
       256-cycle sweep after release), pending table, parking, credits, L0
       translations, statistics, a flush under way (``flush_busy`` reads 0
       after the reset), ``CONTROL.rate`` (to ``ck_eco``)
     - ``dsc_credit`` and ``dma_valid`` are low from its assertion; both crossing
       FIFOs are reset on both sides; the ATS request side sends nothing until
       every request sent before the reset has been answered, and drops those
       answers
   * - ``rst_hif_n``
     - 64 ns
     - ATS request and completion interfaces; the record of the tags that have
       a request out is kept, because the host still answers requests sent
       before the reset, and is cleared only by a reset of both together
     - both crossing FIFOs are reset on both sides; once both sides are out of
       reset and every request sent before it has been answered (answers
       dropped), every issued pending entry is requested again under its next
       generation
   * - ``rst_cfg_n``
     - 100 ns
     - register port, ``CONTROL.enable``, ``DMA_CREDITS``
     - an access in flight is abandoned; the rate does not change; the core
       keeps its command limit until the port is quiesced

The minimum lengths cover two cycles of every clock that the reset must clear,
at the slowest rate, plus the clock switch handing over to ``ck_eco`` with
``ck_core`` stopped, with margin (see the plan's reset section). While its
logic is in reset, a port accepts nothing: ``dsc_credit`` and ``dma_valid``
stay low during a core reset, ``ats_req_valid`` and ``ats_cpl_ready`` stay low
during a ``ck_hif`` reset, and ``cfg_ack`` stays low during a ``ck_cfg``
reset. The two ATS ports change only on ``ck_hif`` edges, so the host and the
block always see the same transfers. They are low from the first ``ck_hif``
edge that sees ``rst_hif_n`` low, which is the first edge after its assertion
or, when the assertion falls inside that edge's setup window, the next one.
They can rise again from the third edge after ``rst_hif_n`` rises. A transfer on
the first edge still takes place: a request taken on it counts as sent, and a
completion taken on it answers its request and is dropped and counted
(``STAT_CPL_DROPPED``). The ``ck_hif`` side is not reset by a core reset alone. It reaches the
ATS ports on the first ``ck_hif`` edge after ``rst_core_n`` falls, and from then
until every request sent before it has been answered it sends no request and
takes every completion (``ats_cpl_ready`` high) and drops it.

``rst_core_n`` and ``rst_hif_n`` either overlap by at least 64 ns, which is a
reset of both together, or one rises at least 64 ns before the other falls.
Anything between is not allowed, because the block and the host must agree on
which of the two it was. After a reset of both together, the host answers no
request sent before it.

``rst_hif_n`` alone needs a running core clock. While the core domain has no
clock (a selected source that is stopped), ``rst_core_n`` is asserted with it,
as a reset of both together.

A reset of the core domain is a reset of the port. Transport and the DMA
engine are reset with it, restart with no descriptor credits and with the DMA
engine's buffers empty, and follow the block to ``ck_eco``. Descriptors sent
during the reset are lost. ``rst_hif_n`` alone loses no descriptor: packets
parked behind a pending page stay parked until the page is requested again and
answered. ``rst_cfg_n`` alone loses nothing but the access in flight.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A lookup of a page whose completion has arrived but whose fill is not
       yet in the cache
     - hit, from the pending entry
   * - A lookup of a page in the cycle its completion arrives or in the two
       cycles after
     - a merge behind the entry if packets are parked on it, else a hit; both
       give one command with the completed frame
   * - Packets of one message on one cold page, any spacing
     - one request; all packets leave with its frame
   * - A prefetch of a page that a demand miss asks for in the same cycle
     - one request
   * - A prefetch of a page that is pending for another message of the same
       PASID
     - dropped and counted (``STAT_PF_DROPPED``); under another PASID it is
       requested
   * - A 2 MB prefetch and a demand miss under the 4 KB hint on a page inside
       it, at any spacing
     - the prefetch is requested and not counted as dropped; the demand is
       requested once, or parks behind the prefetch if that is pending when it
       looks up
   * - A fill waiting while no pending entry is free, under a stream of hits
       at one per cycle
     - admission holds back one write or retry, so the fill is written and the
       entry frees while the stream goes on
   * - An open of a message while its packets are parked or waiting
     - parked and waiting packets keep the old base and PASID
   * - An open and a packet of the same message in consecutive cycles
     - the packet uses the new context
   * - Two packets of one message with falling offsets one cycle apart
     - the highest page only rises; no page is prefetched twice by one message
       between opens
   * - ``enable`` cleared while descriptors wait in the intake FIFO
     - they stay in the FIFO, return no credit and keep ``idle`` at 0 until
       ``enable`` is set, then leave the FIFO in the order accepted
   * - A write of ``DMA_CREDITS``, or ``rst_cfg_n`` alone, while the port is
       not quiesced
     - the core keeps the limit in use until ``enable`` is 0 and ``idle`` is 1
   * - A flush racing a completion
     - the completion's translation is not used after ``flush_busy`` clears
   * - A completion with a stale or unknown tag
     - dropped and counted
   * - Two completions for one tag, within the host contract above
     - the first is used, the second dropped and counted
   * - From release 1.3, a write of ``prefetch_off`` to 1 while write
       packets are in the pipeline and full-rate traffic goes on, at either rate
     - a packet that reaches the predictor's update on the 4th core edge after
       ``cfg_ack`` rises, or later, asks for no new page; an earlier one may
       still ask for one; every packet leaves exactly once
   * - Write packets of a message while the core sees ``prefetch_off`` at 1
     - the highest page still rises with every packet, and the frontier is
       raised to at least the highest page and goes no further; demand misses,
       merging, parking, hits at one per cycle and the hit latency of 6 cycles
       are as with the bit at 0
   * - A write of ``prefetch_off`` to 1 while prefetches allocated before it
       wait for ``ats_req_ready``
     - they are counted in ``STAT_PF`` as they enter the request FIFO toward
       ``ck_hif`` and sent when ``ats_req_ready`` allows; no prefetch is
       allocated or dropped after the bound, so ``STAT_PF_DROPPED`` stays
   * - A write of ``prefetch_off`` to 0 while write packets are in the
       pipeline
     - from the same bound on, prefetching resumes under the normal rule from
       the stored frontier, which never falls; no page is asked twice by one
       message between opens
   * - Packets on pages 0 and 0, then on page 0 with ``prefetch_off`` at 1,
       then on page 0 with it at 0 (all answers returned in between)
     - requests for page 0 (demand) and pages 1 and 2, none for the third
       packet, and page 3 for the fourth; page 1 is not asked again
   * - ``rst_cfg_n`` alone while ``prefetch_off`` is 1, under traffic
     - the bit reads 0 and prefetching resumes from the stored frontier once
       ``rst_cfg_n`` is released; the rate and the command limit in use do not
       change
   * - ``rst_core_n`` while ``prefetch_off`` is 1
     - the bit stays 1, so messages opened after the reset prefetch nothing
       until it is written to 0
   * - ``rst_hif_n`` alone while ``prefetch_off`` is 1, under traffic, with
       prefetches allocated before the bit took effect still pending at the
       host, in the request FIFO or waiting for ``ats_req_ready``
     - the bit stays 1 and reads 1 in the first ``ck_cfg`` cycle after the
       reset, and nothing new is prefetched or dropped, so ``STAT_PF_DROPPED``
       stays; once the answers owed from before the reset are dropped, every
       issued entry, prefetches included, is requested once more under its
       next generation, and the packets parked behind it leave once with the
       new answer; with the bit cleared again, prefetching resumes from the
       stored frontier
   * - A write of ``CONTROL`` in the first ``ck_cfg`` cycle after
       ``rst_core_n``, ``rst_hif_n`` or ``rst_cfg_n`` ends
     - the access is acknowledged (after the register port's own reset
       synchronizer for ``rst_cfg_n``) and the bit takes the value written;
       the first packets after the reset follow it
   * - A write of ``CONTROL`` that changes ``rate`` and ``prefetch_off`` in
       one access, or a write of ``prefetch_off`` in the access after a write
       of ``rate``, with the port quiesced
     - both take effect; the bound counts core clock edges, so the bit
       reaches the predictor once the new clock runs; no descriptor is lost
       or duplicated
