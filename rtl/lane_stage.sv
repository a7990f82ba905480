// Lane staging ring writer and packet queue

module lane_stage
  import rec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // registered ingress beat
  input  logic                 beat_valid,
  input  logic [COUNT_W-1:0]   beat_bytes,
  input  logic                 beat_last,
  input  logic                 beat_drop,
  input  logic [SEQ_W-1:0]     beat_seq,
  input  logic [ABS_ROW_W-1:0] beat_start_row,

  // staging write port
  output logic                 write_valid,
  output logic [6:0]           write_row,

  // fully staged packets, oldest first
  output logic                 desc_valid,
  output logic [ABS_ROW_W-1:0] desc_start,
  output logic [10:0]          desc_bytes,
  output logic [SEQ_W-1:0]     desc_seq,
  input  logic                 desc_pop,

  // packet being received
  output logic                 receiving,
  output logic [ABS_ROW_W-1:0] receive_start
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

  localparam int QUEUE_DEPTH = 32;
  localparam int ENTRY_W     = HIST_ROW_W + 11 + SEQ_W;

  logic [6:0]           ring_row;
  logic [6:0]           packet_row;
  logic [5:0]           beat_index;
  logic [ABS_ROW_W-1:0] newest_start;
  logic                 push;
  logic [10:0]          packet_bytes;
  logic [ENTRY_W-1:0]   push_entry;
  logic [ENTRY_W-1:0]   head_entry;
  logic                 queue_empty;
  logic [5:0]           queue_count;
  logic [HIST_ROW_W-1:0] head_low;
  logic [HIST_ROW_W-1:0] head_back;
  logic [5:0]           this_index;

  // ring writes, with a drop rewinding to the packet's first row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_row   <= '0;
      packet_row <= '0;
      beat_index <= '0;
      receiving  <= 1'b0;
    end else if (beat_valid) begin
      if (beat_drop) begin
        ring_row  <= packet_row;
        receiving <= 1'b0;
      end else begin
        ring_row   <= ring_row + 1'b1;
        beat_index <= this_index + 1'b1;
        receiving  <= !beat_last;
        if (!receiving) begin
          packet_row <= ring_row;
        end
      end
    end
  end

  // keep the newest start row in full for rebuilding queued starts
  always_ff @(posedge clk) begin
    if (beat_valid && !beat_drop && !receiving) begin
      newest_start <= beat_start_row;
    end
  end

  assign this_index  = receiving ? beat_index : '0;
  assign write_valid = beat_valid && !beat_drop;
  assign write_row   = ring_row;

  // queue the packet at its last beat
  assign packet_bytes = 11'({this_index, 5'b0}) + 11'(beat_bytes);
  assign push         = beat_valid && !beat_drop && beat_last;
  assign push_entry   = {beat_start_row[HIST_ROW_W-1:0], packet_bytes, beat_seq};

  lane_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (push),
    .push_data (push_entry),
    .pop       (desc_pop),
    .head      (head_entry),
    .empty     (queue_empty),
    .count     (queue_count)
  );

  // rebuild the full start row from the newest one
  // The lead rule keeps every queued start within 512 rows of the newest, so
  // the low 11 bits and the newest start give the start exactly.
  assign head_low   = head_entry[ENTRY_W-1 -: HIST_ROW_W];
  assign head_back  = newest_start[HIST_ROW_W-1:0] - head_low;
  assign desc_start = newest_start - ABS_ROW_W'(head_back);
  assign desc_bytes = head_entry[SEQ_W +: 11];
  assign desc_seq   = head_entry[SEQ_W-1:0];
  assign desc_valid = !queue_empty;

  assign receive_start = newest_start;

  // the ingress admits fewer than 32 packets between admission and the egress
  assert property (@(posedge clk) disable iff (!rst_n || armed != ARMED) !(push && queue_count == 6'(QUEUE_DEPTH) && !desc_pop));

endmodule
