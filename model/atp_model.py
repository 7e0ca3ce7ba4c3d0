"""Transaction-level reference model of Bometa-ATP, as seen at its ports.

Each call is one transaction in the order the ports see it: a descriptor
accepted from transport, a completion taken from the host, a register access.
The model keeps no cycle timing, so a write of CONTROL.prefetch_off applies
from the next descriptor on. Commands come out as soon as their translation
is known, requests as soon as an entry is allocated, and a completed entry fills
the cache and frees at once. Where the block's timing decides an outcome (a
prefetch dropped against an entry that the model has already freed, an entry
count), the model is exact only while the host holds its answers back, which is
how the testbench uses it. For the same reason it never sees a lookup meet a
failed entry before that entry is freed, which the block sends out as a fault
command (code 4) like the entry's parked packets.

The testbench checker (tb/atp_tb_pkg.sv) mirrors these rules: the field layouts,
the write checks and their order, va = base + offset, the page-crossing split,
the physical address, the predictor, one request per pending page and one per
entry at a time, the drains after a reset, the drop rules for completions, the
register map and the statistics.
"""

from dataclasses import dataclass, field

# sizes
MERGE_DEPTH = 16
PREFETCH_AHEAD = 8
PREFETCH_RESERVE = 4
VA_MASK = (1 << 48) - 1
PAGE_4K, PAGE_2M = 0, 1
SHIFT = {PAGE_4K: 12, PAGE_2M: 21}

# descriptor kinds
KIND_WRITE = 0b01
KIND_OPEN = 0b10

# fault codes
FAULT_NONE = 0
FAULT_NOT_OPEN = 1
FAULT_BOUNDS = 2
FAULT_LENGTH = 3
FAULT_ATS = 4

# register map
ID_VALUE = 0x41545001
REG_ID = 0x000
REG_CONTROL = 0x004
REG_STATUS = 0x008
REG_DMA_CREDITS = 0x00C
REG_COMMAND = 0x010
STAT_NAMES = ("desc", "cmd", "hit", "miss", "merge", "ats_req", "pf", "pf_dropped",
              "cpl_dropped", "fault", "dropped")
REG_STAT = {name: 0x020 + 4 * index for index, name in enumerate(STAT_NAMES)}
REG_FAULT_LOG = 0x04C


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit bits {high}:{low}")
    return value << low


# descriptors

@dataclass(frozen=True)
class Write:
    msg: int
    seq: int
    offset: int
    length: int
    handle: int

    def pack(self):
        return (place(KIND_WRITE, 127, 126) | place(self.msg, 125, 119) | place(self.seq, 118, 105)
                | place(self.offset, 104, 73) | place(self.length, 72, 60) | place(self.handle, 59, 44))


@dataclass(frozen=True)
class Open:
    msg: int
    base: int
    pasid: int
    msg_length: int
    hint: int = PAGE_4K

    def pack(self):
        return (place(KIND_OPEN, 127, 126) | place(self.msg, 125, 119) | place(self.base, 118, 71)
                | place(self.pasid, 70, 51) | place(self.msg_length, 50, 19) | place(self.hint, 18, 18))


@dataclass(frozen=True)
class Reserved:
    kind: int


def decode_descriptor(word):
    kind = bits(word, 127, 126)
    if kind == KIND_WRITE:
        return Write(bits(word, 125, 119), bits(word, 118, 105), bits(word, 104, 73), bits(word, 72, 60),
                     bits(word, 59, 44))
    if kind == KIND_OPEN:
        return Open(bits(word, 125, 119), bits(word, 118, 71), bits(word, 70, 51), bits(word, 50, 19),
                    bits(word, 18, 18))
    return Reserved(kind)


# commands and ATS beats

@dataclass(frozen=True)
class Command:
    msg: int
    seq: int
    length: int
    buffer_offset: int
    handle: int
    last: int = 1
    fault: int = 0
    fault_code: int = FAULT_NONE
    pa: int = 0

    def pack(self):
        return (place(self.fault, 127, 127) | place(self.last, 126, 126) | place(self.msg, 125, 119)
                | place(self.seq, 118, 105) | place(self.length, 104, 92) | place(self.buffer_offset, 91, 79)
                | place(self.handle, 78, 63) | place(self.fault_code, 62, 60) | place(self.pa, 51, 0))

    @staticmethod
    def unpack(word):
        if bits(word, 59, 52):
            raise ValueError("reserved command bits 59:52 are not 0")
        return Command(msg=bits(word, 125, 119), seq=bits(word, 118, 105), length=bits(word, 104, 92),
                       buffer_offset=bits(word, 91, 79), handle=bits(word, 78, 63), last=bits(word, 126, 126),
                       fault=bits(word, 127, 127), fault_code=bits(word, 62, 60), pa=bits(word, 51, 0))


@dataclass(frozen=True)
class Request:
    tag: int
    pasid: int
    vpn: int
    prefetch: bool = False

    def pack(self):
        return place(self.tag, 63, 56) | place(self.pasid, 55, 36) | place(self.vpn, 35, 0)

    @staticmethod
    def unpack(word):
        return Request(bits(word, 63, 56), bits(word, 55, 36), bits(word, 35, 0))


@dataclass(frozen=True)
class Completion:
    tag: int
    status: int
    size: int
    ppn: int

    def pack(self):
        return place(self.tag, 63, 56) | place(self.status, 55, 54) | place(self.size, 53, 53) | place(self.ppn, 39, 0)

    @staticmethod
    def unpack(word):
        return Completion(bits(word, 63, 56), bits(word, 55, 54), bits(word, 53, 53), bits(word, 39, 0))


def make_tag(entry, generation):
    return (entry << 3) | (generation & 7)


# address arithmetic

def virtual_address(base, offset):
    return (base + offset) & VA_MASK


def page_of(va, size):
    return va >> SHIFT[size]


def page_end(va, size):
    """First byte above the page of the given size that holds va."""
    return ((va >> SHIFT[size]) + 1) << SHIFT[size]


def physical_address(va, size, ppn):
    if size == PAGE_2M:
        return ((ppn >> 9) << 21) | (va & ((1 << 21) - 1))
    return (ppn << 12) | (va & 0xFFF)


def write_fault(context, write):
    """Fault code of a write packet from its context at acceptance, checked in the specified order."""
    if context is None:
        return FAULT_NOT_OPEN
    if not 1 <= write.length <= 4096:
        return FAULT_LENGTH
    if write.offset + write.length > context.msg_length:
        return FAULT_BOUNDS
    return FAULT_NONE


def fault_command(write, code):
    return Command(write.msg, write.seq, write.length, 0, write.handle, last=1, fault=1, fault_code=code)


def split(write, va, size):
    """(length, buffer_offset, va) of each part of a packet whose first byte lies in a page of this size."""
    end = page_end(va, size)
    if va + write.length <= end:
        return [(write.length, 0, va)]
    first = end - va
    return [(first, 0, va), (write.length - first, first, end & VA_MASK)]


def part_command(write, part, translation):
    """Command for one part; translation is (ok, size, ppn) for the part's address."""
    length, buffer_offset, va = part
    ok, size, ppn = translation
    last = 1 if buffer_offset or length == write.length else 0
    if not ok:
        return Command(write.msg, write.seq, length, buffer_offset, write.handle, last=1, fault=1, fault_code=FAULT_ATS)
    return Command(write.msg, write.seq, length, buffer_offset, write.handle, last=last,
                   pa=physical_address(va, size, ppn))


def expected_commands(write, context, translate):
    """Every command of one packet, given its context at acceptance and a function (pasid, va) -> (ok, size, ppn).

    A failed first page makes one fault command for the whole packet, since its page size is not known. A failed
    second page makes a fault command for the second part alone (our reading: the specification gives fault commands
    the whole packet's length, which cannot hold for a packet whose first part has already left)."""
    code = write_fault(context, write)
    if code:
        return [fault_command(write, code)]
    va = virtual_address(context.base, write.offset)
    ok, size, ppn = translate(context.pasid, va)
    if not ok:
        return [fault_command(write, FAULT_ATS)]
    parts = split(write, va, size)
    commands = [part_command(write, parts[0], (ok, size, ppn))]
    if len(parts) == 2:
        commands.append(part_command(write, parts[1], translate(context.pasid, parts[1][2])))
    return commands


# predictor

@dataclass
class Context:
    base: int
    pasid: int
    msg_length: int
    hint: int
    highest: int = 0
    frontier: int = 0
    restart: bool = False

    def last_page(self):
        return page_of(virtual_address(self.base, max(self.msg_length, 1) - 1), self.hint)


def open_context(descriptor):
    """A fresh context: highest page and frontier at the message's first page, nothing asked."""
    first = page_of(descriptor.base, descriptor.hint)
    return Context(descriptor.base, descriptor.pasid, descriptor.msg_length, descriptor.hint, first, first)


def predict(context, va, length, off=False):
    """Advance the predictor for one write packet; return the page to prefetch, in hint units, or None.

    Pages are absolute here, which counts the same as from the message's first page. The frontier is raised
    to the highest page before the comparison, and a change of hint restarts both at the packet's page.
    With off (CONTROL.prefetch_off as the packet sees it) both are raised as usual and nothing is asked,
    so the frontier stays where it is until a packet raises the highest page above it."""
    if context.restart:
        context.highest = context.frontier = page_of(va, context.hint)
        context.restart = False
    context.highest = max(context.highest, page_of((va + length - 1) & VA_MASK, context.hint))
    context.frontier = max(context.frontier, context.highest)
    if off:
        return None
    limit = min(context.highest + PREFETCH_AHEAD, context.last_page())
    if context.frontier < limit:
        context.frontier += 1
        return context.frontier
    return None


# translation engine

@dataclass
class Entry:
    state: str = "free"  # free, issued
    generation: int = 0
    marked: bool = False  # by a flush: the answer owed is dropped, then the entry asks again
    pasid: int = 0
    page: int = 0
    size: int = PAGE_4K
    msg: int = 0
    vpn: int = 0
    chain: list = field(default_factory=list)

    def holds(self, pasid, va):
        return self.state != "free" and self.pasid == pasid and page_of(va, self.size) == self.page


@dataclass
class Item:
    """A write packet or its second part on its way through lookup."""
    write: Write
    pasid: int
    va: int
    hint: int
    part: int  # 0 whole or first part, 1 second part
    buffer_offset: int = 0
    length: int = 0


class AtpModel:
    def __init__(self, merge_depth=MERGE_DEPTH):
        self.merge_depth = merge_depth
        self.requests = []  # every request sent, in order
        self.outstanding = []
        self.draining = []  # (tag, counted) of answers owed from before a reset
        self.dma_credits = 32
        self.enable = 1
        self.prefetch_off = 0
        self.rate = 0
        self.reset_core()

    # resets

    def reset_core(self):
        self.contexts = {}
        self.cache = {}
        self.entries = [Entry() for _ in range(self.merge_depth)]
        self.waiting = []
        self.stats = dict.fromkeys(STAT_NAMES, 0)
        self.fault_log = 0
        self.rate = 0
        self.flush_busy = 0
        # Requests sent before the reset must be answered before any new one goes out; their answers are
        # dropped in the drain, uncounted, since the statistics restart with the reset.
        self.draining = [(tag, False) for tag, _ in self.draining] + [(tag, False) for tag in self.outstanding]
        self.outstanding, self.held, self.resend = [], [], set()

    def reset_hif(self):
        """As after a core reset, answers owed are awaited and dropped (counted, as in the protocol models'
        bench case); then every issued entry asks again under its next generation."""
        self.draining += [(tag, True) for tag in self.outstanding]
        self.resend |= {tag >> 3 for tag in self.outstanding}
        self.outstanding = []

    def reset_cfg(self):
        self.enable = 1
        self.prefetch_off = 0
        self.dma_credits = 32

    # descriptors

    def descriptor(self, word):
        """Accept one descriptor; return the commands that leave because of it."""
        self.stats["desc"] += 1
        descriptor = decode_descriptor(word)
        if isinstance(descriptor, Reserved):
            self.stats["dropped"] += 1
            return []
        if isinstance(descriptor, Open):
            self.contexts[descriptor.msg] = open_context(descriptor)
            return []
        context = self.contexts.get(descriptor.msg)
        code = write_fault(context, descriptor)
        if code:
            return self._emit([fault_command(descriptor, code)])
        va = virtual_address(context.base, descriptor.offset)
        item = Item(descriptor, context.pasid, va, context.hint, 0, 0, descriptor.length)
        out = self._lookup(item)
        page = predict(context, va, descriptor.length, self.prefetch_off)
        if page is not None:
            self._prefetch(descriptor.msg, context, page)
        return out + self._retry_waiting()

    def _lookup(self, item, retry=False):
        key = self._cache_key(item.pasid, item.va, item.hint)
        if key is not None:
            self.stats["hit"] += 1
            return self._translated(item, *self.cache[key])
        self.stats["miss"] += 1
        for entry in self.entries:
            if entry.holds(item.pasid, item.va):
                # A new miss parks behind a pending page only if no older packet of that page waits.
                if not retry and any(entry.holds(other.pasid, other.va) for other in self.waiting):
                    self.waiting.append(item)
                    return []
                self.stats["merge"] += 1
                entry.chain.append(item)
                return []
        entry = self._free_entry()
        if entry is None or (self.waiting and not retry):
            self.waiting.append(item)
            return []
        self._allocate(entry, item.pasid, item.va, item.hint, item.write.msg)
        entry.chain.append(item)
        self._send(entry, prefetch=False)
        return []

    def _prefetch(self, msg, context, page):
        va = (page << SHIFT[context.hint]) & VA_MASK
        free = sum(entry.state == "free" for entry in self.entries)
        pending = any(entry.size == context.hint and entry.holds(context.pasid, va) for entry in self.entries)
        if pending or free <= PREFETCH_RESERVE:
            self.stats["pf_dropped"] += 1
            return
        entry = self._free_entry()
        self._allocate(entry, context.pasid, va, context.hint, msg)
        self._send(entry, prefetch=True)

    def _cache_key(self, pasid, va, hint):
        """The cache is indexed by the hint and tagged with the size, so a page cached at the other size misses."""
        key = (pasid, hint, page_of(va, hint))
        return key if key in self.cache else None

    def _free_entry(self):
        return next((entry for entry in self.entries if entry.state == "free"), None)

    def _allocate(self, entry, pasid, va, hint, msg):
        entry.state, entry.pasid, entry.size, entry.msg = "issued", pasid, hint, msg
        entry.page, entry.vpn, entry.chain = page_of(va, hint), va >> 12, []

    def _send(self, entry, prefetch, resend=False):
        entry.generation = (entry.generation + 1) & 7
        request = Request(make_tag(self.entries.index(entry), entry.generation), entry.pasid, entry.vpn, prefetch)
        self.stats["ats_req"] += 1
        self.stats["pf"] += int(prefetch and not resend)
        if self.draining:
            self.held.append(request)
        else:
            self._out(request)

    def _drained(self):
        """Every answer owed from before a reset has come: entries whose request was lost ask again."""
        held = {request.tag >> 3 for request in self.held}
        for index in sorted(self.resend - held):
            if self.entries[index].state == "issued":
                self.entries[index].marked = False
                self._send(self.entries[index], prefetch=False, resend=True)
        for request in self.held:
            self._out(request)
        self.held, self.resend = [], set()

    def _out(self, request):
        self.requests.append(request)
        self.outstanding.append(request.tag)

    def _translated(self, item, size, ppn, ok=True):
        """Commands of an item whose page is known; the second part of a crossing packet looks up on its own."""
        write = item.write
        if item.part:
            part = (item.length, item.buffer_offset, item.va)
            return self._emit([part_command(write, part, (ok, size, ppn))])
        if not ok:
            return self._emit([fault_command(write, FAULT_ATS)])
        parts = split(write, item.va, size)
        out = self._emit([part_command(write, parts[0], (ok, size, ppn))])
        if len(parts) == 2:
            length, buffer_offset, va = parts[1]
            out += self._lookup(Item(write, item.pasid, va, size, 1, buffer_offset, length))
        return out

    def _emit(self, commands):
        for command in commands:
            self.stats["cmd"] += 1
            if command.fault:
                self.stats["fault"] += 1
                self.fault_log = (command.fault_code << 29) | (command.msg << 14) | command.seq
        return commands

    # completions

    def completion(self, word):
        """Take one completion from the host; return the commands that it releases."""
        completion = Completion.unpack(word)
        owed = next((item for item in self.draining if item[0] == completion.tag), None)
        if owed is not None:
            self.draining.remove(owed)
            self.stats["cpl_dropped"] += int(owed[1])
            if not self.draining:
                self._drained()
            return []
        if completion.tag in self.outstanding:
            self.outstanding.remove(completion.tag)
        index, generation = completion.tag >> 3, completion.tag & 7
        entry = self.entries[index] if index < self.merge_depth else None
        if entry is None or entry.state != "issued" or entry.generation != generation:
            self.stats["cpl_dropped"] += 1
            return []
        if entry.marked:
            entry.marked = False
            self.stats["cpl_dropped"] += 1
            self._send(entry, prefetch=False, resend=True)
            return []
        ok = completion.status == 0
        size = completion.size
        chain, entry.chain, entry.state = entry.chain, [], "free"
        context = self.contexts.get(entry.msg)
        if context is not None and context.hint != size:
            context.hint, context.restart = size, True
        if ok:
            ppn = completion.ppn & ~0x1FF if size == PAGE_2M else completion.ppn
            self.cache[(entry.pasid, size, page_of(entry.vpn << 12, size))] = (size, ppn)
        out = []
        for item in chain:
            # A packet outside the page that the completion names looks up again, failed or not (our reading).
            if page_of(item.va, size) != page_of(entry.vpn << 12, size):
                out += self._lookup(item)
            else:
                out += self._translated(item, size, completion.ppn if ok else 0, ok)
        return out + self._retry_waiting()

    def _retry_waiting(self):
        """The oldest waiting packet looks up again once it can leave, park or allocate."""
        out = []
        while self.waiting and self._can_retry(self.waiting[0]):
            out += self._lookup(self.waiting.pop(0), retry=True)
        return out

    def _can_retry(self, item):
        pending = any(entry.holds(item.pasid, item.va) for entry in self.entries)
        cached = self._cache_key(item.pasid, item.va, item.hint) is not None
        return pending or cached or self._free_entry() is not None

    # flush and registers

    def flush(self):
        """Forget every translation and mark every entry still waiting: its answer is dropped and counted when
        it comes, and it then asks again under its next generation."""
        self.cache.clear()
        for entry in self.entries:
            if entry.state == "issued":
                entry.marked = True

    def idle(self):
        return not self.waiting and all(entry.state == "free" for entry in self.entries)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.enable | (self.rate << 1) | (self.prefetch_off << 2)
        if address == REG_STATUS:
            return int(self.idle()) | (self.rate << 1) | (self.flush_busy << 2)
        if address == REG_DMA_CREDITS:
            return self.dma_credits
        if address == REG_FAULT_LOG:
            return self.fault_log
        for name, stat_address in REG_STAT.items():
            if address == stat_address:
                return self.stats[name] & 0xFFFFFFFF
        return 0

    def write(self, address, data):
        if address == REG_CONTROL:
            self.enable, self.rate, self.prefetch_off = data & 1, (data >> 1) & 1, (data >> 2) & 1
        elif address == REG_DMA_CREDITS:
            self.dma_credits = data & 0xFF
        elif address == REG_COMMAND and data & 1:
            self.flush()

