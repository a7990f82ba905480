// History segment CRC-32

module rec_crc
  import rec_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,

  // appended rows and packet events
  input  logic                   append,
  input  logic [HIST_ROW_W-1:0]  row,
  input  logic [BEAT_W-1:0]      data,
  input  logic                   first,
  input  logic                   drop,
  input  logic                   commit,
  input  logic [LANE_W-1:0]      lane,
  input  logic                   clear,

  // order entry of each committed packet
  output logic                   push_valid,
  output logic [LANE_W-1:0]      push_lane,
  output logic                   push_clear,
  output logic                   push_stamp,
  output logic [SEGMENT_W-1:0]   push_segment,
  output logic [31:0]            push_crc
);

  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // advance a reflected CRC bit by bit over one row
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [BEAT_W-1:0] bits);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int i = 0; i < BEAT_W; i++) begin
      feedback = value[0] ^ bits[i];
      value    = (value >> 1) ^ (feedback ? POLY : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [31:0][BEAT_W-1:0] data_masks();
    logic [31:0][BEAT_W-1:0] masks;
    logic [31:0]             column;
    for (int j = 0; j < BEAT_W; j++) begin
      column = crc_serial(32'h0, BEAT_W'(1) << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc_serial(32'h1 << j, '0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][BEAT_W-1:0] DATA_MASK  = data_masks();
  localparam logic [31:0][31:0]       STATE_MASK = state_masks();

  logic                 c1_append;
  logic                 c1_start;
  logic                 c1_end;
  logic [SEGMENT_W-1:0] c1_segment;
  logic                 c1_first;
  logic                 c1_drop;
  logic                 c1_commit;
  logic [LANE_W-1:0]    c1_lane;
  logic                 c1_clear;
  logic [31:0]          data_part;

  logic                 c2_end;
  logic [SEGMENT_W-1:0] c2_segment;
  logic                 c2_drop;
  logic                 c2_commit;
  logic [LANE_W-1:0]    c2_lane;
  logic                 c2_clear;
  logic [31:0]          state;
  logic [31:0]          saved;
  logic [31:0]          base;
  logic [31:0]          folded;

  logic                 stamp_valid;
  logic [SEGMENT_W-1:0] stamp_segment;
  logic [31:0]          stamp_crc;

  // reduce the row to its CRC contribution
  always_ff @(posedge clk) begin
    if (core_reset) begin
      c1_append <= 1'b0;
      c1_drop   <= 1'b0;
      c1_commit <= 1'b0;
    end else begin
      c1_append <= append;
      c1_drop   <= drop;
      c1_commit <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (append | drop) begin
      c1_start   <= row[5:0] == 6'd0;
      c1_end     <= row[5:0] == 6'(SEGMENT_ROWS - 1);
      c1_segment <= row[HIST_ROW_W-1:6];
      c1_first   <= first;
      c1_lane    <= lane;
      c1_clear   <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (append) begin
      for (int i = 0; i < 32; i++) begin
        data_part[i] <= ^(data & DATA_MASK[i]);
      end
    end
  end

  // fold the contribution into the segment state
  assign base = c1_start ? 32'hFFFF_FFFF : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      folded[i] = (^(base & STATE_MASK[i])) ^ data_part[i];
    end
  end

  always_ff @(posedge clk) begin
    if (c1_append) begin
      state <= folded;
    end else if (c1_drop) begin
      state <= saved;
    end
  end

  // save the state ahead of each packet's first row
  always_ff @(posedge clk) begin
    if (c1_append & c1_first) begin
      saved <= state;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      c2_end    <= 1'b0;
      c2_drop   <= 1'b0;
      c2_commit <= 1'b0;
    end else begin
      c2_end    <= c1_append & c1_end;
      c2_drop   <= c1_drop;
      c2_commit <= c1_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_append | c1_drop) begin
      c2_segment <= c1_segment;
      c2_lane    <= c1_lane;
      c2_clear   <= c1_clear;
    end
  end

  // hold a finished segment's stamp for its packet's commit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stamp_valid <= 1'b0;
    end else if (c2_commit | c2_drop) begin
      stamp_valid <= 1'b0;
    end else if (c2_end) begin
      stamp_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_end) begin
      stamp_segment <= c2_segment;
      stamp_crc     <= ~state;
    end
  end

  // push the order entry at the commit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= c2_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_commit) begin
      push_lane    <= c2_lane;
      push_clear   <= c2_clear;
      push_stamp   <= c2_end | stamp_valid;
      push_segment <= c2_end ? c2_segment : stamp_segment;
      push_crc     <= c2_end ? ~state : stamp_crc;
    end
  end

endmodule
