// Lane literal and trailer packing into the output ring

module lane_pack
  import rec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // packet to pack
  input  logic                   packet_valid,
  input  logic [10:0]            packet_bytes,
  input  logic [SEQ_W-1:0]       packet_seq,
  input  logic [6:0]             packet_ring,
  input  logic [10:0]            packet_next_bytes,
  input  logic [SEQ_W-1:0]       packet_next_seq,
  input  logic [6:0]             packet_next_ring,
  input  logic                   packet_next_valid,
  output logic                   packet_done,

  // references and end markers from verification
  input  logic                   ref_push,
  input  logic                   ref_end,
  input  logic [10:0]            ref_offset,
  input  logic [10:0]            ref_length,
  input  logic [15:0]            ref_distance,
  output logic [3:0]             ref_space,
  input  logic [10:0]            decided,

  // staging reads and trailer stash writes
  output logic                   stage_req,
  output logic [6:0]             stage_row,
  output logic                   stage_we,
  output logic [BEAT_W-1:0]      stage_wdata,
  input  logic                   stage_grant,
  input  logic [BEAT_W-1:0]      stage_rdata,
  input  logic [7:0]             scan_frontier,

  // output ring writes
  output logic                   write_req,
  output logic [6:0]             write_row,
  output logic [BEAT_W-1:0]      write_data,
  input  logic                   write_grant,

  // finished packets to the drain
  input  logic [3:0]             desc_count,
  input  logic                   row_freed,
  output logic                   desc_push,
  output logic [SEQ_W-1:0]       desc_seq,
  output logic [10:0]            desc_bytes,
  output logic                   desc_raw,
  output logic [REF_COUNT_W-1:0] desc_refs,

  // staging rows released
  output logic                   free_valid,
  output logic [6:0]             free_rows,

  output logic                   busy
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

  localparam int DESC_DEPTH = 8;
  localparam int REF_W      = 1 + 11 + 11 + 16;

  // reference queue, shifted so that its head is a register
  logic [REF_W-1:0] ref_entry [4];
  logic [REF_W-1:0] ref_data;
  logic [REF_W-1:0] head;
  logic             head_valid;
  logic [2:0]       ref_count;
  logic             ref_pop;
  logic             head_end;
  logic [10:0]      head_offset;
  logic [10:0]      head_length;
  logic [15:0]      head_distance;

  assign ref_data = {ref_end, ref_offset, ref_length, ref_distance};

  // Hold the queue's valid in a register of its own, because the segment choice starts
  // from it. A pop always finds the queue non-empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_count  <= '0;
      head_valid <= 1'b0;
    end else begin
      ref_count  <= ref_count + 3'(ref_push) - 3'(ref_pop);
      head_valid <= ref_pop ? (ref_count > 3'd1 || ref_push) : (head_valid || ref_push);
    end
  end

  // pick each entry's input with and without a pop, then let the late pop choose
  for (genvar i = 0; i < 4; i++) begin : g_ref
    logic [REF_W-1:0] stay;
    logic [REF_W-1:0] shift;

    assign stay = (ref_push && ref_count == 3'(i)) ? ref_data : ref_entry[i];

    if (i < 3) begin : g_shift
      assign shift = (ref_push && ref_count == 3'(i + 1)) ? ref_data : ref_entry[i + 1];
    end else begin : g_last
      assign shift = ref_entry[i];
    end

    always_ff @(posedge clk) begin
      if (ref_pop || ref_push) begin
        ref_entry[i] <= ref_pop ? shift : stay;
      end
    end
  end

  assign ref_space = 4'd4 - 4'(ref_count);
  assign head      = ref_entry[0];
  assign {head_end, head_offset, head_length, head_distance} = head;

  assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) head_valid == (ref_count != '0));

  // packet state
  logic                   active;
  logic                   trailer;
  logic [10:0]            pos;
  logic [10:0]            bytes;
  logic [SEQ_W-1:0]       seq;
  logic [6:0]             ring;
  logic [6:0]             rows;
  logic [REF_COUNT_W-1:0] refs;
  logic [REF_COUNT_W-1:0] trailer_index;
  logic [1:0]             stash_fill;
  logic [3:0][47:0]       stash;
  logic [5:0]             stash_origin;
  logic [5:0]             trailer_row;
  logic [6:0]             trailer_end;
  logic [5:0]             fill;
  logic [10:0]            placed;
  logic                   cache_epoch;

  // register the table entry that the pack unit takes next, choosing the following
  // entry in the cycle of packet_done
  logic [10:0]      held_bytes;
  logic [SEQ_W-1:0] held_seq;
  logic [6:0]       held_ring;

  always_ff @(posedge clk) begin
    if (packet_done) begin
      {held_bytes, held_seq, held_ring} <= {packet_next_bytes, packet_next_seq, packet_next_ring};
    end else begin
      {held_bytes, held_seq, held_ring} <= {packet_bytes, packet_seq, packet_ring};
    end
  end

  // output ring and descriptor space
  logic [7:0] out_held;
  logic [3:0] desc_pending;
  logic [1:0] write_credit;
  logic       start;
  logic [6:0] rows_new;

  assign rows_new = 7'((12'(held_bytes) + 12'd31) >> 5);
  assign start    = !active && packet_valid && 8'd128 - out_held >= {1'b0, rows_new}
                    && desc_count + desc_pending < 4'(DESC_DEPTH);

  // staging row cache, tagged by row number from the packet's ring start
  logic [1:0]       cache_valid;
  logic [6:0]       cache_tag [2];
  logic [255:0]     cache_data [2];
  logic             last_select;
  logic             fill_inflight;
  logic [6:0]       fill_tag;
  logic             fill_epoch;
  logic             port_busy;
  logic             stash_wait;

  // segment choice
  logic [10:0] chunk_end;
  logic [10:0] lit_limit;
  logic        same_chunk;
  logic        limit_at_end;
  logic        chunk_at_end;
  logic        lit_at_end;
  logic        lit_open;
  logic [10:0] lit_end;
  logic        lit_known;
  logic        skip;
  logic        literal;
  logic        trailer_seg;
  logic        to_trailer;
  logic        final_seg;
  logic        issue;
  logic [6:0]  need_row;
  logic        need_valid;
  logic [1:0]  hit;
  logic        select;
  logic [3:0]  lit_count;
  logic [3:0]  seg_count;
  logic [2:0]  seg_start;
  logic [1:0]  seg_word;
  logic [6:0]  fill_sum;
  logic        seg_cross;
  logic        seg_partial;
  logic [1:0]  seg_writes;
  logic        writes_ok;
  logic [5:0]  stash_rows;
  logic [6:0]  row_limit;

  assign port_busy  = stage_req || fill_inflight;
  assign stash_wait = stage_req && stage_we;

  // The literal run ends at the next reference, the packet end or the next 8-byte
  // chunk. The position never passes the limit, so an equal chunk index replaces the
  // magnitude compare, and the head offset meets only short compares.
  assign chunk_end    = {pos[10:3], 3'b000} + 11'd8;
  assign lit_limit    = (head_valid && !head_end) ? head_offset : bytes;
  assign same_chunk   = lit_limit[10:3] == pos[10:3];
  assign limit_at_end = !(head_valid && !head_end) || head_offset == bytes;
  assign chunk_at_end = chunk_end == bytes;
  assign lit_at_end   = same_chunk ? limit_at_end : chunk_at_end;
  assign lit_open     = !same_chunk || lit_limit[2:0] != pos[2:0];
  assign lit_end      = same_chunk ? lit_limit : chunk_end;
  assign lit_count    = same_chunk ? {1'b0, lit_limit[2:0] - pos[2:0]} : 4'd8 - 4'(pos[2:0]);
  assign lit_known    = head_valid ? (head_end || !lit_at_end)
                                   : (!same_chunk && !chunk_at_end && decided >= chunk_end);

  assign need_row   = trailer ? {1'b0, trailer_row} : {1'b0, pos[10:5]};
  assign need_valid = active && (trailer || pos != bytes);
  assign hit[0]     = cache_valid[0] && cache_tag[0] == need_row;
  assign hit[1]     = cache_valid[1] && cache_tag[1] == need_row;
  assign select     = hit[1];

  assign skip        = active && !trailer && head_valid && !head_end && pos == head_offset
                       && !stash_wait && !(stash_fill == 2'd3 && port_busy);
  assign literal     = active && !trailer && !skip && lit_open && lit_known && (|hit);
  assign to_trailer  = active && !trailer && head_valid && head_end && refs != '0 && !port_busy
                       && (pos == bytes || (issue && lit_at_end));
  assign trailer_seg = active && trailer && (|hit) && !stash_wait;

  // segment bytes and the output rows that it completes
  assign seg_count  = trailer ? 4'd8 : lit_count;
  assign seg_start  = trailer ? 3'd0 : pos[2:0];
  assign seg_word   = trailer ? trailer_index[1:0] : pos[4:3];
  assign final_seg  = trailer ? (trailer_index == refs - 1'b1)
                              : (lit_at_end && head_valid && head_end && refs == '0);
  assign fill_sum   = {1'b0, fill} + 7'(seg_count);
  assign seg_cross  = fill_sum[6:5] != {1'b0, fill[5]};
  assign seg_partial = final_seg && fill_sum[4:0] != '0;
  assign seg_writes = 2'(seg_cross) + 2'(seg_partial);
  assign writes_ok  = seg_writes <= write_credit;
  assign issue      = (literal || trailer_seg) && writes_ok;

  assign ref_pop     = (skip) || (to_trailer) || (issue && final_seg && !trailer);
  assign packet_done = issue && final_seg;

  // a literal never starts past the reference that ends it, nor past the packet end
  assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) active && !trailer |-> pos <= lit_limit);

  // packet control
  logic [10:0] out_total;

  assign out_total = placed + 11'(seg_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      trailer      <= 1'b0;
      stash_fill   <= '0;
      refs         <= '0;
      cache_epoch  <= 1'b0;
    end else begin
      if (start) begin
        active      <= 1'b1;
        trailer     <= 1'b0;
        refs        <= '0;
        stash_fill  <= '0;
      end else if (packet_done) begin
        active <= 1'b0;
      end
      if (to_trailer) begin
        trailer     <= 1'b1;
        cache_epoch <= !cache_epoch;
      end
      if (skip) begin
        refs       <= refs + 1'b1;
        stash_fill <= stash_fill + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pos    <= '0;
      bytes  <= held_bytes;
      seq    <= held_seq;
      ring   <= held_ring;
      rows   <= rows_new;
      fill   <= '0;
      placed <= '0;
    end else begin
      if (skip) begin
        pos <= head_offset + head_length;
        stash[stash_fill] <= {head_distance, 5'd0, head_length, 5'd0, head_offset};
      end else if (literal && writes_ok) begin
        pos <= lit_end;
      end
      if (to_trailer) begin
        trailer_index <= '0;
        trailer_row   <= stash_origin;
        trailer_end   <= 7'(stash_origin) + 7'(stash_rows);
      end else if (trailer_seg && writes_ok) begin
        trailer_index <= trailer_index + 1'b1;
        if (trailer_index[1:0] == 2'd3) begin
          trailer_row <= trailer_row + 1'b1;
        end
      end
      if (issue) begin
        fill   <= fill_sum[5:0];
        placed <= out_total;
      end
    end
  end

  // output ring rows held, and descriptors not yet pushed
  logic       release_valid;
  logic [6:0] out_rows;

  // Return the unused rows one cycle after the packet's last segment, from the final
  // byte count, so that the long segment choice does not reach the row count.
  assign out_rows = 7'((12'(placed) + 12'd31) >> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      out_held      <= '0;
      desc_pending  <= '0;
    end else begin
      release_valid <= packet_done;
      out_held <= out_held + (start ? {1'b0, rows_new} : 8'd0)
                  - (release_valid ? {1'b0, rows - out_rows} : 8'd0)
                  - 8'(row_freed);
      desc_pending <= desc_pending + 4'(start) - 4'(desc_push);
    end
  end

  // staging port: stash writes first, then cache fills
  logic       stash_full_write;
  logic       stash_flush_write;
  logic       miss;
  logic       prefetch;
  logic [6:0] fetch_tag;
  logic [6:0] next_row;
  logic       next_inside;
  logic       next_packet;
  logic [6:0] ahead_tag;

  assign stash_rows = 6'((9'(refs) + 9'd3) >> 2);
  assign row_limit  = trailer ? trailer_end : rows;

  assign stash_full_write  = skip && stash_fill == 2'd3;
  assign stash_flush_write = to_trailer && stash_fill != 2'd0;
  assign miss      = need_valid && !(|hit) && !stash_wait;

  // Fetch the row after the current one. After the last row of a packet that ends
  // without a trailer, or after the last stash row, this is the next packet's first
  // row (row number rows), which start renumbers, so the next packet starts on a hit.
  assign next_row    = need_row + 1'b1;
  assign next_inside = next_row < row_limit;
  assign next_packet = next_row == row_limit && packet_next_valid && (trailer || refs == '0);
  assign ahead_tag   = next_inside ? next_row : rows;
  assign prefetch    = need_valid && (|hit) && (next_inside || next_packet)
                       && !(cache_valid[0] && cache_tag[0] == ahead_tag)
                       && !(cache_valid[1] && cache_tag[1] == ahead_tag);
  assign fetch_tag   = miss ? need_row : ahead_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_req     <= 1'b0;
      fill_inflight <= 1'b0;
    end else begin
      fill_inflight <= stage_req && stage_grant && !stage_we;
      if (stage_req && stage_grant) begin
        stage_req <= 1'b0;
      end else if (stash_full_write || stash_flush_write) begin
        stage_req <= 1'b1;
      end else if (!port_busy && !start && !to_trailer && (miss || prefetch)) begin
        stage_req <= 1'b1;
      end
    end
  end

  // The stash starts at the row that holds the first reference's offset, because the
  // rows before it are returned to the ingress as the literals pass them. Keep the stash
  // row (ring + origin + refs / 4) as a register, so that the late write choice selects
  // between finished sums instead of feeding one shared adder.
  logic [6:0] stash_base;

  always_ff @(posedge clk) begin
    if (start) begin
      stash_base   <= held_ring;
      stash_origin <= '0;
    end else if (skip && refs == '0) begin
      stash_base   <= ring + 7'(pos[10:5]);
      stash_origin <= pos[10:5];
    end else if (skip && stash_fill == 2'd3) begin
      stash_base <= stash_base + 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED)
                   active |-> stash_base == ring + 7'(stash_origin) + 7'(refs[7:2]));

  // renumber a fetch in flight at start, and drop it if it was for the finished packet
  always_ff @(posedge clk) begin
    if (start) begin
      fill_tag <= fill_tag - rows;
      if (fill_tag < rows) begin
        fill_epoch <= !cache_epoch;
      end
    end else if (!(stage_req && stage_grant)) begin
      if (stash_full_write || stash_flush_write) begin
        stage_row <= stash_base;
        stage_we  <= 1'b1;
      end else if (!port_busy && !to_trailer && (miss || prefetch)) begin
        stage_row  <= ring + fetch_tag;
        stage_we   <= 1'b0;
        fill_tag   <= fetch_tag;
        fill_epoch <= cache_epoch;
      end
    end
  end

  // The stash row is written in the cycle of the skip that completes it, so
  // its last slot comes straight from the reference head.
  logic [3:0][47:0] stash_row;

  always_comb begin
    stash_row = stash;
    if (skip) begin
      stash_row[stash_fill] = {head_distance, 5'd0, head_length, 5'd0, head_offset};
    end
  end

  logic [3:0][63:0] stash_word;
  logic [255:0]     stash_data;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      stash_word[j] = {16'd0, stash_row[j]};
    end
  end

  always_ff @(posedge clk) begin
    if (stash_full_write || stash_flush_write) begin
      stash_data <= stash_word;
    end
  end

  assign stage_wdata = stash_data;

  // cache fill, never into the entry that the current segment reads
  logic       fill_target;
  logic       fill_install;
  logic [6:0] install_tag;
  logic       install_valid;

  assign fill_install = fill_inflight && fill_epoch == cache_epoch;
  assign fill_target  = issue ? !select : (hit[0] ? 1'b1 : (hit[1] ? 1'b0 : !last_select));

  // At start the rows of the finished packet leave the cache, and a row of the new
  // packet, fetched ahead, is renumbered from the new ring start.
  assign install_tag   = start ? fill_tag - rows : fill_tag;
  assign install_valid = !start || fill_tag >= rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= '0;
      last_select <= 1'b0;
    end else begin
      if (issue) begin
        last_select <= select;
      end
      if (to_trailer) begin
        cache_valid <= '0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (fill_install && fill_target == 1'(i)) begin
            cache_valid[i] <= install_valid;
          end else if (start) begin
            cache_valid[i] <= cache_valid[i] && cache_tag[i] >= rows;
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_cache
    always_ff @(posedge clk) begin
      if (fill_install && fill_target == 1'(i)) begin
        cache_tag[i]  <= install_tag;
        cache_data[i] <= stage_rdata;
      end else if (start) begin
        cache_tag[i] <= cache_tag[i] - rows;
      end
    end
  end

  // write credits for the two-row write queue
  logic [1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit <= 2'd2;
    end else begin
      write_credit <= write_credit - (issue ? seg_writes : 2'd0) + credit_return;
    end
  end

  // segment register
  logic                   s1_valid;
  logic                   s1_select;
  logic [1:0]             s1_word;
  logic [2:0]             s1_start;
  logic [3:0]             s1_count;
  logic [5:0]             s1_fill;
  logic                   s1_final;
  logic [10:0]            s1_total;
  logic [REF_COUNT_W-1:0] s1_refs;
  logic [SEQ_W-1:0]       s1_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s1_select <= select;
      s1_word   <= seg_word;
      s1_start  <= seg_start;
      s1_count  <= seg_count;
      s1_fill   <= fill;
      s1_final  <= final_seg;
      s1_total  <= out_total;
      s1_refs   <= refs;
      s1_seq    <= seq;
    end
  end

  // word register
  logic                   s2_valid;
  logic [63:0]            s2_word;
  logic [2:0]             s2_start;
  logic [3:0]             s2_count;
  logic [5:0]             s2_fill;
  logic                   s2_final;
  logic [10:0]            s2_total;
  logic [REF_COUNT_W-1:0] s2_refs;
  logic [SEQ_W-1:0]       s2_seq;
  logic [255:0]           s1_row;

  assign s1_row = s1_select ? cache_data[1] : cache_data[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_word  <= s1_row[64 * s1_word +: 64];
      s2_start <= s1_start;
      s2_count <= s1_count;
      s2_fill  <= s1_fill;
      s2_final <= s1_final;
      s2_total <= s1_total;
      s2_refs  <= s1_refs;
      s2_seq   <= s1_seq;
    end
  end

  // place the bytes at the fill position
  logic [63:0][7:0] acc;
  logic [63:0][7:0] acc_next;
  logic [7:0][7:0]  rotated;
  logic [2:0]       rotate;
  logic [6:0]       s2_sum;
  logic             s2_cross;
  logic             s2_partial;

  assign rotate = s2_fill[2:0] - s2_start;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      rotated[x] = s2_word[8 * 3'(3'(x) - rotate) +: 8];
    end
    acc_next = acc;
    for (int q = 0; q < 64; q++) begin
      if (6'(6'(q) - s2_fill) < 6'(s2_count)) begin
        acc_next[q] = rotated[q % 8];
      end
    end
  end

  assign s2_sum     = {1'b0, s2_fill} + 7'(s2_count);
  assign s2_cross   = s2_sum[6:5] != {1'b0, s2_fill[5]};
  assign s2_partial = s2_final && s2_sum[4:0] != '0;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      acc <= acc_next;
    end
  end

  // write queue: row data, and the descriptor on a packet's last row
  localparam int WQ_W = 256 + 1 + 11 + REF_COUNT_W + SEQ_W;

  logic [WQ_W-1:0]  wq_entry [2];
  logic             wq_head;
  logic             wq_tail;
  logic [1:0]       wq_count;
  logic [1:0]       wq_push;
  logic [WQ_W-1:0]  wq_data [2];
  logic [6:0]       out_row;
  logic [255:0]     half_full;
  logic [255:0]     half_partial;
  logic [31:0]      keep;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      keep[k] = 5'(k) < s2_sum[4:0];
    end
    half_full = s2_fill[5] ? acc_next[63:32] : acc_next[31:0];
    for (int k = 0; k < 32; k++) begin
      half_partial[8*k +: 8] = keep[k] ? (s2_sum[5] ? acc_next[32 + k] : acc_next[k]) : 8'd0;
    end
  end

  // a segment may finish one half and, as the packet's end, start the other
  assign wq_push[0] = s2_valid && (s2_cross || s2_partial);
  assign wq_push[1] = s2_valid && s2_cross && s2_partial;
  assign wq_data[0] = {s2_cross ? half_full : half_partial, s2_cross ? (s2_final && !s2_partial) : 1'b1,
                       s2_total, s2_refs, s2_seq};
  assign wq_data[1] = {half_partial, 1'b1, s2_total, s2_refs, s2_seq};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_head  <= 1'b0;
      wq_tail  <= 1'b0;
      wq_count <= '0;
      out_row  <= '0;
    end else begin
      wq_tail  <= wq_tail + 1'(wq_push[0]) + 1'(wq_push[1]);
      wq_head  <= wq_head + 1'(write_req && write_grant);
      wq_count <= wq_count + 2'(wq_push[0]) + 2'(wq_push[1]) - 2'(write_req && write_grant);
      out_row  <= out_row + 7'(write_req && write_grant);
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_wq
    logic second;

    assign second = wq_push[1] && wq_tail != 1'(i);

    always_ff @(posedge clk) begin
      if (second || (wq_push[0] && wq_tail == 1'(i))) begin
        wq_entry[i] <= second ? wq_data[1] : wq_data[0];
      end
    end
  end

  logic [WQ_W-1:0] wq_out;
  logic            wq_last;

  assign wq_out     = wq_entry[wq_head];
  assign write_req  = wq_count != '0;
  assign write_row  = out_row;
  assign write_data = wq_out[WQ_W-1 -: 256];
  assign wq_last    = wq_out[WQ_W-257];

  assign credit_return = 2'(write_req && write_grant);

  // descriptor after the packet's last row is written
  assign desc_push  = write_req && write_grant && wq_last;
  assign desc_bytes = wq_out[REF_COUNT_W + SEQ_W +: 11];
  assign desc_refs  = wq_out[SEQ_W +: REF_COUNT_W];
  assign desc_seq   = wq_out[SEQ_W-1:0];
  assign desc_raw   = desc_refs == '0;

  // Rows finished by the packer, counted modulo 256 from reset. Literal rows are
  // finished as the position passes them. The stash rows, and every row after the
  // first stash row, are kept until the trailer has read them back, because rows must
  // return to the ingress in ring order.
  logic [7:0] pack_base;
  logic [6:0] done_rows;
  logic [7:0] pack_frontier;

  always_comb begin
    if (!active) begin
      done_rows = '0;
    end else if (trailer) begin
      done_rows = 7'(trailer_row);
    end else if (refs != '0) begin
      done_rows = 7'(stash_origin);
    end else begin
      done_rows = 7'(pos[10:5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_base     <= '0;
      pack_frontier <= '0;
    end else begin
      if (packet_done) begin
        pack_base <= pack_base + 8'(rows);
      end
      pack_frontier <= pack_base + 8'(done_rows);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) active |-> pack_base[6:0] == ring);

  // return rows that both the packer and the scan have finished, at most 64 a cycle
  logic [7:0] free_ptr;
  logic [7:0] pack_ahead;
  logic [7:0] scan_ahead;
  logic [7:0] ahead;

  assign pack_ahead = pack_frontier - free_ptr;
  assign scan_ahead = scan_frontier - free_ptr;
  assign ahead      = (scan_ahead < pack_ahead) ? scan_ahead : pack_ahead;
  assign free_valid = ahead != '0;
  assign free_rows  = (ahead > 8'd64) ? 7'd64 : ahead[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_ptr <= '0;
    end else if (free_valid) begin
      free_ptr <= free_ptr + 8'(free_rows);
    end
  end

  assign busy = active || s1_valid || s2_valid || wq_count != '0 || port_busy || head_valid || release_valid
                || free_ptr != pack_frontier;

endmodule
