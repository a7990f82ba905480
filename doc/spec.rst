Bigeye-REC specification
========================

Bigeye-REC removes redundancy from the backhaul egress stream of the
aggregation router. Packets enter on a 256-bit AXI4-Stream, are steered by
flow hash to one of four identical lanes (``rec_lane``), and leave in arrival
order on a second 256-bit AXI4-Stream. Repeated byte runs are replaced by
references into a 64 KB history that the far end mirrors. The top level
(``rec_top``) holds the history, the ingress, the egress, the CRC unit and
the AXI4-Lite registers.

The constants named here are defined in ``rec_pkg``.

Streams
-------

Byte ``j`` of a beat is ``tdata[8j+7:8j]``. A packet's bytes are numbered
from 0 in beat order and then byte order.

Ingress (``s_axis``)
  ``tkeep`` is all ones on every beat but the last, and a run of ones from
  byte 0 on the last. ``tuser[15:0]`` is the flow hash, read on the first beat
  only. Packets of 1 to 2,040 bytes (``MAX_BYTES``) are accepted. Other
  ``tkeep`` patterns are not supported.

Egress (``m_axis``)
  ``tkeep`` follows the same rule. ``tuser`` is 48 bits:

  =========  ==========  ======================================================
  bits       name        meaning
  =========  ==========  ======================================================
  0          raw         packet leaves unchanged
  1          clear       first packet after a core reset; the far end clears
                         its mirror before it decodes this packet
  2          stamp       a segment stamp is in bits 47:11 (last beat only)
  10:3       refs        number of references in the trailer
  15:11      segment     history segment (0 to 31) that the stamp covers
  47:16      crc         CRC-32 of that segment
  =========  ==========  ======================================================

  Bits 10:0 except 2 are constant over a packet. Bits 47:11 and bit 2 are
  zero except on a last beat that carries a stamp.

Encoded packets
---------------

An encoded packet holds its literal bytes in their original order, followed
by a trailer of ``refs`` entries of 8 bytes each, in increasing offset. An
entry is a little-endian 64-bit word (byte 0 of the entry holds bits 7:0):

==========  ==========================================================
bits        field
==========  ==========================================================
15:0        offset: the run's first byte in the original packet
31:16       length of the run in bytes, at least ``MIN_RUN`` (9)
47:32       distance in bytes back from the packet's history start
63:48       zero
==========  ==========================================================

The run's source is history byte ``32 * start(k) - distance`` onwards, where
``start(k)`` is the packet's history start row. Runs do not overlap. The
decoder rebuilds the packet by walking the trailer in order and filling the
gaps with literals in order. The encoded length is
``n - sum(length) + 8 * refs`` bytes, so a packet never leaves in more beats
than it arrived in. A packet with no reference (``refs`` = 0) leaves byte for
byte as it came, with ``raw`` set. With compression disabled (``CTRL.compress_en``
= 0) every packet is raw.

History
-------

The history is a ring of 2,048 rows (``HIST_ROWS``) of 32 bytes in eight
256x256 banks. Physical row ``r`` is in bank ``r mod 8`` at address ``r / 8``.
Rows are also counted by a 24-bit absolute row number (``ABS_ROW_W``) that
starts at 0 at every core reset and wraps. Physical row = absolute row mod
2,048.

Every packet starts on a fresh row. Its rows are written as its beats pass
the ingress, one beat a row, and the unused bytes of its last row are written
as zeros. ``start(k)`` is the absolute row of packet ``k``'s first beat. The
head (the next row to write) moves past a packet at its last beat, when the
packet is committed. A committed packet takes the next sequence number
(8 bits, from 0 after a core reset).

Window rule. A reference's whole source lies in rows
``[start(k) - 1520, start(k))`` (``WINDOW_ROWS``), all appended since the
last core reset.

Lead rule. The ingress accepts the first beat of a packet only when the
packet's last possible row, ``head + 63``, is less than ``oldest + 512``
(``LEAD_ROWS``), where ``oldest`` is the start row of the oldest packet that
has been sent to a lane and whose compression has not finished. With no such
packet the rule always holds. The ingress never stalls for this rule in the
middle of a packet. Because W = 2,048 - 512 - 16 = 1,520, no row that a lane
may still read is overwritten.

Oversize packets. A packet whose 64th beat (``MAX_BEATS``) has no ``tlast``,
or has ``tlast`` with more than 24 bytes, is dropped. The 64th beat is
accepted on ``s_axis`` but not appended or sent. The lane instead receives a
drop transfer, and the ingress consumes and discards the rest of the packet up
to its ``tlast`` at full rate. The head, the sequence number and the CRC
state are as before the packet's first beat. The drop is counted in
``DROPS``.

CRC stamps. The history is divided into 32 segments of 64 rows
(``SEGMENT_ROWS``). The CRC-32 of IEEE 802.3 (reflected polynomial
0xEDB88320, initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF) is computed over
the 2,048 bytes of each segment in row order and byte order, as the rows are
appended. When a packet's rows complete a segment (it writes the segment's
last row), the stamp leaves with that packet's last egress beat. A packet has
at most 64 rows, so it completes at most one segment.

Encoder
-------

Each lane runs the same deterministic encoder, whose output depends only on
the packet bytes, ``start(k)``, the lane's index contents and the history.
The reference model implements it bit for bit.

Fingerprint
  For a window end ``i`` (7 <= i < n), ``fp(i)`` is the 32-bit CRC of bytes
  ``b[i-7] .. b[i]`` in that order, with the reflected polynomial 0xEDB88320,
  initial value 0 and no final XOR.

Anchors
  Window ends are grouped by ``g = i / 16`` (``ANCHOR_GROUP``, which is
  ``2 * LANE_BYTES``). In each group the first ``i`` with
  ``(fp(i)[31:24] & cfg_anchor_mask) == 0`` is the group's anchor. A group
  has at most one anchor.

Index
  Two banks of 256 entries of 64 bits. An anchor selects bank ``fp[0]``,
  address ``fp[8:1]`` and tag ``fp[31:9]``. An entry is ``{valid[63],
  tag[62:40], zero[39:29], pos[28:0]}`` where ``pos`` is the absolute byte
  position ``32 * start + i - 7`` of the window's first byte. For each anchor
  in order, the entry is read (lookup) and then overwritten with the anchor
  (insert). Every anchor is inserted, whether or not it leads to a reference.
  Both banks are cleared to zero after every core reset.

Candidates
  A lookup gives a candidate ``(a = i - 7, p = pos)`` when the entry is valid,
  its tag equals the anchor's, and ``d = (32 * start - p) mod 2^29`` lies in
  ``[1, 32 * 1520]``.

Verification
  ``cursor = 0``. For each candidate in increasing ``a``: skip it if
  ``a < cursor``; otherwise ``L`` is the largest length with
  ``b[a + j] == history[p + j]`` for all ``j < L``, limited to ``n - a`` and
  to ``d``. If ``L >= 9`` the reference ``(a, L, d)`` is kept and
  ``cursor = a + L``.

Literals are every byte not covered by a kept reference.

Lane interface
--------------

Every lane input and output is a register at the lane edge. The lane clock
is gated at the top root. A lane output that is a pulse (``in_free_valid``,
``hist_req_valid``, ``out_valid``, ``evt_packet``) is never high in a cycle
in which ``lane_busy`` is low, because the top keeps sampling it after the
lane clock stops.

Ingress bus
  ``in_valid`` (one per lane), ``in_data``, ``in_bytes`` (1 to 32),
  ``in_last``, ``in_seq`` (valid with ``in_last``), ``in_start_row`` (valid on
  every beat of a packet). ``in_drop`` with ``in_valid`` is a drop transfer
  that carries no data: the lane discards the packet that it is staging. A
  lane cannot refuse a beat.

Staging credits
  The ingress holds 128 row credits per lane (``STAGE_ROWS``) after a core
  reset. A beat to a lane costs one. The first beat of a packet may be sent
  only with at least 64 credits. After a drop the ingress restores the
  dropped beats' credits itself. The lane returns credits for rows that it
  has finished with through ``in_free_valid`` and ``in_free_rows`` (1 to 64).

History reads
  A lane holds 4 request credits (``HIST_REQ_DEPTH``) after a core reset.
  ``hist_req_valid`` with ``hist_req_row`` (physical row) costs one; the top
  returns one with ``hist_req_credit`` when it grants the request. Every
  request gets exactly one ``hist_rsp_valid`` with the row's 32 bytes, in
  request order, at least 4 cycles after it, and the lane accepts every
  response. Grants are in request order for each lane; the append write has
  priority at a bank.

Window floor
  ``hist_floor_valid`` is high while the lane holds a packet whose
  verification has not finished, and ``hist_floor_row`` is the start row of
  the oldest such packet. It is high at the latest two cycles after the
  packet's first beat is registered at the lane input. The ingress counts a
  packet as pending from its first beat until the lane's floor shows it.

Drain
  ``out_desc_valid``, ``out_desc_seq`` and ``out_desc_beats`` describe the
  oldest packet that is complete in the lane's output buffer and has not had
  a credit yet. The egress gives a lane credits (``out_credit``, one a cycle)
  only for the packet that is next in global order, only after the lane's
  descriptor shows that packet's sequence number, and exactly
  ``out_desc_beats`` of them. For each credit registered at its input, the
  lane drives one beat (``out_valid``, ``out_data``, ``out_bytes``,
  ``out_last``, ``out_raw``, ``out_refs``, ``out_seq``) exactly three cycles
  later (``DRAIN_LATENCY``), so beats reach the egress in credit order from
  every lane.

Configuration and status
  ``cfg_compress_en`` and ``cfg_anchor_mask`` come from core-domain shadow
  registers; a lane reads them when it starts a packet. ``lane_busy`` is high
  while the lane holds any packet, has a history request or credit in flight,
  or clears its index. ``evt_packet`` pulses once for each packet whose
  encoding is complete, with ``evt_raw`` and ``evt_refs``.

Registers
---------

AXI4-Lite with 32-bit data and 12-bit byte addresses, on ``lite_clk``. Only
word accesses are decoded (``addr[1:0]`` ignored); ``wstrb`` selects bytes.
``bresp`` and ``rresp`` are always OKAY. An unmapped address reads zero and
ignores writes.

========  ========  ====  ===============================================
offset    name      type  fields
========  ========  ====  ===============================================
0x000     ID        RO    0x52454301
0x004     CTRL      RW    [0] compress_en (reset 1), [15:8] anchor_mask
                          (reset 0x07)
0x008     STEER     RW    entry h (h = hash[3:0]) in bits [2h+1:2h] gives
                          the lane; reset 0xE4E4E4E4 (h mod 4)
0x00C     STATUS    RO    [0] ready (index clear done), [7:4] lane_busy
0x010     PKT_IN    RO    committed ingress packets
0x014     PKT_OUT   RO    packets completed on m_axis
0x018     DROPS     RO    dropped oversize packets
0x01C     RAW       RO    raw packets sent
0x020     REFS      RO    references sent
0x024     SEQ_ERR   RO    egress sequence mismatches
========  ========  ====  ===============================================

Counters are 32 bits, wrap, and are cleared by a core reset only. CTRL and
STEER are cleared by either reset. A register write reaches the core-domain
shadow copy within 4 ``clk`` cycles of the write handshake. The steering
entry is read once, at a packet's first beat.

Clocks and resets
-----------------

``clk`` runs at 943 ps. ``lite_clk`` is ``clk`` divided by two in
``rec_clocks`` by a clock gate whose enable toggles every cycle, so its rising
edges coincide with every other rising edge of ``clk``. ``lite_phase`` is high
in the ``clk`` cycle that ends on a rising edge of ``lite_clk``. In ``shift``
mode ``test_mode`` opens every clock gate, so ``lite_clk`` equals ``clk``.

``rst_n`` (core reset) is synchronized on ``clk`` and resets the whole core
domain, the AXI4-Lite domain, the divider and the lanes. ``s_axil_aresetn``
is synchronized on ``clk`` and resets the AXI4-Lite interface and the CTRL
and STEER registers only. The AXI4-Lite reset is held until four
``lite_clk`` edges after the divider restarts. Every ``s_axil`` ready and
valid output is forced low from the cycle that a synchronized reset of either
domain asserts until the AXI4-Lite reset ends, and ``s_axis_tready`` and
``m_axis_tvalid`` are low from the synchronized core reset until the index
clear ends. Both resets must be held for at least 16 ``clk`` cycles.
