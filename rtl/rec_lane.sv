// Compression lane partition

module rec_lane
  import rec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingress beats from the shared bus
  input  logic                   in_valid,
  input  logic [BEAT_W-1:0]      in_data,
  input  logic [COUNT_W-1:0]     in_bytes,
  input  logic                   in_last,
  input  logic                   in_drop,
  input  logic [SEQ_W-1:0]       in_seq,
  input  logic [ABS_ROW_W-1:0]   in_start_row,
  output logic                   in_free_valid,
  output logic [6:0]             in_free_rows,

  // history reads
  output logic                   hist_req_valid,
  output logic [HIST_ROW_W-1:0]  hist_req_row,
  input  logic                   hist_req_credit,
  input  logic                   hist_rsp_valid,
  input  logic [BEAT_W-1:0]      hist_rsp_data,
  output logic                   hist_floor_valid,
  output logic [ABS_ROW_W-1:0]   hist_floor_row,

  // drain to the egress
  output logic                   out_desc_valid,
  output logic [SEQ_W-1:0]       out_desc_seq,
  output logic [6:0]             out_desc_beats,
  input  logic                   out_credit,
  output logic                   out_valid,
  output logic [BEAT_W-1:0]      out_data,
  output logic [COUNT_W-1:0]     out_bytes,
  output logic                   out_last,
  output logic                   out_raw,
  output logic [REF_COUNT_W-1:0] out_refs,
  output logic [SEQ_W-1:0]       out_seq,

  // static configuration
  input  logic                   cfg_compress_en,
  input  logic [7:0]             cfg_anchor_mask,

  // status and events
  output logic                   lane_busy,
  output logic                   evt_packet,
  output logic                   evt_raw,
  output logic [REF_COUNT_W-1:0] evt_refs,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

endmodule
