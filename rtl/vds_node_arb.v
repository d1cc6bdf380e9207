module vds_node_arb #(
  parameter BANK     = 0,
  parameter CONTEXTS = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  init_write,
  input  wire [7:0]            init_row,

  input  wire                  walk_ce,
  input  wire                  walk_we,
  input  wire [7:0]            walk_addr,
  input  wire [127:0]          walk_wdata,

  input  wire                  clear_request,
  input  wire [7:0]            clear_row,
  output wire                  clear_grant,

  input  wire                  drain_request,
  input  wire                  drain_urgent,
  input  wire [7:0]            drain_row,
  input  wire [87:0]           drain_word,
  output wire                  drain_grant,

  input  wire                  link_request,
  input  wire                  link_urgent,
  input  wire [7:0]            link_row,
  output wire                  link_grant,

  input  wire [CONTEXTS-1:0]   context_request,
  input  wire [2*CONTEXTS-1:0] context_bank,
  input  wire [8*CONTEXTS-1:0] context_row,
  input  wire [3*CONTEXTS-1:0] context_octant,
  input  wire [4*CONTEXTS-1:0] context_level,
  output wire [CONTEXTS-1:0]   context_grant,

  output reg  [7:0]            issue_row,
  input  wire [7:0]            issue_hit,

  output wire                  ram_ce,
  output wire                  ram_we,
  output wire [7:0]            ram_addr,
  output wire [127:0]          ram_wdata,

  output reg                   tag_valid,
  output reg  [7:0]            tag_row,
  output reg  [7:0]            tag_octant,
  output reg                   tag_leaf,
  output reg  [1:0]            tag_target,
  output reg  [7:0]            tag_hit
);

  localparam [1:0] BANK_ID = BANK;

  // requests of this bank
  reg [CONTEXTS-1:0] own;

  always @(*) begin : match
    integer k;
    for (k = 0; k < CONTEXTS; k = k + 1) begin
      own[k] = context_request[k] && (context_bank[2*k +: 2] == BANK_ID);
    end
  end

  // rotating choice among contexts
  reg  [CONTEXTS-1:0] above_q;
  wire [CONTEXTS-1:0] masked;
  wire [CONTEXTS-1:0] pick_masked;
  wire [CONTEXTS-1:0] pick_any;
  wire [CONTEXTS-1:0] pick;

  assign masked      = own & above_q;
  assign pick_masked = masked & (~masked + 1'b1);
  assign pick_any    = own & (~own + 1'b1);
  assign pick        = (masked != {CONTEXTS{1'b0}}) ? pick_masked : pick_any;

  reg [2:0] pick_octant;
  reg [3:0] pick_level;

  always @(*) begin : pick_mux
    integer k;
    issue_row   = 8'd0;
    pick_octant = 3'd0;
    pick_level  = 4'd0;
    for (k = 0; k < CONTEXTS; k = k + 1) begin
      if (pick[k]) begin
        issue_row   = issue_row | context_row[8*k +: 8];
        pick_octant = pick_octant | context_octant[3*k +: 3];
        pick_level  = pick_level | context_level[4*k +: 4];
      end
    end
  end

  // Only bank 0 serves the clear. The bank number gates it here rather than
  // at the instance, since synthesis keeps this module's boundary and would
  // leave a tied-off port driving the port arbitration.
  wire clear_active;

  assign clear_active = (BANK == 0) && clear_request;

  // fixed classes ahead of and behind the contexts
  wire port_free;
  wire drain_first;
  wire link_first;
  wire any_context;
  wire context_take;

  assign clear_grant  = !init_write && !walk_ce && clear_active;
  assign port_free    = !init_write && !walk_ce && !clear_active;
  assign drain_first  = drain_request && drain_urgent;
  assign link_first   = link_request && link_urgent;
  assign any_context  = own != {CONTEXTS{1'b0}};
  assign context_take = port_free && !drain_first && !link_first && any_context;

  assign drain_grant   = port_free && drain_request && (drain_urgent || (!link_first && !any_context));
  assign link_grant    = port_free && link_request && !drain_first
                         && (link_urgent || (!any_context && !drain_request));
  assign context_grant = pick & {CONTEXTS{context_take}};

  always @(posedge clk) begin
    if (!rst_n) begin
      above_q <= {CONTEXTS{1'b1}};
    end else if (context_take) begin
      above_q <= ~(pick | (pick - 1'b1));
    end
  end

  // memory port
  wire [127:0] init_word;
  wire [127:0] drain_wide;
  wire         init_root;

  assign init_root = (BANK == 0) && (init_row == 8'd0);
  assign init_word = init_root ? 128'd0
                     : {117'd0, init_row != 8'hff, BANK_ID, init_row + 8'd1};

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_slot
      assign drain_wide[16*s +: 16] = {5'd0, drain_word[11*s +: 11]};
    end
  endgenerate

  assign ram_ce    = walk_ce || init_write || clear_grant || drain_grant || link_grant || context_take;
  assign ram_we    = walk_ce ? walk_we : (init_write || clear_grant || drain_grant);
  assign ram_addr  = walk_ce ? walk_addr
                     : init_write ? init_row
                     : clear_grant ? clear_row
                     : drain_grant ? drain_row
                     : link_grant ? link_row
                     : issue_row;
  assign ram_wdata = walk_ce ? walk_wdata
                     : clear_grant ? 128'd0
                     : init_write ? init_word
                     : drain_wide;

  // read stage tag
  always @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= context_take;
    end
  end

  always @(posedge clk) begin
    tag_row    <= issue_row;
    tag_octant <= 8'd1 << pick_octant;
    tag_leaf   <= pick_level == 4'd9;
    tag_target <= (pick_level == 4'd9) ? pick_octant[1:0] : pick_level[1:0] + 2'd1 + pick_octant[1:0];
    tag_hit    <= issue_hit;
  end

endmodule
