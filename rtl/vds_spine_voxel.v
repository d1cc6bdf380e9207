module vds_spine_voxel (
  input  wire        clk,
  input  wire        test_mode,
  input  wire        rst_n,
  input  wire        vx_valid_in,
  input  wire        vx_last_in,
  input  wire [63:0] vx_data_in,
  output reg         vx_valid_out,
  output reg         vx_last_out,
  output reg  [63:0] vx_data_out,
  input  wire        vx_ready_in,
  output reg         vx_ready_out
);

  always @(posedge clk) begin
    if (!rst_n) begin
      vx_valid_out <= 1'b0;
      vx_ready_out <= 1'b0;
    end else begin
      vx_valid_out <= vx_valid_in;
      vx_ready_out <= vx_ready_in;
    end
  end

  wire data_clk;

  vds_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (vx_valid_in | !rst_n),
    .test_enable (test_mode),
    .gclk        (data_clk)
  );

  always @(posedge data_clk) begin
    vx_last_out <= vx_last_in;
    vx_data_out <= vx_data_in;
  end

endmodule
