import random
import sys
from collections import Counter
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from wfvbc_model import (  # noqa: E402
    BANKS,
    POOL_SIZE,
    Kind,
    ModelError,
    Op,
    Request,
    Response,
    RingHeader,
    RingNode,
    RingStatus,
    Status,
    WhitefishModel,
    highest_free,
    placement,
    ring_packet,
    route,
    version_field,
)


# HELPERS

def same_set(bank, set_index, count):
    """Extents of volume 0 that share one bank and set.

    Below bit 18 only the two low hash chunks are non-zero, so extent
    n << 9 | (n ^ h) hashes to h for every n.
    """
    h = set_index << 2 | bank
    return [n << 9 | (n ^ h) for n in range(count)]


def exhaust(model, bank, leave=0):
    """Grow one chain in set 100 of the bank until `leave` entries are free."""
    filler = same_set(bank, 100, 1)[0]
    assert model.fill(0, filler, 0, 0xF00).status is Status.FILLED
    generation = 0
    while model.free_count(bank) > leave:
        generation += 1
        assert model.fork(0, filler, generation, 0xF00 + generation).status is Status.FORKED
    return filler


def snapshot(model):
    chains = {}
    for bank in model.banks:
        for set_index, way, entry in bank.ways():
            chains[(bank.number, set_index, way)] = (
                entry.key, [(v.birth, v.pbn, v.index) for v in entry.chain])
    return (
        chains,
        [model.free_count(number) for number in range(BANKS)],
        [bank.eviction for bank in model.banks],
    )


@pytest.fixture
def model():
    return WhitefishModel()


# PLACEMENT

def test_hash_worked_keys():
    # key 0x1_2345_6789: chunks 0x189, 0x0B3, 0x0D1, 0x024, xor 0x1CF
    assert placement(0x123, 0x456789) == (3, 0x73)
    # all-ones key: four equal chunks cancel
    assert placement(0xFFF, 0xFFFFFF) == (0, 0)
    # volume bit 11 is key bit 35, the top bit of the last chunk
    assert placement(0x800, 0) == (0, 64)
    # volume bit 0 is key bit 24, bit 6 of the third chunk
    assert placement(1, 0) == (0, 16)
    # extent 0x201: chunks 0x001 and 0x001 cancel
    assert placement(0, 0x201) == (0, 0)
    assert placement(0, 0x1FF) == (3, 127)
    assert placement(0, 5) == (1, 1)


def test_same_set_helper():
    for bank, set_index in [(0, 0), (2, 77), (3, 127)]:
        extents = same_set(bank, set_index, 6)
        assert len(set(extents)) == 6
        assert all(placement(0, extent) == (bank, set_index) for extent in extents)


# WORDS

def test_request_word_fields():
    request = Request(Op.FILL, volume=1, extent=2, generation=3, pbn=4, tag=5)
    assert request.encode() == 0x1000_C000_0080_0415
    assert Request.decode(request.encode()) == request
    assert Request.decode(1 << 111).reserved == 1 << 17
    with pytest.raises(ValueError):
        Request(Op.LOOKUP, volume=0x1000, extent=0, generation=0).encode()


def test_response_word_fields():
    response = Response(tag=0xA5, status=Status.HIT, pbn=0x9_8765_4321,
                        birth=0x123, version=version_field(2, 0x3FF))
    assert response.encode() == 0xBFF_123_987654321_0_A5
    assert Response.decode(response.encode()) == response
    assert response.bank == 2 and response.index == 0x3FF


# LOOKUP

def test_lookup_across_chain(model):
    extent = 0x40
    bank, _ = placement(0, extent)
    assert model.fill(0, extent, 5, 0x500).status is Status.FILLED
    assert model.fork(0, extent, 10, 0xA00).status is Status.FORKED
    assert model.fork(0, extent, 20, 0x1400).status is Status.FORKED
    assert model.chain(0, extent) == [(20, 0x1400, 2), (10, 0xA00, 1), (5, 0x500, 0)]

    expected = {4095: 20, 25: 20, 20: 20, 19: 10, 11: 10, 10: 10, 9: 5, 6: 5, 5: 5}
    for generation, birth in expected.items():
        response = model.lookup(0, extent, generation, tag=generation & 0xFF)
        assert response.status is Status.HIT
        assert response.birth == birth
        assert response.pbn == birth << 8
        assert response.tag == generation & 0xFF
        assert response.bank == bank
    for generation in (4, 0):
        assert model.lookup(0, extent, generation) == Response(0, Status.MISS)
    assert model.lookup(0, extent + 1, 20).status is Status.MISS


# FILL TABLE

def test_fill_absent_takes_lowest_invalid_way(model):
    a, b, c = same_set(1, 1, 3)
    response = model.fill(0, a, 7, 0x123, tag=9)
    assert response == Response(9, Status.FILLED, 0x123, 7, version_field(1, 0))
    assert model.fill(0, b, 7, 0x124).status is Status.FILLED
    assert model.find(0, a) == (1, 1, 0) and model.find(0, b) == (1, 1, 1)

    assert model.invalidate(0, a).status is Status.INVALIDATED
    assert model.fill(0, c, 3, 0x125).status is Status.FILLED
    assert model.find(0, c) == (1, 1, 0)
    assert model.banks[1].eviction == 0


def test_fill_absent_full_without_free_entry(model):
    exhaust(model, 2)
    before = snapshot(model)
    newcomer = same_set(2, 3, 1)[0]
    assert model.fill(0, newcomer, 1, 0x77) == Response(0, Status.FULL)
    assert snapshot(model) == before
    assert model.find(0, newcomer) is None
    assert model.counters["FULLS"] == 1


def test_fill_evicts_without_free_entry(model):
    extents = same_set(0, 9, 5)
    for number, extent in enumerate(extents[:4]):
        assert model.fill(0, extent, 40, 0x100 + number).status is Status.FILLED
    for generation in (41, 42, 43):
        assert model.fork(0, extents[0], generation, 0x200 + generation).status is Status.FORKED
    victim_head = model.chain(0, extents[0])[0][2]
    exhaust(model, 0)
    assert model.free_count(0) == 0

    response = model.fill(0, extents[4], 12, 0xABC)
    assert response == Response(0, Status.FILLED, 0xABC, 12, version_field(0, victim_head))
    assert model.find(0, extents[4]) == (0, 9, 0)
    assert model.lookup(0, extents[0], 43).status is Status.MISS
    assert model.free_count(0) == 3
    assert model.banks[0].eviction == 1


def test_fill_above_head(model):
    extent = 0x44
    model.fill(0, extent, 10, 0x10)
    response = model.fill(0, extent, 30, 0x30)
    assert response.status is Status.FILLED and response.birth == 30
    assert [birth for birth, _, _ in model.chain(0, extent)] == [30, 10]


def test_fill_above_head_full(model):
    extent = 0x44
    model.fill(0, extent, 10, 0x10)
    exhaust(model, 0)
    before = snapshot(model)
    assert model.fill(0, extent, 30, 0x30) == Response(0, Status.FULL)
    assert snapshot(model) == before


@pytest.mark.parametrize("free", [0, 5])
def test_fill_equal_head_exists(model, free):
    extent = 0x48
    model.fill(0, extent, 10, 0x10)
    model.fill(0, extent, 4, 0x4)
    exhaust(model, 0, leave=free)
    before = snapshot(model)
    response = model.fill(0, extent, 10, 0x999)
    assert response == Response(0, Status.EXISTS, 0x10, 10, version_field(0, 0))
    assert snapshot(model) == before


def test_fill_below_tail_appends(model):
    extent = 0x4C
    model.fill(0, extent, 10, 0x10)
    response = model.fill(0, extent, 6, 0x6)
    assert response == Response(0, Status.FILLED, 0x6, 6, version_field(0, 1))
    assert [birth for birth, _, _ in model.chain(0, extent)] == [10, 6]


def test_fill_inside_chain_exists_and_returns_entry(model):
    extent = 0x4C
    model.fill(0, extent, 10, 0x10)
    model.fill(0, extent, 6, 0x6)
    free = model.free_count(0)
    for generation, birth in [(6, 6), (8, 6), (9, 6)]:
        response = model.fill(0, extent, generation, 0x999)
        assert response.status is Status.EXISTS and response.birth == birth
        assert model.free_count(0) == free
    assert model.banks[0].pool.reserved == set()
    # lowest free is still index 2, so no index leaked on the EXISTS paths
    assert model.fill(0, extent, 2, 0x2).version == version_field(0, 2)


def test_exists_turns_full_when_nothing_free(model):
    extent = 0x50
    model.fill(0, extent, 10, 0x10)
    model.fill(0, extent, 6, 0x6)
    exhaust(model, 0)
    before = snapshot(model)
    assert model.fill(0, extent, 8, 0x8) == Response(0, Status.FULL)
    assert model.fill(0, extent, 6, 0x6) == Response(0, Status.FULL)
    assert model.fill(0, extent, 3, 0x3) == Response(0, Status.FULL)
    assert snapshot(model) == before
    # the head case reserves nothing
    assert model.fill(0, extent, 10, 0x10).status is Status.EXISTS


def test_gap_free_rule_broken(model):
    extent = 0x54
    assert model.fill(0, extent, 9, 0x900).status is Status.FILLED
    assert model.fill(0, extent, 2, 0x200).status is Status.FILLED
    response = model.lookup(0, extent, 6)
    assert response.status is Status.HIT
    assert (response.birth, response.pbn) == (2, 0x200)


# FORK TABLE

def test_fork_absent_misses(model):
    assert model.fork(0, 0x58, 3, 0x3, tag=4) == Response(4, Status.MISS)
    assert model.find(0, 0x58) is None


def test_fork_equal_head_updates(model):
    extent = 0x58
    model.fill(0, extent, 3, 0x3)
    model.fork(0, extent, 7, 0x7)
    response = model.fork(0, extent, 7, 0x777)
    assert response == Response(0, Status.UPDATED, 0x777, 7, version_field(0, 1))
    assert model.lookup(0, extent, 7).pbn == 0x777
    assert model.lookup(0, extent, 3).pbn == 0x3


def test_fork_above_head_links_old_head(model):
    extent = 0x58
    model.fill(0, extent, 3, 0x3)
    response = model.fork(0, extent, 8, 0x8)
    assert response == Response(0, Status.FORKED, 0x8, 8, version_field(0, 1))
    assert model.lookup(0, extent, 7).pbn == 0x3
    assert model.lookup(0, extent, 8).pbn == 0x8


def test_fork_above_head_full(model):
    extent = 0x58
    model.fill(0, extent, 3, 0x3)
    exhaust(model, 0)
    before = snapshot(model)
    assert model.fork(0, extent, 8, 0x8) == Response(0, Status.FULL)
    assert snapshot(model) == before


def test_fork_below_head_stale(model):
    extent = 0x58
    model.fill(0, extent, 3, 0x3)
    model.fork(0, extent, 8, 0x8)
    before = snapshot(model)
    assert model.fork(0, extent, 5, 0x5) == Response(0, Status.STALE, 0x8, 8, version_field(0, 1))
    assert snapshot(model) == before


# INVALIDATE

def test_invalidate(model):
    extent = 0x5C
    assert model.invalidate(0, extent) == Response(0, Status.MISS)
    model.fill(0, extent, 3, 0x3)
    model.fork(0, extent, 8, 0x8)
    response = model.invalidate(0, extent, tag=1)
    assert response == Response(1, Status.INVALIDATED, 0, 8, version_field(0, 1))
    assert model.find(0, extent) is None
    assert model.free_count(0) == POOL_SIZE


# EVICTION ORDER

def test_eviction_counter_order(model):
    extents = same_set(3, 20, 9)
    for extent in extents[:4]:
        model.fill(0, extent, 1, extent)
    assert [model.find(0, e)[2] for e in extents[:4]] == [0, 1, 2, 3]

    # each evicting fill takes the way that the counter names, then the counter moves on
    for number, extent in enumerate(extents[4:9]):
        way = number % 4
        victim = extents[number]
        assert model.banks[3].eviction == way
        assert model.fill(0, extent, 1, extent).status is Status.FILLED
        assert model.find(0, extent) == (3, 20, way)
        assert model.find(0, victim) is None
    assert model.banks[3].eviction == 1

    # one counter per bank, shared by its sets
    others = same_set(3, 21, 5)
    for extent in others[:4]:
        model.fill(0, extent, 1, extent)
    assert model.banks[3].eviction == 1
    model.fill(0, others[4], 1, others[4])
    assert model.find(0, others[4]) == (3, 21, 1)
    assert model.banks[3].eviction == 2

    # other banks keep their own
    assert [model.banks[n].eviction for n in range(3)] == [0, 0, 0]
    model.reset()
    assert model.banks[3].eviction == 0


def test_eviction_frees_rest_of_chain(model):
    extents = same_set(1, 5, 5)
    for extent in extents[:4]:
        model.fill(0, extent, 10, extent)
    for generation in range(11, 16):
        model.fork(0, extents[0], generation, generation)
    assert model.free_count(1) == POOL_SIZE - 9
    head = model.chain(0, extents[0])[0][2]
    response = model.fill(0, extents[4], 2, 0x2)
    assert response.index == head
    assert model.free_count(1) == POOL_SIZE - 4


# RESERVATION ORDER

def test_below_head_fill_reserves_ahead_of_younger_fork(model):
    older, younger = 0x60, 0x64
    model.fill(0, older, 9, 0x9)
    model.fill(0, younger, 3, 0x3)
    exhaust(model, 0, leave=1)

    assert model.fill(0, older, 2, 0x2).status is Status.FILLED
    assert model.fork(0, younger, 4, 0x4) == Response(0, Status.FULL)
    assert model.free_count(0) == 0


def test_younger_fill_loses_to_older_fork(model):
    older, younger = 0x60, 0x64
    model.fill(0, older, 3, 0x3)
    model.fill(0, younger, 9, 0x9)
    exhaust(model, 0, leave=1)

    assert model.fork(0, older, 4, 0x4).status is Status.FORKED
    assert model.fill(0, younger, 2, 0x2) == Response(0, Status.FULL)


def test_released_reservation_serves_next_request(model):
    older, younger = 0x60, 0x64
    model.fill(0, older, 9, 0x9)
    model.fill(0, older, 2, 0x2)
    model.fill(0, younger, 3, 0x3)
    exhaust(model, 0, leave=1)

    assert model.fill(0, older, 5, 0x5).status is Status.EXISTS
    assert model.fork(0, younger, 4, 0x4).status is Status.FORKED


# DEFERRED FREES

def test_deferred_frees_answer_full_until_walked():
    model = WhitefishModel(defer_frees=True)
    filler = exhaust(model, 2)
    newcomer = same_set(2, 7, 1)[0]

    assert model.invalidate(0, filler).status is Status.INVALIDATED
    assert model.pending_frees(2) == POOL_SIZE
    assert model.read_register(0x06) == (RingStatus.OK, 0)
    assert model.fill(0, newcomer, 1, 0x1) == Response(0, Status.FULL)

    assert model.complete_frees(2, count=1) == 1
    assert model.fill(0, newcomer, 1, 0x1).status is Status.FILLED
    model.complete_frees()
    assert model.census(2) == {"free": POOL_SIZE - 1, "live": 1, "reserved": 0, "pending": 0}


def test_free_count_after_invalidating_every_extent(model):
    extents = same_set(0, 33, 4) + same_set(0, 34, 3)
    for generation, extent in enumerate(extents):
        model.fill(0, extent, generation, 0x1)
        model.fork(0, extent, generation + 100, 0x2)
    assert model.read_register(0x04) == (RingStatus.OK, POOL_SIZE - 14)
    for extent in extents:
        model.invalidate(0, extent)
    assert model.read_register(0x04) == (RingStatus.OK, POOL_SIZE)


# MALFORMED REQUESTS

@pytest.mark.parametrize("word", [
    Request(Op.LOOKUP, 0, 0x68, 5, reserved=1).encode(),
    Request(Op.FILL, 0, 0x68, 5, pbn=0x55, reserved=1 << 17).encode(),
    Request(Op.FORK, 0, 0x68, 12, pbn=0x55, reserved=0x100).encode(),
    Request(Op.INVALIDATE, 0, 0x68, 0, reserved=2).encode(),
    Request(Op.LOOKUP, 0, 0x68, 5, pbn=1).encode(),
    Request(Op.INVALIDATE, 0, 0x68, 0, pbn=1 << 35).encode(),
])
def test_malformed_request_changes_nothing(model, word):
    extent = 0x68
    model.fill(0, extent, 5, 0x5)
    model.fill(0, extent, 2, 0x2)
    before = snapshot(model)
    response = model.request(word | 0x2C << 2)
    assert response == Response(0x2C, Status.ERROR)
    assert response.encode() == 0x92C
    assert snapshot(model) == before
    assert model.counters["ERRORS"] == 1
    assert model.counters["ACCEPTED"] == 3


def test_zero_pbn_fill_and_fork_are_well_formed(model):
    assert model.fill(0, 0x6C, 5, 0).status is Status.FILLED
    assert model.fork(0, 0x6C, 6, 0).status is Status.FORKED


# REGISTERS AND COUNTERS

def test_read_only_registers(model):
    assert model.read_register(0x00) == (RingStatus.OK, 0x5646)
    assert model.read_register(0x01) == (RingStatus.OK, 0x48)
    assert model.read_register(0x02) == (RingStatus.OK, 0xF)
    for address in range(0x04, 0x08):
        assert model.read_register(address) == (RingStatus.OK, POOL_SIZE)
    for address in (0x03, 0x0D, 0x80, 0xFF):
        assert model.read_register(address) == (RingStatus.BAD_ADDRESS, 0)
    for address in range(0x00, 0x08):
        assert model.write_register(address, 0xFFFF) == (RingStatus.BAD_ADDRESS, 0)
    assert model.read_register(0x00) == (RingStatus.OK, 0x5646)


def test_counters_count_and_clear(model):
    model.lookup(0, 0x70, 1)
    model.fill(0, 0x70, 1, 0x1)
    model.lookup(0, 0x70, 1)
    model.request(Request(Op.LOOKUP, 0, 0x70, 1, reserved=1))
    assert [model.read_register(a)[1] for a in range(0x08, 0x0D)] == [4, 1, 1, 0, 1]

    # bit 0 clear leaves the counter alone
    assert model.write_register(0x08, 0xFFFE) == (RingStatus.OK, 0)
    assert model.read_register(0x08) == (RingStatus.OK, 4)
    assert model.write_register(0x08, 0x0001) == (RingStatus.OK, 0)
    assert model.read_register(0x08) == (RingStatus.OK, 0)
    assert model.read_register(0x09) == (RingStatus.OK, 1)

    # a clear wins over an event in the same cycle, other counters still count
    assert model.write_register(0x09, 0x3, coincident=["HITS", "MISSES"]) == (RingStatus.OK, 0)
    assert model.read_register(0x09) == (RingStatus.OK, 0)
    assert model.read_register(0x0A) == (RingStatus.OK, 2)


def test_counters_wrap(model):
    model.counters["HITS"] = 0xFFFF
    model.count("HITS")
    assert model.read_register(0x09) == (RingStatus.OK, 0)


def test_accept_and_retire_count_separately(model):
    response = model.accept(Request(Op.LOOKUP, 0, 0x74, 0))
    assert model.counters["ACCEPTED"] == 1 and model.counters["MISSES"] == 0
    model.retire(response)
    assert model.counters["MISSES"] == 1


def test_registers_in_main_reset(model):
    model.main_in_reset = True
    assert model.read_register(0x00) == (RingStatus.ERROR, 0)
    assert model.write_register(0x08, 1) == (RingStatus.ERROR, 0)


def test_reset_clears_everything(model):
    model.fill(0, 0x78, 1, 0x1)
    model.reset()
    assert model.find(0, 0x78) is None
    assert all(model.free_count(n) == POOL_SIZE for n in range(BANKS))
    assert all(value == 0 for value in model.counters.values())


# REGISTER RING

def test_ring_header_encoding():
    assert RingHeader(Kind.WRITE, hops=3, address=0x08).encode() == 0x4C08
    assert RingHeader(Kind.RESPONSE, status=RingStatus.BAD_ADDRESS, address=0x03).encode() == 0x8203
    assert RingHeader(Kind.RESERVED, hops=15, status=3, address=0xFF).encode() == 0xFFFF
    assert RingHeader.decode(0x4C08) == RingHeader(Kind.WRITE, 3, 0, 0x08)
    assert ring_packet(Kind.READ, 0x04, hops=1) == [0x0404, 0]


def test_ring_forwarding_rule():
    # requests for later nodes lose one hop
    assert route([0x4C08, 0x0001]).flits == (0x4808, 0x0001)
    assert route([0x0405, 0x0000]).flits == (0x0005, 0x0000)
    # responses and reserved kinds pass unchanged, even with hops zero
    assert route([0x8203, 0x0000]).flits == (0x8203, 0x0000)
    assert route([0xC401, 0x1234]).flits == (0xC401, 0x1234)
    assert route([0xC001, 0x1, 0x2]).action == "forward"
    # a forwarded request keeps its length
    assert route([0x0405, 0x0, 0x0]).flits == (0x0005, 0x0, 0x0)
    # requests for this node
    assert route([0x0000, 0x0000]).action == "take"
    assert route([0x0000]).action == "drop"
    assert route([0x4008, 0x1, 0x1]).action == "drop"
    assert route([0x0000, 0x0000], serving=True).action == "drop"
    assert route([0x0405, 0x0000], sending=True).action == "drop"


def test_ring_node_accesses(model):
    node = RingNode(model)
    assert node.receive(ring_packet(Kind.READ, 0x00)) == [0x8000, 0x5646]
    assert node.receive(ring_packet(Kind.READ, 0x05)) == [0x8005, 0x0400]
    assert node.receive(ring_packet(Kind.READ, 0x03)) == [0x8203, 0x0000]
    assert node.receive(ring_packet(Kind.WRITE, 0x00, 0x1234)) == [0x8200, 0x0000]
    assert node.receive(ring_packet(Kind.READ, 0x01, hops=2)) == [0x0401, 0x0000]

    model.lookup(0, 0x7C, 0)
    assert node.receive(ring_packet(Kind.READ, 0x0A)) == [0x800A, 0x0001]
    assert node.receive(ring_packet(Kind.WRITE, 0x0A, 0x0001)) == [0x800A, 0x0000]
    assert model.counters["MISSES"] == 0

    model.main_in_reset = True
    assert node.receive(ring_packet(Kind.READ, 0x00)) == [0x8100, 0x0000]


# POOL SELF-CONSISTENCY

def test_chooser_is_pluggable():
    model = WhitefishModel(chooser=highest_free)
    assert model.fill(0, 0, 1, 0x1).index == POOL_SIZE - 1

    model = WhitefishModel(chooser=lambda bank, free: POOL_SIZE + 1)
    with pytest.raises(ModelError):
        model.fill(0, 0, 1, 0x1)


def test_check_catches_duplicate_index(model):
    model.fill(0, 0, 1, 0x1)
    model.banks[0].pool.free.add(0)
    with pytest.raises(ModelError):
        model.check()


GROW_MIX = ((Op.FORK, 0.60), (Op.FILL, 0.25), (Op.LOOKUP, 0.13), (Op.INVALIDATE, 0.005))
CHURN_MIX = ((Op.FORK, 0.30), (Op.FILL, 0.30), (Op.LOOKUP, 0.20), (Op.INVALIDATE, 0.15))


def pick_op(rng, mix):
    roll = rng.random()
    for op, share in mix:
        if roll < share:
            return op, False
        roll -= share
    return rng.choice(list(Op)), True


def test_random_pool_consistency():
    rng = random.Random(0x5646)
    model = WhitefishModel()

    # bank 0 holds 16 resident extents that fit their sets exactly, bank 1 churns
    residents = [e for s in (3, 40, 90, 120) for e in same_set(0, s, 4)]
    intruders = [same_set(0, s, 6)[5] for s in (3, 40, 90, 120)]
    churners = [e for s in (7, 50, 99) for e in same_set(1, s, 6)]
    statuses = Counter()
    largest_chain = 0

    for step in range(20_000):
        # alternate phases that fill bank 0 up and that free and evict
        growing = (step // 2_500) % 2 == 0
        if step % 3_000 == 0:
            model.defer_frees = not model.defer_frees
        if model.defer_frees and rng.random() < 0.05:
            model.complete_frees(rng.randrange(BANKS), rng.randint(1, 64))

        if rng.random() < 0.7:
            pool = residents if growing else residents + intruders
        else:
            pool = churners
        extent = rng.choice(pool)
        op, malformed = pick_op(rng, GROW_MIX if growing else CHURN_MIX)

        chain = model.chain(0, extent)
        if chain is None:
            generation = rng.randrange(2048)
        elif op is Op.FORK and rng.random() < 0.9:
            generation = min(chain[0][0] + rng.randint(0, 2), 4095)
        elif op is Op.FILL and rng.random() < 0.8:
            generation = max(chain[-1][0] - rng.randint(-2, 3), 0)
        else:
            generation = rng.randrange(4096)
        if op is Op.INVALIDATE:
            generation = 0
        pbn = rng.randrange(1 << 36) if op in (Op.FILL, Op.FORK) else 0
        reserved = rng.randrange(1, 1 << 18) if malformed else 0

        response = model.request(Request(op, 0, extent, generation, pbn, step & 0xFF, reserved))
        statuses[response.status] += 1
        assert response.tag == step & 0xFF

        bank, _ = placement(0, extent)
        model.check([bank])
        census = model.census(bank)
        assert census["reserved"] == 0
        assert sum(census.values()) == POOL_SIZE
        assert model.read_register(0x04 + bank) == (RingStatus.OK, census["free"])
        chain = model.chain(0, extent)
        largest_chain = max(largest_chain, len(chain) if chain else 0)

    model.complete_frees()
    model.check()
    for extent in residents + intruders + churners:
        model.invalidate(0, extent)
    model.complete_frees()
    assert [model.free_count(n) for n in range(BANKS)] == [POOL_SIZE] * BANKS

    # the run must reach every outcome, a full pool included
    assert set(statuses) == set(Status), statuses
    assert statuses[Status.FULL] >= 10, statuses
    assert largest_chain >= 64, largest_chain
