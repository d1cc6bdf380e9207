module vds_cfg_cdc (
  input  wire         pclk,
  input  wire         apb_rst_n,
  input  wire         commit,
  input  wire [119:0] cfg_word,
  output reg          commit_busy,
  output wire         core_reset,
  output wire         core_ready,
  output wire         snap_take,
  output wire [15:0]  snap_seq,
  output wire [31:0]  snap_accepted,
  output wire [31:0]  snap_grid,
  output wire [31:0]  snap_pool,
  output wire [31:0]  snap_sat,
  output wire [31:0]  snap_emitted,
  output wire [2:0]   snap_flags,
  input  wire         clk,
  input  wire         gclk,
  input  wire         core_rst_n,
  input  wire         test_mode,
  input  wire         tiles_ready,
  output reg  [119:0] cfg_arrived,
  input  wire         batch_done,
  input  wire [15:0]  batch_seq,
  input  wire [31:0]  batch_accepted,
  input  wire [31:0]  batch_grid,
  input  wire [31:0]  batch_pool,
  input  wire [31:0]  batch_sat,
  input  wire [31:0]  batch_emitted,
  output reg          busy
);

  localparam [119:0] CFG_DEFAULT = {24'h01_0000, 96'd0};

  // apb_clk side
  reg  [119:0] cfg_staged;
  reg  [119:0] cfg_held;
  reg          cfg_req;
  reg          cfg_waiting;
  reg          cfg_committed;
  reg          resend_waiting;
  reg          reload_ack;
  reg          snap_ack;
  wire         cfg_ack_sync;
  wire         reload_req_sync;
  wire         snap_req_sync;

  // core_clk side
  reg          cfg_ack;
  reg          reload_req;
  reg          reload_done;
  reg  [175:0] snap_staged;
  reg  [2:0]   flags_staged;
  reg          snap_pending;
  reg  [178:0] snap_held;
  reg          snap_req;
  reg          core_reset_flag;
  reg          core_ready_flag;
  wire         cfg_req_sync;
  wire         reload_ack_sync;
  wire         snap_ack_sync;

  // synchronizers
  vds_sync #(
    .WIDTH (5)
  ) u_apb_sync (
    .clk      (pclk),
    .async_in ({core_ready_flag, core_reset_flag, snap_req, reload_req, cfg_ack}),
    .sync_out ({core_ready, core_reset, snap_req_sync, reload_req_sync, cfg_ack_sync})
  );

  vds_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (clk),
    .async_in ({snap_ack, reload_ack, cfg_req}),
    .sync_out ({snap_ack_sync, reload_ack_sync, cfg_req_sync})
  );

  // commit and resend, apb side
  wire commit_accept = commit & !commit_busy & apb_rst_n;
  wire cfg_idle = !cfg_req & !cfg_ack_sync;
  wire cfg_start = cfg_idle & (cfg_waiting | resend_waiting);
  wire cfg_done = cfg_req & cfg_ack_sync;
  wire reload_take = reload_req_sync & !reload_ack;

  // the committed set and the held word have no reset, so a core that leaves reset together with the apb
  // side still gets the last committed set. a resend carries that set too.
  always @(posedge pclk) begin
    if (commit_accept)
      cfg_staged <= cfg_word;
  end

  always @(posedge pclk) begin
    if (cfg_start & apb_rst_n)
      cfg_held <= cfg_staged;
  end

  always @(posedge pclk) begin
    if (!apb_rst_n) begin
      commit_busy <= 1'b0;
      cfg_waiting <= 1'b0;
      cfg_committed <= 1'b0;
      cfg_req <= 1'b0;
      resend_waiting <= 1'b0;
      reload_ack <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      reload_ack <= reload_req_sync;
      snap_ack <= snap_req_sync;

      if (commit_accept)
        commit_busy <= 1'b1;
      else if (cfg_done & cfg_committed)
        commit_busy <= 1'b0;

      if (commit_accept)
        cfg_waiting <= 1'b1;
      else if (cfg_start)
        cfg_waiting <= 1'b0;

      if (cfg_start)
        cfg_committed <= cfg_waiting;

      if (reload_take)
        resend_waiting <= 1'b1;
      else if (cfg_start)
        resend_waiting <= 1'b0;

      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_done)
        cfg_req <= 1'b0;
    end
  end

  // snapshot, apb side
  assign snap_take = snap_req_sync & !snap_ack;
  assign snap_seq = snap_held[15:0];
  assign snap_accepted = snap_held[47:16];
  assign snap_grid = snap_held[79:48];
  assign snap_pool = snap_held[111:80];
  assign snap_sat = snap_held[143:112];
  assign snap_emitted = snap_held[175:144];
  assign snap_flags = snap_held[178:176];

  // configuration, core side
  wire cfg_take = cfg_req_sync & !cfg_ack;
  wire arrived_clk;

  vds_clock_gate u_arrived_gate (
    .clk         (gclk),
    .enable      (cfg_take | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (arrived_clk)
  );

  always @(posedge arrived_clk) begin
    if (!core_rst_n)
      cfg_arrived <= CFG_DEFAULT;
    else
      cfg_arrived <= cfg_held;
  end

  always @(posedge gclk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      reload_req <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;

      // ask again until a set arrives, because an apb reset can drop a resend that it has acknowledged
      if (reload_req & reload_ack_sync)
        reload_req <= 1'b0;
      else if (!reload_done & !reload_ack_sync)
        reload_req <= 1'b1;

      if (cfg_take)
        reload_done <= 1'b1;
    end
  end

  // snapshot, core side
  wire [2:0] batch_flags = {|batch_sat, |batch_pool, |batch_grid};
  wire snap_start = snap_pending & !snap_req & !snap_ack_sync;
  wire staged_clk;

  vds_clock_gate u_staged_gate (
    .clk         (gclk),
    .enable      (batch_done | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (staged_clk)
  );

  always @(posedge staged_clk) begin
    snap_staged <= {batch_emitted, batch_sat, batch_pool, batch_grid, batch_accepted, batch_seq};
  end

  // the held word has no reset and keeps its value through the core reset
  wire held_clk;

  vds_clock_gate u_held_gate (
    .clk         (gclk),
    .enable      (snap_start | !core_rst_n),
    .test_enable (test_mode),
    .gclk        (held_clk)
  );

  always @(posedge held_clk) begin
    if (snap_start & core_rst_n)
      snap_held <= {flags_staged, snap_staged};
  end

  always @(posedge gclk) begin
    if (!core_rst_n) begin
      flags_staged <= 3'd0;
      snap_pending <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      if (snap_start)
        flags_staged <= batch_done ? batch_flags : 3'd0;
      else if (batch_done)
        flags_staged <= flags_staged | batch_flags;

      if (batch_done)
        snap_pending <= 1'b1;
      else if (snap_start)
        snap_pending <= 1'b0;

      if (snap_start)
        snap_req <= 1'b1;
      else if (snap_ack_sync)
        snap_req <= 1'b0;
    end
  end

  // status
  always @(posedge gclk) begin
    core_reset_flag <= !core_rst_n;
    core_ready_flag <= core_rst_n & tiles_ready;
  end

  // The synchronizers run on the free clock, and a request that they pass or
  // a handshake in flight keeps the core awake. The flag is registered, since
  // its terms come from both ends of the die and the core gate's control
  // stands at the clk port. A request is held until the core takes it, so
  // the cycle of delay loses none.
  always @(posedge clk) begin
    if (!core_rst_n)
      busy <= 1'b1;
    else
      busy <= (cfg_req_sync ^ cfg_ack) | reload_req | !reload_done | snap_pending | snap_req | snap_ack_sync;
  end

endmodule
