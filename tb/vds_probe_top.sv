package vds_probe_pkg;

  function automatic bit test_listed(string name);
    string list = "";
    string entry = "";
    void'($value$plusargs("test=%s", list));
    foreach (list[index]) begin
      if (list[index] != ",") entry = {entry, list[index]};
      if (list[index] == "," || index == list.len() - 1) begin
        if (entry == name) return 1'b1;
        entry = "";
      end
    end
    return 1'b0;
  endfunction

endpackage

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
  longint open_beats = 0;
  longint closed_open_beats = 0;
  logic [1:0] beat_q = '0;
  logic [1:0] marker_q = '0;
  logic batch_q = 1'b0;
  logic awake_q = 1'b0;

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

    // Point beats after the first of the tile's batch. Once the gate has opened in a batch, only A1 closes it
    // again before the batch ends.
    if (tile_rst_n && pt_valid && batch_q) begin
      open_beats++;
      if (awake_q && !root_enable) closed_open_beats++;
    end
    batch_q <= tile_rst_n && !pt_last && (batch_q || pt_valid);
    awake_q <= tile_rst_n && !pt_last && (batch_q || pt_valid) && (awake_q || root_enable);
  end

  final begin
    $display("PROBE wake tile %0d beats %0d closed %0d markers %0d closed %0d", TILE, beats, closed_beats, markers,
             closed_markers);
    $display("PROBE open batch tile %0d beats %0d closed %0d", TILE, open_beats, closed_open_beats);
  end

endmodule

module vds_walk_probe #(
  parameter int TILE = 0
) (
  input logic clk,
  input logic tile_rst_n,
  input logic vx_valid,
  input logic vx_last
);

  longint cycle = 0;
  longint first_cycle = 0;
  longint records = 0;
  longint walks = 0;
  longint walk_records = 0;
  longint walk_cycles = 0;

  // a walk with records spans from its first voxel beat to its vx_last beat
  always @(negedge clk) begin
    cycle++;
    if (!tile_rst_n) begin
      records = 0;
    end else if (vx_valid && !vx_last) begin
      if (records == 0) first_cycle = cycle;
      records++;
    end else if (vx_valid && vx_last) begin
      if (records > 0) begin
        walks++;
        walk_records += records;
        walk_cycles += cycle - first_cycle;
      end
      records = 0;
    end
  end

  final
    if (vds_probe_pkg::test_listed("workload")) begin
      if (walk_records > 0)
        $display("walk-rate tile %0d: %0.2f cycles per record, %0d records in %0d walks", TILE,
                 real'(walk_cycles) / real'(walk_records), walk_records, walks);
      else
        $display("walk-rate tile %0d: no walk with records", TILE);
    end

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
  vds_walk_probe #(.TILE(tile)) u_walk``tile ( \
    .clk        (vds_tb.clk), \
    .tile_rst_n (vds_tb.dut.u_tile``tile.u_gate.tile_rst_n), \
    .vx_valid   (vds_tb.dut.u_tile``tile.vx_valid), \
    .vx_last    (vds_tb.dut.u_tile``tile.vx_last) \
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

  // under A1 the wake run must meet a gate that closed inside an open batch, or its wake check proves nothing
  final
    if ($test$plusargs("a1") && vds_probe_pkg::test_listed("wake") &&
        u_wake0.closed_open_beats + u_wake1.closed_open_beats + u_wake2.closed_open_beats +
        u_wake3.closed_open_beats + u_wake4.closed_open_beats + u_wake5.closed_open_beats +
        u_wake6.closed_open_beats + u_wake7.closed_open_beats == 0)
      $display("BENCH FAIL wake: no point beat inside an open batch met a closed root gate");

endmodule
