// Ingress steering, admission and beat bus

module rec_ingress
  import rec_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_reset,
  input  logic                                core_reset_next,

  // ingress stream
  input  logic [BEAT_W-1:0]                   s_axis_tdata,
  input  logic [KEEP_W-1:0]                   s_axis_tkeep,
  input  logic                                s_axis_tlast,
  input  logic                                s_axis_tvalid,
  output logic                                s_axis_tready,
  input  logic [3:0]                          s_axis_hash,

  // configuration and status
  input  logic [31:0]                         steer,
  input  logic [LANES-1:0]                    lane_busy_seen,
  input  logic                                retire,
  output logic                                clear_done,
  output logic [LANES-1:0]                    wake,

  // lane returns
  input  logic [LANES-1:0]                    in_free_valid,
  input  logic [LANES-1:0][6:0]               in_free_rows,
  input  logic [LANES-1:0]                    hist_floor_valid,
  input  logic [LANES-1:0][ABS_ROW_W-1:0]     hist_floor_row,

  // beat bus to the lanes
  output logic [LANES-1:0]                    in_valid,
  output logic [BEAT_W-1:0]                   in_data,
  output logic [COUNT_W-1:0]                  in_bytes,
  output logic                                in_last,
  output logic                                in_drop,
  output logic [SEQ_W-1:0]                    in_seq,
  output logic [ABS_ROW_W-1:0]                in_start_row,

  // history append, one cycle ahead of the bus
  output logic                                append_valid,
  output logic [HIST_ROW_W-1:0]               append_row,

  // CRC feed, aligned with the bus
  output logic                                crc_append,
  output logic [HIST_ROW_W-1:0]               crc_row,
  output logic                                crc_first,
  output logic                                crc_drop,
  output logic                                crc_commit,
  output logic [LANE_W-1:0]                   crc_lane,
  output logic                                crc_clear,

  // counters
  output logic [31:0]                         pkt_in,
  output logic [31:0]                         drops
);

  localparam int CLEAR_CYCLES   = 272;
  localparam int WAKE_TAIL      = 15;
  localparam int PENDING_CYCLES = 13;
  localparam int LEAD_LIMIT     = LEAD_ROWS - (MAX_BEATS - 1) - 2;
  localparam int CANDIDATES     = 2 * LANES;
  localparam int ORDER_DEPTH    = 32;
  localparam int ORDER_W        = 6;

  typedef struct packed {
    logic [BEAT_W-1:0] data;
    logic [KEEP_W-1:0] keep;
    logic              last;
    logic              first;
    logic [LANE_W-1:0] lane;
  } beat_t;

  // port register
  logic [BEAT_W-1:0] port_data;
  logic [KEEP_W-1:0] port_keep;
  logic              port_last;
  logic [3:0]        port_hash;
  logic [LANE_W-1:0] port_lane_held;
  logic              port_valid;
  logic              port_ready;
  logic              port_held;
  logic              port_held_next;
  logic              port_full;
  logic              arrive;
  logic              move;

  // front buffer
  beat_t             port_beat;
  beat_t             head;
  beat_t             front;
  logic              head_valid;
  logic              head_valid_next;
  logic              head_load;
  logic              front_valid;
  logic              port_first;
  logic [LANE_W-1:0] port_lane;
  logic              pop;
  logic              ready_pop;
  logic              ready_hold;

  // admission state
  logic                 admit;
  logic                 admit_head;
  logic                 admit_port;
  logic                 first_ok;
  logic                 discard;
  logic [LANE_W-1:0]    packet_lane;
  logic [LANE_W-1:0]    lane;
  logic [COUNT_W-1:0]   beat_count;
  logic [COUNT_W-1:0]   beat_index;
  logic [ABS_ROW_W-1:0] next_row;
  logic [ABS_ROW_W-1:0] head_row;
  logic [ABS_ROW_W-1:0] start_row;
  logic [SEQ_W-1:0]     seq;
  logic                 clear_pending;
  logic                 drop;
  logic                 send;
  logic                 admit_first;
  logic                 drop_event;
  logic                 commit;
  logic                 commit_seen;
  logic                 drop_seen;

  // credits
  logic [LANES-1:0][7:0] credit;
  logic [LANES-1:0]      credit_ok;
  logic [15:0]           hash_ok;
  logic [LANES-1:0][15:0] hash_lane;
  logic [LANES-1:0]      port_to_lane;
  logic [LANES-1:0]      lane_match;
  logic [LANES-1:0]      spend_pending;
  logic [LANES-1:0]      free_valid_seen;
  logic [LANES-1:0][6:0] free_rows_seen;
  logic [LANES-1:0]      restore;
  logic [LANES-1:0]      spend;

  // order occupancy
  logic [ORDER_W-1:0] order_count;
  logic [ORDER_W-1:0] order_count_next;
  logic [ORDER_W-1:0] order_base;
  logic               order_ok;

  // lead rule
  logic [LANES-1:0]                   floor_valid_seen;
  logic [LANES-1:0][ABS_ROW_W-1:0]    floor_row_seen;
  logic [LANES-1:0]                   pending_valid;
  logic [LANES-1:0][ABS_ROW_W-1:0]    pending_row;
  logic [LANES-1:0][3:0]              pending_timer;
  logic [CANDIDATES-1:0]              candidate_valid;
  logic [CANDIDATES-1:0][ABS_ROW_W-1:0] candidate_row;
  logic [CANDIDATES-1:0]              candidate_near;
  logic                               lead_ok;

  // clear wait and wake
  logic [8:0]            clear_count;
  logic [LANES-1:0]      wake_reload;
  logic [LANES-1:0][3:0] wake_tail;

  // pipeline stage one
  logic [LANES-1:0]     p1_valid;
  logic                 p1_drop;
  logic [BEAT_W-1:0]    p1_data;
  logic [KEEP_W-1:0]    p1_keep;
  logic                 p1_last;
  logic                 p1_first;
  logic [HIST_ROW_W-1:0] p1_row;
  logic [ABS_ROW_W-1:0] p1_start_row;
  logic [SEQ_W-1:0]     p1_seq;
  logic                 p1_commit;
  logic                 p1_clear;
  logic [LANE_W-1:0]    p1_lane;

  // pipeline stage two
  logic [LANES-1:0]     p2_valid;
  logic                 p2_drop;
  logic [BEAT_W-1:0]    p2_data;
  logic [COUNT_W-1:0]   p2_bytes;
  logic                 p2_last;
  logic                 p2_first;
  logic [HIST_ROW_W-1:0] p2_row;
  logic [ABS_ROW_W-1:0] p2_start_row;
  logic [SEQ_W-1:0]     p2_seq;
  logic                 p2_commit;
  logic                 p2_clear;
  logic [LANE_W-1:0]    p2_lane;
  logic [BEAT_W-1:0]    padded;
  logic [COUNT_W-1:0]   byte_count;

  // pipeline stage three
  logic [LANES-1:0]     p3_valid;
  logic                 p3_drop;
  logic [BEAT_W-1:0]    p3_data;
  logic [COUNT_W-1:0]   p3_bytes;
  logic                 p3_last;
  logic                 p3_first;
  logic [HIST_ROW_W-1:0] p3_row;
  logic [ABS_ROW_W-1:0] p3_start_row;
  logic [SEQ_W-1:0]     p3_seq;
  logic                 p3_commit;
  logic                 p3_clear;
  logic [LANE_W-1:0]    p3_lane;

  // capture each transfer at the pins
  // The port flops take the pins with nothing in front of them but the
  // capture enable, because the input delay leaves too little of the cycle
  // for the steering lookup or the buffer control.
  always_ff @(posedge clk) begin
    port_valid <= s_axis_tvalid;
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid & s_axis_tready) begin
      port_data <= s_axis_tdata;
      port_keep <= s_axis_tkeep;
      port_last <= s_axis_tlast;
      port_hash <= s_axis_hash;
    end
  end


  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= s_axis_tready;
    end
  end

  // look up the lane of a first beat from the port register
  // The lookup is taken in the cycle after the transfer and kept while the
  // beat waits in the port register, so a STEER write cannot move it later.
  assign port_lane = port_held ? port_lane_held : steer[2 * port_hash +: 2];

  always_ff @(posedge clk) begin
    port_lane_held <= port_lane;
  end

  assign port_beat.data  = port_data;
  assign port_beat.keep  = port_keep;
  assign port_beat.last  = port_last;
  assign port_beat.first = port_first;
  assign port_beat.lane  = port_lane;

  // admit from the head entry, else straight from the port register
  assign arrive      = port_valid & port_ready;
  assign port_full   = arrive | port_held;
  assign front       = head_valid ? head : port_beat;
  assign front_valid = head_valid | port_full;
  assign pop         = front_valid & admit;
  assign move        = port_full & (~head_valid | pop);

  // track packet boundaries as beats leave the port register
  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_first <= 1'b1;
    end else if (move) begin
      port_first <= port_last;
    end
  end

  // move a waiting beat from the port register to the head entry
  assign head_load = head_valid ? (pop & port_full) : (port_full & ~pop);

  always_comb begin
    if (head_valid) begin
      head_valid_next = ~pop | port_full;
    end else begin
      head_valid_next = port_full & ~pop;
    end
    port_held_next = port_full & ~move;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      port_held  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      port_held  <= port_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= port_beat;
    end
  end

  // form the ready for either outcome of the admission
  // Both values come from registers, so pop, which carries the port
  // register's steering lookup, only selects between them.
  always_comb begin
    if (head_valid) begin
      ready_pop  = ~(port_full & s_axis_tready);
      ready_hold = ~(port_full | s_axis_tready);
    end else begin
      ready_pop  = 1'b1;
      ready_hold = ~(port_full & s_axis_tready);
    end
  end

  // take a beat only while the port register and the head entry have room
  // The port register is counted as full whenever s_axis_tready is high,
  // because whether a beat arrived at this edge is known only after it.
  always_ff @(posedge clk) begin
    if (core_reset | core_reset_next) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= clear_done & (pop ? ready_pop : ready_hold);
    end
  end

  // check that no transfer lands on a held beat
  assert property (@(posedge clk) disable iff (core_reset) ~(arrive & port_held));

  // decide admission at the front entry
  assign lane       = front.first ? front.lane : packet_lane;
  assign beat_index = front.first ? '0 : beat_count;
  assign drop       = (beat_index == COUNT_W'(MAX_BEATS - 1)) & (~front.last | front.keep[LAST_MAX_FILL]);

  // select the credit check of every hash value from the STEER shadow
  // The 16 checks come from registers alone, so the port register's hash
  // only drives a 16:1 select of one bit on its way to admission.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      hash_ok[h] = credit_ok[steer[2 * h +: 2]];
    end
  end

  // decode the lane of every hash value the same way
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < 16; h++) begin
        hash_lane[l][h] = steer[2 * h +: 2] == LANE_W'(l);
      end
      port_to_lane[l] = hash_lane[l][port_hash];
    end
  end

  assign first_ok   = clear_done & lead_ok & order_ok;
  assign admit_head = discard | ~head.first | (first_ok & credit_ok[head.lane]);
  assign admit_port = discard | ~port_first | (first_ok & hash_ok[port_hash]);
  assign admit      = head_valid ? admit_head : admit_port;

  // match the front beat's lane with the port's hash selecting last
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (~front.first) begin
        lane_match[l] = packet_lane == LANE_W'(l);
      end else if (head_valid) begin
        lane_match[l] = head.lane == LANE_W'(l);
      end else begin
        lane_match[l] = port_to_lane[l];
      end
    end
  end

  assign send        = pop & ~discard;
  assign admit_first = send & front.first;
  assign drop_event  = send & drop;
  assign commit      = send & front.last & ~drop;

  // advance the packet state
  always_ff @(posedge clk) begin
    if (core_reset) begin
      discard       <= 1'b0;
      beat_count    <= '0;
      next_row      <= '0;
      head_row      <= '0;
      seq           <= '0;
      clear_pending <= 1'b1;
    end else if (pop) begin
      if (discard) begin
        discard <= ~front.last;
      end else if (drop) begin
        discard    <= ~front.last;
        beat_count <= '0;
        next_row   <= head_row;
      end else begin
        beat_count <= beat_index + COUNT_W'(1);
        next_row   <= next_row + ABS_ROW_W'(1);
        if (front.last) begin
          head_row      <= next_row + ABS_ROW_W'(1);
          seq           <= seq + SEQ_W'(1);
          clear_pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_first) begin
      packet_lane <= front.lane;
      start_row   <= next_row;
    end
  end

  // count packets in and drops
  // Register each event first and count it a cycle later, to keep the
  // 32-bit increments off the admission path.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      commit_seen <= 1'b0;
      drop_seen   <= 1'b0;
    end else begin
      commit_seen <= commit;
      drop_seen   <= drop_event;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pkt_in <= '0;
    end else if (commit_seen) begin
      pkt_in <= pkt_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drops <= '0;
    end else if (drop_seen) begin
      drops <= drops + 32'd1;
    end
  end

  // capture the lanes' credit returns
  always_ff @(posedge clk) begin
    if (core_reset) begin
      free_valid_seen <= '0;
      restore         <= '0;
    end else begin
      free_valid_seen <= in_free_valid;
      for (int l = 0; l < LANES; l++) begin
        restore[l] <= drop_event & lane_match[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    free_rows_seen <= in_free_rows;
  end

  // update the staging credits
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      spend[l] = send & ~drop & lane_match[l];
    end
  end

  // Take each spend from the counter one cycle late, so the counter sees
  // registers only. The counter is then one row high while a spend is
  // pending, and the sum below takes it off before the checks.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      spend_pending <= '0;
    end else begin
      spend_pending <= spend;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit    <= {LANES{8'(STAGE_ROWS)}};
      credit_ok <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic [8:0] sum;
        sum = 9'(credit[l]) - 9'(spend_pending[l]);
        if (free_valid_seen[l]) begin
          sum = sum + 9'(free_rows_seen[l]);
        end
        if (restore[l]) begin
          sum = sum + 9'(MAX_BEATS - 1);
        end
        credit[l]    <= 8'(sum);
        credit_ok[l] <= spend[l] ? (sum >= 9'(MAX_BEATS + 1)) : (sum >= 9'(MAX_BEATS));
      end
    end
  end

  // bound the packets between admission and egress
  // A first beat and a drop never meet in one cycle, so the late admission
  // only selects among three sums formed from registers.
  assign order_base = order_count - ORDER_W'(retire);

  always_comb begin
    if (admit_first) begin
      order_count_next = order_base + ORDER_W'(1);
    end else if (drop_event) begin
      order_count_next = order_base - ORDER_W'(1);
    end else begin
      order_count_next = order_base;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_count <= '0;
      order_ok    <= 1'b1;
    end else begin
      order_count <= order_count_next;
      order_ok    <= order_count_next < ORDER_W'(ORDER_DEPTH);
    end
  end

  // capture the lanes' window floors
  always_ff @(posedge clk) begin
    if (core_reset) begin
      floor_valid_seen <= '0;
    end else begin
      floor_valid_seen <= hist_floor_valid;
    end
  end

  always_ff @(posedge clk) begin
    floor_row_seen <= hist_floor_row;
  end

  // hold each sent packet until its floor report can show it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= '0;
      pending_timer <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (admit_first & lane_match[l]) begin
          pending_valid[l] <= 1'b1;
          pending_timer[l] <= 4'(PENDING_CYCLES);
        end else if (pending_timer[l] != '0) begin
          pending_valid[l] <= pending_timer[l] != 4'd1;
          pending_timer[l] <= pending_timer[l] - 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (admit_first & lane_match[l] & ~pending_valid[l]) begin
        pending_row[l] <= next_row;
      end
    end
  end

  // check the lead against every candidate for the oldest row
  assign candidate_valid = {pending_valid, floor_valid_seen};
  assign candidate_row   = {pending_row, floor_row_seen};

  // The check runs on values two cycles old, in which the head can be up
  // to two rows behind, so the limit is two rows tighter than the rule.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      candidate_near <= '1;
      lead_ok        <= 1'b1;
    end else begin
      for (int c = 0; c < CANDIDATES; c++) begin
        candidate_near[c] <= ~candidate_valid[c] | ((next_row - candidate_row[c]) < ABS_ROW_W'(LEAD_LIMIT));
      end
      lead_ok <= &candidate_near;
    end
  end

  // wait for the lanes' index clear after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      clear_count <= '0;
      clear_done  <= 1'b0;
    end else if (clear_count != 9'(CLEAR_CYCLES)) begin
      clear_count <= clear_count + 9'd1;
    end else if (lane_busy_seen == '0) begin
      clear_done <= 1'b1;
    end
  end

  // wake a lane from its first beat in the port register until its beats have passed
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      wake_reload[l] = (port_full & port_first & (port_lane == LANE_W'(l)))
                     | (head_valid & head.first & (head.lane == LANE_W'(l)))
                     | p1_valid[l]
                     | p2_valid[l];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wake_tail <= '0;
      wake      <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (wake_reload[l]) begin
          wake_tail[l] <= 4'(WAKE_TAIL);
        end else if (wake_tail[l] != '0) begin
          wake_tail[l] <= wake_tail[l] - 4'd1;
        end
        wake[l] <= wake_reload[l] | (wake_tail[l] > 4'd1);
      end
    end
  end

  // register the admitted beat
  always_ff @(posedge clk) begin
    if (core_reset) begin
      p1_valid <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        p1_valid[l] <= send & lane_match[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      p1_drop      <= drop;
      p1_data      <= front.data;
      p1_keep      <= front.keep;
      p1_last      <= front.last;
      p1_first     <= front.first;
      p1_row       <= next_row[HIST_ROW_W-1:0];
      p1_start_row <= front.first ? next_row : start_row;
      p1_seq       <= seq;
      p1_commit    <= front.last & ~drop;
      p1_clear     <= clear_pending;
      p1_lane      <= lane;
    end
  end

  // pad the last row with zeros and count its bytes
  always_comb begin
    byte_count = '0;
    for (int b = 0; b < BEAT_BYTES; b++) begin
      padded[8*b +: 8] = p1_keep[b] ? p1_data[8*b +: 8] : 8'h00;
      byte_count       = byte_count + COUNT_W'(p1_keep[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p2_valid <= '0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_valid != '0) begin
      p2_drop      <= p1_drop;
      p2_data      <= padded;
      p2_bytes     <= p1_last ? byte_count : COUNT_W'(BEAT_BYTES);
      p2_last      <= p1_last;
      p2_first     <= p1_first;
      p2_row       <= p1_row;
      p2_start_row <= p1_start_row;
      p2_seq       <= p1_seq;
      p2_commit    <= p1_commit;
      p2_clear     <= p1_clear;
      p2_lane      <= p1_lane;
    end
  end

  // hold the beat one more stage so the bus trails the wake by three cycles
  always_ff @(posedge clk) begin
    if (core_reset) begin
      p3_valid <= '0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid != '0) begin
      p3_drop      <= p2_drop;
      p3_data      <= p2_data;
      p3_bytes     <= p2_bytes;
      p3_last      <= p2_last;
      p3_first     <= p2_first;
      p3_row       <= p2_row;
      p3_start_row <= p2_start_row;
      p3_seq       <= p2_seq;
      p3_commit    <= p2_commit;
      p3_clear     <= p2_clear;
      p3_lane      <= p2_lane;
    end
  end

  // append to the history from stage three
  assign append_valid = (p3_valid != '0) & ~p3_drop;
  assign append_row   = p3_row;

  // drive the lane bus
  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_valid   <= '0;
      crc_append <= 1'b0;
      crc_drop   <= 1'b0;
      crc_commit <= 1'b0;
    end else begin
      in_valid   <= p3_valid;
      crc_append <= append_valid;
      crc_drop   <= (p3_valid != '0) & p3_drop;
      crc_commit <= (p3_valid != '0) & p3_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid != '0) begin
      in_data      <= p3_data;
      in_bytes     <= p3_bytes;
      in_last      <= p3_last;
      in_drop      <= p3_drop;
      in_seq       <= p3_seq;
      in_start_row <= p3_start_row;
      crc_row      <= p3_row;
      crc_first    <= p3_first;
      crc_lane     <= p3_lane;
      crc_clear    <= p3_clear;
    end
  end

endmodule
