Bigeye-REC interface
====================

This page gives what you see at the ports and registers of ``rec_top``,
fully enough to build a testbench or a model from. The stream formats, the
encoding and the history rules are in the specification, and the timing
budgets and clock figures are in its Port timing section.

Ports
-----

Every port is synchronous to ``clk`` or ``lite_clk`` except the two resets.
A data output has no reset value and is meaningful only while its valid is
high.

Clock, reset and phase
~~~~~~~~~~~~~~~~~~~~~~

==================  ====  =====  ==========  ===========  ===============================================
port                dir   bits   clock       in reset     use
==================  ====  =====  ==========  ===========  ===============================================
``clk``             in    1      (root)                   core clock, 943 ps in ``func``, 10 ns in
                                                          ``shift``
``rst_n``           in    1      none                     core reset, low active, at least 16 ``clk``
                                                          cycles, synchronized on ``clk``
``s_axil_aresetn``  in    1      none                     AXI4-Lite reset, low active, at least 16
                                                          ``clk`` cycles, synchronized on ``clk``
``lite_phase``      out   1      ``clk``     0            high in the ``clk`` cycle that ends on a
                                                          rising edge of ``lite_clk``
==================  ====  =====  ==========  ===========  ===============================================

``lite_phase`` is low while the core reset holds the divider. It toggles on
every ``clk`` edge after the reset and is first high in the second cycle out
of reset.

Ingress stream
~~~~~~~~~~~~~~

=================  ====  =====  =======  ===========  ===============================================
port               dir   bits   clock    in reset     use
=================  ====  =====  =======  ===========  ===============================================
``s_axis_tdata``   in    256    ``clk``               beat data, byte ``j`` in bits ``8j+7:8j``
``s_axis_tkeep``   in    32     ``clk``               all ones except on the last beat, where it is
                                                      a run of ones from byte 0
``s_axis_tlast``   in    1      ``clk``               last beat of the packet
``s_axis_tvalid``  in    1      ``clk``               beat valid
``s_axis_tready``  out   1      ``clk``  0            beat accepted at the next edge if valid
``s_axis_tuser``   in    16     ``clk``               flow hash, read on a packet's first beat,
                                                      whose bits 3:0 select the STEER entry
=================  ====  =====  =======  ===========  ===============================================

A transfer takes place at a rising edge of ``clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. ``s_axis_tready`` is a register output and does
not depend on ``s_axis_tvalid`` in the same cycle.

``s_axis_tready`` is low from the synchronized core reset until the index
clear after it has ended. It is also low while a packet's first beat waits for
admission, which happens when its lane has fewer than 64 staging credits, when
the lead rule does not hold, or when 32 packets have been admitted and have
not yet moved their last beat into the ``m_axis`` output register. The ingress
still takes the two beats after the waiting first beat, so a low
``s_axis_tready`` meets only the first four beats of a packet. Once the first
beat is admitted, the rest of the packet is taken at one beat a cycle.

Packets of 1 to 2,040 bytes are encoded. A packet whose 64th beat has no
``tlast``, or has ``tlast`` with more than 24 valid bytes, is dropped: every
beat up to its ``tlast`` is still taken at full rate, ``DROPS`` counts it, and
nothing of it leaves on ``m_axis``. Other ``tkeep`` patterns are not
supported, and the block's output for them is not defined.

Egress stream
~~~~~~~~~~~~~

=================  ====  =====  =======  ===========  ===============================================
port               dir   bits   clock    in reset     use
=================  ====  =====  =======  ===========  ===============================================
``m_axis_tdata``   out   256    ``clk``               encoded packet data
``m_axis_tkeep``   out   32     ``clk``               as on ``s_axis``
``m_axis_tlast``   out   1      ``clk``               last beat of the packet
``m_axis_tvalid``  out   1      ``clk``  0            beat valid
``m_axis_tready``  in    1      ``clk``               beat taken at the next edge if valid
``m_axis_tuser``   out   48     ``clk``               raw, clear, stamp, refs, segment and CRC, as in
                                                      the specification's Streams section
=================  ====  =====  =======  ===========  ===============================================

Once ``m_axis_tvalid`` is high, it and every data output stay unchanged until
the transfer. ``m_axis_tvalid`` may be low between beats, also within a
packet. ``m_axis_tready`` may fall in any cycle, and no beat is lost, because
the egress credits a lane only against a free slot of its own FIFO. Packets
leave in the order in which they arrived on ``s_axis``.
``m_axis_tvalid`` is low from the synchronized core reset until the index
clear has ended.

AXI4-Lite
~~~~~~~~~

==================  ====  =====  ============  ===========  ==========================================
port                dir   bits   clock         in reset     use
==================  ====  =====  ============  ===========  ==========================================
``s_axil_awaddr``   in    12     ``lite_clk``               write byte address, bits 1:0 ignored
``s_axil_awvalid``  in    1      ``lite_clk``
``s_axil_awready``  out   1      ``lite_clk``  0
``s_axil_wdata``    in    32     ``lite_clk``
``s_axil_wstrb``    in    4      ``lite_clk``               byte enables
``s_axil_wvalid``   in    1      ``lite_clk``
``s_axil_wready``   out   1      ``lite_clk``  0
``s_axil_bresp``    out   2      ``lite_clk``  0            always OKAY
``s_axil_bvalid``   out   1      ``lite_clk``  0
``s_axil_bready``   in    1      ``lite_clk``
``s_axil_araddr``   in    12     ``lite_clk``               read byte address, bits 1:0 ignored
``s_axil_arvalid``  in    1      ``lite_clk``
``s_axil_arready``  out   1      ``lite_clk``  0
``s_axil_rdata``    out   32     ``lite_clk``
``s_axil_rresp``    out   2      ``lite_clk``  0            always OKAY
``s_axil_rvalid``   out   1      ``lite_clk``  0
``s_axil_rready``   in    1      ``lite_clk``
==================  ====  =====  ============  ===========  ==========================================

The master runs its AXI4-Lite port on its own clock divided to 1,886 ps, with
its rising edges on the ``clk`` edges that end the cycles in which
``lite_phase`` is high.

Write. The block waits until ``s_axil_awvalid`` and ``s_axil_wvalid`` are both
high and no write response is pending, then raises ``s_axil_awready`` and
``s_axil_wready`` together for one ``lite_clk`` cycle. The register takes the
data at that handshake edge, and ``s_axil_bvalid`` is high from the next
cycle until ``s_axil_bready``. One write is outstanding at a time.

Read. The block raises ``s_axil_arready`` for one cycle once
``s_axil_arvalid`` is high and no read response is pending. The register is
sampled at the handshake edge, and ``s_axil_rvalid`` with ``s_axil_rdata`` is
high from the next cycle until ``s_axil_rready``. One read is outstanding at
a time. Writes and reads are independent and can complete in the same cycle.

Every ready and valid output is held low from the ``clk`` cycle after a
synchronized reset of either domain asserts until the AXI4-Lite reset ends,
also while ``lite_clk`` is stopped by a core reset.

Scan
~~~~

==============  ====  =====  ==============================================================
port            dir   bits   use
==============  ====  =====  ==============================================================
``scan_en``     in    1      shift enable, which blocks every SRAM access
``test_mode``   in    1      scan mode, which opens every clock gate and puts ``clk`` on the
                             ``lite_clk`` tree
``scan_in``     in    20     chain inputs: ``[4i+3:4i]`` for lane ``i``, ``[19:16]`` for the top
``scan_out``    out   20     chain outputs in the same order, tied low until scan insertion
==============  ====  =====  ==============================================================

In ``func`` mode ``test_mode`` and ``scan_en`` must be low.

Registers
---------

Addresses are byte offsets. Only word accesses are decoded. An unmapped
address reads zero and ignores writes. Counters are 32 bits, wrap, and are
cleared by a core reset only.

========  ========  ======  ==========  ============  ================================================
offset    name      access  reset       cleared by    fields
========  ========  ======  ==========  ============  ================================================
0x000     ID        RO      0x52454301  (constant)    block identifier
0x004     CTRL      RW      0x00000701  either reset  [0] compress_en, [15:8] anchor_mask, other bits
                                                      read zero
0x008     STEER     RW      0xE4E4E4E4  either reset  [2h+1:2h] lane for hash value ``h`` (hash bits
                                                      3:0)
0x00C     STATUS    RO      (live)      (live)        [0] ready, [7:4] lane_busy of lanes 3 to 0,
                                                      other bits read zero
0x010     PKT_IN    RO      0           core reset    packets committed at the ingress
0x014     PKT_OUT   RO      0           core reset    packets whose last beat was taken on ``m_axis``
0x018     DROPS     RO      0           core reset    oversize packets dropped
0x01C     RAW       RO      0           core reset    raw packets taken on ``m_axis``
0x020     REFS      RO      0           core reset    references in packets taken on ``m_axis``
0x024     SEQ_ERR   RO      0           core reset    last beats whose sequence number was not the
                                                      expected one
0x028     ENC_PKT0  RO      0           core reset    packets encoded by lane 0
0x02C     ENC_PKT1  RO      0           core reset    packets encoded by lane 1
0x030     ENC_PKT2  RO      0           core reset    packets encoded by lane 2
0x034     ENC_PKT3  RO      0           core reset    packets encoded by lane 3
0x038     ENC_RAW   RO      0           core reset    packets encoded raw, all lanes
0x03C     ENC_REFS  RO      0           core reset    references in encoded packets, all lanes
========  ========  ======  ==========  ============  ================================================

Write strobes. In CTRL, ``wstrb[0]`` writes bit 0 and ``wstrb[1]`` writes
bits 15:8, and the other strobes have no effect. In STEER each strobe writes
its byte.

Counter timing. PKT_OUT, RAW, REFS and SEQ_ERR count a packet at the first
``clk`` edge after the edge that takes its last beat on ``m_axis``. PKT_IN
counts a packet, and DROPS a dropped one, at the third ``clk`` edge after the
edge that takes its last beat (for a drop, its 64th beat) on ``s_axis``,
later by as many cycles as that beat waits in the front buffer.

Encoding counters. ENC_PKT0 to ENC_PKT3, ENC_RAW and ENC_REFS count a packet a
few ``clk`` cycles after its lane has finished encoding it, and before its
first beat is valid on ``m_axis``. ENC_PKTn counts the packets steered to lane
``n``, dropped ones excepted. Once every packet has left and STATUS shows no
lane busy, the four ENC_PKT counters add up to PKT_OUT, ENC_RAW equals RAW and
ENC_REFS equals REFS. While packets are in the block, the encoding counters
can be ahead of the egress counters, by how much is free.

STATUS. ``ready`` is high once the index clear after the last core reset has
ended, and ``s_axis_tready`` can rise only then. ``lane_busy`` is the lanes'
``lane_busy`` registered once on ``clk``, and its bits are high during the
index clear, so STATUS reads 0x000000F0 then.

Register effects. CTRL and STEER are copied into core-domain shadows one
``clk`` cycle after the write's handshake edge. The ingress reads a packet's
STEER entry from the shadow in the cycle after the edge at which the
packet's first beat is taken on ``s_axis``. A lane reads ``compress_en`` and ``anchor_mask`` from the
shadow when it starts to encode a packet, after the packet's last beat has
been staged.

Requests on one resource
------------------------

Where two requests can meet on one address or resource, the outcome is as
below. Where the order is free, a testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests
     - outcome
   * - An AXI4-Lite write and a read of the same register complete at the
       same ``lite_clk`` edge.
     - The read returns the value from before the write.
   * - A counter read completes at the edge at which the counter changes.
     - The read returns the value from before the change.
   * - A STEER write while a packet is passing.
     - The packet keeps the lane that it got at its first beat. A first beat
       taken at the write's handshake edge uses the old entry, and one taken
       at any later edge uses the new entry.
   * - A CTRL write while packets are in the block.
     - A packet uses the values in the shadow when its lane starts to encode
       it. A packet whose last beat is taken on ``s_axis`` after the write's
       handshake edge uses the new values. For a packet whose last beat was
       taken at or before that edge, which values it uses is free.
   * - The append and a lane's history read address one bank in one cycle.
       A lane reads half rows, and both halves of a row are in the row's
       bank.
     - The append takes the bank, and the read waits in the lane's request
       queue for a later cycle. A lane's oldest request waits at most seven
       cycles for its grant. The read then returns the half as the bank holds
       it, and the result is the same either way, because the append never
       writes a row that a lane may read.
   * - Two or more lanes' oldest requests address one bank in one cycle.
     - One is granted. The lanes are tried in a rotating order whose first
       lane advances every cycle, from lane 0 after a core reset. A lane whose
       oldest request waits also holds back its later requests. Every
       response comes a fixed number of cycles after its grant, and the data
       does not depend on the order.
   * - A core reset asserts while lanes' history reads are in flight.
     - Every read in flight is dropped with the crossbar's queues and
       pipeline, and no response reaches a lane after the reset for a request
       made before it.
   * - The drop transfer of an oversize packet whose rows reach the last row
       of the lane's staging ring, or wrap past it.
     - The drop writes no row and costs no credit. The lane's write position
       returns to the packet's first row, across the wrap, and the ingress
       restores the 63 credits of the dropped beats one cycle later, so the
       lane's credits and ring are as before the packet. A credit return from
       the lane in the same cycle is added as well.
   * - ``m_axis_tready`` falls while the egress changes from one lane to the
       next.
     - Every beat that has a credit has a FIFO slot, so none is lost, and the
       packets keep their order.
   * - A core reset asserts while a register write is being copied into the
       core-domain shadow.
     - The shadow takes its reset value. The AXI4-Lite registers take their
       reset values at the first ``lite_clk`` edge of the AXI4-Lite reset. For
       up to three ``clk`` cycles after the core reset ends the shadow can
       hold the old CTRL and STEER values, while ``s_axis_tready`` is still
       low, so no packet uses them.
   * - ``s_axil_aresetn`` asserts while a register write is being copied into
       the shadow.
     - The write may reach the shadow, but the registers and then the shadow
       take their reset values before the AXI4-Lite reset ends. A packet whose
       first beat is taken in that interval may use the written or the reset
       STEER entry.
   * - Either reset asserts while a register read or write waits for its
       response.
     - The response is not delivered. The ready and valid outputs go low in
       the cycle after the synchronized reset asserts, and the response
       registers are cleared by the AXI4-Lite reset. A write whose handshake
       completed may have reached the register, which then takes its reset
       value. The master must repeat the access after the reset ends.
   * - A core reset asserts while a packet is on ``s_axis`` or ``m_axis``.
     - The packet is cut off. A beat taken on ``s_axis`` at the edge at which
       the reset register asserts is discarded with the rest. The next packet
       on ``m_axis`` carries the clear flag.
