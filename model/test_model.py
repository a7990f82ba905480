# Reference model self-test

import os
import random
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rec_model import (  # noqa: E402
    EncodedPacket, FarEnd, LaneIndex, build_payload, History, ModelError, RecModel, WINDOW_BYTES, anchors, crc32_ieee,
    encode_references, egress_packets, fingerprint, format_egress_line, format_ingress_line,
    ingress_lines, pack_entry, parse_egress_line, parse_ingress_line, run_ingress, unpack_entry,
)


def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def flip_byte(data, position):
    changed = bytearray(data)
    changed[position] ^= 0x01
    return bytes(changed)


# checks shared by the positive and negative tests

def check_crc(data, reference):
    if crc32_ieee(data) != zlib.crc32(reference):
        raise AssertionError("CRC-32 differs from zlib")


def check_fingerprint(window, reference):
    if fingerprint(window) != zlib.crc32(reference, 0xFFFFFFFF) ^ 0xFFFFFFFF:
        raise AssertionError("fingerprint differs from the zlib relation")


def check_vector(function, argument, expected):
    if function(argument) != expected:
        raise AssertionError(f"{function.__name__}({argument!r}) != {expected!r}")


def check_round_trip(sent, beats):
    far_end = FarEnd()
    packets = egress_packets(beats)
    if len(packets) != len(sent):
        raise AssertionError(f"{len(packets)} egress packets for {len(sent)} committed")
    for number, (data, packet) in enumerate(zip(sent, packets)):
        try:
            decoded = far_end.decode(packet)
        except ModelError as error:
            raise AssertionError(f"packet {number}: {error}") from error
        if decoded != data:
            raise AssertionError(f"packet {number} decodes to different bytes")


def encode_stream(stream, model=None):
    model = model or RecModel()
    sent, beats, encoded = [], [], []
    for data, flow_hash in stream:
        packet = model.push(data, flow_hash)
        if packet is None:
            continue
        sent.append(data)
        encoded.append(packet)
        beats += packet.beats()
    return sent, beats, encoded


def ab_bbb_stream(seed):
    # pick rows A and B for which B's first anchor in A B is also its first in B B B
    rng = random.Random(seed)
    while True:
        row_a = random_bytes(rng, 32)
        row_b = random_bytes(rng, 32)
        earlier = {i - 39 for i, _ in anchors(row_a + row_b, 0x07) if i >= 39}
        found = [i - 7 for i, _ in anchors(row_b * 3, 0x07) if i - 7 in earlier]
        if found and found[0] <= 16:
            return [(row_a + row_b, 0), (row_b * 3, 0)], found[0]


def mixed_stream(seed, count):
    rng = random.Random(seed)
    pool = [random_bytes(rng, 2100) for _ in range(6)]
    stream = []
    for _ in range(count):
        source = rng.choice(pool)
        length = rng.choice([1, 7, 8, 9, 31, 32, 33, 64, 200, 777, 1500, 2040, 2041, 2100])
        offset = rng.randrange(0, len(source) - min(length, len(source)) + 1)
        data = source[offset:offset + length]
        if rng.random() < 0.3:
            data = flip_byte(data, rng.randrange(len(data)))
        stream.append((data, rng.randrange(1 << 16)))
    return stream


class CrcTest(unittest.TestCase):
    def test_crc32_matches_zlib(self):
        rng = random.Random(1)
        for length in (0, 1, 7, 32, 2048):
            data = random_bytes(rng, length)
            check_crc(data, data)

    def test_crc32_check_fails_on_flipped_byte(self):
        data = random_bytes(random.Random(2), 2048)
        with self.assertRaises(AssertionError):
            check_crc(flip_byte(data, 1000), data)

    def test_crc32_known_vectors(self):
        check_vector(crc32_ieee, b"123456789", 0xCBF43926)
        check_vector(crc32_ieee, b"The quick brown fox jumps over the lazy dog", 0x414FA339)
        check_vector(crc32_ieee, b"", 0)

    def test_crc32_vector_fails_on_flipped_byte(self):
        with self.assertRaises(AssertionError):
            check_vector(crc32_ieee, b"123456788", 0xCBF43926)

    def test_fingerprint_matches_zlib(self):
        rng = random.Random(3)
        for _ in range(200):
            window = random_bytes(rng, 8)
            check_fingerprint(window, window)

    def test_fingerprint_check_fails_on_flipped_byte(self):
        window = random_bytes(random.Random(4), 8)
        with self.assertRaises(AssertionError):
            check_fingerprint(flip_byte(window, 7), window)

    def test_fingerprint_known_vectors(self):
        # init 0 without final XOR, so a zero window gives zero
        check_vector(fingerprint, bytes(8), 0)
        check_vector(fingerprint, b"12345678", 0xFFC205C6)

    def test_fingerprint_vector_fails_on_flipped_byte(self):
        with self.assertRaises(AssertionError):
            check_vector(fingerprint, b"12345679", 0xFFC205C6)


class FormatTest(unittest.TestCase):
    def test_trailer_entry_layout(self):
        check_vector(lambda ref: pack_entry(*ref), (5, 40, 300), bytes.fromhex("050028002c010000"))
        check_vector(unpack_entry, bytes.fromhex("050028002c010000"), (5, 40, 300))

    def test_trailer_entry_fails_on_flipped_byte(self):
        with self.assertRaises(AssertionError):
            check_vector(unpack_entry, bytes.fromhex("050029002c010000"), (5, 40, 300))

    def test_hex_lines(self):
        line = format_ingress_line(bytes(range(1, 6)), True, 0xBEEF)
        self.assertEqual(len(line), 71)
        self.assertEqual(line[:7], "beef105")
        self.assertEqual(parse_ingress_line(line), (bytes(range(1, 6)), 1, 0xBEEF))
        beat = parse_egress_line("0000000000" + "0d" + "1" + "20" + "ab" * 32)
        self.assertEqual(len(format_egress_line(beat)), 79)
        self.assertEqual(beat.user, 0x0D)
        self.assertTrue(beat.last)


class RoundTripTest(unittest.TestCase):
    def test_mixed_stream_round_trip(self):
        stream = mixed_stream(5, 120)
        sent, beats, encoded = encode_stream(stream)
        check_round_trip(sent, beats)
        self.assertGreater(sum(len(p.refs) for p in encoded), 20)
        self.assertGreater(sum(1 for b in beats if b.user & 4), 3)
        self.assertLess(len(sent), len(stream))

    def test_round_trip_fails_on_flipped_byte(self):
        stream = mixed_stream(6, 40)
        sent, beats, encoded = encode_stream(stream)
        check_round_trip(sent, beats)
        position = next(j for j, b in enumerate(beats) if b.user & 1 == 0)
        beats[position].data = flip_byte(beats[position].data, 0)
        with self.assertRaises(AssertionError):
            check_round_trip(sent, beats)

    def test_stamp_check_fails_on_flipped_byte(self):
        # change a raw byte ahead of a stamp, so only the CRC can notice
        stream = [(random_bytes(random.Random(7), 1000), 0), (random_bytes(random.Random(8), 1040), 1)]
        sent, beats, _ = encode_stream(stream)
        check_round_trip(sent, beats)
        beats[3].data = flip_byte(beats[3].data, 5)
        packets = egress_packets(beats)
        far_end = FarEnd()
        far_end.decode(packets[0])
        with self.assertRaisesRegex(ModelError, "CRC mismatch"):
            far_end.decode(packets[1])

    def test_repeat_gives_one_reference(self):
        data = random_bytes(random.Random(9), 300)
        _, _, encoded = encode_stream([(data, 4), (data, 8)])
        self.assertEqual(encoded[0].refs, [])
        self.assertEqual(len(encoded[1].refs), 1)
        offset, length, distance = encoded[1].refs[0]
        self.assertEqual(offset + length, 300)
        self.assertEqual(distance, 32 * 10 - offset)


class RunLimitTest(unittest.TestCase):
    def test_run_ends_at_packet_start(self):
        # packet k-1 = A B, packet k = B B B on one lane
        stream, first = ab_bbb_stream(10)
        sent, beats, encoded = encode_stream(stream)
        start = encoded[1].start_row
        self.assertEqual(encoded[1].refs, [(first, 32 - first, 32 - first)])
        offset, length, distance = encoded[1].refs[0]
        self.assertEqual(32 * start - distance + length, 32 * start)
        check_round_trip(sent, beats)

    def test_unlimited_run_is_rejected(self):
        # without the limit the run reaches rows the far end does not hold yet
        stream, first = ab_bbb_stream(10)
        model = RecModel()
        far_end = FarEnd()
        far_end.decode(model.commit(stream[0][0], 0).beats())
        data = stream[1][0]
        model.history.append(model.head, data)
        refs = encode_references(data, model.head, model.indexes[0], model.history, 0x07,
                                 limit_to_start=False)
        self.assertEqual(refs, [(first, 96 - first, 32 - first)])
        packet = EncodedPacket(1, 0, model.head, data, refs, build_payload(data, refs), False, None)
        with self.assertRaisesRegex(ModelError, "own rows"):
            far_end.decode(packet.beats())


def encode_with_candidates(data, placements):
    # plant index entries and history bytes for chosen anchors: (anchor number, distance, matching bytes)
    index, history = LaneIndex(), History()
    found = anchors(data, 0x07)
    start = 2000
    for number, distance, match in placements:
        i, fp = found[number]
        a = i - 7
        position = 32 * start - distance
        source = bytearray(data[a:a + match])
        if a + match < len(data):
            source.append(data[a + match] ^ 0xFF)
        for j, byte in enumerate(source):
            history.ring[(position + j) % len(history.ring)] = byte
        index.insert(fp, position)
    return encode_references(data, start, index, history, 0x07), [i - 7 for i, _ in found]


class WindowTest(unittest.TestCase):
    data = random_bytes(random.Random(11), 64)

    def test_window_edge_is_kept(self):
        refs, starts = encode_with_candidates(self.data, [(0, WINDOW_BYTES, 64)])
        self.assertEqual(refs, [(starts[0], 64 - starts[0], WINDOW_BYTES)])

    def test_beyond_window_is_discarded(self):
        refs, _ = encode_with_candidates(self.data, [(0, WINDOW_BYTES + 1, 64)])
        self.assertEqual(refs, [])


class VerifyTest(unittest.TestCase):
    data = random_bytes(random.Random(13), 256)

    def test_minimum_run_is_kept(self):
        refs, starts = encode_with_candidates(self.data, [(0, 5000, 9)])
        self.assertEqual(refs, [(starts[0], 9, 5000)])

    def test_run_of_eight_is_dropped(self):
        refs, _ = encode_with_candidates(self.data, [(0, 5000, 8)])
        self.assertEqual(refs, [])

    def test_candidate_below_cursor_is_skipped(self):
        _, starts = encode_with_candidates(self.data, [])
        first, second = starts[0], starts[1]
        self.assertGreaterEqual(second - first, 10)
        refs, _ = encode_with_candidates(self.data, [(0, 5000, second - first + 1), (1, 6000, 20)])
        self.assertEqual(refs, [(first, second - first + 1, 5000)])

    def test_candidate_at_cursor_is_verified(self):
        _, starts = encode_with_candidates(self.data, [])
        first, second = starts[0], starts[1]
        refs, _ = encode_with_candidates(self.data, [(0, 5000, second - first), (1, 6000, 20)])
        self.assertEqual(refs, [(first, second - first, 5000), (second, 20, 6000)])


class IndexTest(unittest.TestCase):
    def test_entry_layout(self):
        index = LaneIndex()
        index.insert(0x8000_0203, 0x1ABC_DEF0)
        check_vector(lambda e: index.banks[1][e], 0x01, 0xC000_0100_1ABC_DEF0)
        self.assertEqual(index.lookup(0x8000_0203), 0x1ABC_DEF0)
        self.assertIsNone(index.lookup(0x0000_0203))

    def test_entry_layout_fails_on_flipped_bit(self):
        index = LaneIndex()
        index.insert(0x8000_0203, 0x1ABC_DEF0)
        with self.assertRaises(AssertionError):
            check_vector(lambda e: index.banks[1][e], 0x01, 0xC000_0000_1ABC_DEF0)


class SteerTest(unittest.TestCase):
    def test_steering_table(self):
        model = RecModel(steer=0x1B1B_00FF)
        check_vector(lambda h: [model.lane_of(x) for x in h], (0, 3, 4, 5, 8, 12, 15, 0x10F),
                     [3, 3, 0, 0, 3, 3, 0, 0])

    def test_steering_fails_on_flipped_entry(self):
        model = RecModel(steer=0x1B1B_00FF)
        with self.assertRaises(AssertionError):
            check_vector(lambda h: [model.lane_of(x) for x in h], (4,), [1])


class AnchorTest(unittest.TestCase):
    def test_first_qualifying_end_per_group(self):
        # recompute anchors from the zlib form of the fingerprint
        rng = random.Random(14)
        for mask in (0x07, 0x01, 0x3F):
            data = random_bytes(rng, 700)
            expected = {}
            for i in range(7, len(data)):
                fp = zlib.crc32(data[i - 7:i + 1], 0xFFFFFFFF) ^ 0xFFFFFFFF
                if (fp >> 24) & mask == 0 and i // 16 not in expected:
                    expected[i // 16] = i
            self.assertEqual([i for i, _ in anchors(data, mask)], sorted(expected.values()))

    def test_anchor_check_fails_on_flipped_byte(self):
        data = random_bytes(random.Random(15), 700)
        changed = flip_byte(data, 300)
        self.assertNotEqual(anchors(data, 0x07), anchors(changed, 0x07))


class StampTest(unittest.TestCase):
    def test_stamp_covers_zero_padding(self):
        # odd lengths that end on row 63, checked against zlib over padded rows
        rng = random.Random(16)
        sizes = [45, 1000, 77, 833]
        stream = [(random_bytes(rng, n), n) for n in sizes]
        self.assertEqual(sum((n + 31) // 32 for n in sizes), 64)
        _, _, encoded = encode_stream(stream)
        padded = b"".join(d + bytes(-len(d) % 32) for d, _ in stream)
        self.assertEqual(encoded[-1].stamp, (0, zlib.crc32(padded)))
        self.assertEqual([p.stamp for p in encoded[:-1]], [None] * 3)

    def test_stamp_check_fails_on_flipped_byte(self):
        rng = random.Random(16)
        sizes = [45, 1000, 77, 833]
        stream = [(random_bytes(rng, n), n) for n in sizes]
        _, _, encoded = encode_stream(stream)
        padded = b"".join(d + bytes(-len(d) % 32) for d, _ in stream)
        self.assertNotEqual(encoded[-1].stamp, (0, zlib.crc32(flip_byte(padded, 50))))


class DropTest(unittest.TestCase):
    def test_drop_rule(self):
        model = RecModel()
        self.assertIsNotNone(model.push(bytes(2040), 0))
        self.assertIsNone(model.push(bytes(2041), 0))
        self.assertIsNone(model.push(bytes(2048), 0))
        self.assertEqual(model.drops, 2)

    def test_drop_without_tlast_at_beat_64(self):
        lines = ingress_lines(bytes(2200), 3) + ingress_lines(b"x" * 40, 3)
        model = RecModel()
        encoded = run_ingress(model, lines)
        self.assertEqual(model.drops, 1)
        self.assertEqual([p.start_row for p in encoded], [0])

    def test_drop_leaves_no_trace(self):
        rng = random.Random(12)
        first, dropped, after = random_bytes(rng, 1000), random_bytes(rng, 2041), random_bytes(rng, 1040)
        sent, beats, encoded = encode_stream([(first, 0), (dropped, 0), (after, 0), (dropped[:900], 0)])
        self.assertEqual([p.start_row for p in encoded], [0, 32, 65])
        self.assertEqual(encoded[2].refs, [])
        self.assertIsNotNone(encoded[1].stamp)
        check_round_trip(sent, beats)


if __name__ == "__main__":
    unittest.main(verbosity=2)
