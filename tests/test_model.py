# Hand-worked cases from the interface specification for the reference model
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from atp_model import (  # noqa: E402
    MERGE_DEPTH,
    PREFETCH_RESERVE,
    PAGE_2M, PAGE_4K, REG_CONTROL, REG_FAULT_LOG, REG_ID, REG_STAT, AtpModel, Command, Completion, Open, Request, Reserved,
    Write, decode_descriptor, expected_commands, open_context, physical_address, predict, split, virtual_address,
    write_fault)


def four_k(ppn):
    return lambda pasid, va: (True, PAGE_4K, ppn + (va >> 12))


# bit layouts

def test_write_packet_layout():
    word = Write(msg=1, seq=1, offset=0, length=1, handle=0).pack()
    assert word == 0x40800200_00000000_10000000_00000000
    full = Write(msg=127, seq=0x3FFF, offset=0xFFFFFFFF, length=0x1FFF, handle=0xFFFF).pack()
    assert full == (1 << 126) | ((1 << 126) - (1 << 44))
    assert decode_descriptor(word | 0xABC) == Write(1, 1, 0, 1, 0)


def test_open_layout():
    word = Open(msg=0, base=1, pasid=1, msg_length=1, hint=1).pack()
    assert word == (2 << 126) | (1 << 71) | (1 << 51) | (1 << 19) | (1 << 18)
    assert decode_descriptor(word) == Open(0, 1, 1, 1, 1)
    assert decode_descriptor(0) == Reserved(0)
    assert decode_descriptor(3 << 126) == Reserved(3)


def test_command_layout():
    command = Command(msg=5, seq=7, length=100, buffer_offset=64, handle=0x1234, last=1, pa=0xABCDE234)
    word = command.pack()
    assert word >> 126 == 0b01
    assert (word >> 105) & 0x1FFFFF == (5 << 14) | 7
    assert (word >> 92) & 0x1FFF == 100
    assert (word >> 79) & 0x1FFF == 64
    assert (word >> 63) & 0xFFFF == 0x1234
    assert word & ((1 << 52) - 1) == 0xABCDE234
    assert Command.unpack(word) == command
    with pytest.raises(ValueError):
        Command.unpack(word | (1 << 55))


def test_ats_layouts():
    request = Request(tag=(3 << 3) | 5, pasid=0xABCDE, vpn=0x123456789)
    assert request.pack() == 0x1D_ABCDE_123456789
    completion = Completion(tag=0x1D, status=0, size=1, ppn=0x12345)
    assert completion.pack() == 0x1D20_0000_0001_2345
    assert Completion.unpack(0x1D20_0000_0001_2345 | (0x1FFF << 40)) == completion


# addresses

def test_virtual_and_physical_address():
    va = virtual_address(0x7F00_0000_1000, 0x234)
    assert va == 0x7F00_0000_1234
    assert physical_address(va, PAGE_4K, 0xABCDE) == 0xABCDE234
    # bits 8:0 of a 2 MB frame are ignored
    assert physical_address(0x1234, PAGE_2M, 0x12345) == 0x12201234
    assert virtual_address(0xFFFF_FFFF_F000, 0x1800) == 0x800


def test_split_at_page_end():
    write = Write(0, 0, 0, 100, 0)
    assert split(write, 0x1FC0, PAGE_4K) == [(64, 0, 0x1FC0), (36, 64, 0x2000)]
    assert split(write, 0x1FC0, PAGE_2M) == [(100, 0, 0x1FC0)]
    assert split(write, 0x1FFFC0, PAGE_2M) == [(64, 0, 0x1FFFC0), (36, 64, 0x200000)]
    assert split(Write(0, 0, 0, 4096, 0), 0x1000, PAGE_4K) == [(4096, 0, 0x1000)]


def test_hundred_byte_stream_costs_one_pass_in_42():
    passes = sum(len(split(Write(0, n, 100 * n, 100, 0), 100 * n, PAGE_4K)) for n in range(41))
    assert passes == 42


def test_crossing_commands():
    context = open_context(Open(3, 0x10_0000_0000, 9, 1 << 20))
    translate = four_k(0x5000)
    commands = expected_commands(Write(3, 11, 0xFC0, 100, 0x77), context, translate)
    base_ppn = 0x5000 + (0x10_0000_0000 >> 12)
    assert commands == [
        Command(3, 11, 64, 0, 0x77, last=0, pa=(base_ppn << 12) | 0xFC0),
        Command(3, 11, 36, 64, 0x77, last=1, pa=(base_ppn + 1) << 12),
    ]


def test_crossing_with_second_page_failing():
    context = open_context(Open(3, 0, 9, 1 << 20))

    def translate(pasid, va):
        return (va < 0x1000, PAGE_4K, 0x40 + (va >> 12))

    commands = expected_commands(Write(3, 1, 0xFC0, 100, 5), context, translate)
    assert commands[0] == Command(3, 1, 64, 0, 5, last=0, pa=0x40FC0)
    assert commands[1] == Command(3, 1, 36, 64, 5, last=1, fault=1, fault_code=4)
    failed = expected_commands(Write(3, 2, 0x1FC0, 100, 5), context, translate)
    assert failed == [Command(3, 2, 100, 0, 5, last=1, fault=1, fault_code=4)]


# write checks

def test_fault_codes_in_order():
    context = open_context(Open(0, 0, 0, 8192))
    assert write_fault(None, Write(0, 0, 0, 0, 0)) == 1
    assert write_fault(context, Write(0, 0, 0, 0, 0)) == 3
    assert write_fault(context, Write(0, 0, 0, 4097, 0)) == 3
    assert write_fault(context, Write(0, 0, 9000, 0, 0)) == 3
    assert write_fault(context, Write(0, 0, 4096, 4096, 0)) == 0
    assert write_fault(context, Write(0, 0, 4097, 4096, 0)) == 2
    assert write_fault(context, Write(0, 0, 0xFFFFFFFF, 1, 0)) == 2
    command = expected_commands(Write(0, 4, 4097, 4096, 9), context, four_k(0))[0]
    assert command == Command(0, 4, 4096, 0, 9, last=1, fault=1, fault_code=2, pa=0)


# predictor

def test_predictor_sequence_with_falling_offsets():
    context = open_context(Open(0, 0, 0, 32 * 4096))
    pages = [0, 0, 9, 4] + [3, 2, 1, 0] * 4
    asked = [predict(context, page * 4096, 128) for page in pages]
    # the jump to page 9 raises the frontier to 9 before it asks, so pages 3 to 8 are never prefetched
    assert asked == [1, 2, 10, 11, 12, 13, 14, 15, 16, 17] + [None] * 10
    assert context.highest == 9


def test_predictor_stops_at_last_page_of_message():
    context = open_context(Open(0, 0x3000, 0, 3 * 4096))
    asked = [predict(context, 0x3000, 64) for _ in range(4)]
    assert asked == [4, 5, None, None]


def test_predictor_counts_two_megabyte_pages():
    context = open_context(Open(0, 0x4000_0000, 0, 64 << 21, hint=PAGE_2M))
    assert predict(context, 0x4000_0000 + (3 << 21), 4096) == (0x4000_0000 >> 21) + 4
    assert context.highest == (0x4000_0000 >> 21) + 3


def test_predictor_with_prefetch_off_raises_both_counts_and_asks_nothing():
    context = open_context(Open(0, 0, 0, 32 * 4096))
    assert [predict(context, 0, 128) for _ in range(2)] == [1, 2]
    assert predict(context, 5 * 4096, 128, off=True) is None
    assert (context.highest, context.frontier) == (5, 5)
    assert predict(context, 3 * 4096, 128, off=True) is None
    assert (context.highest, context.frontier) == (5, 5)
    assert predict(context, 2 * 4096, 128) == 6


# translation engine

def opened(model, msg=0, base=0, pasid=1, length=1 << 24, hint=PAGE_4K):
    model.descriptor(Open(msg, base, pasid, length, hint).pack())


def answer(model, request, ppn, status=0, size=PAGE_4K):
    return model.completion(Completion(request.tag, status, size, ppn).pack())


def test_cold_page_one_request_and_order():
    model = AtpModel()
    opened(model, length=4096)
    for seq in range(3):
        assert model.descriptor(Write(0, seq, 128 * seq, 128, seq).pack()) == []
    assert [request.vpn for request in model.requests] == [0]
    out = answer(model, model.requests[0], 0x99)
    assert [command.seq for command in out] == [0, 1, 2]
    assert [command.pa for command in out] == [0x99000, 0x99080, 0x99100]
    assert model.stats["merge"] == 2
    assert model.descriptor(Write(0, 3, 0, 64, 0).pack())[0].pa == 0x99000


def full_table(model):
    """Every pending entry held by one packet on pages 0, 2, ..., 30, prefetching off."""
    model.write(REG_CONTROL, 0b101)
    for index in range(MERGE_DEPTH):
        opened(model, msg=index, base=2 * index * 4096, length=4096)
        model.descriptor(Write(index, 0, 0, 64, 0).pack())
    assert len(model.requests) == MERGE_DEPTH


def test_packets_of_a_pending_page_park_behind_it_while_others_wait():
    model = AtpModel()
    full_table(model)
    opened(model, msg=20, base=50 * 4096, length=4096)
    opened(model, msg=21, base=52 * 4096, length=4096)
    model.descriptor(Write(20, 0, 0, 64, 0).pack())
    model.descriptor(Write(21, 0, 0, 64, 0).pack())
    answer(model, model.requests[0], 0x100)
    assert model.requests[-1].vpn == 50
    for seq in range(1, 4):
        assert model.descriptor(Write(20, seq, 64 * seq, 64, 0).pack()) == []
    assert model.stats["merge"] == 3
    out = answer(model, model.requests[-1], 0x150)
    assert [command.seq for command in out if command.msg == 20] == [0, 1, 2, 3]
    assert model.requests[-1].vpn == 52


def test_a_younger_packet_waits_behind_an_older_one_of_its_page():
    model = AtpModel()
    full_table(model)
    opened(model, msg=20, base=50 * 4096, length=4096)
    opened(model, msg=21, base=52 * 4096, length=4096)
    model.descriptor(Write(20, 0, 0, 64, 0).pack())
    model.descriptor(Write(21, 0, 0, 64, 0).pack())
    model.descriptor(Write(20, 1, 64, 64, 0).pack())
    answer(model, model.requests[0], 0x100)
    assert model.requests[-1].vpn == 50
    assert model.descriptor(Write(20, 2, 128, 64, 0).pack()) == []
    assert model.stats["merge"] == 0
    out = answer(model, model.requests[-1], 0x150)
    assert [command.seq for command in out if command.msg == 20] == [0, 1, 2]


def test_first_write_on_second_page_asks_for_it_and_the_third():
    model = AtpModel()
    opened(model, length=16 * 4096)
    model.descriptor(Write(0, 0, 4096, 64, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests] == [(1, False), (2, True)]
    assert model.stats["pf_dropped"] == 0


def test_prefetch_matches_pending_pages_of_its_own_size():
    two_m = 1 << 21

    # a 2 MB prefetch over a pending 4 KB page, the first of its 2 MB page: requested
    model = AtpModel()
    opened(model, msg=1, base=8 * two_m, hint=PAGE_2M)
    opened(model, msg=2, base=9 * two_m, length=4096)
    model.descriptor(Write(2, 0, 0, 64, 0).pack())
    model.descriptor(Write(1, 0, 0, 64, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests] == [
        (9 << 9, False), (8 << 9, False), (9 << 9, True)]
    assert (model.stats["pf"], model.stats["pf_dropped"]) == (1, 0)

    # a 4 KB prefetch inside a pending 2 MB page: requested
    model = AtpModel()
    opened(model, msg=1, base=8 * two_m, hint=PAGE_2M)
    opened(model, msg=2, base=8 * two_m, length=two_m)
    model.descriptor(Write(1, 0, 0, 64, 0).pack())
    model.descriptor(Write(2, 0, 0, 64, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests] == [
        (8 << 9, False), (9 << 9, True), ((8 << 9) + 1, True)]
    assert (model.stats["merge"], model.stats["pf_dropped"]) == (1, 0)

    # a 2 MB prefetch over a pending 2 MB page: dropped
    model = AtpModel()
    opened(model, msg=1, base=9 * two_m, hint=PAGE_2M)
    opened(model, msg=2, base=8 * two_m, hint=PAGE_2M)
    model.descriptor(Write(1, 0, 64, 64, 0).pack())
    model.descriptor(Write(2, 0, 0, 64, 0).pack())
    assert [request.vpn for request in model.requests] == [9 << 9, 10 << 9, 8 << 9]
    assert (model.stats["pf"], model.stats["pf_dropped"]) == (1, 1)


def test_interface_example_of_a_jump():
    model = AtpModel()
    opened(model, length=128 * 4096)
    for seq, page in enumerate([0, 0, 100, 100, 100]):
        model.descriptor(Write(0, seq, page * 4096, 64, 0).pack())
    assert [request.vpn for request in model.requests] == [0, 1, 2, 100, 101, 102, 103]


def test_hint_change_restarts_counts_at_next_packet():
    model = AtpModel()
    opened(model, length=64 << 21)
    for seq, page in enumerate([0, 10, 20]):
        model.descriptor(Write(0, seq, page * 4096, 64, 0).pack())
    assert [request.vpn for request in model.requests] == [0, 1, 10, 11, 20, 21]
    for request in list(model.requests):
        answer(model, request, 0x200, size=PAGE_2M)
    first = len(model.requests)
    for seq, offset in enumerate([0x100, 0x200, (3 << 21) + 0x100], start=3):
        model.descriptor(Write(0, seq, offset, 64, 0).pack())
    # 2 MB pages 1 and 2 prefetched, page 3 on demand, page 4 prefetched
    assert [request.vpn for request in model.requests[first:]] == [1 << 9, 2 << 9, (3 << 9), 4 << 9]


def test_falling_offsets_request_each_page_once():
    model = AtpModel()
    opened(model, length=32 * 4096)
    for seq, page in enumerate([0, 0, 9, 4] + [3, 2, 1, 0] * 4):
        model.descriptor(Write(0, seq, page * 4096, 128, 0).pack())
    # Every answer is held, so the prefetches stop once only the reserve is free.
    wanted = [0, 1, 2, 9, 10, 4, 11, 3, 12, 13, 14, 15, 16, 17]
    assert [request.vpn for request in model.requests] == wanted[:MERGE_DEPTH - PREFETCH_RESERVE]


def test_failed_completion_releases_faults():
    model = AtpModel()
    opened(model)
    model.descriptor(Write(0, 1, 0, 64, 3).pack())
    model.descriptor(Write(0, 2, 64, 64, 3).pack())
    out = answer(model, model.requests[0], 0, status=1)
    assert out == [Command(0, 1, 64, 0, 3, fault=1, fault_code=4), Command(0, 2, 64, 0, 3, fault=1, fault_code=4)]
    assert model.read(REG_FAULT_LOG) == (4 << 29) | 2


def test_stale_unknown_and_duplicate_completions_are_dropped():
    model = AtpModel()
    opened(model, length=4096)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    request = model.requests[0]
    stale = (request.tag & ~7) | ((request.tag - 1) & 7)
    assert model.completion(Completion(stale, 0, 0, 0x1).pack()) == []
    assert model.completion(Completion((30 << 3) | 1, 0, 0, 0x1).pack()) == []
    assert answer(model, request, 0x42)[0].pa == 0x42000
    assert answer(model, request, 0x43) == []
    assert model.read(REG_STAT["cpl_dropped"]) == 3


def test_two_megabyte_hint_answered_with_four_kilobyte_page():
    model = AtpModel()
    opened(model, length=1 << 21, hint=PAGE_2M)
    model.descriptor(Write(0, 1, 0x0000, 64, 0).pack())
    model.descriptor(Write(0, 2, 0x5000, 64, 0).pack())
    assert len(model.requests) == 1
    out = answer(model, model.requests[0], 0x100, size=PAGE_4K)
    assert [(command.seq, command.pa) for command in out] == [(1, 0x100000)]
    assert model.requests[-1].vpn == 5
    assert answer(model, model.requests[-1], 0x200)[0].pa == 0x200000


def test_failed_page_behind_two_megabyte_hint_faults_only_its_own_packets():
    model = AtpModel()
    opened(model, length=1 << 21, hint=PAGE_2M)
    model.descriptor(Write(0, 1, 0x3000, 64, 0).pack())
    model.descriptor(Write(0, 2, 0x7000, 64, 0).pack())
    out = answer(model, model.requests[0], 0, status=1, size=PAGE_4K)
    assert out == [Command(0, 1, 64, 0, 0, fault=1, fault_code=4)]
    assert model.requests[-1].vpn == 7
    assert answer(model, model.requests[-1], 0x300)[0].pa == 0x300000


def test_reopen_keeps_parked_packets_on_old_context():
    model = AtpModel()
    opened(model, base=0x10000, pasid=1)
    model.descriptor(Write(0, 1, 0x10, 64, 0).pack())
    opened(model, base=0x80000, pasid=2)
    model.descriptor(Write(0, 2, 0x10, 64, 0).pack())
    first, second = model.requests[0], model.requests[2]
    assert (first.pasid, first.vpn) == (1, 0x10)
    assert (second.pasid, second.vpn) == (2, 0x80)
    assert answer(model, first, 0x7)[0].pa == 0x7010


def test_core_reset_holds_requests_until_old_ones_are_answered():
    model = AtpModel()
    opened(model)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    old = list(model.requests)
    model.reset_core()
    opened(model)
    assert model.descriptor(Write(0, 1, 0, 64, 0).pack()) == []
    assert model.requests == old
    for request in old:
        assert answer(model, request, 0x5) == []
    new = model.requests[len(old)]
    assert answer(model, new, 0x6)[0].pa == 0x6000


def test_not_open_after_core_reset():
    model = AtpModel()
    opened(model)
    model.reset_core()
    assert model.descriptor(Write(0, 9, 0, 64, 0).pack()) == [Command(0, 9, 64, 0, 0, fault=1, fault_code=1)]


def test_hif_reset_waits_for_the_old_answer_then_resends():
    model = AtpModel()
    opened(model, length=4096)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    old = model.requests[0]
    model.reset_hif()
    opened(model, msg=1, base=0x40000, length=4096)
    model.descriptor(Write(1, 1, 0, 64, 0).pack())
    assert model.requests == [old]
    assert answer(model, old, 0x1) == []
    assert model.stats["cpl_dropped"] == 1
    resend, other = model.requests[1:]
    assert resend.tag >> 3 == old.tag >> 3 and resend.tag & 7 == (old.tag + 1) & 7
    assert other.vpn == 0x40
    assert answer(model, resend, 0x2)[0].pa == 0x2000
    assert answer(model, other, 0x3)[0].pa == 0x3000


def test_hif_reset_in_the_drain_after_a_core_reset_keeps_it_going():
    model = AtpModel()
    opened(model, length=4096)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    old = model.requests[0]
    model.reset_core()
    model.reset_hif()
    opened(model, base=0x80000, length=4096)
    model.descriptor(Write(0, 2, 0, 64, 0).pack())
    assert model.requests == [old]
    assert answer(model, old, 0x1) == []
    assert model.stats["cpl_dropped"] == 0
    new = model.requests[1]
    assert new.vpn == 0x80
    assert answer(model, new, 0x2)[0].pa == 0x2000


def test_flush_marks_a_waiting_entry():
    model = AtpModel()
    opened(model, length=4096)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    old = model.requests[0]
    model.flush()
    model.descriptor(Write(0, 2, 64, 64, 0).pack())
    assert model.requests == [old]
    assert answer(model, old, 0x1) == []
    assert model.stats["cpl_dropped"] == 1
    resend = model.requests[1]
    assert resend.tag >> 3 == old.tag >> 3 and resend.tag & 7 == (old.tag + 1) & 7
    assert [command.pa for command in answer(model, resend, 0x2)] == [0x2000, 0x2040]


def test_duplicate_after_the_entry_is_reused_is_dropped():
    model = AtpModel(merge_depth=1)
    opened(model, length=2 * 4096)
    opened(model, msg=1, base=0x10000, length=4096)
    model.descriptor(Write(1, 1, 0, 64, 0).pack())
    first = model.requests[0]
    assert answer(model, first, 0x5)[0].pa == 0x5000
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    second = model.requests[1]
    assert second.tag >> 3 == first.tag >> 3
    assert answer(model, first, 0x6) == []
    assert model.stats["cpl_dropped"] == 1
    assert answer(model, second, 0x7)[0].pa == 0x7000


def test_flush_forgets_translations():
    model = AtpModel()
    opened(model, length=4096)
    model.descriptor(Write(0, 1, 0, 64, 0).pack())
    answer(model, model.requests[0], 0x1)
    model.flush()
    model.descriptor(Write(0, 2, 0, 64, 0).pack())
    assert answer(model, model.requests[-1], 0x2)[0].pa == 0x2000


def test_registers():
    model = AtpModel()
    assert model.read(REG_ID) == 0x41545001
    assert model.read(0x004) == 1
    assert model.read(0x00C) == 32
    assert model.read(0x014) == 0
    model.write(0x014, 0xFFFFFFFF)
    assert model.read(0x014) == 0
    model.descriptor(0)
    assert model.read(REG_STAT["desc"]) == 1
    assert model.read(REG_STAT["dropped"]) == 1


# prefetch disable

def test_prefetch_off_reads_back_and_only_the_port_reset_clears_it():
    model = AtpModel()
    model.write(REG_CONTROL, 0x5)
    assert model.read(REG_CONTROL) == 0x5
    model.reset_core()
    assert model.read(REG_CONTROL) == 0x5
    model.reset_hif()
    assert model.read(REG_CONTROL) == 0x5
    model.reset_cfg()
    assert model.read(REG_CONTROL) == 0x1


def test_prefetch_resumes_from_the_stored_frontier():
    # Pages 0 and 0 ask for pages 1 and 2. With the bit set, a packet on page 0 leaves the frontier at 2, so
    # once the bit clears the next packet on page 0 asks for page 3, not for page 1 again.
    model = AtpModel()
    opened(model, length=16 * 4096)
    for seq in range(2):
        model.descriptor(Write(0, seq, 128 * seq, 128, 0).pack())
    for request in list(model.requests):
        answer(model, request, 0x100 + request.vpn)
    assert [request.vpn for request in model.requests] == [0, 1, 2]
    model.write(REG_CONTROL, 0x5)
    assert model.descriptor(Write(0, 2, 256, 128, 0).pack())[0].pa == 0x100100
    assert len(model.requests) == 3
    model.write(REG_CONTROL, 0x1)
    model.descriptor(Write(0, 3, 384, 128, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests[3:]] == [(3, True)]
    assert model.stats["pf"] == 3


def test_prefetches_allocated_before_the_bit_are_answered_and_counted():
    model = AtpModel()
    opened(model, length=32 * 4096)
    for seq in range(8):
        model.descriptor(Write(0, seq, 128 * seq, 128, 0).pack())
    assert [request.vpn for request in model.requests] == list(range(9))
    model.write(REG_CONTROL, 0x5)
    for seq in range(8, 14):
        model.descriptor(Write(0, seq, 4096 + 128 * seq, 128, 0).pack())
    # page 1 is pending as a prefetch, so these packets merge behind it and ask for nothing
    assert len(model.requests) == 9
    assert (model.stats["pf"], model.stats["pf_dropped"], model.stats["merge"]) == (8, 0, 13)
    out = [command for request in list(model.requests) for command in answer(model, request, 0x40 + request.vpn)]
    assert sorted(command.seq for command in out) == list(range(14))
    model.write(REG_CONTROL, 0x1)
    model.descriptor(Write(0, 14, 2 * 4096, 128, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests[9:]] == [(9, True)]


def test_prefetch_off_drops_nothing_at_the_reserve():
    model = AtpModel(merge_depth=PREFETCH_RESERVE + 2)
    opened(model, length=16 * 4096)
    model.descriptor(Write(0, 0, 0, 128, 0).pack())
    model.descriptor(Write(0, 1, 128, 128, 0).pack())
    assert [request.vpn for request in model.requests] == [0, 1]
    assert model.stats["pf_dropped"] == 1
    model.write(REG_CONTROL, 0x5)
    model.descriptor(Write(0, 2, 256, 128, 0).pack())
    assert model.stats["pf_dropped"] == 1
    model.write(REG_CONTROL, 0x1)
    model.descriptor(Write(0, 3, 384, 128, 0).pack())
    # the dropped page 2 still moved the frontier, so page 3 is the one dropped now
    assert model.stats["pf_dropped"] == 2 and len(model.requests) == 2


def test_demand_misses_go_on_with_prefetch_off():
    model = AtpModel()
    opened(model, length=64 * 4096)
    model.write(REG_CONTROL, 0x5)
    for seq, page in enumerate([0, 0, 3, 3, 9]):
        model.descriptor(Write(0, seq, page * 4096 + 64 * seq, 64, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests] == [(0, False), (3, False), (9, False)]
    assert model.stats["merge"] == 2


def test_port_reset_with_prefetch_off_resumes_prefetching():
    model = AtpModel()
    opened(model, length=16 * 4096)
    model.write(REG_CONTROL, 0x5)
    model.descriptor(Write(0, 0, 0, 128, 0).pack())
    model.reset_core()
    answer(model, model.requests[0], 0x5)
    # a core reset keeps the bit
    opened(model, base=0x40000, length=16 * 4096)
    model.descriptor(Write(0, 0, 0, 128, 0).pack())
    assert [request.vpn for request in model.requests] == [0, 0x40]
    model.reset_cfg()
    model.descriptor(Write(0, 1, 128, 128, 0).pack())
    assert [(request.vpn, request.prefetch) for request in model.requests[2:]] == [(0x41, True)]
