import random
from collections import deque
from dataclasses import dataclass
from enum import IntEnum
from typing import Callable, Iterable

BANKS = 4
SETS = 128
WAYS = 4
POOL_SIZE = 1024
IN_FLIGHT = 8
ID_VALUE = 0x5646
COUNTER_MASK = 0xFFFF


class ModelError(Exception):
    pass


class Op(IntEnum):
    LOOKUP = 0
    FILL = 1
    FORK = 2
    INVALIDATE = 3


class Status(IntEnum):
    HIT = 0
    MISS = 1
    FILLED = 2
    EXISTS = 3
    FULL = 4
    UPDATED = 5
    FORKED = 6
    STALE = 7
    INVALIDATED = 8
    ERROR = 9


# WORD PACKING

def _pack(fields, values):
    word = 0
    for name, low, width in fields:
        value = values[name]
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")
        word |= value << low
    return word


def _unpack(fields, word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in fields}


REQUEST_FIELDS = (
    ("op", 0, 2),
    ("tag", 2, 8),
    ("volume", 10, 12),
    ("extent", 22, 24),
    ("generation", 46, 12),
    ("pbn", 58, 36),
    ("reserved", 94, 18),
)
REQUEST_BITS = 112

RESPONSE_FIELDS = (
    ("tag", 0, 8),
    ("status", 8, 4),
    ("pbn", 12, 36),
    ("birth", 48, 12),
    ("version", 60, 12),
)
RESPONSE_BITS = 72


@dataclass(frozen=True)
class Request:
    op: int
    volume: int
    extent: int
    generation: int
    pbn: int = 0
    tag: int = 0
    reserved: int = 0

    def encode(self) -> int:
        return _pack(REQUEST_FIELDS, vars(self))

    @classmethod
    def decode(cls, word: int) -> "Request":
        if not 0 <= word < 1 << REQUEST_BITS:
            raise ValueError(f"request word {word:#x} is wider than {REQUEST_BITS} bits")
        return cls(**_unpack(REQUEST_FIELDS, word))

    @property
    def malformed(self) -> bool:
        if self.reserved:
            return True
        return self.op in (Op.LOOKUP, Op.INVALIDATE) and self.pbn != 0


@dataclass(frozen=True)
class Response:
    tag: int
    status: Status
    pbn: int = 0
    birth: int = 0
    version: int = 0

    @property
    def bank(self) -> int:
        return self.version >> 10

    @property
    def index(self) -> int:
        return self.version & (POOL_SIZE - 1)

    def encode(self) -> int:
        return _pack(RESPONSE_FIELDS, vars(self))

    @classmethod
    def decode(cls, word: int) -> "Response":
        if not 0 <= word < 1 << RESPONSE_BITS:
            raise ValueError(f"response word {word:#x} is wider than {RESPONSE_BITS} bits")
        values = _unpack(RESPONSE_FIELDS, word)
        values["status"] = Status(values["status"])
        return cls(**values)


def version_field(bank: int, index: int) -> int:
    return bank << 10 | index


# PLACEMENT

def key_of(volume: int, extent: int) -> int:
    return volume << 24 | extent


def placement(volume: int, extent: int) -> tuple[int, int]:
    key = key_of(volume, extent)
    h = 0
    for low in (0, 9, 18, 27):
        h ^= (key >> low) & 0x1FF
    return h & 0x3, h >> 2


# POOL INDEX CHOICE

Chooser = Callable[[int, set], int]


def lowest_free(bank: int, free: set) -> int:
    return min(free)


def highest_free(bank: int, free: set) -> int:
    return max(free)


class RandomChoice:
    def __init__(self, seed: int = 0):
        self.rng = random.Random(seed)

    def __call__(self, bank: int, free: set) -> int:
        return self.rng.choice(sorted(free))


# BANK STATE

@dataclass(slots=True)
class Version:
    pbn: int
    birth: int
    index: int


@dataclass(slots=True)
class Way:
    key: int
    chain: list  # head first


class Pool:
    def __init__(self, bank: int, chooser: Chooser):
        self.bank = bank
        self.chooser = chooser
        self.free = set(range(POOL_SIZE))
        self.reserved = set()
        self.pending = deque()

    def reserve(self):
        if not self.free:
            return None
        index = self.chooser(self.bank, self.free)
        if index not in self.free:
            raise ModelError(f"bank {self.bank}: chooser returned {index}, which is not free")
        self.free.remove(index)
        self.reserved.add(index)
        return index

    def commit(self, index: int):
        self.reserved.remove(index)

    def cancel(self, index: int):
        self.reserved.remove(index)
        self.free.add(index)

    def retire(self, indices: Iterable[int], defer: bool):
        if defer:
            self.pending.extend(indices)
        else:
            self.free.update(indices)

    def complete(self, count=None) -> int:
        moved = 0
        while self.pending and (count is None or moved < count):
            self.free.add(self.pending.popleft())
            moved += 1
        return moved


class Bank:
    def __init__(self, number: int, chooser: Chooser):
        self.number = number
        self.sets = [[None] * WAYS for _ in range(SETS)]
        self.eviction = 0
        self.pool = Pool(number, chooser)

    def find(self, set_index: int, key: int):
        for way, entry in enumerate(self.sets[set_index]):
            if entry is not None and entry.key == key:
                return way
        return None

    def ways(self):
        for set_index, ways in enumerate(self.sets):
            for way, entry in enumerate(ways):
                if entry is not None:
                    yield set_index, way, entry


def search(chain: list, generation: int):
    for version in chain:
        if version.birth <= generation:
            return version
    return None


# REGISTER MAP

COUNTERS = {
    0x08: "ACCEPTED",
    0x09: "HITS",
    0x0A: "MISSES",
    0x0B: "FULLS",
    0x0C: "ERRORS",
}
COUNTER_OF_STATUS = {
    Status.HIT: "HITS",
    Status.MISS: "MISSES",
    Status.FULL: "FULLS",
    Status.ERROR: "ERRORS",
}
REG_ID = 0x00
REG_CONFIG = 0x01
REG_STATUS = 0x02
REG_FREE_COUNT = 0x04


class RingStatus(IntEnum):
    OK = 0
    ERROR = 1
    BAD_ADDRESS = 2


# CACHE MODEL

class WhitefishModel:
    def __init__(self, chooser: Chooser = lowest_free, defer_frees: bool = False):
        self.chooser = chooser
        self.defer_frees = defer_frees
        self.reset()

    def reset(self):
        self.banks = [Bank(number, self.chooser) for number in range(BANKS)]
        self.counters = dict.fromkeys(COUNTERS.values(), 0)
        self.main_in_reset = False
        self.tags_cleared = (1 << BANKS) - 1

    # requests

    def request(self, request) -> Response:
        response = self.accept(request)
        self.retire(response)
        return response

    def accept(self, request) -> Response:
        if isinstance(request, int):
            request = Request.decode(request)
        self.count("ACCEPTED")
        return self.execute(request)

    def retire(self, response: Response):
        name = COUNTER_OF_STATUS.get(response.status)
        if name is not None:
            self.count(name)

    def execute(self, request: Request) -> Response:
        bank_number, set_index = placement(request.volume, request.extent)
        bank = self.banks[bank_number]
        if request.malformed:
            return Response(request.tag, Status.ERROR)
        handler = {
            Op.LOOKUP: self._lookup,
            Op.FILL: self._fill,
            Op.FORK: self._fork,
            Op.INVALIDATE: self._invalidate,
        }[Op(request.op)]
        return handler(bank, set_index, request)

    def lookup(self, volume, extent, generation, tag=0) -> Response:
        return self.request(Request(Op.LOOKUP, volume, extent, generation, tag=tag))

    def fill(self, volume, extent, generation, pbn, tag=0) -> Response:
        return self.request(Request(Op.FILL, volume, extent, generation, pbn, tag))

    def fork(self, volume, extent, generation, pbn, tag=0) -> Response:
        return self.request(Request(Op.FORK, volume, extent, generation, pbn, tag))

    def invalidate(self, volume, extent, tag=0, generation=0) -> Response:
        return self.request(Request(Op.INVALIDATE, volume, extent, generation, tag=tag))

    def _answer(self, request, status, bank, version=None) -> Response:
        if version is None:
            return Response(request.tag, status)
        return Response(request.tag, status, version.pbn, version.birth,
                        version_field(bank.number, version.index))

    def _allocate(self, bank):
        index = bank.pool.reserve()
        if index is not None:
            bank.pool.commit(index)
        return index

    def _free(self, bank, versions):
        bank.pool.retire((version.index for version in versions), self.defer_frees)

    def _lookup(self, bank, set_index, request):
        way = bank.find(set_index, key_of(request.volume, request.extent))
        if way is None:
            return self._answer(request, Status.MISS, bank)
        version = search(bank.sets[set_index][way].chain, request.generation)
        if version is None:
            return self._answer(request, Status.MISS, bank)
        return self._answer(request, Status.HIT, bank, version)

    def _fill(self, bank, set_index, request):
        key = key_of(request.volume, request.extent)
        ways = bank.sets[set_index]
        way = bank.find(set_index, key)
        generation = request.generation

        # absent extent
        if way is None:
            empty = next((number for number, entry in enumerate(ways) if entry is None), None)
            if empty is not None:
                index = self._allocate(bank)
                if index is None:
                    return self._answer(request, Status.FULL, bank)
                version = Version(request.pbn, generation, index)
                ways[empty] = Way(key, [version])
                return self._answer(request, Status.FILLED, bank, version)

            victim = bank.eviction
            evicted = ways[victim].chain
            version = Version(request.pbn, generation, evicted[0].index)
            self._free(bank, evicted[1:])
            ways[victim] = Way(key, [version])
            bank.eviction = (victim + 1) % WAYS
            return self._answer(request, Status.FILLED, bank, version)

        # present extent
        chain = ways[way].chain
        head = chain[0]
        if generation > head.birth:
            index = self._allocate(bank)
            if index is None:
                return self._answer(request, Status.FULL, bank)
            version = Version(request.pbn, generation, index)
            chain.insert(0, version)
            return self._answer(request, Status.FILLED, bank, version)
        if generation == head.birth:
            return self._answer(request, Status.EXISTS, bank, head)

        # below the head: reserve before walking
        index = bank.pool.reserve()
        if index is None:
            return self._answer(request, Status.FULL, bank)
        if generation < chain[-1].birth:
            bank.pool.commit(index)
            version = Version(request.pbn, generation, index)
            chain.append(version)
            return self._answer(request, Status.FILLED, bank, version)
        # A cancelled reservation never joined a chain, so it skips the walker
        # and is free again for the next request, even with deferred frees.
        bank.pool.cancel(index)
        return self._answer(request, Status.EXISTS, bank, search(chain, generation))

    def _fork(self, bank, set_index, request):
        way = bank.find(set_index, key_of(request.volume, request.extent))
        if way is None:
            return self._answer(request, Status.MISS, bank)
        chain = bank.sets[set_index][way].chain
        head = chain[0]
        if request.generation == head.birth:
            head.pbn = request.pbn
            return self._answer(request, Status.UPDATED, bank, head)
        if request.generation < head.birth:
            return self._answer(request, Status.STALE, bank, head)
        index = self._allocate(bank)
        if index is None:
            return self._answer(request, Status.FULL, bank)
        version = Version(request.pbn, request.generation, index)
        chain.insert(0, version)
        return self._answer(request, Status.FORKED, bank, version)

    def _invalidate(self, bank, set_index, request):
        ways = bank.sets[set_index]
        way = bank.find(set_index, key_of(request.volume, request.extent))
        if way is None:
            return self._answer(request, Status.MISS, bank)
        chain = ways[way].chain
        ways[way] = None
        self._free(bank, chain)
        head = chain[0]
        return Response(request.tag, Status.INVALIDATED, 0, head.birth,
                        version_field(bank.number, head.index))

    # free walker

    def complete_frees(self, bank=None, count=None) -> int:
        numbers = range(BANKS) if bank is None else [bank]
        return sum(self.banks[number].pool.complete(count) for number in numbers)

    def pending_frees(self, bank: int) -> int:
        return len(self.banks[bank].pool.pending)

    def free_count(self, bank: int) -> int:
        return len(self.banks[bank].pool.free)

    # inspection

    def find(self, volume, extent):
        bank_number, set_index = placement(volume, extent)
        way = self.banks[bank_number].find(set_index, key_of(volume, extent))
        if way is None:
            return None
        return bank_number, set_index, way

    def chain(self, volume, extent):
        """Chain of an extent as (birth, pbn, index) tuples, head first, or None."""
        location = self.find(volume, extent)
        if location is None:
            return None
        bank_number, set_index, way = location
        entry = self.banks[bank_number].sets[set_index][way]
        return [(version.birth, version.pbn, version.index) for version in entry.chain]

    def census(self, bank: int) -> dict:
        pool = self.banks[bank].pool
        live = sum(len(entry.chain) for _, _, entry in self.banks[bank].ways())
        return {
            "free": len(pool.free),
            "live": live,
            "reserved": len(pool.reserved),
            "pending": len(pool.pending),
        }

    def check(self, banks: Iterable[int] = range(BANKS)):
        for number in banks:
            self._check_bank(self.banks[number])

    def _check_bank(self, bank):
        pool = bank.pool
        owner = {}

        def claim(index, holder):
            if not 0 <= index < POOL_SIZE:
                raise ModelError(f"bank {bank.number}: index {index} out of range")
            if index in owner:
                raise ModelError(f"bank {bank.number}: index {index} held by {owner[index]} and {holder}")
            owner[index] = holder

        for set_index, way, entry in bank.ways():
            volume, extent = entry.key >> 24, entry.key & 0xFFFFFF
            if placement(volume, extent) != (bank.number, set_index):
                raise ModelError(f"bank {bank.number}: key {entry.key:#x} in the wrong set {set_index}")
            if bank.find(set_index, entry.key) != way:
                raise ModelError(f"bank {bank.number}: key {entry.key:#x} twice in set {set_index}")
            births = [version.birth for version in entry.chain]
            if not births or any(newer <= older for newer, older in zip(births, births[1:])):
                raise ModelError(f"bank {bank.number}: births {births} do not strictly fall")
            for version in entry.chain:
                claim(version.index, f"set {set_index} way {way}")
        for index in pool.free:
            claim(index, "free")
        for index in pool.reserved:
            claim(index, "reserved")
        for index in pool.pending:
            claim(index, "pending")
        if len(owner) != POOL_SIZE:
            raise ModelError(f"bank {bank.number}: {POOL_SIZE - len(owner)} indices lost")

    # registers

    def count(self, name: str):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    def register_value(self, address: int):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return IN_FLIGHT | BANKS << 4
        if address == REG_STATUS:
            return self.tags_cleared
        if REG_FREE_COUNT <= address < REG_FREE_COUNT + BANKS:
            return self.free_count(address - REG_FREE_COUNT) & 0x7FF
        if address in COUNTERS:
            return self.counters[COUNTERS[address]]
        return None

    def read_register(self, address: int) -> tuple[RingStatus, int]:
        if self.main_in_reset:
            return RingStatus.ERROR, 0
        value = self.register_value(address)
        if value is None:
            return RingStatus.BAD_ADDRESS, 0
        return RingStatus.OK, value

    def write_register(self, address: int, value: int, coincident: Iterable[str] = ()) -> tuple[RingStatus, int]:
        """Write a register. `coincident` names counter events in the same clk cycle as the write."""
        if self.main_in_reset:
            return RingStatus.ERROR, 0
        if address not in COUNTERS:
            return RingStatus.BAD_ADDRESS, 0
        for name in coincident:
            self.count(name)
        if value & 1:
            self.counters[COUNTERS[address]] = 0
        return RingStatus.OK, 0


# REGISTER RING

class Kind(IntEnum):
    READ = 0
    WRITE = 1
    RESPONSE = 2
    RESERVED = 3


HEADER_FIELDS = (
    ("address", 0, 8),
    ("status", 8, 2),
    ("hops", 10, 4),
    ("kind", 14, 2),
)


@dataclass(frozen=True)
class RingHeader:
    kind: int
    hops: int = 0
    status: int = 0
    address: int = 0

    def encode(self) -> int:
        return _pack(HEADER_FIELDS, vars(self))

    @classmethod
    def decode(cls, flit: int) -> "RingHeader":
        if not 0 <= flit <= 0xFFFF:
            raise ValueError(f"flit {flit:#x} is wider than 16 bits")
        values = _unpack(HEADER_FIELDS, flit)
        values["kind"] = Kind(values["kind"])
        return cls(**values)


def ring_packet(kind, address, data=0, hops=0, status=0) -> list:
    if not 0 <= data <= 0xFFFF:
        raise ValueError(f"data flit {data:#x} is wider than 16 bits")
    return [RingHeader(kind, hops, status, address).encode(), data]


@dataclass(frozen=True)
class RingAction:
    action: str  # take, forward or drop
    flits: tuple = ()


def route(flits, serving: bool = False, sending: bool = False) -> RingAction:
    """Decide what a node does with one packet.

    `serving` means an earlier access is still in progress, `sending` that the
    packet arrives while the node sends its response or in the idle cycle after.
    """
    flits = tuple(flits)
    if sending or not flits:
        return RingAction("drop")
    header = RingHeader.decode(flits[0])
    if header.kind in (Kind.READ, Kind.WRITE):
        if header.hops == 0:
            if len(flits) != 2 or serving:
                return RingAction("drop")
            return RingAction("take", flits)
        forwarded = RingHeader(header.kind, header.hops - 1, header.status, header.address)
        return RingAction("forward", (forwarded.encode(),) + flits[1:])
    return RingAction("forward", flits)


class RingNode:
    def __init__(self, model: WhitefishModel):
        self.model = model

    def receive(self, flits, serving: bool = False, sending: bool = False):
        """Return the packet that leaves the node, or None when nothing leaves."""
        action = route(flits, serving, sending)
        if action.action == "drop":
            return None
        if action.action == "forward":
            return list(action.flits)
        header = RingHeader.decode(action.flits[0])
        if header.kind == Kind.READ:
            status, value = self.model.read_register(header.address)
        else:
            status, value = self.model.write_register(header.address, action.flits[1])
        return ring_packet(Kind.RESPONSE, header.address, value, status=status)
