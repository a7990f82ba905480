// Bigeye-REC top level

module rec_top
  import rec_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               s_axil_aresetn,
  output logic               lite_phase,

  // ingress stream
  input  logic [BEAT_W-1:0]  s_axis_tdata,
  input  logic [KEEP_W-1:0]  s_axis_tkeep,
  input  logic               s_axis_tlast,
  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  input  logic [HASH_W-1:0]  s_axis_tuser,

  // egress stream
  output logic [BEAT_W-1:0]  m_axis_tdata,
  output logic [KEEP_W-1:0]  m_axis_tkeep,
  output logic               m_axis_tlast,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [TUSER_W-1:0] m_axis_tuser,

  // AXI4-Lite registers
  input  logic [11:0]        s_axil_awaddr,
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [11:0]        s_axil_araddr,
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,

  // scan
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic [19:0]        scan_in,
  output logic [19:0]        scan_out
);

endmodule
