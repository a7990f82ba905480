// History banks of one pin channel

module rec_history
  import rec_pkg::*;
#(
  parameter int PAIR = 0
)
(
  input  logic                                    clk,
  input  logic                                    core_reset,
  input  logic                                    test_mode,
  input  logic                                    scan_en,

  // append, one cycle ahead of its data on the beat bus
  input  logic                                    append_valid,
  input  logic [HIST_ROW_W-1:0]                   append_row,
  input  logic [BEAT_W-1:0]                       append_data,

  // granted reads of this pair's banks, with the lane and half of each
  input  logic [1:0]                              read_valid,
  input  logic [1:0][7:0]                         read_address,
  input  logic [1:0][LANE_W-1:0]                  read_lane,
  input  logic [1:0]                              read_half,

  // each lane's half rows, gathered pair by pair along the row towards the lane
  input  logic [LANES-1:0][HALF_W-1:0]            from_west,
  input  logic [LANES-1:0][HALF_W-1:0]            from_east,
  output logic [LANES-1:0][HALF_W-1:0]            select_data
);

  localparam logic [15:0] ARMED = 16'hA55A;
  logic [15:0] armed;

  localparam int BANKS = 2;
  localparam int FIRST = PAIR * BANKS;

  logic [BANKS-1:0]              append_hit;
  logic [BANKS-1:0]              bank_ce;
  logic [BANKS-1:0]              bank_we;
  logic [BANKS-1:0][7:0]         bank_address;
  logic [BANKS-1:0][LANES-1:0]   bank_reader;
  logic [BANKS-1:0][LANES-1:0]   bank_select;
  logic [BANKS-1:0]              reader_half;
  logic [BANKS-1:0]              select_half;
  logic [BANKS-1:0][BEAT_W-1:0]  bank_data;
  logic [BANKS-1:0][HALF_W-1:0]  half_data;
  logic [BEAT_W-1:0]             stored_data;

  // select the bank of the appended row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      append_hit[b] = append_valid & (append_row[2:0] == 3'(FIRST + b));
    end
  end

  // register the bank pins, append first
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_ce <= '0;
    end else begin
      bank_ce <= append_hit | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (append_hit[b] | read_valid[b]) begin
        bank_we[b]      <= append_hit[b];
        bank_address[b] <= append_hit[b] ? append_row[HIST_ROW_W-1:3] : read_address[b];
      end
    end
  end

  // follow each read's lane to the cycle of its data
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bank_reader <= '0;
      bank_select <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int l = 0; l < LANES; l++) begin
          bank_reader[b][l] <= read_valid[b] & (read_lane[b] == LANE_W'(l));
        end
      end
      bank_select <= bank_reader;
    end
  end

  // carry each read's half with it
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_valid[b]) begin
        reader_half[b] <= read_half[b];
      end
      if (|bank_reader[b]) begin
        select_half[b] <= reader_half[b];
      end
    end
  end

  // A bank stores a row with its halves interleaved bit by bit: bit i of the
  // lower half on pin 2i and bit i of the upper half on pin 2i+1. The two bits
  // between which a read selects then leave the bank on neighbouring pins,
  // 0.144 um apart, rather than 128 pins (18.4 um) apart, so the half select
  // needs no north-south wire along the pin channel. The order inside a bank
  // is seen nowhere else: rows are written and read whole or by half.
  always_comb begin
    for (int i = 0; i < HALF_W; i++) begin
      stored_data[2 * i]     = append_data[i];
      stored_data[2 * i + 1] = append_data[HALF_W + i];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rec_sram_256x256 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_address[b]),
      .wdata     (stored_data),
      .rdata     (bank_data[b])
    );
  end

  // take the named half of each bank's row
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < HALF_W; i++) begin
        half_data[b][i] = select_half[b] ? bank_data[b][2 * i + 1] : bank_data[b][2 * i];
      end
    end
  end

  // Select for each lane beside the banks and add what the pairs further
  // from the lane selected. Lanes 0 and 2 face the west half of the row, so
  // their data moves west, and that of lanes 1 and 3 moves east. A lane reads
  // at most one bank a cycle, so every select is one hot and each step is an
  // AND-OR.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      select_data[l] = (l % 2 == 0) ? from_east[l] : from_west[l];
      for (int b = 0; b < BANKS; b++) begin
        select_data[l] = select_data[l] | ({HALF_W{bank_select[b][l]}} & half_data[b]);
      end
    end
  end

  // arm the assertions at the first core reset
  // Gate-level runs start every register at random, the reset synchronizer
  // too, so a plain reset term can be low before any reset. Only a core reset
  // writes the pattern, and nothing but the assertions reads it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      armed <= ARMED;
    end
  end

  // one access per bank and cycle, none when idle
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset || armed != ARMED) !(append_hit[b] & read_valid[b]));
    assert property (@(posedge clk) disable iff (core_reset || armed != ARMED) ~bank_ce[b] | $past(append_hit[b] | read_valid[b]));
    assert property (@(posedge clk) disable iff (core_reset || armed != ARMED) $onehot0(bank_select[b]));
  end

endmodule
