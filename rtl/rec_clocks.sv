// Clocks and resets

module rec_clocks
  import rec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             s_axil_aresetn,
  input  logic             test_mode,

  // lane activity
  input  logic [LANES-1:0] lane_busy,
  input  logic [LANES-1:0] wake,
  input  logic [LANES-1:0] drain,

  // core domain
  output logic             core_reset,
  output logic             core_reset_next,
  output logic [LANES-1:0] lane_rst_n,
  output logic [LANES-1:0] lane_busy_seen,
  output logic [LANES-1:0] lane_clk,

  // AXI4-Lite domain
  output logic             lite_clk,
  output logic             lite_reset,
  output logic             lite_phase
);

  localparam int LITE_RESET_EDGES = 4;
  localparam int RESET_TAIL       = 8;
  localparam logic [15:0] RESET_SEEN = 16'hA55A;

  logic             core_sync_n;
  logic             axil_sync_n;
  logic             axil_reset;
  logic [2:0]       core_wait;
  logic [2:0]       axil_wait;
  logic             core_take;
  logic             axil_take;
  logic             core_reset_d;
  logic             axil_reset_d;
  logic             divide;
  logic [2:0]       lite_edges;
  logic [2:0]       lite_edges_next;
  logic [3:0]       reset_tail;
  logic [LANES-1:0] wake_east;
  logic [LANES-1:0] gate_enable;
  logic [15:0]      reset_seen;
  logic             reset_was;

  // synchronize both resets
  rec_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  rec_sync u_axil_sync (
    .clk (clk),
    .d   (s_axil_aresetn),
    .q   (axil_sync_n)
  );

  assign core_reset_next = ~core_sync_n;

  // A reset is taken only at an edge where lite_clk also rises, so the
  // AXI4-Lite outputs that it forces low change on lite_clk's timing. With
  // the divider stopped or unknown, it is taken after three cycles instead.
  // A core reset holds lite_reset itself, so the synchronized s_axil_aresetn
  // is taken at every edge of it: rst_n alone then sets axil_reset from
  // any start value.
  always_ff @(posedge clk) begin
    core_wait <= {core_wait[1:0], ~core_sync_n};
    axil_wait <= {axil_wait[1:0], ~axil_sync_n};
  end

  assign core_take    = divide | core_reset | core_wait[2];
  assign axil_take    = divide | core_reset | axil_reset | axil_wait[2];
  assign core_reset_d = core_take ? ~core_sync_n : core_reset;
  assign axil_reset_d = axil_take ? ~axil_sync_n : axil_reset;

  // register the synchronized resets
  always_ff @(posedge clk) begin
    core_reset <= core_reset_d;
    axil_reset <= axil_reset_d;
  end

  // drive each lane reset from its own register, one cycle behind the core
  always_ff @(posedge clk) begin
    lane_rst_n <= {LANES{~core_reset}};
  end

  // divide by two, stopped in core reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      divide     <= 1'b0;
      lite_phase <= 1'b0;
    end else begin
      divide     <= ~divide;
      lite_phase <= ~lite_phase;
    end
  end

  rec_clock_gate u_lite_gate (
    .clk         (clk),
    .enable      (divide),
    .test_enable (test_mode),
    .gclk        (lite_clk)
  );

  // count AXI4-Lite edges after the divider starts
  always_comb begin
    lite_edges_next = lite_edges;
    if (core_reset || axil_reset) begin
      lite_edges_next = '0;
    end else if (divide && (lite_edges != 3'(LITE_RESET_EDGES))) begin
      lite_edges_next = lite_edges + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    lite_edges <= lite_edges_next;
  end

  // assert the AXI4-Lite reset at the same edge as either registered reset
  always_ff @(posedge clk) begin
    lite_reset <= core_reset_d | axil_reset_d | (lite_edges_next != 3'(LITE_RESET_EDGES));
  end

  // The top's constraints give the path from lite_reset to the AXI4-Lite
  // outputs a lite_clk cycle, which holds only while it changes at lite_clk
  // edges. Before the first core reset the registers start at random, also
  // this flag in gate-level runs, so the flag is a pattern that a random or
  // all-ones start does not hold. It is cleared during a core reset and set
  // as the reset ends, so that a short reset pulse out of a random start
  // arms nothing. Nothing reads it but the assertion.
  always_ff @(posedge clk) begin
    reset_was <= core_reset;
    if (core_reset) begin
      reset_seen <= '0;
    end else if (reset_was) begin
      reset_seen <= RESET_SEEN;
    end
  end

  assert property (@(posedge clk) disable iff (core_reset)
    ((reset_seen == RESET_SEEN) && $changed(lite_reset)) |-> $past(divide));

  // keep the lane clocks running just after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reset_tail <= 4'(RESET_TAIL);
    end else if (reset_tail != '0) begin
      reset_tail <= reset_tail - 4'd1;
    end
  end

  // capture lane status
  always_ff @(posedge clk) begin
    lane_busy_seen <= lane_busy;
  end

  // repeat the wake beside the root
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wake_east <= '0;
    end else begin
      wake_east <= wake;
    end
  end

  // lane root gates and their enables
  always_ff @(posedge clk) begin
    gate_enable <= lane_busy_seen | wake_east | drain | {LANES{core_reset | (reset_tail != '0)}};
  end

  // check that every lane still clears its index when the reset tail ends
  // A lane raises lane_busy in reset and holds it until its index clear is
  // done, so its gate stays open from a core reset until the clear has run.
  assert property (@(posedge clk) disable iff (core_reset || reset_seen != RESET_SEEN)
    (reset_tail == 4'd1) |=> &lane_busy_seen);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    rec_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (gate_enable[lane]),
      .test_enable (test_mode),
      .gclk        (lane_clk[lane])
    );
  end

endmodule
