# hogfish-CMR reference model

from dataclasses import dataclass

ROWS = 256
TABLES = 16
METERS = 128
METER_LANES = 2

PACKET_MASK = (1 << 28) - 1
BYTE_MASK = (1 << 36) - 1
CONFLICT_MAX = 0xFFFF
TIME_MASK = (1 << 48) - 1
ELAPSED_MAX = (1 << 32) - 1
FRACTION = 12

GREEN, YELLOW, RED = 0, 1, 2

TABLE_WRITE = 1
TABLE_READ = 2
PROFILE_WRITE = 3
COUNTER_READ = 4
COUNTER_CLEAR = 5
COUNTER_READ_CLEAR = 6
STATUS = 7
PROFILE_READ = 8

RELEASES = ("1.0", "1.1", "1.3")

MESSAGE_WORDS = {
    TABLE_WRITE: 1,
    TABLE_READ: 1,
    PROFILE_WRITE: 2,
    COUNTER_READ: 1,
    COUNTER_CLEAR: 1,
    COUNTER_READ_CLEAR: 1,
    STATUS: 1,
}
ADDED_REQUESTS = {
    "1.0": {},
    "1.1": {PROFILE_READ: 1},
    "1.3": {PROFILE_READ: 1},
}
REVISION = {"1.0": 0, "1.1": 0, "1.3": 2}
COUNTER_ACCESS = (COUNTER_READ, COUNTER_CLEAR, COUNTER_READ_CLEAR)

DONE, BUSY, ERROR = 0, 1, 2


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def message_words(release):
    if release not in RELEASES:
        raise ValueError(f"release must be one of {', '.join(RELEASES)}, not {release}")
    return MESSAGE_WORDS | ADDED_REQUESTS[release]


@dataclass(frozen=True)
class TableEntry:
    enable: bool = False
    lane: int = 0
    shift: int = 0
    base: int = 0

    def encode(self):
        return int(self.enable) << 16 | self.lane << 12 | self.shift << 8 | self.base

    @classmethod
    def decode(cls, word):
        return cls(bool(bits(word, 16, 16)), bits(word, 15, 12), bits(word, 11, 8), bits(word, 7, 0))


@dataclass(frozen=True)
class Profile:
    cir: int = 0
    pir: int = 0
    cbs: int = 0
    pbs: int = 0
    aware: bool = False

    # read response: header result, then the second word
    def read_result(self):
        return int(self.aware) << 40 | self.cbs << 20 | self.pbs

    def read_rates(self):
        return self.cir << 24 | self.pir


@dataclass(frozen=True)
class MeterState:
    tc: int = 0
    tp: int = 0
    last: int = 0


@dataclass(frozen=True)
class Packet:
    hits: tuple = (None, None, None, None)
    meters: tuple = (None, None)
    length: int = 0
    color: int = 0
    tag: int = 0


@dataclass(frozen=True)
class Update:
    lane: int
    row: int
    count: int


@dataclass(frozen=True)
class Request:
    opcode: int
    tag: int = 0
    table: int = 0
    entry: TableEntry = TableEntry()
    lane: int = 0
    row: int = 0
    clear: bool = False
    meter: int = 0
    profile: Profile = Profile()
    error: bool = False

    def encode(self):
        header = self.opcode << 60 | self.tag << 52
        match self.opcode:
            case 1:
                return [header | self.table << 48 | self.entry.encode()]
            case 2:
                return [header | self.table << 48]
            case 3:
                profile = self.profile
                return [
                    header | int(profile.aware) << 51 | self.lane << 48 | self.meter << 40
                    | profile.cbs << 20 | profile.pbs,
                    profile.cir << 24 | profile.pir,
                ]
            case 4 | 5 | 6:
                return [header | self.lane << 48 | self.row]
            case 7:
                return [header | self.lane << 48 | int(self.clear)]
            case 8:
                return [header | self.lane << 48 | self.meter << 40]
        raise ValueError(f"no encoding for opcode {self.opcode}")


def decode(words, release="1.0"):
    known = message_words(release)
    header = words[0]
    opcode = bits(header, 63, 60)
    tag = bits(header, 59, 52)

    # unknown opcodes answer with opcode 0
    if opcode not in known:
        return Request(0, tag, error=True)
    if len(words) != known[opcode]:
        return Request(opcode, tag, error=True)

    match opcode:
        case 1:
            return Request(opcode, tag, table=bits(header, 51, 48), entry=TableEntry.decode(header))
        case 2:
            return Request(opcode, tag, table=bits(header, 51, 48))
        case 3:
            rates = words[1]
            profile = Profile(
                cir=bits(rates, 47, 24),
                pir=bits(rates, 23, 0),
                cbs=bits(header, 39, 20),
                pbs=bits(header, 19, 0),
                aware=bool(bits(header, 51, 51)),
            )
            return Request(opcode, tag, lane=bits(header, 48, 48), meter=bits(header, 46, 40), profile=profile)
        case 4 | 5 | 6:
            return Request(opcode, tag, lane=bits(header, 51, 48), row=bits(header, 7, 0))
        case 7:
            return Request(opcode, tag, lane=bits(header, 51, 48), clear=bool(bits(header, 0, 0)))
        case 8:
            return Request(opcode, tag, lane=bits(header, 48, 48), meter=bits(header, 46, 40))


def response(opcode, tag, status, result=0):
    return opcode << 60 | tag << 52 | status << 48 | result


def split_messages(beats):
    message = []
    for last, data in beats:
        message.append(data)
        if last:
            yield message
            message = []


class HogfishModel:
    elapsed_limit = ELAPSED_MAX

    def __init__(self, lanes=8, release="1.0"):
        if not 4 <= lanes <= 10:
            raise ValueError(f"LANES must be 4 to 10, not {lanes}")
        message_words(release)
        self.lanes = lanes
        self.release = release
        self.reset()

    def reset(self):
        self.tables = [TableEntry() for _ in range(TABLES)]
        self.packets = [[0] * ROWS for _ in range(self.lanes)]
        self.bytes = [[0] * ROWS for _ in range(self.lanes)]
        self.conflicts = [0] * self.lanes
        self.profiles = [[Profile() for _ in range(METERS)] for _ in range(METER_LANES)]
        self.meters = [[MeterState() for _ in range(METERS)] for _ in range(METER_LANES)]

    def counter(self, lane, row):
        return self.packets[lane][row] << 36 | self.bytes[lane][row]

    # packet path

    def resolve(self, packet):
        rows = {}
        dropped = {}
        for hit in packet.hits:
            if hit is None:
                continue
            table, index = hit
            entry = self.tables[table]
            if not entry.enable or entry.lane >= self.lanes:
                continue
            row = (entry.base + (index >> entry.shift)) % ROWS

            # the lowest resolving slot owns the lane for this packet
            if entry.lane not in rows:
                rows[entry.lane] = [row, 1]
            elif rows[entry.lane][0] == row:
                rows[entry.lane][1] += 1
            else:
                dropped[entry.lane] = dropped.get(entry.lane, 0) + 1
        updates = [Update(lane, row, count) for lane, (row, count) in rows.items()]
        return updates, dropped

    def packet(self, packet, time):
        updates, dropped = self.resolve(packet)
        for update in updates:
            self.packets[update.lane][update.row] = (self.packets[update.lane][update.row] + update.count) & PACKET_MASK
            self.bytes[update.lane][update.row] = (
                self.bytes[update.lane][update.row] + update.count * packet.length
            ) & BYTE_MASK
        for lane, count in dropped.items():
            self.conflicts[lane] = min(CONFLICT_MAX, self.conflicts[lane] + count)

        colors = [
            packet.color if meter is None else self.mark(lane, meter, packet.length, packet.color, time)
            for lane, meter in enumerate(packet.meters)
        ]
        return colors[0] | colors[1] << 2

    def mark(self, lane, meter, length, color, time):
        profile = self.profiles[lane][meter]
        state = self.meters[lane][meter]

        # refill
        elapsed = min((time - state.last) & TIME_MASK, self.elapsed_limit)
        tc = min(profile.cbs << FRACTION, state.tc + profile.cir * elapsed)
        tp = min(profile.pbs << FRACTION, state.tp + profile.pir * elapsed)

        # decide and take tokens
        size = length << FRACTION
        if profile.aware and color >= RED:
            result = RED
        elif tp < size:
            result = RED
        elif (profile.aware and color == YELLOW) or tc < size:
            result = YELLOW
            tp -= size
        else:
            result = GREEN
            tp -= size
            tc -= size

        self.meters[lane][meter] = MeterState(tc, tp, time & TIME_MASK)
        return result

    # configuration

    def execute(self, request):
        opcode, tag = request.opcode, request.tag
        if request.error:
            return [response(opcode, tag, ERROR)]
        if opcode in COUNTER_ACCESS + (STATUS,) and request.lane >= self.lanes:
            return [response(opcode, tag, ERROR)]

        match opcode:
            case 1:
                self.tables[request.table] = request.entry
                return [response(opcode, tag, DONE)]
            case 2:
                return [response(opcode, tag, DONE, self.tables[request.table].encode())]
            case 3:
                self.profiles[request.lane][request.meter] = request.profile
                return [response(opcode, tag, DONE)]
            case 4 | 5 | 6:
                value = self.counter(request.lane, request.row)
                if opcode != COUNTER_READ:
                    self.packets[request.lane][request.row] = 0
                    self.bytes[request.lane][request.row] = 0
                if opcode == COUNTER_CLEAR:
                    return [response(opcode, tag, DONE)]
                return [response(opcode, tag, DONE), value]
            case 7:
                result = REVISION[self.release] << 24 | self.lanes << 20 | self.conflicts[request.lane]
                if request.clear:
                    self.conflicts[request.lane] = 0
                return [response(opcode, tag, DONE, result)]
            case 8:
                profile = self.profiles[request.lane][request.meter]
                return [response(opcode, tag, DONE, profile.read_result()), profile.read_rates()]

    def request(self, words):
        return self.execute(decode(words, self.release))

    def configure(self, beats):
        answers = []
        for message in split_messages(beats):
            words = self.request(message)
            answers += [(int(i == len(words) - 1), word) for i, word in enumerate(words)]
        return answers
