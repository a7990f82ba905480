#!/usr/bin/env python3
# Bigeye-REC reference model

import argparse
import sys
import zlib

# stream and packet limits
BEAT_BYTES = 32
MAX_BYTES = 2040
MAX_BEATS = 64
LAST_MAX_FILL = 24
LANES = 4

# history
HIST_ROWS = 2048
ROW_BYTES = 32
HIST_BYTES = HIST_ROWS * ROW_BYTES
ABS_ROW_MASK = (1 << 24) - 1
POS_MASK = (1 << 29) - 1
WINDOW_ROWS = 1520
WINDOW_BYTES = WINDOW_ROWS * ROW_BYTES
SEGMENT_ROWS = 64
SEGMENT_BYTES = SEGMENT_ROWS * ROW_BYTES
SEQ_MASK = 0xFF

# encoder
FP_WINDOW = 8
ANCHOR_GROUP = 16
INDEX_ENTRIES = 256
MIN_RUN = 9
REF_BYTES = 8

# registers
CTRL_RESET = 0x0000_0701
STEER_RESET = 0xE4E4_E4E4

# m_axis_tuser fields
TU_RAW = 0
TU_CLEAR = 1
TU_STAMP = 2
TU_REFS_LO = 3
TU_SEGMENT_LO = 11
TU_CRC_LO = 16


class ModelError(Exception):
    pass


# CRC tables

def _make_table(poly):
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ (poly if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _make_table(0xEDB88320)


def crc32_raw(data, init):
    crc = init
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc


def crc32_ieee(data):
    return crc32_raw(data, 0xFFFFFFFF) ^ 0xFFFFFFFF


def fingerprint(window):
    return crc32_raw(window, 0)


# anchors and index

def anchors(data, anchor_mask):
    found = []
    group_done = -1
    for i in range(FP_WINDOW - 1, len(data)):
        group = i // ANCHOR_GROUP
        if group == group_done:
            continue
        fp = fingerprint(data[i - FP_WINDOW + 1:i + 1])
        if ((fp >> 24) & anchor_mask) == 0:
            found.append((i, fp))
            group_done = group
    return found


class LaneIndex:
    def __init__(self):
        self.banks = [[0] * INDEX_ENTRIES for _ in range(2)]

    def clear(self):
        for bank in self.banks:
            for address in range(INDEX_ENTRIES):
                bank[address] = 0

    @staticmethod
    def locate(fp):
        return fp & 1, (fp >> 1) & 0xFF, (fp >> 9) & 0x7FFFFF

    def lookup(self, fp):
        bank, address, tag = self.locate(fp)
        entry = self.banks[bank][address]
        if not (entry >> 63) & 1:
            return None
        if ((entry >> 40) & 0x7FFFFF) != tag:
            return None
        return entry & POS_MASK

    def insert(self, fp, pos):
        bank, address, tag = self.locate(fp)
        self.banks[bank][address] = (1 << 63) | (tag << 40) | (pos & POS_MASK)


# history ring

class History:
    def __init__(self):
        self.ring = bytearray(HIST_BYTES)

    def read(self, pos, length):
        out = bytearray()
        for j in range(length):
            out.append(self.ring[(pos + j) % HIST_BYTES])
        return bytes(out)

    def byte(self, pos):
        return self.ring[pos % HIST_BYTES]

    def append(self, start_row, data):
        rows = rows_of(len(data))
        padded = data + bytes(rows * ROW_BYTES - len(data))
        for r in range(rows):
            physical = (start_row + r) % HIST_ROWS
            self.ring[physical * ROW_BYTES:(physical + 1) * ROW_BYTES] = padded[r * ROW_BYTES:(r + 1) * ROW_BYTES]

    def segment(self, index):
        return bytes(self.ring[index * SEGMENT_BYTES:(index + 1) * SEGMENT_BYTES])


def rows_of(length):
    return (length + ROW_BYTES - 1) // ROW_BYTES


# encoder

def encode_references(data, start_row, index, history, anchor_mask, limit_to_start=True):
    base = (ROW_BYTES * start_row) & POS_MASK
    refs = []
    cursor = 0
    for i, fp in anchors(data, anchor_mask):
        a = i - FP_WINDOW + 1
        pos = index.lookup(fp)
        index.insert(fp, base + a)
        if pos is None:
            continue
        distance = (base - pos) & POS_MASK
        if distance < 1 or distance > WINDOW_BYTES:
            continue
        if a < cursor:
            continue
        limit = len(data) - a
        if limit_to_start:
            limit = min(limit, distance)
        length = 0
        while length < limit and data[a + length] == history.byte(pos + length):
            length += 1
        if length >= MIN_RUN:
            refs.append((a, length, distance))
            cursor = a + length
    return refs


def pack_entry(offset, length, distance):
    word = (offset & 0xFFFF) | ((length & 0xFFFF) << 16) | ((distance & 0xFFFF) << 32)
    return word.to_bytes(REF_BYTES, "little")


def unpack_entry(entry):
    word = int.from_bytes(entry, "little")
    if word >> 48:
        raise ModelError("trailer entry has nonzero bits 63:48")
    return word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF


def build_payload(data, refs):
    literals = bytearray()
    cursor = 0
    for offset, length, _ in refs:
        literals += data[cursor:offset]
        cursor = offset + length
    literals += data[cursor:]
    for ref in refs:
        literals += pack_entry(*ref)
    return bytes(literals)


# egress beats

class Beat:
    __slots__ = ("data", "last", "user")

    def __init__(self, data, last, user):
        self.data = data
        self.last = last
        self.user = user

    def __eq__(self, other):
        return (self.data, self.last, self.user) == (other.data, other.last, other.user)

    def __repr__(self):
        return f"Beat({self.data.hex()}, last={self.last}, user={self.user:012x})"


def split_beats(payload):
    return [payload[j:j + BEAT_BYTES] for j in range(0, len(payload), BEAT_BYTES)]


class EncodedPacket:
    def __init__(self, seq, lane, start_row, data, refs, payload, clear, stamp):
        self.seq = seq
        self.lane = lane
        self.start_row = start_row
        self.data = data
        self.refs = refs
        self.payload = payload
        self.clear = clear
        self.stamp = stamp

    @property
    def raw(self):
        return not self.refs

    def beats(self):
        user = (int(self.raw) << TU_RAW) | (int(self.clear) << TU_CLEAR) | (len(self.refs) << TU_REFS_LO)
        chunks = split_beats(self.payload)
        out = []
        for j, chunk in enumerate(chunks):
            last = j == len(chunks) - 1
            beat_user = user
            if last and self.stamp is not None:
                segment, crc = self.stamp
                beat_user |= (1 << TU_STAMP) | (segment << TU_SEGMENT_LO) | (crc << TU_CRC_LO)
            out.append(Beat(chunk, last, beat_user))
        return out


# top level

class RecModel:
    def __init__(self, ctrl=CTRL_RESET, steer=STEER_RESET):
        self.indexes = [LaneIndex() for _ in range(LANES)]
        self.history = History()
        self.core_reset()
        self.ctrl = ctrl
        self.steer = steer

    def core_reset(self):
        for index in self.indexes:
            index.clear()
        self.head = 0
        self.seq = 0
        self.drops = 0
        self.first_after_reset = True
        self.ctrl = CTRL_RESET
        self.steer = STEER_RESET

    def lane_of(self, flow_hash):
        entry = flow_hash & 0xF
        return (self.steer >> (2 * entry)) & 3

    @staticmethod
    def oversize(beat_sizes, last_flags):
        if len(beat_sizes) < MAX_BEATS:
            return False
        return not last_flags[MAX_BEATS - 1] or beat_sizes[MAX_BEATS - 1] > LAST_MAX_FILL

    def push(self, data, flow_hash):
        # drop rule applies to 32-byte beats with tlast on the final one
        sizes = [len(c) for c in split_beats(data)]
        lasts = [j == len(sizes) - 1 for j in range(len(sizes))]
        if not data or self.oversize(sizes, lasts):
            self.drops += 1
            return None
        return self.commit(bytes(data), flow_hash)

    def commit(self, data, flow_hash):
        lane = self.lane_of(flow_hash)
        start_row = self.head
        compress_en = self.ctrl & 1
        anchor_mask = (self.ctrl >> 8) & 0xFF

        # append first, as the ingress does, so that only the run limit keeps a run out of the own rows
        rows = rows_of(len(data))
        self.history.append(start_row, data)

        # encode
        refs = []
        if compress_en:
            refs = encode_references(data, start_row, self.indexes[lane], self.history, anchor_mask)
        payload = build_payload(data, refs) if refs else data

        # stamp
        stamp = None
        for r in range(start_row, start_row + rows):
            if r % SEGMENT_ROWS == SEGMENT_ROWS - 1:
                segment = (r % HIST_ROWS) // SEGMENT_ROWS
                stamp = (segment, crc32_ieee(self.history.segment(segment)))
        self.head = (start_row + rows) & ABS_ROW_MASK

        packet = EncodedPacket(self.seq, lane, start_row, data, refs, payload, self.first_after_reset, stamp)
        self.seq = (self.seq + 1) & SEQ_MASK
        self.first_after_reset = False
        return packet


# far-end decoder

class FarEnd:
    def __init__(self):
        self.history = History()
        self.head = 0
        self.started = False

    def decode(self, beats):
        if not beats or not beats[-1].last or any(b.last for b in beats[:-1]):
            raise ModelError("packet framing")
        user = beats[0].user
        for beat in beats:
            if (beat.user & 0x7FB) != (user & 0x7FB):
                raise ModelError("tuser bits 10:0 change within a packet")
        for beat in beats[:-1]:
            if beat.user & ~0x7FB:
                raise ModelError("stamp fields on a beat that is not last")
            if len(beat.data) != BEAT_BYTES:
                raise ModelError("short beat before the last")
        raw = (user >> TU_RAW) & 1
        clear = (user >> TU_CLEAR) & 1
        count = (user >> TU_REFS_LO) & 0xFF
        payload = b"".join(b.data for b in beats)

        # clear the mirror
        if clear:
            self.history = History()
            self.head = 0
            self.started = True
        if not self.started:
            raise ModelError("first packet has no clear flag")

        if raw:
            if count:
                raise ModelError("raw packet with references")
            data = payload
        else:
            data = self.expand(payload, count)

        # append and check the stamp
        start_row = self.head
        rows = rows_of(len(data))
        self.history.append(start_row, data)
        completed = None
        for r in range(start_row, start_row + rows):
            if r % SEGMENT_ROWS == SEGMENT_ROWS - 1:
                completed = (r % HIST_ROWS) // SEGMENT_ROWS
        self.head = (start_row + rows) & ABS_ROW_MASK
        last_user = beats[-1].user
        has_stamp = (last_user >> TU_STAMP) & 1
        if completed is None:
            if last_user & ~0x7FB:
                raise ModelError("stamp on a packet that completes no segment")
        else:
            if not has_stamp:
                raise ModelError(f"segment {completed} completed without a stamp")
            segment = (last_user >> TU_SEGMENT_LO) & 0x1F
            crc = (last_user >> TU_CRC_LO) & 0xFFFFFFFF
            if segment != completed:
                raise ModelError(f"stamp names segment {segment}, expected {completed}")
            if crc != crc32_ieee(self.history.segment(segment)):
                raise ModelError(f"segment {segment} CRC mismatch")
        return data

    def expand(self, payload, count):
        if count == 0 or len(payload) < REF_BYTES * count:
            raise ModelError("encoded packet without a valid trailer")
        literals = payload[:len(payload) - REF_BYTES * count]
        trailer = payload[len(payload) - REF_BYTES * count:]
        base = ROW_BYTES * self.head
        data = bytearray()
        used = 0
        for j in range(count):
            offset, length, distance = unpack_entry(trailer[REF_BYTES * j:REF_BYTES * (j + 1)])
            if length < MIN_RUN:
                raise ModelError("reference shorter than the minimum run")
            if distance < 1 or distance > WINDOW_BYTES:
                raise ModelError("reference outside the window")
            if distance < length:
                raise ModelError("reference source reaches the packet's own rows")
            if distance > base:
                raise ModelError("reference source before the mirror start")
            gap = offset - len(data)
            if gap < 0:
                raise ModelError("references overlap or are out of order")
            if used + gap > len(literals):
                raise ModelError("literals run short")
            data += literals[used:used + gap]
            used += gap
            data += self.history.read(base - distance, length)
        data += literals[used:]
        return bytes(data)


# hex files

def parse_ingress_line(line):
    value = int(line, 16)
    data = value & ((1 << 256) - 1)
    size = (value >> 256) & 0x3F
    last = (value >> 264) & 1
    flow_hash = (value >> 268) & 0xFFFF
    if not 1 <= size <= BEAT_BYTES:
        raise ModelError(f"beat byte count {size}")
    return data.to_bytes(BEAT_BYTES, "little")[:size], last, flow_hash


def format_ingress_line(chunk, last, flow_hash):
    data = int.from_bytes(chunk, "little")
    return f"{flow_hash & 0xFFFF:04x}{int(last):01x}{len(chunk):02x}{data:064x}"


def parse_egress_line(line):
    value = int(line, 16)
    data = value & ((1 << 256) - 1)
    size = (value >> 256) & 0x3F
    last = (value >> 264) & 1
    user = value >> 268
    return Beat(data.to_bytes(BEAT_BYTES, "little")[:size], bool(last), user)


def format_egress_line(beat):
    data = int.from_bytes(beat.data, "little")
    return f"{beat.user:012x}{int(beat.last):01x}{len(beat.data):02x}{data:064x}"


def ingress_packets(lines):
    # group beats into packets and apply the oversize rule at beat 64
    packets = []
    chunks, lasts, flow_hash = [], [], None
    for line in lines:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        chunk, last, beat_hash = parse_ingress_line(line)
        if not chunks:
            flow_hash = beat_hash
        if not last and len(chunk) != BEAT_BYTES:
            raise ModelError("short beat before tlast")
        chunks.append(chunk)
        lasts.append(bool(last))
        if last:
            packets.append((chunks, lasts, flow_hash))
            chunks, lasts = [], []
    if chunks:
        raise ModelError("input ends inside a packet")
    return packets


def ingress_lines(data, flow_hash):
    chunks = split_beats(data)
    return [format_ingress_line(c, j == len(chunks) - 1, flow_hash) for j, c in enumerate(chunks)]


def run_ingress(model, lines):
    encoded = []
    for chunks, lasts, flow_hash in ingress_packets(lines):
        sizes = [len(c) for c in chunks]
        if model.oversize(sizes, lasts):
            model.drops += 1
            continue
        encoded.append(model.commit(b"".join(chunks), flow_hash))
    return encoded


def egress_packets(beats):
    packets, current = [], []
    for beat in beats:
        current.append(beat)
        if beat.last:
            packets.append(current)
            current = []
    if current:
        raise ModelError("egress ends inside a packet")
    return packets


# command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog="rec_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    encode = commands.add_parser("encode", help="encode ingress beats into egress beats")
    encode.add_argument("input", help="ingress beats (.in.hex)")
    encode.add_argument("-o", "--output", help="write egress beats here instead of stdout")
    encode.add_argument("--ctrl", type=lambda s: int(s, 0), default=CTRL_RESET)
    encode.add_argument("--steer", type=lambda s: int(s, 0), default=STEER_RESET)
    encode.add_argument("-v", "--verbose", action="store_true", help="list each packet on stderr")
    decode = commands.add_parser("decode", help="decode egress beats as the far end does")
    decode.add_argument("input", help="egress beats (.out.hex)")
    args = parser.parse_args(argv)

    if args.command == "encode":
        model = RecModel(args.ctrl, args.steer)
        with open(args.input) as handle:
            encoded = run_ingress(model, handle)
        lines = [format_egress_line(b) for p in encoded for b in p.beats()]
        if args.verbose:
            for p in encoded:
                print(f"seq {p.seq:3d} lane {p.lane} start {p.start_row:6d} bytes {len(p.data):4d} "
                      f"out {len(p.payload):4d} refs {p.refs}", file=sys.stderr)
        print(f"{len(encoded)} packets, {model.drops} dropped, {len(lines)} egress beats", file=sys.stderr)
        text = "".join(line + "\n" for line in lines)
        if args.output:
            with open(args.output, "w") as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        return 0

    far_end = FarEnd()
    with open(args.input) as handle:
        beats = [parse_egress_line(line) for line in handle if line.strip()]
    for number, packet in enumerate(egress_packets(beats)):
        data = far_end.decode(packet)
        print(f"packet {number}: {len(data)} bytes, {len(packet)} beats, tuser {packet[-1].user:012x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
