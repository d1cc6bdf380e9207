module vds_apb_regs (
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         psel,
  input  wire         penable,
  input  wire         pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  pwdata,
  output reg  [31:0]  prdata,
  output wire         pready,
  output reg          pslverr,
  output reg          irq,
  output wire         commit,
  output wire [119:0] cfg_word,
  input  wire         commit_busy,
  input  wire         core_reset,
  input  wire         core_ready,
  input  wire         snap_take,
  input  wire [15:0]  snap_seq,
  input  wire [31:0]  snap_accepted,
  input  wire [31:0]  snap_grid,
  input  wire [31:0]  snap_pool,
  input  wire [31:0]  snap_sat,
  input  wire [31:0]  snap_emitted,
  input  wire [2:0]   snap_flags
);

  localparam [9:0] REG_CTRL       = 10'd0;
  localparam [9:0] REG_STATUS     = 10'd1;
  localparam [9:0] REG_ORIGIN_X   = 10'd2;
  localparam [9:0] REG_ORIGIN_Y   = 10'd3;
  localparam [9:0] REG_ORIGIN_Z   = 10'd4;
  localparam [9:0] REG_SCALE      = 10'd5;
  localparam [9:0] REG_IRQ_ENABLE = 10'd6;
  localparam [9:0] REG_IRQ_STATUS = 10'd7;
  localparam [9:0] REG_BATCH_SEQ  = 10'd8;
  localparam [9:0] REG_ACCEPTED   = 10'd9;
  localparam [9:0] REG_DROP_GRID  = 10'd10;
  localparam [9:0] REG_DROP_POOL  = 10'd11;
  localparam [9:0] REG_DROP_SAT   = 10'd12;
  localparam [9:0] REG_EMITTED    = 10'd13;
  localparam [9:0] REG_ID         = 10'd14;

  localparam [31:0] BLOCK_ID = 32'h5644_5301;

  reg [31:0] origin_x;
  reg [31:0] origin_y;
  reg [31:0] origin_z;
  reg [23:0] scale;
  reg [3:0]  irq_enable;
  reg [3:0]  irq_status;
  reg [15:0] batch_seq;
  reg [31:0] accepted;
  reg [31:0] drop_grid;
  reg [31:0] drop_pool;
  reg [31:0] drop_sat;
  reg [31:0] emitted;
  reg [31:0] read_data;

  // bus phases
  wire [9:0] word = paddr[11:2];
  wire setup = psel & !penable;
  wire waiting = psel & penable & !pready;
  wire write = psel & penable & pwrite & pready;
  wire listed = word <= REG_ID;
  wire core_side = word >= REG_BATCH_SEQ && word <= REG_EMITTED;
  wire access_error = !listed | (!pwrite & core_side & core_reset);

  assign pready = rst_n;
  assign commit = write & (word == REG_CTRL) & pwdata[0];
  assign cfg_word = {scale, origin_z, origin_y, origin_x};

  // configuration
  always @(posedge pclk) begin
    if (!rst_n) begin
      origin_x <= 32'd0;
      origin_y <= 32'd0;
      origin_z <= 32'd0;
      scale <= 24'h01_0000;
      irq_enable <= 4'd0;
    end else if (write) begin
      if (word == REG_ORIGIN_X)
        origin_x <= pwdata;
      if (word == REG_ORIGIN_Y)
        origin_y <= pwdata;
      if (word == REG_ORIGIN_Z)
        origin_z <= pwdata;
      if (word == REG_SCALE)
        scale <= pwdata[23:0];
      if (word == REG_IRQ_ENABLE)
        irq_enable <= pwdata[3:0];
    end
  end

  // events, a set from the crossing wins over a clear in the same cycle
  wire [3:0] irq_clear = (write && word == REG_IRQ_STATUS) ? pwdata[3:0] : 4'd0;
  wire [3:0] irq_set = snap_take ? {snap_flags, 1'b1} : 4'd0;

  always @(posedge pclk) begin
    if (!rst_n) begin
      irq_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // snapshot of the last trailer
  always @(posedge pclk) begin
    if (!rst_n) begin
      batch_seq <= 16'd0;
      accepted <= 32'd0;
      drop_grid <= 32'd0;
      drop_pool <= 32'd0;
      drop_sat <= 32'd0;
      emitted <= 32'd0;
    end else if (snap_take) begin
      batch_seq <= snap_seq;
      accepted <= snap_accepted;
      drop_grid <= snap_grid;
      drop_pool <= snap_pool;
      drop_sat <= snap_sat;
      emitted <= snap_emitted;
    end
  end

  // read back
  always @(*) begin
    case (word)
      REG_STATUS:     read_data = {29'd0, core_ready, core_reset, commit_busy};
      REG_ORIGIN_X:   read_data = origin_x;
      REG_ORIGIN_Y:   read_data = origin_y;
      REG_ORIGIN_Z:   read_data = origin_z;
      REG_SCALE:      read_data = {8'd0, scale};
      REG_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      REG_IRQ_STATUS: read_data = {28'd0, irq_status};
      REG_BATCH_SEQ:  read_data = {16'd0, batch_seq};
      REG_ACCEPTED:   read_data = accepted;
      REG_DROP_GRID:  read_data = drop_grid;
      REG_DROP_POOL:  read_data = drop_pool;
      REG_DROP_SAT:   read_data = drop_sat;
      REG_EMITTED:    read_data = emitted;
      REG_ID:         read_data = BLOCK_ID;
      default:        read_data = 32'd0;
    endcase
  end

  // The response is prepared in the setup cycle and held through a wait
  // state, which an access set up just after the apb reset can take. It has
  // no reset because a setup cycle can end on the last edge of that reset.
  always @(posedge pclk) begin
    if (!waiting) begin
      prdata <= (setup & !pwrite) ? read_data : 32'd0;
      pslverr <= setup & access_error;
    end
  end

endmodule
