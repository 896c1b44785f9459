module cfg_regs (
  input         clk,
  input         rst,
  input         scan_en,
  input         cfg_clk,
  input         cfg_rst,

  input         s_axil_awvalid,
  output        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  [11:0] s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input         s_axil_wvalid,
  output        s_axil_wready,
  input  [31:0] s_axil_wdata,
  input  [3:0]  s_axil_wstrb,
  output        s_axil_bvalid,
  input         s_axil_bready,
  output [1:0]  s_axil_bresp,
  input         s_axil_arvalid,
  output        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  [11:0] s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output        s_axil_rvalid,
  input         s_axil_rready,
  output [31:0] s_axil_rdata,
  output [1:0]  s_axil_rresp,

  output [63:0] cfg_map_base,
  output [31:0] cfg_map_size,
  output [31:0] cfg_claim_age,
  output        cfg_drain,
  output        cfg_no_prefetch,

  output        cmd_enable,
  output        cmd_disable,
  output        cmd_bist_start,
  output        cmd_clear,
  output        cmd_release,
  output [3:0]  cmd_release_slot,

  input         st_enabled,
  input         st_idle,
  input         st_journal_empty,
  input         st_bist_running,
  input         st_enable_refused,
  input         st_bist_refused,
  input  [15:0] st_poison,
  input  [31:0] st_dropped,
  input  [31:0] st_read_errors,
  input  [31:0] st_write_errors,
  input         st_bist_done,
  input         st_bist_pass,
  input  [9:0]  st_bist_fail,
  input  [15:0] st_bist_cycles
);

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h004;
  localparam [11:0] ADDR_CONFIG = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_MAP_BASE_LO = 12'h010;
  localparam [11:0] ADDR_MAP_BASE_HI = 12'h014;
  localparam [11:0] ADDR_MAP_SIZE = 12'h018;
  localparam [11:0] ADDR_CLAIM_AGE = 12'h01C;
  localparam [11:0] ADDR_POISON = 12'h020;
  localparam [11:0] ADDR_RELEASE = 12'h024;
  localparam [11:0] ADDR_DROPPED = 12'h028;
  localparam [11:0] ADDR_READ_ERRORS = 12'h02C;
  localparam [11:0] ADDR_WRITE_ERRORS = 12'h030;
  localparam [11:0] ADDR_BIST_STATUS = 12'h040;
  localparam [11:0] ADDR_BIST_FAIL = 12'h044;
  localparam [11:0] ADDR_BIST_CYCLES = 12'h048;

  localparam [31:0] ID_VALUE = 32'h484D5701;
  localparam [31:0] CLAIM_AGE_RESET = 32'd256;

  // ready after reset
  reg [1:0] wake_q;

  always @(posedge cfg_clk) begin
    if (cfg_rst)
      wake_q <= 2'b00;
    else
      wake_q <= {wake_q[0], 1'b1};
  end

  wire open = wake_q[1];

  // write address and data
  reg        aw_full_q;
  reg [9:0]  aw_index_q;
  reg        w_full_q;
  reg [31:0] w_data_q;
  reg [3:0]  w_strb_q;
  reg        bvalid_q;

  wire aw_take = s_axil_awvalid & s_axil_awready;
  wire w_take = s_axil_wvalid & s_axil_wready;
  wire write_now = aw_full_q & w_full_q;

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      if (aw_take)
        aw_full_q <= 1'b1;
      if (w_take)
        w_full_q <= 1'b1;

      if (write_now) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (aw_take)
      aw_index_q <= s_axil_awaddr[11:2];
  end

  wire write_data_load = w_take;
  wire write_data_clk;

  clock_gate #(.DRIVE(2)) u_cg_write_data (.clk(cfg_clk), .enable(write_data_load), .scan_en(scan_en), .gclk(write_data_clk));

  always @(posedge write_data_clk) begin
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
  end

  assign s_axil_awready = open & ~aw_full_q & ~bvalid_q;
  assign s_axil_wready = open & ~w_full_q & ~bvalid_q;
  assign s_axil_bvalid = bvalid_q;

  // register writes
  wire [31:0] byte_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};

  wire write_ctrl = write_now & (aw_index_q == ADDR_CTRL[11:2]);
  wire write_config = write_now & (aw_index_q == ADDR_CONFIG[11:2]);
  wire write_base_lo = write_now & (aw_index_q == ADDR_MAP_BASE_LO[11:2]);
  wire write_base_hi = write_now & (aw_index_q == ADDR_MAP_BASE_HI[11:2]);
  wire write_size = write_now & (aw_index_q == ADDR_MAP_SIZE[11:2]);
  wire write_claim_age = write_now & (aw_index_q == ADDR_CLAIM_AGE[11:2]);
  wire write_release = write_now & (aw_index_q == ADDR_RELEASE[11:2]);

  // write response
  // the error bit is decoded from the held address and loaded on the edge
  // that performs the write, since the master may move awaddr after its handshake.
  reg write_mapped;
  reg write_error_q;

  always @(*) begin
    case (aw_index_q)
      ADDR_CTRL[11:2],
      ADDR_CONFIG[11:2],
      ADDR_MAP_BASE_LO[11:2],
      ADDR_MAP_BASE_HI[11:2],
      ADDR_MAP_SIZE[11:2],
      ADDR_CLAIM_AGE[11:2],
      ADDR_RELEASE[11:2]: write_mapped = 1'b1;
      default: write_mapped = 1'b0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst)
      write_error_q <= 1'b0;
    else if (write_now)
      write_error_q <= ~write_mapped;
  end

  assign s_axil_bresp = {write_error_q, 1'b0};

  reg        drain_q;
  reg        no_prefetch_q;
  reg [31:12] base_lo_q;
  reg [31:0] base_hi_q;
  reg [31:0] size_q;
  reg [31:0] claim_age_q;

  always @(posedge cfg_clk) begin
    if (cfg_rst)
      drain_q <= 1'b0;
    else if (write_config & w_strb_q[0])
      drain_q <= w_data_q[0];
  end

  // CONFIG.NO_PREFETCH (ECO 2): written and reset like DRAIN
  always @(posedge cfg_clk) begin
    if (cfg_rst)
      no_prefetch_q <= 1'b0;
    else if (write_config & w_strb_q[0])
      no_prefetch_q <= w_data_q[1];
  end

  // one gated bank a register
  wire base_lo_load = cfg_rst | write_base_lo;
  wire base_hi_load = cfg_rst | write_base_hi;
  wire size_load = cfg_rst | write_size;
  wire claim_age_load = cfg_rst | write_claim_age;
  wire base_lo_clk;
  wire base_hi_clk;
  wire size_clk;
  wire claim_age_clk;

  clock_gate #(.DRIVE(1)) u_cg_base_lo (.clk(cfg_clk), .enable(base_lo_load), .scan_en(scan_en), .gclk(base_lo_clk));
  clock_gate #(.DRIVE(1)) u_cg_base_hi (.clk(cfg_clk), .enable(base_hi_load), .scan_en(scan_en), .gclk(base_hi_clk));
  clock_gate #(.DRIVE(1)) u_cg_size (.clk(cfg_clk), .enable(size_load), .scan_en(scan_en), .gclk(size_clk));
  clock_gate #(.DRIVE(1)) u_cg_claim_age (.clk(cfg_clk), .enable(claim_age_load), .scan_en(scan_en), .gclk(claim_age_clk));

  always @(posedge base_lo_clk) begin
    if (cfg_rst)
      base_lo_q <= 20'd0;
    else if (write_base_lo)
      base_lo_q <= (base_lo_q & ~byte_mask[31:12]) | (w_data_q[31:12] & byte_mask[31:12]);
  end

  always @(posedge base_hi_clk) begin
    if (cfg_rst)
      base_hi_q <= 32'd0;
    else if (write_base_hi)
      base_hi_q <= (base_hi_q & ~byte_mask) | (w_data_q & byte_mask);
  end

  always @(posedge size_clk) begin
    if (cfg_rst)
      size_q <= 32'd0;
    else if (write_size)
      size_q <= (size_q & ~byte_mask) | (w_data_q & byte_mask);
  end

  always @(posedge claim_age_clk) begin
    if (cfg_rst)
      claim_age_q <= CLAIM_AGE_RESET;
    else if (write_claim_age)
      claim_age_q <= (claim_age_q & ~byte_mask) | (w_data_q & byte_mask);
  end

  assign cfg_drain = drain_q;
  assign cfg_no_prefetch = no_prefetch_q;
  assign cfg_map_base = {base_hi_q, base_lo_q, 12'd0};
  assign cfg_map_size = size_q;
  assign cfg_claim_age = claim_age_q;

  // commands
  // each CTRL or RELEASE write flips the toggle and holds its bits until the
  // next such write. reset clears the bits with the toggle, so a configuration
  // reset alone cannot raise a pulse on the clk side.
  reg       command_toggle_q;
  reg [3:0] command_ctrl_q;
  reg       command_release_q;
  reg [3:0] command_slot_q;

  always @(posedge cfg_clk) begin
    if (cfg_rst) begin
      command_toggle_q <= 1'b0;
      command_ctrl_q <= 4'd0;
      command_release_q <= 1'b0;
      command_slot_q <= 4'd0;
    end else if (write_ctrl) begin
      command_toggle_q <= ~command_toggle_q;
      command_ctrl_q <= w_data_q[3:0] & byte_mask[3:0];
      command_release_q <= 1'b0;
    end else if (write_release) begin
      command_toggle_q <= ~command_toggle_q;
      command_ctrl_q <= 4'd0;
      command_release_q <= w_data_q[8] & w_strb_q[1];
      command_slot_q <= w_data_q[3:0] & byte_mask[3:0];
    end
  end

  cfg_command u_command (
    .clk              (clk),
    .rst              (rst),
    .command_toggle   (command_toggle_q),
    .command_ctrl     (command_ctrl_q),
    .command_release  (command_release_q),
    .command_slot     (command_slot_q),
    .cmd_enable       (cmd_enable),
    .cmd_disable      (cmd_disable),
    .cmd_bist_start   (cmd_bist_start),
    .cmd_clear        (cmd_clear),
    .cmd_release      (cmd_release),
    .cmd_release_slot (cmd_release_slot)
  );

  // register reads
  // core-domain status is muxed straight into the read register. the path
  // from clk is timed over one clk period.
  reg [31:0] read_word;

  always @(*) begin
    case (s_axil_araddr[11:2])
      ADDR_ID[11:2]: read_word = ID_VALUE;
      ADDR_CONFIG[11:2]: read_word = {30'd0, no_prefetch_q, drain_q};
      ADDR_STATUS[11:2]: read_word = {26'd0, st_bist_refused, st_enable_refused, st_bist_running, st_journal_empty, st_idle, st_enabled};
      ADDR_MAP_BASE_LO[11:2]: read_word = {base_lo_q, 12'd0};
      ADDR_MAP_BASE_HI[11:2]: read_word = base_hi_q;
      ADDR_MAP_SIZE[11:2]: read_word = size_q;
      ADDR_CLAIM_AGE[11:2]: read_word = claim_age_q;
      ADDR_POISON[11:2]: read_word = {16'd0, st_poison};
      ADDR_DROPPED[11:2]: read_word = st_dropped;
      ADDR_READ_ERRORS[11:2]: read_word = st_read_errors;
      ADDR_WRITE_ERRORS[11:2]: read_word = st_write_errors;
      ADDR_BIST_STATUS[11:2]: read_word = {29'd0, st_bist_pass, st_bist_done, st_bist_running};
      ADDR_BIST_FAIL[11:2]: read_word = {22'd0, st_bist_fail};
      ADDR_BIST_CYCLES[11:2]: read_word = {16'd0, st_bist_cycles};
      default: read_word = 32'd0;
    endcase
  end

  reg        rvalid_q;
  reg [31:0] rdata_q;

  wire ar_take = s_axil_arvalid & s_axil_arready;

  always @(posedge cfg_clk) begin
    if (cfg_rst)
      rvalid_q <= 1'b0;
    else if (ar_take)
      rvalid_q <= 1'b1;
    else if (s_axil_rready)
      rvalid_q <= 1'b0;
  end

  wire read_data_load = ar_take;
  wire read_data_clk;

  clock_gate #(.DRIVE(1)) u_cg_read_data (.clk(cfg_clk), .enable(read_data_load), .scan_en(scan_en), .gclk(read_data_clk));

  always @(posedge read_data_clk) begin
    if (ar_take)
      rdata_q <= read_word;
  end

  assign s_axil_arready = open & ~rvalid_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;

  // read response
  reg read_mapped;
  reg read_error_q;

  always @(*) begin
    case (s_axil_araddr[11:2])
      ADDR_ID[11:2],
      ADDR_CTRL[11:2],
      ADDR_CONFIG[11:2],
      ADDR_STATUS[11:2],
      ADDR_MAP_BASE_LO[11:2],
      ADDR_MAP_BASE_HI[11:2],
      ADDR_MAP_SIZE[11:2],
      ADDR_CLAIM_AGE[11:2],
      ADDR_POISON[11:2],
      ADDR_RELEASE[11:2],
      ADDR_DROPPED[11:2],
      ADDR_READ_ERRORS[11:2],
      ADDR_WRITE_ERRORS[11:2],
      ADDR_BIST_STATUS[11:2],
      ADDR_BIST_FAIL[11:2],
      ADDR_BIST_CYCLES[11:2]: read_mapped = 1'b1;
      default: read_mapped = 1'b0;
    endcase
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst)
      read_error_q <= 1'b0;
    else if (ar_take)
      read_error_q <= ~read_mapped;
  end

  assign s_axil_rresp = {read_error_q, 1'b0};

endmodule
