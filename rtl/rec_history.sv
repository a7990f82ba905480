// History banks

module rec_history
  import rec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic                                  test_mode,
  input  logic                                  scan_en,

  // append, one cycle ahead of its data on the beat bus
  input  logic                                  append_valid,
  input  logic [HIST_ROW_W-1:0]                 append_row,
  input  logic [BEAT_W-1:0]                     append_data,

  // granted reads
  input  logic [HIST_BANKS-1:0]                 read_valid,
  input  logic [HIST_BANKS-1:0][7:0]            read_address,

  output logic [HIST_BANKS-1:0][BEAT_W-1:0]     bank_data
);

  logic [HIST_BANKS-1:0]      append_hit;
  logic [HIST_BANKS-1:0]      bank_ce;
  logic [HIST_BANKS-1:0]      bank_we;
  logic [HIST_BANKS-1:0][7:0] bank_address;

  // select the bank of the appended row
  always_comb begin
    for (int b = 0; b < HIST_BANKS; b++) begin
      append_hit[b] = append_valid & (append_row[2:0] == 3'(b));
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
    for (int b = 0; b < HIST_BANKS; b++) begin
      if (append_hit[b] | read_valid[b]) begin
        bank_we[b]      <= append_hit[b];
        bank_address[b] <= append_hit[b] ? append_row[HIST_ROW_W-1:3] : read_address[b];
      end
    end
  end

  for (genvar b = 0; b < HIST_BANKS; b++) begin : g_bank
    rec_sram_256x256 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .ce        (bank_ce[b]),
      .we        (bank_we[b]),
      .addr      (bank_address[b]),
      .wdata     (append_data),
      .rdata     (bank_data[b])
    );
  end

  // one access per bank and cycle, none when idle
  for (genvar b = 0; b < HIST_BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (core_reset) !(append_hit[b] & read_valid[b]));
    assert property (@(posedge clk) disable iff (core_reset) ~bank_ce[b] | $past(append_hit[b] | read_valid[b]));
  end

endmodule
