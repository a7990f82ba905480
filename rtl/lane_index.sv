// Lane fingerprint index: lookup, insert and candidate check

module lane_index
  import rec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // group records from the scan
  input  logic                 record_push,
  input  logic [31:0]          record_fp,
  input  logic [10:0]          record_offset,
  input  logic                 record_anchor,
  input  logic                 record_last,
  input  logic [10:0]          record_scanned,
  output logic [3:0]           record_space,

  // packet under lookup
  input  logic [ABS_ROW_W-1:0] packet_start,
  input  logic [10:0]          packet_bytes,
  output logic                 packet_done,

  // clear after reset
  input  logic                 clear_active,
  input  logic [7:0]           clear_addr,

  // index banks
  output logic [1:0]           bank_ce,
  output logic [1:0]           bank_we,
  output logic [7:0]           bank_addr [2],
  output logic [63:0]          bank_wdata,
  input  logic [63:0]          bank_rdata [2],

  // candidates in offset order, then the packet's end marker
  input  logic [4:0]           cand_space,
  output logic                 cand_push,
  output logic                 cand_end,
  output logic [10:0]          cand_offset,
  output logic [10:0]          cand_limit,
  output logic [15:0]          cand_source,
  output logic [15:0]          cand_distance,
  output logic [10:0]          scanned,

  output logic                 busy
);

  // arm the assertions at the first reset
  // Gate-level runs of the top start every register at random, the reset
  // synchronizer too, so rst_n can be high before any reset. Only a reset
  // writes the pattern, and nothing but the assertions reads it.
  localparam logic [15:0] ARMED = 16'hA55A;
  logic [15:0] armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= ARMED;
    end
  end

  localparam int RECORD_W = 32 + 11 + 1 + 1 + 11;
  localparam logic [28:0] WINDOW_BYTES = 29'(WINDOW_ROWS * BEAT_BYTES);

  // record queue
  logic [RECORD_W-1:0] head;
  logic                queue_empty;
  logic [2:0]          queue_count;
  logic                accept;
  logic [31:0]         head_fp;
  logic [10:0]         head_offset;
  logic                head_anchor;
  logic                head_last;
  logic [10:0]         head_scanned;

  lane_fifo #(
    .WIDTH (RECORD_W),
    .DEPTH (4)
  ) u_records (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (record_push),
    .push_data ({record_fp, record_offset, record_anchor, record_last, record_scanned}),
    .pop       (accept),
    .head      (head),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  assign record_space = 4'd4 - 4'(queue_count);
  assign {head_fp, head_offset, head_anchor, head_last, head_scanned} = head;

  // pipeline registers
  logic        s1_valid;
  logic        s1_anchor;
  logic        s1_bank;
  logic [7:0]  s1_addr;
  logic [22:0] s1_tag;
  logic [28:0] s1_pos;
  logic [28:0] s1_base;
  logic [10:0] s1_offset;
  logic [10:0] s1_bytes;
  logic        s1_last;
  logic [10:0] s1_scanned;

  logic        s2_valid;
  logic        s2_valid_bit;
  logic [22:0] s2_entry_tag;
  logic [28:0] s2_entry_pos;
  logic [22:0] s2_tag;
  logic [28:0] s2_base;
  logic [10:0] s2_offset;
  logic [10:0] s2_bytes;
  logic        s2_last;
  logic [10:0] s2_scanned;
  logic        s2_anchor;

  logic        s3_valid;
  logic        s3_hit;
  logic [28:0] s3_distance;
  logic [15:0] s3_source;
  logic [10:0] s3_offset;
  logic [10:0] s3_bytes;
  logic        s3_last;
  logic [10:0] s3_scanned;
  logic        end_pending;

  logic [3:0]  inflight;
  logic [28:0] base;

  // accept one record a cycle, and leave the cycle after a lookup to its insert
  assign inflight = 4'(s1_valid) + 4'(s2_valid) + 4'(s3_valid) + 4'(end_pending);
  assign accept   = !queue_empty && !clear_active && !(s1_valid && s1_anchor)
                    && 6'(cand_space) > 6'({inflight, 1'b1});
  assign packet_done = accept && head_last;
  assign base        = {packet_start, 5'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_anchor  <= head_anchor;
      s1_bank    <= head_fp[0];
      s1_addr    <= head_fp[8:1];
      s1_tag     <= head_fp[31:9];
      s1_pos     <= base + 29'(head_offset);
      s1_base    <= base;
      s1_offset  <= head_offset;
      s1_bytes   <= packet_bytes;
      s1_last    <= head_last;
      s1_scanned <= head_scanned;
    end
  end

  // lookup result, registered in the cycle after the read
  always_ff @(posedge clk) begin
    if (s1_valid) begin
      {s2_valid_bit, s2_entry_tag} <= s1_bank ? bank_rdata[1][63:40] : bank_rdata[0][63:40];
      s2_entry_pos <= s1_bank ? bank_rdata[1][28:0] : bank_rdata[0][28:0];
      s2_anchor  <= s1_anchor;
      s2_tag     <= s1_tag;
      s2_base    <= s1_base;
      s2_offset  <= s1_offset;
      s2_bytes   <= s1_bytes;
      s2_last    <= s1_last;
      s2_scanned <= s1_scanned;
    end
  end

  // tag and distance
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_hit      <= s2_anchor && s2_valid_bit && s2_entry_tag == s2_tag;
      s3_distance <= s2_base - s2_entry_pos;
      s3_source   <= s2_entry_pos[15:0];
      s3_offset   <= s2_offset;
      s3_bytes    <= s2_bytes;
      s3_last     <= s2_last;
      s3_scanned  <= s2_scanned;
    end
  end

  // window check and run limit
  logic        in_window;
  logic [10:0] to_end;
  logic [10:0] limit;
  logic        keep;

  assign in_window = s3_hit && s3_distance >= 29'(MIN_RUN) && s3_distance <= WINDOW_BYTES;
  assign to_end    = s3_bytes - s3_offset;
  assign limit     = (s3_distance < 29'(to_end)) ? s3_distance[10:0] : to_end;
  assign keep      = in_window && limit >= 11'(MIN_RUN);

  // A last record with a candidate sends its end marker in the next cycle,
  // which is free because the insert held off the following record.
  assign cand_push     = (s3_valid && (keep || s3_last)) || end_pending;
  assign cand_end      = end_pending || (s3_valid && s3_last && !keep);
  assign cand_offset   = s3_offset;
  assign cand_limit    = limit;
  assign cand_source   = s3_source;
  assign cand_distance = s3_distance[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      scanned     <= '0;
    end else begin
      end_pending <= s3_valid && s3_last && keep;
      if (cand_end) begin
        scanned <= '0;
      end else if (s3_valid) begin
        scanned <= s3_scanned;
      end
    end
  end

  // bank requests
  logic [1:0] lookup;
  logic [1:0] insert;

  assign lookup[0] = accept && head_anchor && !head_fp[0];
  assign lookup[1] = accept && head_anchor && head_fp[0];
  assign insert[0] = s1_valid && s1_anchor && !s1_bank;
  assign insert[1] = s1_valid && s1_anchor && s1_bank;

  assign bank_wdata = clear_active ? 64'd0 : {1'b1, s1_tag, 11'd0, s1_pos};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b]   = clear_active || lookup[b] || insert[b];
    assign bank_we[b]   = clear_active || insert[b];
    assign bank_addr[b] = clear_active ? clear_addr : (insert[b] ? s1_addr : head_fp[8:1]);

    // one access per bank and cycle
    assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) !(lookup[b] && insert[b]));
    assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) !(clear_active && (lookup[b] || insert[b])));
  end

  assign busy = !queue_empty || s1_valid || s2_valid || s3_valid || end_pending;

endmodule
