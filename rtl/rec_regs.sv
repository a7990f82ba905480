// AXI4-Lite registers

module rec_regs
  import rec_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             lite_clk,
  input  logic             lite_reset,
  input  logic             lite_phase,

  // AXI4-Lite slave, word accesses only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,

  // core-domain shadows
  output logic             cfg_compress_en,
  output logic [7:0]       cfg_anchor_mask,
  output logic [31:0]      steer,

  // status and counters from the core domain
  input  logic             clear_done,
  input  logic [LANES-1:0] lane_busy_seen,
  input  logic [31:0]      pkt_in,
  input  logic [31:0]      pkt_out,
  input  logic [31:0]      drops,
  input  logic [31:0]      raw_count,
  input  logic [31:0]      refs_count,
  input  logic [31:0]      seq_err,

  // lane encoding events, straight from the lane output registers
  input  logic [LANES-1:0] evt_packet,
  input  logic [LANES-1:0] evt_raw,
  input  logic [LANES-1:0][REF_COUNT_W-1:0] evt_refs
);

  logic        awready;
  logic        wready;
  logic        bvalid;
  logic        arready;
  logic        rvalid;
  logic        write_accept;
  logic        read_accept;
  logic [11:0] write_word;
  logic [11:0] read_word;
  logic [31:0] read_value;

  logic        compress_en;
  logic [7:0]  anchor_mask;
  logic [31:0] steer_table;

  logic [LANES-1:0]                  packet_seen;
  logic [LANES-1:0]                  raw_seen;
  logic [LANES-1:0][REF_COUNT_W-1:0] refs_seen;
  logic [LANES-1:0]                  raw_lanes;
  logic [LANES-1:0][REF_COUNT_W-1:0] refs_lanes;
  logic [2:0]                        raw_sum;
  logic [9:0]                        refs_sum;
  logic                              add_valid;
  logic [LANES-1:0]                  pkt_enable;
  logic                              sum_enable;
  logic [LANES-1:0][31:0]            enc_pkt;
  logic [31:0]                       enc_raw;
  logic [31:0]                       enc_refs;

  assign write_word   = {s_axil_awaddr[11:2], 2'b00};
  assign read_word    = {s_axil_araddr[11:2], 2'b00};
  assign write_accept = awready & s_axil_awvalid & s_axil_wvalid;
  assign read_accept  = arready & s_axil_arvalid;

  // take address and data together, one write at a time
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
    end else begin
      awready <= ~awready & s_axil_awvalid & s_axil_wvalid & ~bvalid;
      wready  <= ~awready & s_axil_awvalid & s_axil_wvalid & ~bvalid;
      if (write_accept) begin
        bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // write the configuration registers
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      compress_en <= CTRL_RESET[0];
      anchor_mask <= CTRL_RESET[15:8];
      steer_table <= STEER_RESET;
    end else if (write_accept) begin
      if (write_word == REG_CTRL) begin
        if (s_axil_wstrb[0]) begin
          compress_en <= s_axil_wdata[0];
        end
        if (s_axil_wstrb[1]) begin
          anchor_mask <= s_axil_wdata[15:8];
        end
      end
      if (write_word == REG_STEER) begin
        for (int b = 0; b < 4; b++) begin
          if (s_axil_wstrb[b]) begin
            steer_table[8*b +: 8] <= s_axil_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  // select the read value
  always_comb begin
    case (read_word)
      REG_ID:      read_value = ID_VALUE;
      REG_CTRL:    read_value = {16'h0, anchor_mask, 7'h0, compress_en};
      REG_STEER:   read_value = steer_table;
      REG_STATUS:  read_value = {24'h0, lane_busy_seen, 3'h0, clear_done};
      REG_PKT_IN:  read_value = pkt_in;
      REG_PKT_OUT: read_value = pkt_out;
      REG_DROPS:   read_value = drops;
      REG_RAW:     read_value = raw_count;
      REG_REFS:    read_value = refs_count;
      REG_SEQ_ERR: read_value = seq_err;
      REG_ENC_PKT0: read_value = enc_pkt[0];
      REG_ENC_PKT1: read_value = enc_pkt[1];
      REG_ENC_PKT2: read_value = enc_pkt[2];
      REG_ENC_PKT3: read_value = enc_pkt[3];
      REG_ENC_RAW:  read_value = enc_raw;
      REG_ENC_REFS: read_value = enc_refs;
      default:     read_value = 32'h0;
    endcase
  end

  // answer one read at a time
  always_ff @(posedge lite_clk) begin
    if (lite_reset) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
    end else begin
      arready <= ~arready & s_axil_arvalid & ~rvalid;
      if (read_accept) begin
        rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

  // force every handshake output low through the AXI4-Lite reset
  assign s_axil_awready = awready & ~lite_reset;
  assign s_axil_wready  = wready & ~lite_reset;
  assign s_axil_bvalid  = bvalid & ~lite_reset;
  assign s_axil_arready = arready & ~lite_reset;
  assign s_axil_rvalid  = rvalid & ~lite_reset;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  // Copy into the core domain at the clk edge between two AXI4-Lite edges,
  // so the register has been stable for one clk cycle.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_compress_en <= CTRL_RESET[0];
      cfg_anchor_mask <= CTRL_RESET[15:8];
      steer           <= STEER_RESET;
    end else if (~lite_phase) begin
      cfg_compress_en <= compress_en;
      cfg_anchor_mask <= anchor_mask;
      steer           <= steer_table;
    end
  end

  // capture the lane events
  always_ff @(posedge clk) begin
    if (core_reset) begin
      packet_seen <= '0;
    end else begin
      packet_seen <= evt_packet;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (evt_packet[l]) begin
        raw_seen[l]  <= evt_raw[l];
        refs_seen[l] <= evt_refs[l];
      end
    end
  end

  // The core reset is part of each counter's enable, so every counter maps
  // to one clock gate. A reset over the enable gives one enable per bit.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pkt_enable[l] = core_reset | packet_seen[l];
    end
  end

  assign sum_enable = core_reset | add_valid;

  // count packets per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (pkt_enable[l]) begin
        enc_pkt[l] <= core_reset ? '0 : enc_pkt[l] + 32'd1;
      end
    end
  end

  // sum raw packets and references over the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      raw_lanes[l]  = packet_seen[l] & raw_seen[l];
      refs_lanes[l] = packet_seen[l] ? refs_seen[l] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= packet_seen != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_seen != '0) begin
      raw_sum  <= 3'(raw_lanes[0]) + 3'(raw_lanes[1]) + 3'(raw_lanes[2]) + 3'(raw_lanes[3]);
      refs_sum <= (10'(refs_lanes[0]) + 10'(refs_lanes[1])) + (10'(refs_lanes[2]) + 10'(refs_lanes[3]));
    end
  end

  // accumulate the all-lane counts
  always_ff @(posedge clk) begin
    if (sum_enable) begin
      enc_raw  <= core_reset ? '0 : enc_raw + 32'(raw_sum);
      enc_refs <= core_reset ? '0 : enc_refs + 32'(refs_sum);
    end
  end

endmodule
