`timescale 1ns/1ps

module vds_a1_wake_tb;

  localparam real PERIOD = 1.25;
  localparam int CLOSED_CYCLES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pt_valid = 1'b0;
  logic        pt_last = 1'b0;
  logic [52:0] pt_data = '0;
  logic        vx_ready = 1'b0;
  wire         pt_ready;
  wire         vx_valid;
  wire         vx_last;
  wire [63:0]  vx_data;
  wire         st_ready;
  wire         st_pool;
  wire         st_sat;
  wire [3:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  vds_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pt_valid  (pt_valid),
    .pt_last   (pt_last),
    .pt_data   (pt_data),
    .pt_ready  (pt_ready),
    .vx_valid  (vx_valid),
    .vx_last   (vx_last),
    .vx_data   (vx_data),
    .vx_ready  (vx_ready),
    .st_ready  (st_ready),
    .st_pool   (st_pool),
    .st_sat    (st_sat),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // credits and output beats
  int returned = 0;
  int sent = 0;
  int boot_credits = 8;
  int records = 0;
  int last_beats = 0;
  longint last_drops = -1;

  always @(posedge clk) begin
    if (pt_ready) returned <= returned + 1;
    if (vx_valid && vx_last) begin
      last_beats <= last_beats + 1;
      last_drops <= longint'(vx_data[31:0]) + longint'(vx_data[63:32]);
    end else if (vx_valid) begin
      records <= records + 1;
    end
    vx_ready <= rst_n && (boot_credits > 0 || vx_valid);
    if (rst_n && boot_credits > 0) boot_credits <= boot_credits - 1;
  end

  // the root clock is sampled a quarter period after each rising edge of clk,
  // inside the high phase in which a pulse of the gated clock would stand
  task automatic edge_sample(output logic root_high);
    @(posedge clk);
    #(PERIOD / 4);
    root_high = dut.root_clk;
  endtask

  task automatic wait_closed(input string where);
    logic root_high;
    int closed = 0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      edge_sample(root_high);
      closed = root_high ? 0 : closed + 1;
      if (closed == CLOSED_CYCLES) return;
    end
    $display("A1WAKE FAIL root gate still open 400 cycles %s", where);
    $finish;
  endtask

  // the beat is sampled at the next rising edge, and the wake counts the
  // rising edges after that one up to the first pulse of the root clock
  task automatic beat(input string name, input logic point, input logic last, input logic [52:0] data);
    logic root_high;
    int latency;
    while (returned - sent <= 0) @(posedge clk);
    @(negedge clk);
    pt_valid = point;
    pt_last = last;
    pt_data = data;
    sent++;
    edge_sample(root_high);
    if (root_high) begin
      $display("A1WAKE FAIL root gate open at the %s beat", name);
      $finish;
    end
    @(negedge clk);
    pt_valid = 1'b0;
    pt_last = 1'b0;
    latency = 1;
    forever begin
      if (latency == 20) begin
        $display("A1WAKE FAIL no root clock within 20 cycles of the %s beat", name);
        $finish;
      end
      edge_sample(root_high);
      if (root_high) break;
      latency++;
    end
    $display("A1WAKE wake %s %0d", name, latency);
  endtask

  function automatic logic [52:0] point_data(input int x, input int y, input int z, input int intensity);
    return {intensity[7:0], 5'd3, 5'd2, 5'd1, z[9:0], y[9:0], x[9:0]};
  endfunction

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait (st_ready);
    wait_closed("after the free lists are built");

    // one voxel of two points and one of a single point
    beat("idle", 1'b1, 1'b0, point_data(1, 1, 1, 10));
    wait_closed("inside an open batch");
    beat("batch", 1'b1, 1'b0, point_data(1, 1, 1, 20));
    wait_closed("inside an open batch");
    beat("batch", 1'b1, 1'b0, point_data(700, 300, 5, 30));
    wait_closed("inside an open batch");
    beat("marker", 1'b0, 1'b1, '0);

    for (int cycle = 0; cycle < 4000 && last_beats == 0; cycle++) @(posedge clk);
    repeat (20) @(posedge clk);
    if (last_beats != 1) begin
      $display("A1WAKE FAIL %0d walk-end beats", last_beats);
      $finish;
    end
    $display("A1WAKE batch records %0d drops %0d", records, last_drops);
    $finish;
  end

endmodule
