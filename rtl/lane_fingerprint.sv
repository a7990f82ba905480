// Lane fingerprint scan and anchor selection

module lane_fingerprint
  import rec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_compress_en,
  input  logic [7:0]           cfg_anchor_mask,

  // staged packets
  input  logic                 desc_valid,
  input  logic [ABS_ROW_W-1:0] desc_start,
  input  logic [10:0]          desc_bytes,
  input  logic [SEQ_W-1:0]     desc_seq,
  output logic                 desc_pop,

  // packet table entry
  input  logic                 table_full,
  output logic                 table_push,
  output logic [ABS_ROW_W-1:0] table_start,
  output logic [10:0]          table_bytes,
  output logic [SEQ_W-1:0]     table_seq,
  output logic [6:0]           table_ring,

  // staging reads
  output logic                 read_req,
  output logic [6:0]           read_row,
  input  logic                 read_grant,
  input  logic [BEAT_W-1:0]    read_data,
  output logic [7:0]           read_frontier,

  // group records to the index
  input  logic [3:0]           record_space,
  output logic                 record_push,
  output logic [31:0]          record_fp,
  output logic [10:0]          record_offset,
  output logic                 record_anchor,
  output logic                 record_last,
  output logic [10:0]          record_scanned,

  output logic                 busy
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // CRC of each single input bit, reflected, initial value zero, gathered by output bit
  function automatic logic [31:0][63:0] crc_rows();
    logic [31:0][63:0] rows;
    logic [31:0]       crc;
    rows = '0;
    for (int t = 0; t < 64; t++) begin
      crc = '0;
      for (int s = 0; s < 64; s++) begin
        if ((crc[0] ^ (s == t)) == 1'b1) begin
          crc = (crc >> 1) ^ POLY;
        end else begin
          crc = crc >> 1;
        end
      end
      for (int k = 0; k < 32; k++) begin
        rows[k][t] = crc[k];
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][63:0] CRC_ROWS = crc_rows();

  function automatic logic [31:0] crc_window(logic [63:0] window);
    logic [31:0] fp;
    for (int k = 0; k < 32; k++) begin
      fp[k] = ^(window & CRC_ROWS[k]);
    end
    return fp;
  endfunction

  function automatic logic [7:0] crc_window_high(logic [63:0] window);
    logic [7:0] fp;
    for (int k = 0; k < 8; k++) begin
      fp[k] = ^(window & CRC_ROWS[24 + k]);
    end
    return fp;
  endfunction

  // fetch side, with ring rows counted modulo 256
  logic [7:0]   ring_ptr;
  logic [7:0]   fetch_row;
  logic [7:0]   read_ring_row;
  logic [6:0]   fetch_left;
  logic         inflight;
  logic         take;
  logic         scan_new;
  logic [6:0]   rows_new;
  logic         pend_push;
  logic         pend_pop;
  logic [19:0]  pend_head;
  logic         pend_empty;
  logic [1:0]   pend_count;
  logic         rowbuf_push;
  logic         rowbuf_pop;
  logic [255:0] rowbuf_head;
  logic         rowbuf_empty;
  logic [1:0]   rowbuf_count;

  assign scan_new = cfg_compress_en && desc_bytes >= 11'd8;
  assign rows_new = 7'((12'(desc_bytes) + 12'd31) >> 5);
  assign take     = desc_valid && !table_full && pend_count < 2'd2 && fetch_left == '0;

  assign desc_pop    = take;
  assign table_push  = take;
  assign table_start = desc_start;
  assign table_bytes = desc_bytes;
  assign table_seq   = desc_seq;
  assign table_ring  = ring_ptr[6:0];
  assign pend_push   = take;

  // walk the rows of each scanned packet, one read in flight at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ptr   <= '0;
      fetch_left <= '0;
      read_req   <= 1'b0;
      inflight   <= 1'b0;
    end else begin
      inflight <= read_req && read_grant;
      if (read_req && read_grant) begin
        read_req <= 1'b0;
      end
      if (take) begin
        ring_ptr <= ring_ptr + 8'(rows_new);
        if (scan_new) begin
          fetch_row  <= ring_ptr;
          fetch_left <= rows_new;
        end
      end else if (!read_req && !inflight && fetch_left != '0 && rowbuf_count < 2'd2) begin
        read_req      <= 1'b1;
        read_ring_row <= fetch_row;
        fetch_row  <= fetch_row + 1'b1;
        fetch_left <= fetch_left - 1'b1;
      end
    end
  end

  assign read_row    = read_ring_row[6:0];
  assign rowbuf_push = inflight;

  // Report the first row that the scan may still read. Every row before it has been
  // read, or belongs to a packet that is not scanned, so the packer may return it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_frontier <= '0;
    end else if (read_req) begin
      read_frontier <= read_ring_row;
    end else if (fetch_left != '0) begin
      read_frontier <= fetch_row;
    end else begin
      read_frontier <= ring_ptr;
    end
  end

  lane_fifo #(
    .WIDTH (256),
    .DEPTH (2)
  ) u_rowbuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (rowbuf_push),
    .push_data (read_data),
    .pop       (rowbuf_pop),
    .head      (rowbuf_head),
    .empty     (rowbuf_empty),
    .count     (rowbuf_count)
  );

  lane_fifo #(
    .WIDTH (20),
    .DEPTH (2)
  ) u_pend (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (pend_push),
    .push_data ({desc_bytes, scan_new, cfg_anchor_mask}),
    .pop       (pend_pop),
    .head      (pend_head),
    .empty     (pend_empty),
    .count     (pend_count)
  );

  // chunk issue
  logic [10:0] pend_bytes;
  logic        pend_scan;
  logic [7:0]  pend_mask;
  logic [7:0]  chunk;
  logic [7:0]  chunk_count;
  logic        chunk_last;
  logic        issue;
  logic [2:0]  inflight_records;
  logic [55:0] prev_bytes;
  logic [63:0] chunk_data;

  logic        s1_valid;
  logic [63:0] s1_cur;
  logic [55:0] s1_prev;
  logic [7:0]  s1_chunk;
  logic [10:0] s1_bytes;
  logic        s1_last;
  logic        s1_scan;
  logic [7:0]  s1_mask;

  logic         s2_valid;
  logic [119:0] s2_span;
  logic [7:0]   s2_hit;
  logic [7:0]   s2_chunk;
  logic [10:0]  s2_bytes;
  logic         s2_last;

  logic         s4_valid;
  logic [63:0]  s4_window;
  logic [10:0]  s4_offset;
  logic         s4_anchor;
  logic         s4_last;
  logic [10:0]  s4_scanned;

  assign pend_bytes  = pend_head[19:9];
  assign pend_scan   = pend_head[8];
  assign pend_mask   = pend_head[7:0];
  assign chunk_count = 8'((12'(pend_bytes) + 12'd7) >> 3);
  assign chunk_last  = !pend_scan || chunk == chunk_count - 1'b1;

  assign inflight_records = 3'(s1_valid) + 3'(s2_valid) + 3'(s4_valid);
  assign issue = !pend_empty && (!pend_scan || !rowbuf_empty) && 5'(record_space) > 5'(inflight_records);
  assign pend_pop   = issue && chunk_last;
  assign rowbuf_pop = issue && pend_scan && (chunk[1:0] == 2'd3 || chunk_last);
  assign chunk_data = rowbuf_head[64 * chunk[1:0] +: 64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk    <= '0;
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      if (issue) begin
        chunk <= chunk_last ? '0 : chunk + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      prev_bytes <= chunk_data[63:8];
      s1_cur     <= chunk_data;
      s1_prev    <= prev_bytes;
      s1_chunk   <= chunk;
      s1_bytes   <= pend_bytes;
      s1_last    <= chunk_last;
      s1_scan    <= pend_scan;
      s1_mask    <= pend_mask;
    end
  end

  // high fingerprint bits at eight window ends
  logic [119:0] s1_span;
  logic [7:0]   s1_hit;

  assign s1_span = {s1_cur, s1_prev};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [11:0] window_end;
      logic [7:0]  high;
      window_end = {1'b0, s1_chunk, 3'(j)};
      high       = crc_window_high(s1_span[8*j +: 64]);
      s1_hit[j]  = s1_scan && window_end >= 12'd7 && window_end < 12'(s1_bytes) && (high & s1_mask) == 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_span  <= s1_span;
      s2_hit   <= s1_hit;
      s2_chunk <= s1_chunk;
      s2_bytes <= s1_bytes;
      s2_last  <= s1_last;
    end
  end

  // first hit of each 16-position group
  logic [2:0]  first;
  logic        any_hit;
  logic        group_anchor;
  logic [63:0] group_window;
  logic [10:0] group_offset;
  logic        new_anchor;
  logic [63:0] new_window;
  logic [10:0] new_offset;
  logic        take_here;
  logic        group_end;

  always_comb begin
    first = '0;
    for (int j = 7; j >= 0; j--) begin
      if (s2_hit[j]) begin
        first = 3'(j);
      end
    end
  end

  assign any_hit    = |s2_hit;
  assign take_here  = any_hit && (!s2_chunk[0] || !group_anchor);
  assign new_anchor = s2_chunk[0] ? (group_anchor || any_hit) : any_hit;
  assign new_window = take_here ? s2_span[8*first +: 64] : group_window;
  assign new_offset = take_here ? 11'({s2_chunk, first} - 11'd7) : group_offset;
  assign group_end  = s2_chunk[0] || s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_anchor <= 1'b0;
      s4_valid     <= 1'b0;
    end else begin
      s4_valid <= s2_valid && group_end;
      if (s2_valid) begin
        group_anchor <= new_anchor;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      group_window <= new_window;
      group_offset <= new_offset;
    end
    if (s2_valid && group_end) begin
      s4_window  <= new_window;
      s4_offset  <= new_offset;
      s4_anchor  <= new_anchor;
      s4_last    <= s2_last;
      s4_scanned <= s2_last ? s2_bytes : 11'({s2_chunk, 3'd0} + 11'd1);
    end
  end

  // full fingerprint of the anchor window
  assign record_push    = s4_valid;
  assign record_fp      = crc_window(s4_window);
  assign record_offset  = s4_offset;
  assign record_anchor  = s4_anchor;
  assign record_last    = s4_last;
  assign record_scanned = s4_scanned;

  assign busy = !pend_empty || read_req || inflight || s1_valid || s2_valid || s4_valid;

endmodule
