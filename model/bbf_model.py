import collections
import dataclasses

NUM_BEAMS = 16
CONFIG_BEAM = 31
MAX_PDU_BYTES = 4080
NUM_PAGES = 256
PAGE_WORDS = 16
QUOTA_PAGES = 128
BBHEADER_BYTES = 10
PLAN_ENTRIES = 32

# DATA FIELD LENGTHS

# Code rate index of each MODCOD: 0 is 1/4, 10 is 9/10.
RATE_OF_MODCOD = {
    1: 0, 2: 1, 3: 2, 4: 3, 5: 4, 6: 5, 7: 6, 8: 7, 9: 8, 10: 9, 11: 10,
    12: 4, 13: 5, 14: 6, 15: 8, 16: 9, 17: 10,
    18: 5, 19: 6, 20: 7, 21: 8, 22: 9, 23: 10,
    24: 6, 25: 7, 26: 8, 27: 9, 28: 10,
}
DFL_NORMAL = (1991, 2666, 3206, 4016, 4826, 5370, 6041, 6446, 6720, 7174, 7264)
DFL_SHORT = (374, 644, 779, 869, 1184, 1319, 1454, 1544, 1634, 1769)


def dfl_bytes(modcod, short):
    rate = RATE_OF_MODCOD[modcod]
    if short and rate < len(DFL_SHORT):
        return DFL_SHORT[rate]
    return DFL_NORMAL[rate]


# CHECKSUMS

def crc8_bbheader(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ 0xD5) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def crc32_mpeg2(data, crc=0xFFFFFFFF):
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
    return crc


# FRAME FORMAT

def bbheader(dfl):
    bits = dfl * 8
    head = bytes([0x60, 0x00, 0x00, 0x00, bits >> 8, bits & 0xFF, 0x00, 0x00, 0x00])
    return head + bytes([crc8_bbheader(head)])


def gse_length_field(kind_bits, length):
    return bytes([kind_bits | (length >> 8), length & 0xFF])


def gse_whole(ptype, data):
    return gse_length_field(0xE0, 2 + len(data)) + ptype.to_bytes(2, "big") + data


def gse_first(fragment_id, total_length, ptype, chunk):
    head = gse_length_field(0xA0, 5 + len(chunk))
    return head + bytes([fragment_id]) + total_length.to_bytes(2, "big") + ptype.to_bytes(2, "big") + chunk


def gse_middle(fragment_id, chunk):
    return gse_length_field(0x20, 1 + len(chunk)) + bytes([fragment_id]) + chunk


def gse_last(fragment_id, chunk, crc):
    return gse_length_field(0x60, 5 + len(chunk)) + bytes([fragment_id]) + chunk + crc.to_bytes(4, "big")


def pdu_crc(ptype, data):
    return crc32_mpeg2((len(data) + 2).to_bytes(2, "big") + ptype.to_bytes(2, "big") + data)


@dataclasses.dataclass
class CarrierWord:
    sop: int
    eop: int
    empty: int
    data: int


def frame_words(frame_bytes):
    count = (len(frame_bytes) + 1) // 2
    words = []
    for index in range(count):
        high = frame_bytes[2 * index]
        low = frame_bytes[2 * index + 1] if 2 * index + 1 < len(frame_bytes) else 0
        last = index == count - 1
        words.append(CarrierWord(
            sop=int(index == 0),
            eop=int(last),
            empty=int(last and len(frame_bytes) % 2 == 1),
            data=(high << 8) | low))
    return words


# INGRESS FORMAT

@dataclasses.dataclass
class Pdu:
    beam: int
    traffic_class: int
    ptype: int
    data: bytes


@dataclasses.dataclass
class IngressWord:
    beam: int
    traffic_class: int
    length: int
    ptype: int
    sop: int
    eop: int
    empty: int
    data: int


def ingress_words(pdu, length=None):
    length = len(pdu.data) if length is None else length
    padded = pdu.data + bytes(-len(pdu.data) % 4)
    count = len(padded) // 4
    words = []
    for index in range(count):
        first = index == 0
        last = index == count - 1
        words.append(IngressWord(
            beam=pdu.beam if first else 0,
            traffic_class=pdu.traffic_class if first else 0,
            length=length if first else 0,
            ptype=pdu.ptype if first else 0,
            sop=int(first),
            eop=int(last),
            empty=(-len(pdu.data) % 4) if last else 0,
            data=int.from_bytes(padded[4 * index:4 * index + 4], "big")))
    return words


def config_pdu(commands):
    data = b"".join(command.to_bytes(4, "big") for command in commands)
    return Pdu(beam=CONFIG_BEAM, traffic_class=0, ptype=0, data=data)


def dwell_write(carrier, index, beam, frames):
    return (0x1 << 28) | (carrier << 27) | (index << 20) | (beam << 8) | (frames & 0xFF)


def dwell_length(carrier, length):
    return (0x2 << 28) | (carrier << 27) | length


def dwell_activate(carrier):
    return (0x3 << 28) | (carrier << 27)


def modcod_write(beam, modcod, short):
    return (0x4 << 28) | (beam << 8) | (short << 5) | modcod


# CONFIGURATION

@dataclasses.dataclass
class Plan:
    entries: list
    length: int

    def copy(self):
        return Plan(list(self.entries), self.length)


class Config:
    def __init__(self, num_beams=NUM_BEAMS):
        self.num_beams = num_beams
        self.shadow = []
        self.active = []
        for carrier in range(2):
            entries = [None] * PLAN_ENTRIES
            entries[0] = (carrier, 1)
            self.shadow.append(Plan(entries, 1))
            self.active.append(Plan(list(entries), 1))
        self.activate_pending = [False, False]
        self.modcod = [(4, 1)] * num_beams

    def apply(self, word):
        opcode = word >> 28
        carrier = (word >> 27) & 1
        beam = (word >> 8) & 0x1F
        if opcode == 0x1:
            if beam < self.num_beams:
                frames = word & 0xFF
                self.shadow[carrier].entries[(word >> 20) & 0x1F] = (beam, frames if frames else 256)
        elif opcode == 0x2:
            length = word & 0x3F
            if 1 <= length <= PLAN_ENTRIES:
                self.shadow[carrier].length = length
        elif opcode == 0x3:
            self.activate_pending[carrier] = True
        elif opcode == 0x4:
            modcod = word & 0x1F
            if beam < self.num_beams and 1 <= modcod <= 28:
                short = (word >> 5) & 1 and RATE_OF_MODCOD[modcod] < len(DFL_SHORT)
                self.modcod[beam] = (modcod, int(short))


# QUEUES AND PAGES

class Queue:
    def __init__(self, number):
        self.number = number
        self.pdus = collections.deque()
        self.start_words = collections.deque()
        self.sent = 0
        self.tail_words = 0
        self.consumed_words = 0
        self.allocated = 0
        self.freed = 0

    def in_fragmentation(self):
        return self.sent > 0

    def pages_needed(self, length):
        words = 1 + (length + 3) // 4
        owned = max(self.tail_words - 1, 0) // PAGE_WORDS + 1
        return (self.tail_words + words - 1) // PAGE_WORDS + 1 - owned

    def occupancy(self):
        return self.allocated - self.freed + 1


class Buffer:
    def __init__(self, num_beams=NUM_BEAMS):
        self.queues = [Queue(number) for number in range(2 * num_beams)]
        self.free_pages = NUM_PAGES - 2 * num_beams

    def admits(self, queue_number, length):
        queue = self.queues[queue_number]
        needed = queue.pages_needed(length)
        return needed <= self.free_pages and queue.occupancy() + needed <= QUOTA_PAGES

    def store(self, queue_number, pdu):
        queue = self.queues[queue_number]
        needed = queue.pages_needed(len(pdu.data))
        queue.allocated += needed
        self.free_pages -= needed
        queue.pdus.append(pdu)
        queue.start_words.append(queue.tail_words)
        queue.tail_words += 1 + (len(pdu.data) + 3) // 4

    def consume(self, queue_number, count):
        queue = self.queues[queue_number]
        queue.sent += count
        length = len(queue.pdus[0].data)
        queue.consumed_words = queue.start_words[0] + 1 + (queue.sent + 3) // 4
        if queue.sent == length:
            queue.pdus.popleft()
            queue.start_words.popleft()
            queue.sent = 0

        # A page goes back only once the head has moved past it, so a drained queue keeps its last page.
        releasable = (queue.consumed_words - 1) // PAGE_WORDS
        if releasable > queue.freed:
            self.free_pages += releasable - queue.freed
            queue.freed = releasable


# CARRIER FRAMES

@dataclasses.dataclass
class Packet:
    kind: str
    queue: int
    remaining: int
    size: int
    pdu: object = None
    waiting: int = 0
    other_class_waiting: bool = False


@dataclasses.dataclass
class Frame:
    carrier: int
    seq: int
    beam: int
    modcod: int
    short: int
    dfl: int
    body: bytes
    packets: list

    def words(self):
        return frame_words(self.body)


@dataclasses.dataclass
class Scheduler:
    entry: int = 0
    frames_done: int = 0
    seq: int = 0


class Block:
    def __init__(self, num_beams=NUM_BEAMS):
        self.num_beams = num_beams
        self.config = Config(num_beams)
        self.buffer = Buffer(num_beams)
        self.schedulers = [Scheduler(), Scheduler()]
        self.dropped = []

    # INGRESS

    def receive(self, words):
        pdu = None
        for word in words:
            if word.sop:
                if pdu is not None:
                    self.dropped.append((pdu, "no eop"))
                pdu = self._start(word)
                if not pdu["accepted"]:
                    self.dropped.append((pdu, "rejected"))
                    pdu = None
                    continue
            elif pdu is None:
                continue
            else:
                pdu["words"] += 1

            # A word that breaks the length is not applied, and the packet ends there.
            last = pdu["words"] == pdu["expected"]
            if word.eop != last or (word.eop and word.empty != -pdu["length"] % 4):
                self.dropped.append((pdu, "length mismatch"))
                pdu = None
                continue
            self._take(pdu, word)
            if word.eop:
                self._finish(pdu)
                pdu = None

    def _start(self, word):
        pdu = {"beam": word.beam, "class": word.traffic_class, "length": word.length,
               "ptype": word.ptype, "expected": (word.length + 3) // 4, "words": 1,
               "data": bytearray(), "accepted": True}
        valid_beam = word.beam == CONFIG_BEAM or word.beam < self.num_beams
        if not 1 <= word.length <= MAX_PDU_BYTES or not valid_beam:
            pdu["accepted"] = False
        elif word.beam != CONFIG_BEAM:
            pdu["accepted"] = self.buffer.admits(2 * word.beam + word.traffic_class, word.length)
        return pdu

    def _take(self, pdu, word):
        if pdu["beam"] == CONFIG_BEAM:
            self.config.apply(word.data)
        pdu["data"] += word.data.to_bytes(4, "big")

    def _finish(self, pdu):
        if pdu["beam"] == CONFIG_BEAM:
            return
        stored = Pdu(pdu["beam"], pdu["class"], pdu["ptype"], bytes(pdu["data"][:pdu["length"]]))
        self.buffer.store(2 * pdu["beam"] + pdu["class"], stored)

    # SCHEDULER

    def next_frame(self, carrier, beam_owned_by_other=False):
        scheduler = self.schedulers[carrier]
        config = self.config
        if scheduler.entry == 0 and scheduler.frames_done == 0 and config.activate_pending[carrier]:
            config.active[carrier] = config.shadow[carrier].copy()
            config.activate_pending[carrier] = False
        plan = config.active[carrier]
        beam, frames = plan.entries[scheduler.entry]
        modcod, short = config.modcod[beam]
        dfl = dfl_bytes(modcod, short)
        packets = []
        if beam_owned_by_other:
            field = bytes(dfl)
            packets.append(Packet("padding", -1, dfl, dfl))
        else:
            field = self.fill(beam, dfl, packets)
        frame = Frame(carrier, scheduler.seq, beam, modcod, short, dfl, bbheader(dfl) + field, packets)

        scheduler.seq = (scheduler.seq + 1) & 0xFFFF
        scheduler.frames_done += 1
        if scheduler.frames_done == frames:
            scheduler.frames_done = 0
            scheduler.entry = (scheduler.entry + 1) % plan.length
        return frame

    # FILL DECISION

    def class_order(self, beam):
        return collections.deque([self.buffer.queues[2 * beam], self.buffer.queues[2 * beam + 1]])

    def fill(self, beam, dfl, packets, at_boundary=None):
        field = bytearray()
        remaining = dfl

        # The order is class 0, then class 1, and a queue with a PDU in fragmentation resumes it
        # first. It never goes back, so a class 0 PDU that arrives after the frame has moved on to
        # class 1 waits for the next frame. While class 1 has a PDU in fragmentation, a class 0 PDU
        # fits whole only if it leaves room for that PDU's last fragment; one that does not makes
        # class 1 current, and that frame cuts no class 1 PDU.
        order = self.class_order(beam)
        class_zero_waits = False
        while remaining > 0:
            if at_boundary is not None:
                at_boundary(len(packets))
            while order and not order[0].pdus:
                order.popleft()
            if not order:
                break
            queue = order[0]
            other = self.buffer.queues[queue.number ^ 1]
            pdu = queue.pdus[0]
            total = len(pdu.data)
            if queue.in_fragmentation():
                left = total - queue.sent
                if remaining >= 3 + left + 4:
                    kind = "last"
                    count = left
                    chunk = pdu.data[queue.sent:]
                    packet = gse_last(queue.number, chunk, pdu_crc(pdu.ptype, pdu.data))
                elif remaining >= 4 and left >= 2:
                    kind = "middle"
                    count = min(remaining - 3, left - 1)
                    packet = gse_middle(queue.number, pdu.data[queue.sent:queue.sent + count])
                else:
                    break
            else:
                reserve = 0
                if queue.number % 2 == 0 and other.in_fragmentation():
                    reserve = 3 + (len(other.pdus[0].data) - other.sent) + 4
                if remaining >= 4 + total + reserve:
                    kind = "whole"
                    count = total
                    packet = gse_whole(pdu.ptype, pdu.data)
                elif queue.number % 2 == 0 and other.in_fragmentation():
                    order.popleft()
                    class_zero_waits = True
                    continue
                elif remaining >= 8 and total >= 2 and not class_zero_waits:
                    kind = "first"
                    count = min(remaining - 7, total - 1)
                    packet = gse_first(queue.number, total + 2, pdu.ptype, pdu.data[:count])
                else:
                    break
            other = self.buffer.queues[queue.number ^ 1]
            waiting = len(queue.pdus) - 1 + len(other.pdus)
            packets.append(Packet(kind, queue.number, remaining, count, pdu, waiting, bool(other.pdus)))
            field += packet
            remaining -= len(packet)
            self.buffer.consume(queue.number, count)
        if remaining > 0:
            packets.append(Packet("padding", -1, remaining, remaining))
            field += bytes(remaining)
        return bytes(field)


# DECODER

class StreamError(ValueError):
    pass


def split_frames(words):
    frames = []
    body = None
    for position, word in enumerate(words):
        if word.sop:
            if body is not None:
                raise StreamError(f"word {position}: sop inside a frame")
            body = bytearray()
        elif body is None:
            raise StreamError(f"word {position}: word outside a frame")
        if word.empty and not word.eop:
            raise StreamError(f"word {position}: empty without eop")
        body.append(word.data >> 8)
        if word.empty:
            if word.data & 0xFF:
                raise StreamError(f"word {position}: unused byte is not zero")
        else:
            body.append(word.data & 0xFF)
        if word.eop:
            frames.append(bytes(body))
            body = None
    if body is not None:
        raise StreamError("stream ends inside a frame")
    return frames


class Reassembler:
    valid_dfl = set(DFL_NORMAL) | set(DFL_SHORT)

    def __init__(self):
        self.partial = {}
        self.pdus = []

    def feed_words(self, words):
        for body in split_frames(words):
            self.feed_frame(body)

    def feed_frame(self, body):
        head = body[:BBHEADER_BYTES]
        if len(head) < BBHEADER_BYTES or head[:4] != bytes([0x60, 0, 0, 0]) or head[6:9] != bytes(3):
            raise StreamError("bad BBHEADER")
        if crc8_bbheader(head[:9]) != head[9]:
            raise StreamError("BBHEADER CRC-8 mismatch")
        bits = int.from_bytes(head[4:6], "big")
        dfl = bits // 8
        if bits % 8 or dfl not in self.valid_dfl:
            raise StreamError(f"DFL of {bits} bits is not a frame size")
        if len(body) != BBHEADER_BYTES + dfl:
            raise StreamError(f"frame of {len(body)} bytes, header says {BBHEADER_BYTES + dfl}")
        self.parse_field(body[BBHEADER_BYTES:])

    def parse_field(self, field):
        position = 0
        while position < len(field):
            first_byte = field[position]
            if first_byte & 0xF0 == 0x00:
                if any(field[position:]):
                    raise StreamError("nonzero byte in padding")
                return
            if len(field) - position < 2 or first_byte & 0x30 != 0x20:
                raise StreamError(f"bad GSE header at byte {position}")
            start = first_byte & 0x80
            end = first_byte & 0x40
            length = ((first_byte & 0x0F) << 8) | field[position + 1]
            packet = field[position + 2:position + 2 + length]
            if len(packet) != length:
                raise StreamError(f"GSE packet at byte {position} overruns the data field")
            position += 2 + length
            if start and end:
                self.whole(packet)
            elif start:
                self.first(packet)
            else:
                self.fragment(packet, last=bool(end))

    def whole(self, packet):
        if len(packet) < 3:
            raise StreamError("whole packet without data")
        self.pdus.append((None, int.from_bytes(packet[:2], "big"), bytes(packet[2:])))

    def first(self, packet):
        fragment_id = packet[0]
        if fragment_id in self.partial:
            raise StreamError(f"fragment ID {fragment_id} started twice")
        if len(packet) < 6:
            raise StreamError("first fragment without data")
        total = int.from_bytes(packet[1:3], "big")
        ptype = int.from_bytes(packet[3:5], "big")
        self.partial[fragment_id] = (total, ptype, bytearray(packet[5:]))

    def fragment(self, packet, last):
        fragment_id = packet[0]
        if fragment_id not in self.partial:
            raise StreamError(f"fragment ID {fragment_id} continues no PDU")
        total, ptype, data = self.partial[fragment_id]
        chunk = packet[1:-4] if last else packet[1:]
        if not chunk:
            raise StreamError(f"fragment ID {fragment_id} carries no data")
        data += chunk
        if not last:
            return
        del self.partial[fragment_id]
        if total != len(data) + 2:
            raise StreamError(f"fragment ID {fragment_id}: total length {total}, got {len(data) + 2}")
        if pdu_crc(ptype, bytes(data)) != int.from_bytes(packet[-4:], "big"):
            raise StreamError(f"fragment ID {fragment_id}: CRC-32 mismatch")
        self.pdus.append((fragment_id, ptype, bytes(data)))


# MEMORY FILES

def ingress_line(word):
    value = word.beam << 75
    value |= word.traffic_class << 74
    value |= word.length << 58
    value |= word.ptype << 42
    value |= word.sop << 41
    value |= word.eop << 40
    value |= word.empty << 38
    value |= word.data
    return f"{value:020X}"


def parse_ingress_line(line):
    value = int(line, 16)
    return IngressWord(
        beam=value >> 75,
        traffic_class=(value >> 74) & 1,
        length=(value >> 58) & 0xFFFF,
        ptype=(value >> 42) & 0xFFFF,
        sop=(value >> 41) & 1,
        eop=(value >> 40) & 1,
        empty=(value >> 38) & 3,
        data=value & 0xFFFFFFFF)


def carrier_line(word):
    return f"{(word.sop << 19) | (word.eop << 18) | (word.empty << 17) | word.data:06X}"


def parse_carrier_line(line):
    value = int(line, 16)
    return CarrierWord(sop=(value >> 19) & 1, eop=(value >> 18) & 1, empty=(value >> 17) & 1, data=value & 0xFFFF)


def read_memh(path, end_marker):
    lines = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line == end_marker:
                return lines
            lines.append(line)
    raise StreamError(f"{path}: no end marker")
