module vds_out_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire [60:0] in_data,
  output wire        in_ready,
  input  wire [31:0] pool_drops,
  input  wire [31:0] sat_drops,
  input  wire        pool_event,
  input  wire        sat_event,
  input  wire        vx_ready,
  output wire        vx_valid,
  output wire        vx_last,
  output wire [63:0] vx_data,
  output wire        st_pool,
  output wire        st_sat,
  output wire        busy
);

  reg        credit_in_q;
  reg [2:0]  fill_q;
  reg [1:0]  head_q;
  reg [1:0]  tail_q;
  reg [64:0] entry_q [0:3];
  reg [5:0]  credit_q;
  reg        vx_valid_q;
  reg        vx_last_q;
  reg [63:0] vx_data_q;
  reg        st_pool_q;
  reg        st_sat_q;

  // credit port register stays on the free-running clock because the gate opens on its output
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in_q <= 1'b0;
    end else begin
      credit_in_q <= vx_ready;
    end
  end

  // own clock gate
  wire holding = fill_q != 3'd0;
  wire gate_enable = ~rst_n | in_valid | credit_in_q | pool_event | sat_event | holding | vx_valid_q | st_pool_q | st_sat_q;
  wire queue_clk;

  vds_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (queue_clk)
  );

  // queue
  wire send = holding & (credit_q != 6'd0);
  wire take = in_valid & ~fill_q[2];
  wire [64:0] head_entry = entry_q[head_q];

  // the walk-end beat takes the batch counts as it enters, while the tile still holds this batch's drop totals
  always @(posedge queue_clk) begin
    if (take) begin
      entry_q[tail_q] <= in_last ? {1'b1, sat_drops, pool_drops} : {4'd0, in_data};
    end
  end

  always @(posedge queue_clk) begin
    if (!rst_n) begin
      fill_q <= 3'd0;
      head_q <= 2'd0;
      tail_q <= 2'd0;
    end else begin
      fill_q <= fill_q + {2'd0, take} - {2'd0, send};
      if (take) begin
        tail_q <= tail_q + 2'd1;
      end
      if (send) begin
        head_q <= head_q + 2'd1;
      end
    end
  end

  // credits and port registers
  always @(posedge queue_clk) begin
    if (!rst_n) begin
      credit_q <= 6'd0;
      vx_valid_q <= 1'b0;
      vx_last_q <= 1'b0;
      st_pool_q <= 1'b0;
      st_sat_q <= 1'b0;
    end else begin
      credit_q <= credit_q + {5'd0, credit_in_q} - {5'd0, send};
      vx_valid_q <= send;
      if (send) begin
        vx_last_q <= head_entry[64];
      end
      st_pool_q <= pool_event;
      st_sat_q <= sat_event;
    end
  end

  always @(posedge queue_clk) begin
    if (send) begin
      vx_data_q <= head_entry[63:0];
    end
  end

  assign in_ready = ~fill_q[2];
  assign vx_valid = vx_valid_q;
  assign vx_last = vx_last_q;
  assign vx_data = vx_data_q;
  assign st_pool = st_pool_q;
  assign st_sat = st_sat_q;
  assign busy = holding | in_valid | vx_valid_q | st_pool_q | st_sat_q;

endmodule
