module vds_merge #(
  parameter DEPTH = 2,
  parameter BATCHES = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [7:0]   vx_valid,
  input  wire [7:0]   vx_last,
  input  wire [511:0] vx_data,
  output wire [7:0]   vx_ready,
  input  wire         tiles_ready,
  input  wire         count_valid,
  input  wire [63:0]  count_data,
  output reg          count_credit,
  output wire [127:0] m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  output wire         snap_valid,
  output wire [15:0]  snap_seq,
  output wire [31:0]  snap_accepted,
  output wire [31:0]  snap_grid,
  output wire [31:0]  snap_pool,
  output wire [31:0]  snap_sat,
  output wire [31:0]  snap_emitted
);

  localparam POINTER_BITS = $clog2(DEPTH);
  localparam FILL_BITS = $clog2(DEPTH + 1);
  localparam QUEUE_BITS = $clog2(BATCHES);
  localparam QUEUE_FILL_BITS = $clog2(BATCHES + 1);

  reg  [7:0]                 done;
  reg  [7:0]                 priority_mask;
  reg  [15:0]                batch_seq;
  reg  [31:0]                emitted_count;
  reg  [31:0]                pool_sum;
  reg  [31:0]                sat_sum;
  reg  [31:0]                tile_drops;
  reg                        drops_settled;
  reg  [QUEUE_BITS-1:0]      queue_write;
  reg  [QUEUE_BITS-1:0]      queue_read;
  reg  [QUEUE_FILL_BITS-1:0] queue_fill;
  reg                        out_valid;
  reg                        out_last;
  reg  [127:0]               out_data;
  reg                        skid_valid;
  reg                        skid_last;
  reg  [127:0]               skid_data;
  reg                        pick_valid;
  reg                        pick_last;
  reg  [2:0]                 pick_tile;
  reg  [63:0]                pick_data;
  reg  [64:0]                selected;
  wire [8*65-1:0]            heads;
  wire [7:0]                 pending;
  wire [BATCHES*64-1:0]      queue_slots;

  // round robin over open tiles
  wire out_free = !skid_valid;
  wire pick_free = !pick_valid | pick_last | out_free;
  wire [7:0] request = pending & {8{pick_free}};
  wire [7:0] upper = request & priority_mask;
  wire [7:0] choice = (|upper) ? upper : request;
  wire [7:0] grant = choice & (~choice + 8'd1);
  wire [2:0] grant_tile = {|(grant & 8'hF0), |(grant & 8'hCC), |(grant & 8'hAA)};

  integer index;

  always @(*) begin
    selected = 65'd0;
    for (index = 0; index < 8; index = index + 1)
      selected = selected | (heads[index*65 +: 65] & {65{grant[index]}});
  end

  // tile buffers and their credits
  genvar tile;
  genvar slot;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : gen_tile
      reg  [POINTER_BITS-1:0] write_pointer;
      reg  [POINTER_BITS-1:0] read_pointer;
      reg  [FILL_BITS-1:0]    fill;
      reg  [FILL_BITS-1:0]    owed;
      reg                     ready_pulse;
      wire [DEPTH*65-1:0]     slots;
      wire                    give = tiles_ready & (owed != {FILL_BITS{1'b0}});

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= {POINTER_BITS{1'b0}};
          read_pointer <= {POINTER_BITS{1'b0}};
          fill <= {FILL_BITS{1'b0}};
          owed <= DEPTH[FILL_BITS-1:0];
          ready_pulse <= 1'b0;
        end else begin
          if (vx_valid[tile])
            write_pointer <= write_pointer + 1'b1;
          if (grant[tile])
            read_pointer <= read_pointer + 1'b1;
          fill <= fill + {{(FILL_BITS-1){1'b0}}, vx_valid[tile]} - {{(FILL_BITS-1){1'b0}}, grant[tile]};
          owed <= owed + {{(FILL_BITS-1){1'b0}}, grant[tile]} - {{(FILL_BITS-1){1'b0}}, give};
          ready_pulse <= give;
        end
      end

      for (slot = 0; slot < DEPTH; slot = slot + 1) begin : gen_slot
        localparam [POINTER_BITS-1:0] INDEX = slot;
        wire       slot_clk;
        reg [64:0] entry;

        vds_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      ((vx_valid[tile] & write_pointer == INDEX) | !rst_n),
          .test_enable (test_mode),
          .gclk        (slot_clk)
        );

        always @(posedge slot_clk) begin
          entry <= {vx_last[tile], vx_data[tile*64 +: 64]};
        end

        assign slots[slot*65 +: 65] = entry;
      end

      assign heads[tile*65 +: 65] = slots[read_pointer*65 +: 65];
      assign pending[tile] = (fill != {FILL_BITS{1'b0}}) & !done[tile];
      assign vx_ready[tile] = ready_pulse;
    end
  endgenerate

  // batch counts from the quantizer, one entry per open batch
  wire queue_ready = queue_fill != {QUEUE_FILL_BITS{1'b0}};
  wire [63:0] queue_head = queue_slots[queue_read*64 +: 64];

  generate
    for (slot = 0; slot < BATCHES; slot = slot + 1) begin : gen_queue
      localparam [QUEUE_BITS-1:0] INDEX = slot;
      wire       slot_clk;
      reg [63:0] entry;

      vds_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((count_valid & queue_write == INDEX) | !rst_n),
        .test_enable (test_mode),
        .gclk        (slot_clk)
      );

      always @(posedge slot_clk) begin
        entry <= count_data;
      end

      assign queue_slots[slot*64 +: 64] = entry;
    end
  endgenerate

  // picked beat, walk-end beats only update the batch counts
  wire picked = |grant;
  wire pick_clk;

  vds_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (picked | !rst_n),
    .test_enable (test_mode),
    .gclk        (pick_clk)
  );

  always @(posedge pick_clk) begin
    pick_last <= selected[64];
    pick_tile <= grant_tile;
    pick_data <= selected[63:0];
  end

  // record or trailer for the output
  wire walk_end = pick_valid & pick_last;
  wire record_due = pick_valid & !pick_last & out_free;
  wire trailer_due = (&done) & queue_ready & !pick_valid & drops_settled & out_free;
  wire up_valid = record_due | trailer_due;
  wire [31:0] dropped = queue_head[63:32] + tile_drops;

  wire [127:0] voxel_record = {4'h1, 20'd0, pick_data[60:53], 8'd0, pick_data[52:45], 11'd0,
                               pick_data[44:40], 3'd0, pick_data[39:35], 3'd0, pick_data[34:30],
                               5'd0, pick_tile[2], pick_data[29:20],
                               5'd0, pick_tile[1], pick_data[19:10],
                               5'd0, pick_tile[0], pick_data[9:0]};
  wire [127:0] trailer_record = {4'h2, 12'd0, batch_seq, emitted_count, dropped, queue_head[31:0]};
  wire [127:0] up_data = trailer_due ? trailer_record : voxel_record;

  always @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      done <= 8'd0;
      priority_mask <= 8'd0;
      batch_seq <= 16'd0;
      emitted_count <= 32'd0;
      pool_sum <= 32'd0;
      sat_sum <= 32'd0;
      tile_drops <= 32'd0;
      drops_settled <= 1'b1;
      queue_write <= {QUEUE_BITS{1'b0}};
      queue_read <= {QUEUE_BITS{1'b0}};
      queue_fill <= {QUEUE_FILL_BITS{1'b0}};
      count_credit <= 1'b0;
    end else begin
      if (pick_free)
        pick_valid <= picked;

      if (picked)
        priority_mask <= ~({grant[6:0], 1'b0} - 8'd1);

      if (trailer_due) begin
        done <= 8'd0;
        batch_seq <= batch_seq + 16'd1;
        emitted_count <= 32'd0;
        pool_sum <= 32'd0;
        sat_sum <= 32'd0;
      end else begin
        if (selected[64])
          done <= done | grant;
        if (walk_end) begin
          pool_sum <= pool_sum + pick_data[31:0];
          sat_sum <= sat_sum + pick_data[63:32];
        end
        if (record_due)
          emitted_count <= emitted_count + 32'd1;
      end

      if (count_valid)
        queue_write <= queue_write + 1'b1;
      if (trailer_due)
        queue_read <= queue_read + 1'b1;
      queue_fill <= queue_fill + {{(QUEUE_FILL_BITS-1){1'b0}}, count_valid} - {{(QUEUE_FILL_BITS-1){1'b0}}, trailer_due};

      // the credit returns when the trailer leaves the port, so a trailer held by m_axis_tready keeps its batch open
      count_credit <= out_valid & out_last & m_axis_tready;

      // the pool and saturation totals settle one cycle after the last walk-end beat
      tile_drops <= pool_sum + sat_sum;
      drops_settled <= !walk_end;
    end
  end

  // output skid buffer
  wire out_open = !out_valid | m_axis_tready;
  wire out_load = out_open & (skid_valid | up_valid);
  wire skid_load = !out_open & up_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= skid_valid | up_valid;
      skid_valid <= 1'b0;
    end else if (up_valid) begin
      skid_valid <= 1'b1;
    end
  end

  wire out_clk;
  wire skid_clk;

  vds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | !rst_n),
    .test_enable (test_mode),
    .gclk        (out_clk)
  );

  vds_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (test_mode),
    .gclk        (skid_clk)
  );

  always @(posedge out_clk) begin
    if (!rst_n) begin
      out_last <= 1'b0;
      out_data <= 128'd0;
    end else if (skid_valid) begin
      out_last <= skid_last;
      out_data <= skid_data;
    end else begin
      out_last <= trailer_due;
      out_data <= up_data;
    end
  end

  always @(posedge skid_clk) begin
    skid_last <= trailer_due;
    skid_data <= up_data;
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = out_last;

  // snapshot of each trailer
  assign snap_valid = trailer_due;
  assign snap_seq = batch_seq;
  assign snap_accepted = queue_head[31:0];
  assign snap_grid = queue_head[63:32];
  assign snap_pool = pool_sum;
  assign snap_sat = sat_sum;
  assign snap_emitted = emitted_count;

endmodule
