// 256 x 64 single-port SRAM

module rec_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic access;
  logic ram_clk;

  // block every access while scan shifts
  assign access = ce & ~scan_en;

  // clock the array only in cycles with an access
  rec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .gclk        (ram_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
