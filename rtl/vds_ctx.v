module vds_ctx #(
  parameter CONTEXTS = 8
) (
  input  wire                  clk,
  input  wire                  rst_n,

  input  wire                  head_valid,
  input  wire                  head_point,
  input  wire                  head_last,
  input  wire [52:0]           head_data,
  output wire                  pop,

  output wire [CONTEXTS-1:0]   request,
  output wire [2*CONTEXTS-1:0] request_bank,
  output wire [8*CONTEXTS-1:0] request_row,
  output wire [3*CONTEXTS-1:0] request_octant,
  output wire [4*CONTEXTS-1:0] request_level,
  input  wire [CONTEXTS-1:0]   grant,

  input  wire [3:0]            step_move,
  input  wire [3:0]            step_finish,
  input  wire [3:0]            step_leaf,
  input  wire [39:0]           step_pointer,
  output reg  [22:0]           leaf_point,

  input  wire                  table_empty,
  input  wire                  leaf_empty,
  input  wire                  walk_done,
  output wire                  walk_start,
  output wire                  walk_pending,
  output wire [7:0]            walk_root,

  input  wire                  root_ready,
  input  wire [7:0]            root_ready_row,
  output wire                  root_pop,
  output wire                  clear_request,
  output wire [7:0]            clear_row,
  input  wire                  clear_grant,

  input  wire                  pool_event,
  input  wire                  sat_event,
  output reg                   pool_pulse,
  output reg                   sat_pulse,
  output wire [31:0]           pool_drops,
  output wire [31:0]           sat_drops,

  output wire                  context_busy,
  output wire                  batch_open
);

  wire [CONTEXTS-1:0]    active;
  wire [CONTEXTS-1:0]    idle;
  wire [CONTEXTS-1:0]    load_select;
  wire [CONTEXTS-1:0]    leaf_take;
  wire [23*CONTEXTS-1:0] point_flat;
  wire                   load;
  wire                   start_now;

  reg       taken_q;
  reg       start_q;
  reg       pending_q;
  reg       batch_q;
  reg       root_wait_q;
  reg       clear_q;
  reg [7:0] root_q;
  reg [7:0] walk_root_q;

  // loading, from the cycle after the root of the batch has been cleared
  // the last point shares its entry with the marker, which stays at the head
  wire head_load;

  assign head_load   = head_valid && head_point && !taken_q;
  assign idle        = ~active;
  assign load_select = (idle & (~idle + 1'b1)) & {CONTEXTS{load}};
  assign load        = head_load && !root_wait_q && (idle != {CONTEXTS{1'b0}});

  // the marker is taken once the batch is wholly in the banks and the walk
  // of the previous batch has handed its end beat to the out queue
  assign start_now = head_valid && head_last && !head_load && !root_wait_q && !pending_q && !pool_pulse && !sat_pulse
                     && (active == {CONTEXTS{1'b0}}) && table_empty && leaf_empty;

  assign pop           = (load && !head_last) || start_now;
  assign walk_start    = start_q;
  assign walk_pending  = pending_q;
  assign walk_root     = walk_root_q;
  assign context_busy  = (active != {CONTEXTS{1'b0}}) || root_wait_q;
  assign batch_open    = batch_q;
  assign root_pop      = root_wait_q && !clear_q && root_ready;
  assign clear_request = clear_q;
  assign clear_row     = root_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      taken_q     <= 1'b0;
      start_q     <= 1'b0;
      pending_q   <= 1'b0;
      batch_q     <= 1'b0;
      root_wait_q <= 1'b0;
      clear_q     <= 1'b0;
      root_q      <= 8'd0;
    end else begin
      if (start_now) begin
        taken_q <= 1'b0;
      end else if (load && head_last) begin
        taken_q <= 1'b1;
      end
      start_q <= start_now;
      if (start_now) begin
        pending_q <= 1'b1;
      end else if (walk_done) begin
        pending_q <= 1'b0;
      end
      if (start_now) begin
        batch_q <= 1'b0;
      end else if (load) begin
        batch_q <= 1'b1;
      end

      // next root, taken from node bank 0 and written all-null
      if (start_now) begin
        root_wait_q <= 1'b1;
      end else if (clear_grant) begin
        root_wait_q <= 1'b0;
      end
      if (root_pop) begin
        clear_q <= 1'b1;
        root_q  <= root_ready_row;
      end else if (clear_grant) begin
        clear_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (start_now) begin
      walk_root_q <= root_q;
    end
  end

  // descent contexts
  genvar i;
  generate
    for (i = 0; i < CONTEXTS; i = i + 1) begin : g_context
      reg        active_q;
      reg        reading_q;
      reg [9:0]  x_q;
      reg [9:0]  y_q;
      reg [9:0]  z_q;
      reg [22:0] point_q;
      reg [3:0]  level_q;
      reg [1:0]  bank_q;
      reg [7:0]  row_q;
      wire       move;
      wire       finish;
      wire [9:0] pointer;

      assign move    = step_move[bank_q];
      assign finish  = step_finish[bank_q];
      assign pointer = step_pointer[bank_q*10 +: 10];

      assign active[i]                = active_q;
      assign request[i]               = active_q && !reading_q;
      assign request_bank[2*i +: 2]   = bank_q;
      assign request_row[8*i +: 8]    = row_q;
      assign request_octant[3*i +: 3] = {z_q[9], y_q[9], x_q[9]};
      assign request_level[4*i +: 4]  = level_q;
      assign leaf_take[i]             = reading_q && step_leaf[bank_q];
      assign point_flat[23*i +: 23]   = point_q;

      always @(posedge clk) begin
        if (!rst_n) begin
          active_q  <= 1'b0;
          reading_q <= 1'b0;
        end else if (load_select[i]) begin
          active_q  <= 1'b1;
          reading_q <= 1'b0;
        end else if (reading_q) begin
          reading_q <= 1'b0;
          if (finish) begin
            active_q <= 1'b0;
          end
        end else if (grant[i]) begin
          reading_q <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (load_select[i]) begin
          x_q     <= head_data[9:0];
          y_q     <= head_data[19:10];
          z_q     <= head_data[29:20];
          point_q <= head_data[52:30];
          level_q <= 4'd0;
          bank_q  <= 2'd0;
          row_q   <= root_q;
        end else if (reading_q && move) begin
          x_q     <= {x_q[8:0], 1'b0};
          y_q     <= {y_q[8:0], 1'b0};
          z_q     <= {z_q[8:0], 1'b0};
          level_q <= level_q + 4'd1;
          bank_q  <= pointer[9:8];
          row_q   <= pointer[7:0];
        end
      end
    end
  endgenerate

  // point of the context that enters the leaf unit
  always @(*) begin : leaf_mux
    integer k;
    leaf_point = 23'd0;
    for (k = 0; k < CONTEXTS; k = k + 1) begin
      if (leaf_take[k]) begin
        leaf_point = leaf_point | point_flat[23*k +: 23];
      end
    end
  end

  // drop counts
  reg [31:0] pool_live_q;
  reg [31:0] sat_live_q;
  reg [31:0] pool_batch_q;
  reg [31:0] sat_batch_q;

  assign pool_drops = pool_batch_q;
  assign sat_drops  = sat_batch_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      pool_pulse <= 1'b0;
      sat_pulse  <= 1'b0;
    end else begin
      pool_pulse <= pool_event;
      sat_pulse  <= sat_event;
    end
  end

  // The batch totals are taken when the walk starts and held until the next
  // walk starts, which waits until the out queue has taken the end beat
  // and for the last registered pulse, because the pulses are counted. They
  // count modulo 2**32, as the trailer's accepted count does.
  always @(posedge clk) begin
    if (!rst_n) begin
      pool_live_q  <= 32'd0;
      sat_live_q   <= 32'd0;
      pool_batch_q <= 32'd0;
      sat_batch_q  <= 32'd0;
    end else if (start_now) begin
      pool_live_q  <= 32'd0;
      sat_live_q   <= 32'd0;
      pool_batch_q <= pool_live_q;
      sat_batch_q  <= sat_live_q;
    end else begin
      if (pool_pulse) begin
        pool_live_q <= pool_live_q + 32'd1;
      end
      if (sat_pulse) begin
        sat_live_q <= sat_live_q + 32'd1;
      end
    end
  end

endmodule
