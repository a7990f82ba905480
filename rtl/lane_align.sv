// Lane byte aligner over a stream of rows

module lane_align (
  input  logic         clk,
  input  logic         rst_n,

  // run start: first byte offset and rows to load
  input  logic         start,
  input  logic [4:0]   start_offset,
  input  logic [6:0]   start_rows,

  // rows in order
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,
  output logic [1:0]   free_slots,

  // eight bytes a take
  output logic         out_ok,
  input  logic         out_take,
  output logic [63:0]  out_data
);

  logic [255:0] window_lo;
  logic [255:0] window_hi;
  logic         valid_lo;
  logic         valid_hi;
  logic [4:0]   ptr;
  logic [6:0]   rows_left;
  logic         load;
  logic         row_cross;

  assign in_ready   = !start && rows_left != '0 && !(valid_lo && valid_hi);
  assign load       = in_valid && in_ready;
  assign out_ok     = valid_lo && (ptr <= 5'd24 || valid_hi || rows_left == '0);
  assign row_cross      = out_take && ptr[4:3] == 2'd3;
  assign free_slots = 2'(!valid_lo) + 2'(!valid_hi);

  // window control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_lo  <= 1'b0;
      valid_hi  <= 1'b0;
      ptr       <= '0;
      rows_left <= '0;
    end else if (start) begin
      valid_lo  <= 1'b0;
      valid_hi  <= 1'b0;
      ptr       <= start_offset;
      rows_left <= start_rows;
    end else begin
      if (out_take) begin
        ptr <= ptr + 5'd8;
      end
      if (load) begin
        rows_left <= rows_left - 1'b1;
      end
      if (row_cross) begin
        valid_lo <= valid_hi || load;
        valid_hi <= 1'b0;
      end else if (load) begin
        if (!valid_lo) begin
          valid_lo <= 1'b1;
        end else begin
          valid_hi <= 1'b1;
        end
      end
    end
  end

  // window data
  always_ff @(posedge clk) begin
    if (row_cross && valid_hi) begin
      window_lo <= window_hi;
    end else if (load && (row_cross || !valid_lo)) begin
      window_lo <= in_data;
    end
    if (load && !row_cross && valid_lo) begin
      window_hi <= in_data;
    end
  end

  // select two words, then shift by bytes
  logic [7:0][63:0] words;
  logic [127:0]     pair;
  logic [2:0]       word_index;

  assign words      = {window_hi, window_lo};
  assign word_index = {1'b0, ptr[4:3]};
  assign pair       = {words[word_index + 3'd1], words[word_index]};
  assign out_data   = 64'(pair >> {ptr[2:0], 3'b000});

endmodule
