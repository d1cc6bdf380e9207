module vds_wake_probe #(
  parameter int TILE = 0
) (
  input logic clk,
  input logic tile_rst_n,
  input logic pt_valid,
  input logic pt_last,
  input logic root_enable
);

  longint beats = 0;
  longint markers = 0;
  longint closed_beats = 0;
  longint closed_markers = 0;
  logic [1:0] beat_q = '0;
  logic [1:0] marker_q = '0;

  // A beat on the tile port must find the root gate enabled two cycles later.
  // Signals are sampled on the falling edge, after the rising edge has settled
  // the registers, so the enable seen is the one that the gate latches next.
  always @(negedge clk) begin
    if (beat_q[1] && tile_rst_n && !root_enable) begin
      $display("BENCH FAIL wake: tile %0d root gate enable low two cycles after a %s beat (%0t ps)", TILE,
               marker_q[1] ? "marker-only" : "point", $time);
      $finish;
    end
    beat_q <= {beat_q[0], tile_rst_n && (pt_valid || pt_last)};
    marker_q <= {marker_q[0], tile_rst_n && pt_last && !pt_valid};
    if (tile_rst_n && (pt_valid || pt_last)) begin
      beats++;
      if (!root_enable) closed_beats++;
      if (!pt_valid) begin
        markers++;
        if (!root_enable) closed_markers++;
      end
    end
  end

  final $display("PROBE wake tile %0d beats %0d closed %0d markers %0d closed %0d", TILE, beats, closed_beats, markers,
                 closed_markers);

endmodule

module vds_bank_probe #(
  parameter int TILE = 0,
  parameter int BANK = 0
) (
  input logic clk,
  input logic root_enable,
  input logic ram_ce,
  input logic walk_ce,
  input logic [7:0] context_requests,
  input logic context_take
);

  longint open_cycles = 0;
  longint busy_cycles = 0;
  longint held_cycles = 0;
  longint walk_held_cycles = 0;
  longint waits = 0;

  // held: a context asks for the bank and none is granted
  // waits: context cycles spent asking for the bank without a grant
  always @(negedge clk)
    if (root_enable) begin
      open_cycles++;
      if (ram_ce) busy_cycles++;
      if (context_requests != '0 && !context_take) begin
        held_cycles++;
        if (walk_ce) walk_held_cycles++;
      end
      waits += $countones(context_requests) - (context_take ? 1 : 0);
    end

  final $display("PROBE bank tile %0d bank %0d open %0d busy %0d held %0d walk %0d waits %0d", TILE, BANK, open_cycles,
                 busy_cycles, held_cycles, walk_held_cycles, waits);

endmodule

module vds_probe_top;

  vds_tb vds_tb ();

  // probes of each tile, wired by hierarchical reference
`define VDS_BANK_PROBE(tile, bank) \
  vds_bank_probe #(.TILE(tile), .BANK(bank)) u_bank``tile``_``bank ( \
    .clk              (vds_tb.clk), \
    .root_enable      (vds_tb.dut.u_tile``tile.root_enable), \
    .ram_ce           (vds_tb.dut.u_tile``tile.g_node_bank[bank].ram_ce), \
    .walk_ce          (vds_tb.dut.u_tile``tile.g_node_bank[bank].u_arb.walk_ce), \
    .context_requests (vds_tb.dut.u_tile``tile.g_node_bank[bank].u_arb.own), \
    .context_take     (vds_tb.dut.u_tile``tile.g_node_bank[bank].u_arb.context_take) \
  );

`define VDS_TILE_PROBES(tile) \
  vds_wake_probe #(.TILE(tile)) u_wake``tile ( \
    .clk         (vds_tb.clk), \
    .tile_rst_n  (vds_tb.dut.u_tile``tile.u_gate.tile_rst_n), \
    .pt_valid    (vds_tb.dut.u_tile``tile.pt_valid), \
    .pt_last     (vds_tb.dut.u_tile``tile.pt_last), \
    .root_enable (vds_tb.dut.u_tile``tile.root_enable) \
  ); \
  `VDS_BANK_PROBE(tile, 0) \
  `VDS_BANK_PROBE(tile, 1) \
  `VDS_BANK_PROBE(tile, 2) \
  `VDS_BANK_PROBE(tile, 3)

  `VDS_TILE_PROBES(0)
  `VDS_TILE_PROBES(1)
  `VDS_TILE_PROBES(2)
  `VDS_TILE_PROBES(3)
  `VDS_TILE_PROBES(4)
  `VDS_TILE_PROBES(5)
  `VDS_TILE_PROBES(6)
  `VDS_TILE_PROBES(7)

endmodule
