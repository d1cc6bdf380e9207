module vds_top (
  input  wire         clk,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,
  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire         pclk,
  input  wire         presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         irq,
  input  wire         scan_en,
  input  wire         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0]  scan_out
);

  localparam BATCHES = 4;
  localparam MERGE_DEPTH = 2;

  wire         core_rst_n;
  wire         apb_rst_n;
  wire         commit;
  wire [119:0] cfg_word;
  wire         commit_busy;
  wire         core_reset;
  wire         core_ready;
  wire         snap_take;
  wire [15:0]  snap_seq;
  wire [31:0]  snap_accepted;
  wire [31:0]  snap_grid;
  wire [31:0]  snap_pool;
  wire [31:0]  snap_sat;
  wire [31:0]  snap_emitted;
  wire [2:0]   snap_flags;
  wire [119:0] cfg_arrived;
  wire         batch_done;
  wire [15:0]  batch_seq;
  wire [31:0]  batch_accepted;
  wire [31:0]  batch_grid;
  wire [31:0]  batch_pool;
  wire [31:0]  batch_sat;
  wire [31:0]  batch_emitted;
  wire         tiles_ready;
  wire         head_valid;
  wire         head_last;
  wire         head_keep;
  wire [2:0]   head_tile;
  wire [52:0]  head_data;
  wire         head_take;
  wire         core_clk;
  wire         busy_terms;
  wire         quant_idle;
  wire         crossing_busy;
  wire [7:0]   voxel_busy;

  // eastward spine, position k feeds column k
  wire [4:0]   spine_rst_n;
  wire [4:0]   point_valid;
  wire [4:0]   point_last;
  wire [14:0]  point_tile;
  wire [264:0] point_data;
  wire [4:0]   count_valid;
  wire [319:0] count_data;
  wire [4:0]   ready_east;

  // westward spine, position k leaves column k
  wire [39:0]  pt_ready_west;
  wire [4:0]   st_ready_west;
  wire [4:0]   credit_west;

  wire [7:0]   tile_rst_n;
  wire [7:0]   tile_pt_valid;
  wire [7:0]   tile_pt_last;
  wire [423:0] tile_pt_data;
  wire [7:0]   tile_pt_ready;
  wire [7:0]   tile_vx_valid;
  wire [7:0]   tile_vx_last;
  wire [511:0] tile_vx_data;
  wire [7:0]   tile_vx_ready;
  wire [7:0]   tile_st_ready;
  wire [31:0]  tile_scan_in;
  wire [31:0]  tile_scan_out;
  wire [7:0]   merge_vx_valid;
  wire [7:0]   merge_vx_last;
  wire [511:0] merge_vx_data;
  wire [7:0]   merge_vx_ready;

  // resets
  vds_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  vds_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // core clock root gate
  // The reset synchronizer and the crossing's synchronizers stay on the free
  // clock, so that a request from the apb side wakes the core.
  localparam [3:0] QUIET_CYCLES = 4'd8;

  reg  [3:0] quiet_count;
  reg        core_sleep;
  reg        core_enable;
  reg        core_gate_open;

  assign busy_terms = !(&spine_rst_n) | !tiles_ready | !quant_idle | (|point_valid) | (|count_valid) |
                      (|credit_west) | (|pt_ready_west[31:0]) | (|voxel_busy) | (|merge_vx_ready) | m_axis_tvalid |
                      batch_done | crossing_busy;

  // The busy terms come from the whole spine, so they are registered before
  // they reach the control at the clk port, and s_axis_tvalid, which has most
  // of the period as input delay, joins after the register. After eight
  // quiet cycles no term can rise without s_axis_tvalid or a held crossing
  // request, so the cycle of delay cannot let the gate close on work.
  reg  core_busy;
  wire core_active = core_busy | s_axis_tvalid;
  wire core_settled = quiet_count == QUIET_CYCLES;

  // the core stops only after s_axis_tready has fallen, so that no beat is
  // taken on an edge that the gate holds back
  always @(posedge clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b1;
      quiet_count <= 4'd0;
      core_sleep <= 1'b0;
      core_enable <= 1'b1;
    end else begin
      core_busy <= busy_terms;
      if (core_active)
        quiet_count <= 4'd0;
      else if (!core_settled)
        quiet_count <= quiet_count + 4'd1;
      core_sleep <= !core_active & core_settled;
      core_enable <= core_active | s_axis_tready | !core_sleep;
    end
  end

  // The gate sees the clock a whole trunk ahead of the registers. Its enable
  // is retimed by a register at the port, so that the enable path is short and
  // the registers' own paths keep the full period. The register has no reset
  // of its own, since the reset tree reaches it late as well. It opens the
  // gate on the second edge of a core reset through the enable's reset.
  always @(posedge clk) begin
    core_gate_open <= core_enable;
  end

  vds_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_gate_open),
    .test_enable (test_mode),
    .gclk        (core_clk)
  );

  // registers and crossings
  vds_apb_regs u_regs (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .irq           (irq),
    .commit        (commit),
    .cfg_word      (cfg_word),
    .commit_busy   (commit_busy),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .snap_take     (snap_take),
    .snap_seq      (snap_seq),
    .snap_accepted (snap_accepted),
    .snap_grid     (snap_grid),
    .snap_pool     (snap_pool),
    .snap_sat      (snap_sat),
    .snap_emitted  (snap_emitted),
    .snap_flags    (snap_flags)
  );

  vds_cfg_cdc u_cfg_cdc (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .commit         (commit),
    .cfg_word       (cfg_word),
    .commit_busy    (commit_busy),
    .core_reset     (core_reset),
    .core_ready     (core_ready),
    .snap_take      (snap_take),
    .snap_seq       (snap_seq),
    .snap_accepted  (snap_accepted),
    .snap_grid      (snap_grid),
    .snap_pool      (snap_pool),
    .snap_sat       (snap_sat),
    .snap_emitted   (snap_emitted),
    .snap_flags     (snap_flags),
    .clk            (clk),
    .gclk           (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .tiles_ready    (tiles_ready),
    .cfg_arrived    (cfg_arrived),
    .batch_done     (batch_done),
    .batch_seq      (batch_seq),
    .batch_accepted (batch_accepted),
    .batch_grid     (batch_grid),
    .batch_pool     (batch_pool),
    .batch_sat      (batch_sat),
    .batch_emitted  (batch_emitted),
    .busy           (crossing_busy)
  );

  // point path
  vds_quant #(
    .BATCHES (BATCHES)
  ) u_quant (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata[103:0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .tiles_ready   (tiles_ready),
    .cfg_arrived   (cfg_arrived),
    .batch_credit  (credit_west[0]),
    .sleep         (core_sleep),
    .idle          (quant_idle),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_keep     (head_keep),
    .head_tile     (head_tile),
    .head_data     (head_data),
    .head_take     (head_take),
    .count_valid   (count_valid[0]),
    .count_data    (count_data[63:0])
  );

  vds_steer u_steer (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_last     (head_last),
    .head_keep     (head_keep),
    .head_tile     (head_tile),
    .head_data     (head_data),
    .head_take     (head_take),
    .credit_return (pt_ready_west[7:0]),
    .bus_valid     (point_valid[0]),
    .bus_last      (point_last[0]),
    .bus_tile      (point_tile[2:0]),
    .bus_data      (point_data[52:0])
  );

  // spine ends
  assign spine_rst_n[0] = core_rst_n;
  assign tiles_ready = st_ready_west[0];
  assign ready_east[0] = tiles_ready;
  assign pt_ready_west[39:32] = 8'd0;
  assign st_ready_west[4] = 1'b1;

  // spine stages, column k holds tiles k and k + 4
  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : gen_column
      vds_spine_point #(
        .COLUMN (column)
      ) u_spine_point (
        .clk             (core_clk),
        .test_mode       (test_mode),
        .rst_n_in        (spine_rst_n[column]),
        .rst_n_out       (spine_rst_n[column+1]),
        .point_valid_in  (point_valid[column]),
        .point_last_in   (point_last[column]),
        .point_tile_in   (point_tile[column*3 +: 3]),
        .point_data_in   (point_data[column*53 +: 53]),
        .point_valid_out (point_valid[column+1]),
        .point_last_out  (point_last[column+1]),
        .point_tile_out  (point_tile[(column+1)*3 +: 3]),
        .point_data_out  (point_data[(column+1)*53 +: 53]),
        .count_valid_in  (count_valid[column]),
        .count_data_in   (count_data[column*64 +: 64]),
        .count_valid_out (count_valid[column+1]),
        .count_data_out  (count_data[(column+1)*64 +: 64]),
        .ready_in        (ready_east[column]),
        .ready_out       (ready_east[column+1]),
        .tile_pt_ready   ({tile_pt_ready[column+4], tile_pt_ready[column]}),
        .tile_st_ready   ({tile_st_ready[column+4], tile_st_ready[column]}),
        .pt_ready_in     (pt_ready_west[(column+1)*8 +: 8]),
        .pt_ready_out    (pt_ready_west[column*8 +: 8]),
        .st_ready_in     (st_ready_west[column+1]),
        .st_ready_out    (st_ready_west[column]),
        .credit_in       (credit_west[column+1]),
        .credit_out      (credit_west[column])
      );
    end
  endgenerate

  // tile taps and voxel stages
  genvar tile;
  genvar stage;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : gen_tile
      localparam COLUMN = tile % 4;
      localparam STAGES = 4 - COLUMN;
      localparam [2:0] INDEX = tile;
      wire [STAGES:0]       chain_valid;
      wire [STAGES:0]       chain_last;
      wire [STAGES*64+63:0] chain_data;
      wire [STAGES:0]       chain_ready;

      assign tile_rst_n[tile] = spine_rst_n[COLUMN+1];
      assign tile_pt_valid[tile] = point_valid[COLUMN+1] & (point_tile[(COLUMN+1)*3 +: 3] == INDEX);
      assign tile_pt_last[tile] = point_last[COLUMN+1];
      assign tile_pt_data[tile*53 +: 53] = point_data[(COLUMN+1)*53 +: 53];

      assign chain_valid[0] = tile_vx_valid[tile];
      assign chain_last[0] = tile_vx_last[tile];
      assign chain_data[63:0] = tile_vx_data[tile*64 +: 64];
      assign tile_vx_ready[tile] = chain_ready[0];

      for (stage = 0; stage < STAGES; stage = stage + 1) begin : gen_stage
        vds_spine_voxel u_spine_voxel (
          .clk          (core_clk),
          .test_mode    (test_mode),
          .rst_n        (spine_rst_n[COLUMN+stage+1]),
          .vx_valid_in  (chain_valid[stage]),
          .vx_last_in   (chain_last[stage]),
          .vx_data_in   (chain_data[stage*64 +: 64]),
          .vx_valid_out (chain_valid[stage+1]),
          .vx_last_out  (chain_last[stage+1]),
          .vx_data_out  (chain_data[(stage+1)*64 +: 64]),
          .vx_ready_in  (chain_ready[stage+1]),
          .vx_ready_out (chain_ready[stage])
        );
      end

      assign voxel_busy[tile] = |chain_valid;
      assign merge_vx_valid[tile] = chain_valid[STAGES];
      assign merge_vx_last[tile] = chain_last[STAGES];
      assign merge_vx_data[tile*64 +: 64] = chain_data[STAGES*64 +: 64];
      assign chain_ready[STAGES] = merge_vx_ready[tile];
    end
  endgenerate

  // merge at the east end
  vds_merge #(
    .DEPTH   (MERGE_DEPTH),
    .BATCHES (BATCHES)
  ) u_merge (
    .clk           (core_clk),
    .rst_n         (spine_rst_n[4]),
    .test_mode     (test_mode),
    .vx_valid      (merge_vx_valid),
    .vx_last       (merge_vx_last),
    .vx_data       (merge_vx_data),
    .vx_ready      (merge_vx_ready),
    .tiles_ready   (ready_east[4]),
    .count_valid   (count_valid[4]),
    .count_data    (count_data[319:256]),
    .count_credit  (credit_west[4]),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .snap_valid    (batch_done),
    .snap_seq      (batch_seq),
    .snap_accepted (batch_accepted),
    .snap_grid     (batch_grid),
    .snap_pool     (batch_pool),
    .snap_sat      (batch_sat),
    .snap_emitted  (batch_emitted)
  );

  // the drop pulses are left open because the walk-end beat carries the drop counts
  /* verilator lint_off PINCONNECTEMPTY */
  vds_tile u_tile0 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[0]),
    .pt_valid  (tile_pt_valid[0]),
    .pt_last   (tile_pt_last[0]),
    .pt_data   (tile_pt_data[52:0]),
    .pt_ready  (tile_pt_ready[0]),
    .vx_valid  (tile_vx_valid[0]),
    .vx_last   (tile_vx_last[0]),
    .vx_data   (tile_vx_data[63:0]),
    .vx_ready  (tile_vx_ready[0]),
    .st_ready  (tile_st_ready[0]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[3:0]),
    .scan_out  (tile_scan_out[3:0])
  );

  vds_tile u_tile1 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[1]),
    .pt_valid  (tile_pt_valid[1]),
    .pt_last   (tile_pt_last[1]),
    .pt_data   (tile_pt_data[105:53]),
    .pt_ready  (tile_pt_ready[1]),
    .vx_valid  (tile_vx_valid[1]),
    .vx_last   (tile_vx_last[1]),
    .vx_data   (tile_vx_data[127:64]),
    .vx_ready  (tile_vx_ready[1]),
    .st_ready  (tile_st_ready[1]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[7:4]),
    .scan_out  (tile_scan_out[7:4])
  );

  vds_tile u_tile2 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[2]),
    .pt_valid  (tile_pt_valid[2]),
    .pt_last   (tile_pt_last[2]),
    .pt_data   (tile_pt_data[158:106]),
    .pt_ready  (tile_pt_ready[2]),
    .vx_valid  (tile_vx_valid[2]),
    .vx_last   (tile_vx_last[2]),
    .vx_data   (tile_vx_data[191:128]),
    .vx_ready  (tile_vx_ready[2]),
    .st_ready  (tile_st_ready[2]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[11:8]),
    .scan_out  (tile_scan_out[11:8])
  );

  vds_tile u_tile3 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[3]),
    .pt_valid  (tile_pt_valid[3]),
    .pt_last   (tile_pt_last[3]),
    .pt_data   (tile_pt_data[211:159]),
    .pt_ready  (tile_pt_ready[3]),
    .vx_valid  (tile_vx_valid[3]),
    .vx_last   (tile_vx_last[3]),
    .vx_data   (tile_vx_data[255:192]),
    .vx_ready  (tile_vx_ready[3]),
    .st_ready  (tile_st_ready[3]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[15:12]),
    .scan_out  (tile_scan_out[15:12])
  );

  vds_tile u_tile4 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[4]),
    .pt_valid  (tile_pt_valid[4]),
    .pt_last   (tile_pt_last[4]),
    .pt_data   (tile_pt_data[264:212]),
    .pt_ready  (tile_pt_ready[4]),
    .vx_valid  (tile_vx_valid[4]),
    .vx_last   (tile_vx_last[4]),
    .vx_data   (tile_vx_data[319:256]),
    .vx_ready  (tile_vx_ready[4]),
    .st_ready  (tile_st_ready[4]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[19:16]),
    .scan_out  (tile_scan_out[19:16])
  );

  vds_tile u_tile5 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[5]),
    .pt_valid  (tile_pt_valid[5]),
    .pt_last   (tile_pt_last[5]),
    .pt_data   (tile_pt_data[317:265]),
    .pt_ready  (tile_pt_ready[5]),
    .vx_valid  (tile_vx_valid[5]),
    .vx_last   (tile_vx_last[5]),
    .vx_data   (tile_vx_data[383:320]),
    .vx_ready  (tile_vx_ready[5]),
    .st_ready  (tile_st_ready[5]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[23:20]),
    .scan_out  (tile_scan_out[23:20])
  );

  vds_tile u_tile6 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[6]),
    .pt_valid  (tile_pt_valid[6]),
    .pt_last   (tile_pt_last[6]),
    .pt_data   (tile_pt_data[370:318]),
    .pt_ready  (tile_pt_ready[6]),
    .vx_valid  (tile_vx_valid[6]),
    .vx_last   (tile_vx_last[6]),
    .vx_data   (tile_vx_data[447:384]),
    .vx_ready  (tile_vx_ready[6]),
    .st_ready  (tile_st_ready[6]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[27:24]),
    .scan_out  (tile_scan_out[27:24])
  );

  vds_tile u_tile7 (
    .clk       (core_clk),
    .rst_n     (tile_rst_n[7]),
    .pt_valid  (tile_pt_valid[7]),
    .pt_last   (tile_pt_last[7]),
    .pt_data   (tile_pt_data[423:371]),
    .pt_ready  (tile_pt_ready[7]),
    .vx_valid  (tile_vx_valid[7]),
    .vx_last   (tile_vx_last[7]),
    .vx_data   (tile_vx_data[511:448]),
    .vx_ready  (tile_vx_ready[7]),
    .st_ready  (tile_st_ready[7]),
    .st_pool   (),
    .st_sat    (),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (tile_scan_in[31:28]),
    .scan_out  (tile_scan_out[31:28])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // scan chains, two tiles each
  genvar chain;
  generate
    for (chain = 0; chain < 16; chain = chain + 1) begin : gen_scan
      localparam FIRST = (chain % 8) * 4 + chain / 8;
      localparam SECOND = ((chain + 1) % 8) * 4 + 2 + chain / 8;

      assign tile_scan_in[FIRST] = scan_in[chain];
      assign tile_scan_in[SECOND] = tile_scan_out[FIRST];
      assign scan_out[chain] = tile_scan_out[SECOND];
    end
  endgenerate

  // chain 16 is stitched through the apb_clk registers by the flow
  assign scan_out[16] = 1'b0;

endmodule
