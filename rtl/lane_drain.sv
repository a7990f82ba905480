// Lane drain of the output ring against egress credits

module lane_drain
  import rec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // finished packets from the pack unit
  input  logic                   desc_push,
  input  logic [SEQ_W-1:0]       desc_seq,
  input  logic [10:0]            desc_bytes,
  input  logic                   desc_raw,
  input  logic [REF_COUNT_W-1:0] desc_refs,
  output logic [3:0]             desc_count,

  // oldest packet without a credit
  output logic                   head_valid,
  output logic [SEQ_W-1:0]       head_seq,
  output logic [6:0]             head_beats,

  // credits and ring reads
  input  logic                   credit,
  output logic                   read_valid,
  output logic [6:0]             read_row,
  output logic                   row_freed,
  input  logic [BEAT_W-1:0]      read_data [2],

  // beat two cycles after the credit, for the port registers
  output logic                   beat_valid,
  output logic [BEAT_W-1:0]      beat_data,
  output logic [COUNT_W-1:0]     beat_bytes,
  output logic                   beat_last,
  output logic                   beat_raw,
  output logic [REF_COUNT_W-1:0] beat_refs,
  output logic [SEQ_W-1:0]       beat_seq,

  output logic                   busy
);

  localparam int DESC_W = SEQ_W + 11 + 1 + REF_COUNT_W;

  logic [DESC_W-1:0]      head;
  logic                   queue_empty;
  logic                   pop;
  logic [SEQ_W-1:0]       q_seq;
  logic [10:0]            q_bytes;
  logic                   q_raw;
  logic [REF_COUNT_W-1:0] q_refs;

  lane_fifo #(
    .WIDTH (DESC_W),
    .DEPTH (8)
  ) u_desc (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (1'b0),
    .push      (desc_push),
    .push_data ({desc_seq, desc_bytes, desc_raw, desc_refs}),
    .pop       (pop),
    .head      (head),
    .empty     (queue_empty),
    .count     (desc_count)
  );

  assign {q_seq, q_bytes, q_raw, q_refs} = head;
  assign head_valid = !queue_empty;
  assign head_seq   = q_seq;
  assign head_beats = 7'((12'(q_bytes) + 12'd31) >> 5);

  // packet being credited
  logic [6:0]             left;
  logic [6:0]             ring_ptr;
  logic [SEQ_W-1:0]       cur_seq;
  logic [4:0]             cur_bytes;
  logic                   cur_raw;
  logic [REF_COUNT_W-1:0] cur_refs;
  logic                   first;
  logic [6:0]             left_now;
  logic [4:0]             bytes_now;
  logic                   last_now;

  assign first     = credit && left == '0;
  assign pop       = first && !queue_empty;
  assign left_now  = first ? head_beats : left;
  assign bytes_now = first ? q_bytes[4:0] : cur_bytes;
  assign last_now  = left_now == 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left     <= '0;
      ring_ptr <= '0;
    end else if (credit) begin
      left     <= left_now - 1'b1;
      ring_ptr <= ring_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      cur_seq   <= q_seq;
      cur_bytes <= q_bytes[4:0];
      cur_raw   <= q_raw;
      cur_refs  <= q_refs;
    end
  end

  assign read_valid = credit;
  assign read_row   = ring_ptr;
  assign row_freed  = credit;

  // beat pipeline: read, capture, port register
  logic                   d1_valid;
  logic [COUNT_W-1:0]     d1_bytes;
  logic                   d1_last;
  logic                   d1_raw;
  logic [REF_COUNT_W-1:0] d1_refs;
  logic [SEQ_W-1:0]       d1_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid   <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      d1_valid   <= credit;
      beat_valid <= d1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (credit) begin
      d1_bytes <= (last_now && bytes_now != '0) ? COUNT_W'(bytes_now) : COUNT_W'(32);
      d1_last  <= last_now;
      d1_raw   <= first ? q_raw : cur_raw;
      d1_refs  <= first ? q_refs : cur_refs;
      d1_seq   <= first ? q_seq : cur_seq;
    end
    if (d1_valid) begin
      beat_bytes <= d1_bytes;
      beat_last  <= d1_last;
      beat_raw   <= d1_raw;
      beat_refs  <= d1_refs;
      beat_seq   <= d1_seq;
    end
  end

  // Copy the bank select for each 16-bit slice of the beat, so that each copy is placed
  // among its own multiplexers. The keep attribute stops synthesis from merging the copies.
  localparam int SLICES  = 16;
  localparam int SLICE_W = BEAT_W / SLICES;

  logic [SLICES-1:0] read_bank;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (credit) begin
        read_bank[s] <= ring_ptr[0];
      end
    end

    always_ff @(posedge clk) begin
      if (d1_valid) begin
        beat_data[s * SLICE_W +: SLICE_W] <= read_bank[s] ? read_data[1][s * SLICE_W +: SLICE_W]
                                                          : read_data[0][s * SLICE_W +: SLICE_W];
      end
    end
  end

  assign busy = !queue_empty || left != '0 || d1_valid || beat_valid;

endmodule
