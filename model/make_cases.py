#!/usr/bin/env python3
# Directed case generator
#
# Writes every tests/cases/NAME.in.hex and NAME.out.hex and tests/cases/README.rst.
# Those files are generated; edit this script and run it again instead.

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rec_model import (  # noqa: E402
    WINDOW_BYTES, FarEnd, RecModel, anchors, egress_packets, format_egress_line, ingress_lines,
    run_ingress,
)

ANCHOR_MASK = 0x07


def random_bytes(rng, count):
    return bytes(rng.randrange(256) for _ in range(count))


def with_early_anchor(rng, size, limit=16):
    # draw until the data has an anchor starting within its first bytes
    while True:
        data = random_bytes(rng, size)
        found = anchors(data, ANCHOR_MASK)
        if found and found[0][0] - 7 <= limit:
            return data


def first_anchor(data):
    return anchors(data, ANCHOR_MASK)[0][0] - 7


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.lines = []
        self.expect = []

    def packet(self, data, lane):
        # the reset steering table sends hash h to lane h mod 4
        self.lines += ingress_lines(data, lane)

    def raw_lines(self, lines):
        self.lines += lines


# case builders

def case_raw_single():
    case = Case("raw_single", "One 100-byte packet on lane 0. It leaves raw with the clear flag set.")
    case.packet(random_bytes(random.Random(101), 100), 0)
    case.expect.append(lambda e: e[0].raw and e[0].clear)
    return case


def case_repeat_one_lane():
    case = Case("repeat_one_lane",
                "A 300-byte packet sent twice to lane 1. The second copy leaves as its first "
                "anchor's leading literals and one reference that runs to the packet's end.")
    data = with_early_anchor(random.Random(102), 300)
    case.packet(data, 1)
    case.packet(data, 1)
    first = first_anchor(data)
    case.expect.append(lambda e: e[1].refs == [(first, 300 - first, 320 - first)])
    return case


def case_run_limit():
    # rows A and B where B's first anchor is the same in A B and in B B B
    rng = random.Random(103)
    while True:
        row_a = random_bytes(rng, 32)
        row_b = random_bytes(rng, 32)
        earlier = {i - 39 for i, _ in anchors(row_a + row_b, ANCHOR_MASK) if i >= 39}
        found = [i - 7 for i, _ in anchors(row_b * 3, ANCHOR_MASK) if i - 7 in earlier]
        if found and found[0] <= 8:
            break
    first = found[0]
    case = Case("run_limit",
                "Packet A B then packet B B B on lane 0 (A and B are 32-byte rows). The run "
                "found in the first B of the second packet must end where its source reaches "
                "the packet's own start row, although the history bytes after it still match.")
    case.packet(row_a + row_b, 0)
    case.packet(row_b * 3, 0)
    case.expect.append(lambda e: e[1].refs == [(first, 32 - first, 32 - first)])
    return case


def case_cross_lane():
    rng = random.Random(104)
    row_a = with_early_anchor(rng, 32)
    row_b = with_early_anchor(rng, 32)
    case = Case("cross_lane",
                "Lanes 0 and 1 interleaved: A to lane 0, B to lane 1, A B to lane 0, B A to "
                "lane 1. Each later packet finds its own lane's earlier row and extends the run "
                "into the row that the other lane's packet appended.")
    case.packet(row_a, 0)
    case.packet(row_b, 1)
    case.packet(row_a + row_b, 0)
    case.packet(row_b + row_a, 1)
    first_a = first_anchor(row_a)
    first_b = first_anchor(row_b)
    case.expect.append(lambda e: e[2].refs == [(first_a, 64 - first_a, 64 - first_a)])
    case.expect.append(lambda e: e[3].refs == [(first_b, 64 - first_b, 96 - first_b)])
    return case


def case_zero_padding():
    rng = random.Random(105)
    head = with_early_anchor(rng, 45)
    tail = random_bytes(rng, 20)
    case = Case("zero_padding",
                "Odd lengths (45, 3, 63, 65 and 84 bytes) on lane 2. The last packet repeats "
                "the 45-byte packet followed by 19 zero bytes, so its reference covers the zero "
                "padding of that packet's last history row.")
    case.packet(head, 2)
    for size in (3, 63, 65):
        case.packet(random_bytes(rng, size), 2)
    case.packet(head + bytes(19) + tail, 2)
    first = first_anchor(head)
    distance = 32 * (2 + 1 + 2 + 3) - first
    case.expect.append(lambda e: e[4].refs == [(first, 64 - first, distance)])
    return case


def case_segment_stamp():
    rng = random.Random(106)
    base = random_bytes(rng, 2040)
    case = Case("segment_stamp",
                "Packets of 1,000, 1,500, 1,600 and 100 bytes over lanes 0 to 3. The second "
                "packet writes row 63 and carries the stamp of segment 0, the third writes "
                "row 127 and carries segment 1, and both spill into the next segment. The later "
                "packets repeat parts of the first, so stamped packets also carry references.")
    case.packet(base[:1000], 0)
    case.packet(base[200:1700], 0)
    case.packet(random_bytes(rng, 800) + base[:800], 0)
    case.packet(random_bytes(rng, 100), 3)
    case.expect.append(lambda e: [p.stamp is not None and p.stamp[0] for p in e] == [False, 0, 1, False])
    case.expect.append(lambda e: e[1].refs and e[2].refs)
    return case


def case_oversize_drop():
    rng = random.Random(107)
    dropped = random_bytes(rng, 2041)
    long_drop = random_bytes(rng, 2240)
    case = Case("oversize_drop",
                "A 1,000-byte packet, a 2,041-byte packet (tlast on beat 64 with 25 bytes, "
                "dropped), a 1,040-byte packet that completes segment 0, a 2,240-byte packet "
                "(no tlast on beat 64, dropped), and then on the same lane the first 900 bytes "
                "of the first dropped packet, which must leave raw because a dropped packet "
                "inserts nothing into the index. Stamps after the drops cover only committed "
                "rows.")
    case.packet(random_bytes(rng, 1000), 0)
    case.packet(dropped, 0)
    case.packet(random_bytes(rng, 1040), 1)
    case.packet(long_drop, 0)
    case.packet(dropped[:900], 0)
    case.packet(random_bytes(rng, 2040), 2)
    case.expect.append(lambda e: [p.start_row for p in e] == [0, 32, 65, 94])
    case.expect.append(lambda e: e[1].stamp is not None and e[1].stamp[0] == 0)
    case.expect.append(lambda e: e[2].raw and e[3].stamp is not None and e[3].stamp[0] == 1)
    return case


def case_sizes():
    rng = random.Random(108)
    sizes = (1, 31, 32, 33, 2040)
    packets = [random_bytes(rng, n) for n in sizes]
    case = Case("sizes",
                "Packets of 1, 31, 32, 33 and 2,040 bytes on lanes 0 to 3 and 0, then the 33 "
                "and 2,040-byte packets again on their own lanes. The first 2,040-byte packet "
                "completes segment 0 and its repeat completes segment 1. The repeats leave as "
                "one reference each.")
    for number, data in enumerate(packets):
        case.packet(data, number % 4)
    case.packet(packets[3], 3)
    case.packet(packets[4], 0)
    case.expect.append(lambda e: all(p.raw for p in e[:5]) and e[5].refs and e[6].refs)
    case.expect.append(lambda e: e[4].stamp is not None and e[4].stamp[0] == 0)
    return case


def case_window_edge():
    # find a 2,040-byte packet whose anchors include one below byte 32 and one exactly at 32
    rng = random.Random(109)
    while True:
        data = random_bytes(rng, 2040)
        starts = [i - 7 for i, _ in anchors(data, ANCHOR_MASK)]
        if starts[0] < 32 and 32 in starts:
            break
    filler = random_bytes(rng, 2040)
    case = Case("window_edge",
                "A 2,040-byte packet X on lane 0 at row 0, incompressible and repeated filler "
                "on lanes 1 to 3 up to row 1,520, then X's first 200 bytes on lane 0 at row "
                "1,521. The candidate at X's first anchor lies 48,672 - a bytes back, past "
                "the window, and is discarded. The candidate at byte 32 lies exactly 48,640 "
                "bytes (1,520 rows) back and gives the reference.")
    case.packet(data, 0)
    rows = 64
    lane = 1
    while rows < 1521:
        size = min(2040, 32 * (1521 - rows))
        case.packet(filler[:size], lane)
        rows += (size + 31) // 32
        lane = lane % 3 + 1
    case.packet(data[:200], 0)
    case.expect.append(lambda e: e[-1].start_row == 1521 and e[-1].refs == [(32, 168, WINDOW_BYTES)])
    return case


def case_mixed_lanes():
    rng = random.Random(110)
    pool = [random_bytes(rng, 600) for _ in range(3)]
    case = Case("mixed_lanes",
                "Forty packets of 9 to 600 bytes cut from three 600-byte sources, with random "
                "flow hashes and single-byte changes. References cross lanes and packets, and "
                "the stream completes several segments.")
    for _ in range(40):
        source = rng.choice(pool)
        size = rng.choice((9, 40, 95, 200, 333, 600))
        offset = rng.randrange(0, len(source) - size + 1)
        data = bytearray(source[offset:offset + size])
        if rng.random() < 0.3:
            data[rng.randrange(size)] ^= 0x40
        case.packet(bytes(data), rng.randrange(1 << 16))
    case.expect.append(lambda e: sum(len(p.refs) for p in e) >= 20)
    case.expect.append(lambda e: sum(p.stamp is not None for p in e) >= 3)
    return case


CASES = (case_raw_single, case_repeat_one_lane, case_run_limit, case_cross_lane, case_zero_padding,
         case_segment_stamp, case_oversize_drop, case_sizes, case_window_edge, case_mixed_lanes)


# output

README_HEAD = """\
.. Generated by model/make_cases.py from the reference model. Do not edit.

Directed cases
==============

Each case is a pair of files. ``NAME.in.hex`` holds one ingress beat a line as 71
hex digits, ``{hash[15:0], 3'b0, last, 2'b0, bytes[5:0], data[255:0]}``.
``NAME.out.hex`` holds one expected egress beat a line as 79 hex digits,
``{tuser[47:0], 3'b0, last, 2'b0, bytes[5:0], data[255:0]}``. Byte ``j`` of a
beat is ``data[8j+7:8j]``, and the bytes above ``bytes`` are zero in both files.

Every case starts from a core reset with the register reset values (CTRL =
0x701, STEER = 0xE4E4E4E4, so hash ``h`` goes to lane ``h mod 4``) and runs with
``m_axis_tready`` high. The expected output does not depend on timing, so you
can run a case with any ingress gaps and any egress backpressure. The first
packet of every case carries the clear flag.

To regenerate the files, run ``python3 model/make_cases.py``. To check that the
committed files match the model, run ``python3 model/make_cases.py --check``.

"""


def build(factory):
    case = factory()
    model = RecModel()
    encoded = run_ingress(model, case.lines)
    for number, expectation in enumerate(case.expect):
        if not expectation(encoded):
            raise SystemExit(f"{case.name}: expectation {number} does not hold")

    # decode at the far end
    beats = [b for p in encoded for b in p.beats()]
    far_end = FarEnd()
    for packet, sent in zip(egress_packets(beats), encoded):
        if far_end.decode(packet) != sent.data:
            raise SystemExit(f"{case.name}: packet {sent.seq} does not decode")
    out_lines = [format_egress_line(b) for b in beats]
    return case, encoded, model.drops, out_lines


def main():
    parser = argparse.ArgumentParser(prog="make_cases.py")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
    args = parser.parse_args()

    files = {}
    rows = []
    for factory in CASES:
        case, encoded, drops, out_lines = build(factory)
        refs = sum(len(p.refs) for p in encoded)
        stamps = sum(p.stamp is not None for p in encoded)
        print(f"{case.name:16s} {len(encoded) + drops:3d} packets {drops} dropped {refs:3d} refs "
              f"{stamps} stamps {len(case.lines):5d} in {len(out_lines):5d} out")
        files[case.name + ".in.hex"] = "".join(line + "\n" for line in case.lines)
        files[case.name + ".out.hex"] = "".join(line + "\n" for line in out_lines)
        rows.append((case.name, str(len(encoded) + drops), str(len(case.lines)), str(len(out_lines)),
                     case.summary))

    # case table
    widths = [max(len(r[j]) for r in rows + [("case", "packets", "in beats", "out beats", "")]) for j in range(4)]
    text_width = 60
    rule = "  ".join("=" * w for w in widths) + "  " + "=" * text_width
    table = [rule, "  ".join(h.ljust(w) for h, w in zip(("case", "packets", "in beats", "out beats"), widths))
             + "  what it shows", rule]
    for row in rows:
        words = row[4].split()
        lines, current = [], ""
        for word in words:
            if current and len(current) + 1 + len(word) > text_width:
                lines.append(current)
                current = word
            else:
                current = f"{current} {word}".strip()
        lines.append(current)
        cells = "  ".join(c.ljust(w) for c, w in zip(row[:4], widths))
        table.append(cells + "  " + lines[0])
        for line in lines[1:]:
            table.append(" " * len(cells) + "  " + line)
    table.append(rule)
    files["README.rst"] = README_HEAD + "\n".join(table) + "\n"

    if args.check:
        stale = []
        for name, text in files.items():
            path = os.path.join(args.out, name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(name)
        if stale:
            print("differs from the model: " + " ".join(stale))
            return 1
        print(f"all {len(files)} files match the model")
        return 0

    os.makedirs(args.out, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"wrote {len(files)} files to {os.path.normpath(args.out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
