module vds_tile #(
  parameter CONTEXTS = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pt_valid,
  input  wire        pt_last,
  input  wire [52:0] pt_data,
  output wire        pt_ready,
  output wire        vx_valid,
  output wire        vx_last,
  output wire [63:0] vx_data,
  input  wire        vx_ready,
  output wire        st_ready,
  output wire        st_pool,
  output wire        st_sat,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // scan chains are stitched in the flow
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  wire scan_unused = scan_en | (|scan_in);
  /* verilator lint_on UNUSEDSIGNAL */

  genvar b;

  // clocks and reset
  wire tile_rst_n;
  wire root_enable;
  wire root_clk;

  wire init_busy;
  wire batch_open;
  wire queue_busy;
  wire context_busy;
  wire table_empty;
  wire leaf_empty;
  wire link_busy;
  wire walk_busy;
  wire walk_pending;
  wire output_busy;

  vds_tile_gate u_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .pt_valid     (pt_valid || pt_last),
    .init_busy    (init_busy),
    .batch_open   (batch_open),
    .queue_busy   (queue_busy),
    .context_busy (context_busy),
    .table_busy   (!table_empty),
    .leaf_busy    (!leaf_empty),
    .link_busy    (link_busy),
    .walk_busy    (walk_busy || walk_pending),
    .output_busy  (output_busy),
    .tile_rst_n   (tile_rst_n),
    .root_enable  (root_enable),
    .root_clk     (root_clk)
  );

  // input queue
  wire        init_done;
  wire        head_valid;
  wire        head_point;
  wire        head_last;
  wire [52:0] head_data;
  wire        head_pop;

  vds_in_queue u_in_queue (
    .clk          (clk),
    .rst_n        (tile_rst_n),
    .test_mode    (test_mode),
    .root_enable  (root_enable),
    .pt_valid     (pt_valid),
    .pt_last      (pt_last),
    .pt_data      (pt_data),
    .pt_ready     (pt_ready),
    .credit_start (init_done),
    .head_valid   (head_valid),
    .head_point   (head_point),
    .head_last    (head_last),
    .head_data    (head_data),
    .pop          (head_pop),
    .busy         (queue_busy)
  );

  // contexts
  wire [CONTEXTS-1:0]   context_request;
  wire [2*CONTEXTS-1:0] context_bank;
  wire [8*CONTEXTS-1:0] context_row;
  wire [3*CONTEXTS-1:0] context_octant;
  wire [4*CONTEXTS-1:0] context_level;
  wire [4*CONTEXTS-1:0] context_grant_bank;
  wire [CONTEXTS-1:0]   context_grant;

  wire [3:0]  step_move;
  wire [3:0]  step_finish;
  wire [3:0]  step_leaf;
  wire [39:0] step_pointer;
  wire [22:0] leaf_point;

  wire        walk_start;
  wire        walk_done;
  wire [7:0]  walk_root;
  wire        root_pop;
  wire        clear_request;
  wire [7:0]  clear_row;
  wire        clear_grant;
  wire [3:0]  node_ready;
  wire [31:0] node_ready_row;
  wire        pool_event;
  wire        sat_event;
  wire        pool_pulse;
  wire        sat_pulse;
  wire [31:0] pool_drops;
  wire [31:0] sat_drops;

  assign context_grant = context_grant_bank[0 +: CONTEXTS] | context_grant_bank[CONTEXTS +: CONTEXTS]
                         | context_grant_bank[2*CONTEXTS +: CONTEXTS] | context_grant_bank[3*CONTEXTS +: CONTEXTS];

  vds_ctx #(
    .CONTEXTS (CONTEXTS)
  ) u_ctx (
    .clk            (root_clk),
    .rst_n          (tile_rst_n),
    .head_valid     (head_valid),
    .head_point     (head_point),
    .head_last      (head_last),
    .head_data      (head_data),
    .pop            (head_pop),
    .request        (context_request),
    .request_bank   (context_bank),
    .request_row    (context_row),
    .request_octant (context_octant),
    .request_level  (context_level),
    .grant          (context_grant),
    .step_move      (step_move),
    .step_finish    (step_finish),
    .step_leaf      (step_leaf),
    .step_pointer   (step_pointer),
    .leaf_point     (leaf_point),
    .table_empty    (table_empty),
    .leaf_empty     (leaf_empty),
    .walk_done      (walk_done),
    .walk_start     (walk_start),
    .walk_pending   (walk_pending),
    .walk_root      (walk_root),
    .root_ready     (node_ready[0]),
    .root_ready_row (node_ready_row[7:0]),
    .root_pop       (root_pop),
    .clear_request  (clear_request),
    .clear_row      (clear_row),
    .clear_grant    (clear_grant),
    .pool_event     (pool_event),
    .sat_event      (sat_event),
    .pool_pulse     (pool_pulse),
    .sat_pulse      (sat_pulse),
    .pool_drops     (pool_drops),
    .sat_drops      (sat_drops),
    .context_busy   (context_busy),
    .batch_open     (batch_open)
  );

  // free lists
  wire [7:0]   init_row;
  wire [3:0]   node_link_request;
  wire [3:0]   node_link_urgent;
  wire [31:0]  node_link_row;
  wire [3:0]   node_link_grant;
  wire [3:0]   leaf_link_request;
  wire [3:0]   leaf_link_urgent;
  wire [31:0]  leaf_link_row;
  wire [3:0]   leaf_link_grant;
  wire [3:0]   node_empty;
  wire [3:0]   leaf_ready;
  wire [31:0]  leaf_ready_row;
  wire [3:0]   leaf_list_empty;
  wire [3:0]   node_pop;
  wire [3:0]   leaf_pop;
  wire [3:0]   node_push;
  wire [31:0]  node_push_row;
  wire [3:0]   leaf_push;
  wire [31:0]  leaf_push_row;
  wire [3:0]   node_head_valid;
  wire [31:0]  node_head_row;
  wire [3:0]   node_flight;
  wire [3:0]   leaf_head_valid;
  wire [31:0]  leaf_head_row;
  wire [511:0] node_rdata;
  wire [255:0] leaf_rdata;
  wire [35:0]  node_link_data;
  wire [35:0]  leaf_link_data;

  // link fields of the free rows
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_link
      assign node_link_data[9*b +: 9] = {node_rdata[128*b+10], node_rdata[128*b +: 8]};
      assign leaf_link_data[9*b +: 9] = leaf_rdata[64*b +: 9];
    end
  endgenerate

  assign st_ready = init_done;

  vds_free_list u_free_list (
    .clk               (root_clk),
    .rst_n             (tile_rst_n),
    .init_busy         (init_busy),
    .init_row          (init_row),
    .init_done         (init_done),
    .hold              (walk_pending),
    .node_link_request (node_link_request),
    .node_link_urgent  (node_link_urgent),
    .node_link_row     (node_link_row),
    .node_link_grant   (node_link_grant),
    .node_link_data    (node_link_data),
    .leaf_link_request (leaf_link_request),
    .leaf_link_urgent  (leaf_link_urgent),
    .leaf_link_row     (leaf_link_row),
    .leaf_link_grant   (leaf_link_grant),
    .leaf_link_data    (leaf_link_data),
    .node_ready        (node_ready),
    .node_ready_row    (node_ready_row),
    .node_empty        (node_empty),
    .leaf_ready        (leaf_ready),
    .leaf_ready_row    (leaf_ready_row),
    .leaf_empty        (leaf_list_empty),
    .node_pop          (node_pop),
    .leaf_pop          (leaf_pop),
    .node_push         (node_push),
    .node_push_row     (node_push_row),
    .leaf_push         (leaf_push),
    .leaf_push_row     (leaf_push_row),
    .node_head_valid   (node_head_valid),
    .node_head_row     (node_head_row),
    .node_flight       (node_flight),
    .leaf_head_valid   (leaf_head_valid),
    .leaf_head_row     (leaf_head_row),
    .busy              (link_busy)
  );

  // write-back table
  wire [31:0]  issue_row;
  wire [31:0]  issue_hit;
  wire [31:0]  tag_row;
  wire [31:0]  tag_octant;
  wire [31:0]  tag_hit;
  wire [3:0]   tag_valid;
  wire [3:0]   tag_leaf;
  wire [7:0]   tag_target;
  wire [3:0]   bypass_hit;
  wire [351:0] bypass_word;
  wire [3:0]   drain_request;
  wire         drain_urgent;
  wire [31:0]  drain_row;
  wire [351:0] drain_word;
  wire [3:0]   drain_grant;
  wire         room_one;
  wire         room_two;
  wire [39:0]  stage_pointer;
  wire [3:0]   commit_stage;
  wire         commit_node;
  wire [1:0]   commit_bank;
  wire [7:0]   commit_row;

  vds_wb_table u_table (
    .clk           (root_clk),
    .rst_n         (tile_rst_n),
    .issue_row     (issue_row),
    .issue_hit     (issue_hit),
    .read_row      (tag_row),
    .read_hit      (tag_hit),
    .read_octant   (tag_octant),
    .bypass_hit    (bypass_hit),
    .bypass_word   (bypass_word),
    .ram_rdata     (node_rdata),
    .stage_pointer (stage_pointer),
    .commit_stage  (commit_stage),
    .commit_node   (commit_node),
    .commit_bank   (commit_bank),
    .commit_row    (commit_row),
    .drain_request (drain_request),
    .drain_urgent  (drain_urgent),
    .drain_row     (drain_row),
    .drain_word    (drain_word),
    .drain_grant   (drain_grant),
    .room_one      (room_one),
    .room_two      (room_two),
    .empty         (table_empty)
  );

  // node banks
  wire [3:0]   walk_node_ce;
  wire [3:0]   walk_node_we;
  wire [31:0]  walk_node_addr;
  wire [511:0] walk_node_wdata;
  wire [3:0]   stage_present;
  wire [3:0]   stage_claim_leaf;
  wire [3:0]   stage_claim_null;
  wire [3:0]   stage_commit_node;
  wire [7:0]   stage_commit_bank;
  wire [31:0]  stage_commit_row;
  wire [3:0]   stage_pool_drop;
  wire [3:0]   stage_leaf_new;
  wire [7:0]   stage_leaf_bank;
  wire [31:0]  stage_leaf_row;
  wire [15:0]  stage_node_pop;
  wire [15:0]  stage_leaf_pop;
  wire         leaf_room;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_node_bank
      wire         ram_ce;
      wire         ram_we;
      wire [7:0]   ram_addr;
      wire [127:0] ram_wdata;
      wire         bank_clear_grant;

      if (b == 0) begin : g_clear
        assign clear_grant = bank_clear_grant;
      end

      vds_node_arb #(
        .BANK     (b),
        .CONTEXTS (CONTEXTS)
      ) u_arb (
        .clk             (root_clk),
        .rst_n           (tile_rst_n),
        .init_write      (init_busy),
        .init_row        (init_row),
        .walk_ce         (walk_node_ce[b]),
        .walk_we         (walk_node_we[b]),
        .walk_addr       (walk_node_addr[8*b +: 8]),
        .walk_wdata      (walk_node_wdata[128*b +: 128]),
        .clear_request   (clear_request && (b == 0)),
        .clear_row       (clear_row),
        .clear_grant     (bank_clear_grant),
        .drain_request   (drain_request[b]),
        .drain_urgent    (drain_urgent),
        .drain_row       (drain_row[8*b +: 8]),
        .drain_word      (drain_word[88*b +: 88]),
        .drain_grant     (drain_grant[b]),
        .link_request    (node_link_request[b]),
        .link_urgent     (node_link_urgent[b]),
        .link_row        (node_link_row[8*b +: 8]),
        .link_grant      (node_link_grant[b]),
        .context_request (context_request),
        .context_bank    (context_bank),
        .context_row     (context_row),
        .context_octant  (context_octant),
        .context_level   (context_level),
        .context_grant   (context_grant_bank[CONTEXTS*b +: CONTEXTS]),
        .issue_row       (issue_row[8*b +: 8]),
        .issue_hit       (issue_hit[8*b +: 8]),
        .ram_ce          (ram_ce),
        .ram_we          (ram_we),
        .ram_addr        (ram_addr),
        .ram_wdata       (ram_wdata),
        .tag_valid       (tag_valid[b]),
        .tag_row         (tag_row[8*b +: 8]),
        .tag_octant      (tag_octant[8*b +: 8]),
        .tag_leaf        (tag_leaf[b]),
        .tag_target      (tag_target[2*b +: 2]),
        .tag_hit         (tag_hit[8*b +: 8])
      );

      vds_node_ram u_ram (
        .clk   (root_clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (node_rdata[128*b +: 128])
      );

      vds_node_step #(
        .BANK (b)
      ) u_step (
        .tag_valid        (tag_valid[b]),
        .tag_octant       (tag_octant[8*b +: 8]),
        .tag_leaf         (tag_leaf[b]),
        .tag_target       (tag_target[2*b +: 2]),
        .ram_rdata        (node_rdata[128*b +: 128]),
        .bypass_hit       (bypass_hit[b]),
        .bypass_word      (bypass_word[88*b +: 88]),
        .node_ready       (node_ready),
        .node_ready_row   (node_ready_row),
        .node_empty       (node_empty),
        .leaf_ready       (leaf_ready),
        .leaf_ready_row   (leaf_ready_row),
        .leaf_empty       (leaf_list_empty),
        .room_one         (room_one),
        .room_two         (room_two),
        .leaf_room        (leaf_room),
        .present_all      (stage_present),
        .claim_leaf_all   (stage_claim_leaf),
        .claim_null_all   (stage_claim_null),
        .present          (stage_present[b]),
        .claim_leaf       (stage_claim_leaf[b]),
        .claim_null       (stage_claim_null[b]),
        .step_move        (step_move[b]),
        .step_finish      (step_finish[b]),
        .step_leaf        (step_leaf[b]),
        .step_pointer     (step_pointer[10*b +: 10]),
        .alloc_pointer    (stage_pointer[10*b +: 10]),
        .commit_stage     (commit_stage[b]),
        .commit_node      (stage_commit_node[b]),
        .commit_bank      (stage_commit_bank[2*b +: 2]),
        .commit_row       (stage_commit_row[8*b +: 8]),
        .node_pop         (stage_node_pop[4*b +: 4]),
        .leaf_pop         (stage_leaf_pop[4*b +: 4]),
        .pool_drop        (stage_pool_drop[b]),
        .leaf_new         (stage_leaf_new[b]),
        .leaf_bank        (stage_leaf_bank[2*b +: 2]),
        .leaf_row         (stage_leaf_row[8*b +: 8])
      );
    end
  endgenerate

  // stage outputs are zero unless the stage commits, and the root is taken
  // only while every context is idle
  assign node_pop   = stage_node_pop[3:0] | stage_node_pop[7:4] | stage_node_pop[11:8] | stage_node_pop[15:12]
                      | {3'd0, root_pop};
  assign leaf_pop   = stage_leaf_pop[3:0] | stage_leaf_pop[7:4] | stage_leaf_pop[11:8] | stage_leaf_pop[15:12];
  assign pool_event  = stage_pool_drop != 4'd0;
  assign commit_node = stage_commit_node != 4'd0;
  assign commit_bank = stage_commit_bank[1:0] | stage_commit_bank[3:2] | stage_commit_bank[5:4] | stage_commit_bank[7:6];
  assign commit_row  = stage_commit_row[7:0] | stage_commit_row[15:8] | stage_commit_row[23:16] | stage_commit_row[31:24];

  // leaf unit
  wire         entry_valid;
  wire         entry_new;
  wire [1:0]   entry_bank;
  wire [7:0]   entry_row;
  wire [3:0]   walk_leaf_ce;
  wire [3:0]   walk_leaf_we;
  wire [31:0]  walk_leaf_addr;
  wire [255:0] walk_leaf_wdata;
  wire [3:0]   leaf_ram_ce;
  wire [3:0]   leaf_ram_we;
  wire [31:0]  leaf_ram_addr;
  wire [255:0] leaf_ram_wdata;

  assign entry_valid = step_leaf != 4'd0;
  assign entry_new   = stage_leaf_new != 4'd0;
  assign entry_bank  = stage_leaf_bank[1:0] | stage_leaf_bank[3:2] | stage_leaf_bank[5:4] | stage_leaf_bank[7:6];
  assign entry_row   = stage_leaf_row[7:0] | stage_leaf_row[15:8] | stage_leaf_row[23:16] | stage_leaf_row[31:24];

  vds_leaf_unit u_leaf_unit (
    .clk          (root_clk),
    .rst_n        (tile_rst_n),
    .entry_valid  (entry_valid),
    .entry_new    (entry_new),
    .entry_bank   (entry_bank),
    .entry_row    (entry_row),
    .entry_point  (leaf_point),
    .room         (leaf_room),
    .empty        (leaf_empty),
    .sat_event    (sat_event),
    .init_write   (init_busy),
    .init_row     (init_row),
    .walk_ce      (walk_leaf_ce),
    .walk_we      (walk_leaf_we),
    .walk_addr    (walk_leaf_addr),
    .walk_wdata   (walk_leaf_wdata),
    .link_request (leaf_link_request),
    .link_urgent  (leaf_link_urgent),
    .link_row     (leaf_link_row),
    .link_grant   (leaf_link_grant),
    .ram_ce       (leaf_ram_ce),
    .ram_we       (leaf_ram_we),
    .ram_addr     (leaf_ram_addr),
    .ram_wdata    (leaf_ram_wdata),
    .ram_rdata    (leaf_rdata)
  );

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_leaf_bank
      vds_leaf_ram u_ram (
        .clk   (root_clk),
        .ce    (leaf_ram_ce[b]),
        .we    (leaf_ram_we[b]),
        .addr  (leaf_ram_addr[8*b +: 8]),
        .wdata (leaf_ram_wdata[64*b +: 64]),
        .rdata (leaf_rdata[64*b +: 64])
      );
    end
  endgenerate

  // walk, divider and output queue
  wire        div_valid;
  wire        div_last;
  wire [29:0] div_index;
  wire [7:0]  div_count;
  wire [15:0] div_isum;
  wire [12:0] div_xsum;
  wire [12:0] div_ysum;
  wire [12:0] div_zsum;
  wire        div_ready;
  wire        record_valid;
  wire        record_last;
  wire [60:0] record_data;
  wire        record_ready;

  vds_walk u_walk (
    .clk             (root_clk),
    .rst_n           (tile_rst_n),
    .start           (walk_start),
    .root_row        (walk_root),
    .busy            (walk_busy),
    .node_ce         (walk_node_ce),
    .node_we         (walk_node_we),
    .node_addr       (walk_node_addr),
    .node_wdata      (walk_node_wdata),
    .node_rdata      (node_rdata),
    .leaf_ce         (walk_leaf_ce),
    .leaf_we         (walk_leaf_we),
    .leaf_addr       (walk_leaf_addr),
    .leaf_wdata      (walk_leaf_wdata),
    .leaf_rdata      (leaf_rdata),
    .node_head_valid (node_head_valid),
    .node_head_row   (node_head_row),
    .node_flight     (node_flight),
    .node_push       (node_push),
    .node_push_row   (node_push_row),
    .leaf_head_valid (leaf_head_valid),
    .leaf_head_row   (leaf_head_row),
    .leaf_push       (leaf_push),
    .leaf_push_row   (leaf_push_row),
    .div_valid       (div_valid),
    .div_last        (div_last),
    .div_index       (div_index),
    .div_count       (div_count),
    .div_isum        (div_isum),
    .div_xsum        (div_xsum),
    .div_ysum        (div_ysum),
    .div_zsum        (div_zsum),
    .div_ready       (div_ready)
  );

  vds_divide u_divide (
    .clk       (root_clk),
    .rst_n     (tile_rst_n),
    .in_valid  (div_valid),
    .in_last   (div_last),
    .in_index  (div_index),
    .in_count  (div_count),
    .in_isum   (div_isum),
    .in_xsum   (div_xsum),
    .in_ysum   (div_ysum),
    .in_zsum   (div_zsum),
    .in_ready  (div_ready),
    .out_valid (record_valid),
    .out_last  (record_last),
    .out_data  (record_data),
    .out_ready (record_ready)
  );

  // the output queue runs on the ungated clock and must see root-domain
  // beats and events only in cycles that end with a root edge
  wire record_take;

  assign record_take = record_valid && root_enable;
  assign walk_done   = record_take && record_last && record_ready;

  vds_out_queue u_out_queue (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .test_mode  (test_mode),
    .in_valid   (record_take),
    .in_last    (record_last),
    .in_data    (record_data),
    .in_ready   (record_ready),
    .pool_drops (pool_drops),
    .sat_drops  (sat_drops),
    .pool_event (pool_pulse && root_enable),
    .sat_event  (sat_pulse && root_enable),
    .vx_ready   (vx_ready),
    .vx_valid   (vx_valid),
    .vx_last    (vx_last),
    .vx_data    (vx_data),
    .st_pool    (st_pool),
    .st_sat     (st_sat),
    .busy       (output_busy)
  );

endmodule
