// Lane control: ring ownership, packet table, credits, floor and busy

module lane_ctrl
  import rec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // index clear after reset
  output logic                  clear_active,
  output logic [7:0]            clear_addr,

  // packet table: written by the scan, read by index, verify and pack
  input  logic                  table_push,
  input  logic [ABS_ROW_W-1:0]  table_start,
  input  logic [10:0]           table_bytes,
  input  logic [SEQ_W-1:0]      table_seq,
  input  logic [6:0]            table_ring,
  output logic                  table_full,
  output logic [ABS_ROW_W-1:0]  index_start,
  output logic [10:0]           index_bytes,
  input  logic                  index_done,
  output logic [6:0]            verify_ring,
  input  logic                  verify_done,
  output logic                  pack_valid,
  output logic [10:0]           pack_bytes,
  output logic [SEQ_W-1:0]      pack_seq,
  output logic [6:0]            pack_ring,
  output logic [10:0]           pack_next_bytes,
  output logic [SEQ_W-1:0]      pack_next_seq,
  output logic [6:0]            pack_next_ring,
  output logic                  pack_next_valid,
  input  logic                  pack_done,

  // packets not yet in the table
  input  logic                  stage_queued,
  input  logic [ABS_ROW_W-1:0]  stage_head_start,
  input  logic                  stage_receiving,
  input  logic [ABS_ROW_W-1:0]  stage_receive_start,
  output logic                  floor_valid,
  output logic [ABS_ROW_W-1:0]  floor_row,

  // staging ring: ingress writes, then one client access a cycle
  input  logic                  ingress_write,
  input  logic [6:0]            ingress_row,
  input  logic [BEAT_W-1:0]     ingress_data,
  input  logic [2:0]            client_req,
  input  logic [6:0]            client_row [3],
  input  logic                  pack_we,
  input  logic [BEAT_W-1:0]     pack_wdata,
  output logic [2:0]            client_grant,
  output logic [1:0]            stage_ce,
  output logic [1:0]            stage_we,
  output logic [5:0]            stage_addr [2],
  output logic [BEAT_W-1:0]     stage_wdata [2],
  output logic                  stage_read_bank,

  // output ring: drain reads first, then pack writes
  input  logic                  drain_read,
  input  logic [6:0]            drain_row,
  input  logic                  pack_write,
  input  logic [6:0]            pack_write_row,
  input  logic [BEAT_W-1:0]     pack_write_data,
  output logic                  pack_write_grant,
  output logic [1:0]            out_ce,
  output logic [1:0]            out_we,
  output logic [5:0]            out_addr [2],
  output logic [BEAT_W-1:0]     out_wdata,

  // history request credits
  input  logic                  hist_req,
  input  logic                  hist_credit,
  output logic                  hist_credit_ok,

  // busy sources
  input  logic                  ingress_wake,
  input  logic                  units_busy,
  input  logic                  pulses_next,
  output logic                  busy_next
);

  // clear both index banks after every reset
  logic clear_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait   <= 1'b1;
      clear_active <= 1'b0;
      clear_addr   <= '0;
    end else begin
      clear_wait <= 1'b0;
      if (clear_wait) begin
        clear_active <= 1'b1;
      end else if (clear_active && clear_addr == 8'hFF) begin
        clear_active <= 1'b0;
      end
      if (clear_active) begin
        clear_addr <= clear_addr + 1'b1;
      end
    end
  end

  // packet table
  localparam int TABLE_DEPTH = 8;
  localparam int ENTRY_W     = ABS_ROW_W + 11 + SEQ_W + 7;

  logic [ENTRY_W-1:0] entry [TABLE_DEPTH];
  logic [3:0]         write_ptr;
  logic [3:0]         index_ptr;
  logic [3:0]         verify_ptr;
  logic [3:0]         pack_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      index_ptr  <= '0;
      verify_ptr <= '0;
      pack_ptr   <= '0;
    end else begin
      write_ptr  <= write_ptr + 4'(table_push);
      index_ptr  <= index_ptr + 4'(index_done);
      verify_ptr <= verify_ptr + 4'(verify_done);
      pack_ptr   <= pack_ptr + 4'(pack_done);
    end
  end

  for (genvar i = 0; i < TABLE_DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (table_push && write_ptr[2:0] == 3'(i)) begin
        entry[i] <= {table_start, table_bytes, table_seq, table_ring};
      end
    end
  end

  logic [ABS_ROW_W-1:0] verify_start;
  logic                 verify_pending;

  assign table_full = (write_ptr - pack_ptr) == 4'(TABLE_DEPTH);
  assign {index_start, index_bytes} = entry[index_ptr[2:0]][ENTRY_W-1 -: ABS_ROW_W + 11];
  assign {verify_start, verify_ring} = {entry[verify_ptr[2:0]][ENTRY_W-1 -: ABS_ROW_W], entry[verify_ptr[2:0]][6:0]};
  assign pack_valid = pack_ptr != write_ptr;

  // the entry after the pack unit's own is in the table, for the row fetch ahead of it
  assign pack_next_valid = (write_ptr - pack_ptr) > 4'd1;

  // offer the pack unit its current and next entries, with a bypass for an entry
  // written now, so that it can register its packet by its own late packet_done
  logic [2:0] pack_slot_next;

  assign pack_slot_next = pack_ptr[2:0] + 1'b1;

  always_comb begin
    {pack_bytes, pack_seq, pack_ring} = entry[pack_ptr[2:0]][ENTRY_W-ABS_ROW_W-1:0];
    if (table_push && write_ptr[2:0] == pack_ptr[2:0]) begin
      {pack_bytes, pack_seq, pack_ring} = {table_bytes, table_seq, table_ring};
    end
    {pack_next_bytes, pack_next_seq, pack_next_ring} = entry[pack_slot_next][ENTRY_W-ABS_ROW_W-1:0];
    if (table_push && write_ptr[2:0] == pack_slot_next) begin
      {pack_next_bytes, pack_next_seq, pack_next_ring} = {table_bytes, table_seq, table_ring};
    end
  end

  assign verify_pending = verify_ptr != write_ptr;

  // oldest packet whose verification has not finished
  always_comb begin
    floor_valid = 1'b1;
    if (verify_pending) begin
      floor_row = verify_start;
    end else if (stage_queued) begin
      floor_row = stage_head_start;
    end else begin
      floor_row   = stage_receive_start;
      floor_valid = stage_receiving;
    end
  end

  // staging banks: the ingress write owns its bank, one client gets the other
  logic [2:0] want;
  logic [1:0] client_index;
  logic       client_any;
  logic [6:0] grant_row;

  for (genvar i = 0; i < 3; i++) begin : g_want
    assign want[i] = client_req[i] && !(ingress_write && client_row[i][0] == ingress_row[0]);
  end

  always_comb begin
    client_grant = '0;
    client_index = 2'd0;
    if (want[0]) begin
      client_grant[0] = 1'b1;
      client_index    = 2'd0;
    end else if (want[1]) begin
      client_grant[1] = 1'b1;
      client_index    = 2'd1;
    end else if (want[2]) begin
      client_grant[2] = 1'b1;
      client_index    = 2'd2;
    end
  end

  assign client_any = |want;
  assign grant_row  = client_row[client_index];

  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic by_ingress;
    logic by_client;
    assign by_ingress     = ingress_write && ingress_row[0] == 1'(b);
    assign by_client      = client_any && grant_row[0] == 1'(b);
    assign stage_ce[b]    = by_ingress || by_client;
    assign stage_we[b]    = by_ingress || (by_client && client_grant[2] && pack_we);
    assign stage_addr[b]  = by_ingress ? ingress_row[6:1] : grant_row[6:1];
    assign stage_wdata[b] = by_ingress ? ingress_data : pack_wdata;
  end

  always_ff @(posedge clk) begin
    if (client_any) begin
      stage_read_bank <= grant_row[0];
    end
  end

  // output banks
  assign pack_write_grant = pack_write && !(drain_read && drain_row[0] == pack_write_row[0]);

  for (genvar b = 0; b < 2; b++) begin : g_out
    logic by_drain;
    logic by_pack;
    assign by_drain    = drain_read && drain_row[0] == 1'(b);
    assign by_pack     = pack_write_grant && pack_write_row[0] == 1'(b);
    assign out_ce[b]   = by_drain || by_pack;
    assign out_we[b]   = by_pack;
    assign out_addr[b] = by_drain ? drain_row[6:1] : pack_write_row[6:1];
  end

  assign out_wdata = pack_write_data;

  // history request credits
  logic [2:0] hist_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_credits <= 3'(HIST_REQ_DEPTH);
    end else begin
      hist_credits <= hist_credits + 3'(hist_credit) - 3'(hist_req);
    end
  end

  assign hist_credit_ok = hist_credits != '0;

  // busy while any packet, credit, clear or pulse is outstanding
  assign busy_next = units_busy || pulses_next || ingress_wake || clear_wait || clear_active
                     || write_ptr != pack_ptr || hist_credits != 3'(HIST_REQ_DEPTH);

endmodule
