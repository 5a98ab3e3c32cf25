// ====================================================================
// vrx_regs.sv : host registers and RAM access registers
// ====================================================================

module vrx_regs (
  input  logic        core_clk,
  input  logic        core_rst_edge_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        acc_enable,
  output logic [2:0]  acc_column,
  output logic        acc_clear_count,
  output logic        upd_start,
  output logic [2:0]  upd_column,
  output logic [3:0]  upd_gain,
  output logic        host_req,
  output logic        host_write,
  output logic [2:0]  host_ram,
  output logic [10:0] host_addr,
  output logic [63:0] host_wdata,
  output logic [63:0] host_mask,
  input  logic        host_done,
  input  logic [63:0] host_rdata,
  input  logic        drop_event,
  input  logic        sym_early_event,
  input  logic        upd_done_event,
  input  logic [7:0]  sync_count,
  input  logic        upd_busy,
  input  logic [7:0]  upd_next_tone
);

  // ------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------
  localparam logic [31:0] ID_VALUE = 32'h5652_5801;

  localparam logic [3:0] REG_ID         = 4'h0;
  localparam logic [3:0] REG_STATUS     = 4'h1;
  localparam logic [3:0] REG_DROP_COUNT = 4'h2;
  localparam logic [3:0] REG_ACC_CTRL   = 4'h3;
  localparam logic [3:0] REG_UPD_CTRL   = 4'h4;
  localparam logic [3:0] REG_UPD_STATUS = 4'h5;
  localparam logic [3:0] REG_MEM_ADDR   = 4'h8;
  localparam logic [3:0] REG_MEM_WDATA0 = 4'h9;
  localparam logic [3:0] REG_MEM_WDATA1 = 4'hA;
  localparam logic [3:0] REG_MEM_MASK0  = 4'hB;
  localparam logic [3:0] REG_MEM_MASK1  = 4'hC;
  localparam logic [3:0] REG_MEM_CMD    = 4'hD;
  localparam logic [3:0] REG_MEM_RDATA0 = 4'hE;
  localparam logic [3:0] REG_MEM_RDATA1 = 4'hF;

  // MEM_WDATA0, MEM_WDATA1, MEM_MASK0, MEM_MASK1
  localparam logic [31:0] ACCESS_RESET [4] = '{32'h0000_0000, 32'h0000_0000,
                                              32'hFFFF_FFFF, 32'hFFFF_FFFF};

  logic        write_status;
  logic        write_drop_count;
  logic        write_acc_ctrl;
  logic        write_upd_ctrl;
  logic        write_mem_addr;
  logic        write_mem_wdata1;
  logic        write_mem_cmd;

  logic        drop_flag;
  logic        sym_early_flag;
  logic        mem_done;
  logic        mem_overrun;
  logic        upd_done_flag;
  logic [15:0] drop_count;
  logic [10:0] mem_word;
  logic [2:0]  mem_ram;
  logic        mem_stream;
  logic [31:0] access_word [4];
  logic [63:0] mem_rdata;
  logic        host_increment;

  logic        access_start;
  logic        access_dropped;
  logic        access_taken;
  logic        access_done;
  logic        access_clk;

  assign write_status     = reg_write && reg_addr == REG_STATUS;
  assign write_drop_count = reg_write && reg_addr == REG_DROP_COUNT;
  assign write_acc_ctrl   = reg_write && reg_addr == REG_ACC_CTRL;
  assign write_upd_ctrl   = reg_write && reg_addr == REG_UPD_CTRL;
  assign write_mem_addr   = reg_write && reg_addr == REG_MEM_ADDR;
  assign write_mem_wdata1 = reg_write && reg_addr == REG_MEM_WDATA1;
  assign write_mem_cmd    = reg_write && reg_addr == REG_MEM_CMD;

  // ------------------------------------------------------------------
  // RAM access requests
  // ------------------------------------------------------------------
  assign access_start   = write_mem_cmd || (write_mem_wdata1 && mem_stream);
  assign access_dropped = access_start && host_req;
  assign access_taken   = access_start && !host_req;
  assign access_done    = host_req && host_done;

  // ------------------------------------------------------------------
  // Control and status
  // ------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n) begin
      drop_flag       <= 1'b0;
      sym_early_flag  <= 1'b0;
      mem_overrun     <= 1'b0;
      upd_done_flag   <= 1'b0;
      mem_done        <= 1'b0;
      drop_count      <= '0;
      acc_enable      <= 1'b0;
      acc_column      <= 3'd2;
      acc_clear_count <= 1'b0;
      upd_start       <= 1'b0;
      upd_column      <= 3'd2;
      upd_gain        <= 4'd4;
      mem_word        <= '0;
      mem_ram         <= '0;
      mem_stream      <= 1'b0;
      host_req        <= 1'b0;
    end else begin
      // Sticky flags
      // An event in the cycle of its clearing write is kept.
      drop_flag      <= drop_event      || (drop_flag      && !(write_status && reg_wdata[1]));
      sym_early_flag <= sym_early_event || (sym_early_flag && !(write_status && reg_wdata[2]));
      mem_overrun    <= access_dropped  || (mem_overrun    && !(write_status && reg_wdata[4]));
      upd_done_flag  <= upd_done_event  || (upd_done_flag  && !(write_status && reg_wdata[6]));

      // Drop counter
      // A drop in the cycle of the clearing write counts as the first one.
      if (write_drop_count)
        drop_count <= {15'd0, drop_event};
      else if (drop_event && drop_count != 16'hFFFF)
        drop_count <= drop_count + 16'd1;

      if (write_acc_ctrl) begin
        acc_enable <= reg_wdata[0];
        acc_column <= reg_wdata[6:4];
      end
      acc_clear_count <= write_acc_ctrl && reg_wdata[1];

      if (write_upd_ctrl) begin
        upd_column <= reg_wdata[6:4];
        upd_gain   <= reg_wdata[11:8];
      end
      upd_start <= write_upd_ctrl && reg_wdata[0] && !upd_busy;

      if (write_mem_addr) begin
        mem_word   <= reg_wdata[10:0];
        mem_ram    <= reg_wdata[14:12];
        mem_stream <= reg_wdata[15];
      end else if (access_done && host_increment) begin
        mem_word <= mem_word + 11'd1;
      end

      host_req <= access_taken || (host_req && !host_done);
      mem_done <= access_done || (mem_done && !access_taken);
    end
  end

  // ------------------------------------------------------------------
  // Write data and mask registers
  // ------------------------------------------------------------------
  // These run on core_clk without a gate. A reset that is already low at
  // time zero acts in simulation only at a clock edge, which a closed gate
  // would never deliver, and the masks must come up as all ones.
  for (genvar i = 0; i < 4; i++) begin : g_access_word
    logic [31:0] value;

    always_ff @(posedge core_clk) begin
      if (!core_rst_edge_n)
        value <= ACCESS_RESET[i];
      else if (reg_write && reg_addr == REG_MEM_WDATA0 + 4'(i))
        value <= reg_wdata;
    end

    assign access_word[i] = value;
  end

  // ------------------------------------------------------------------
  // Access in flight
  // ------------------------------------------------------------------
  // Copy the command at its start, so the host can load the next word
  // while this one waits for the RAM. A stream start takes MEM_WDATA1
  // from the write that starts it.
  vrx_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_taken),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    host_write     <= !write_mem_cmd || reg_wdata[0];
    host_increment <= !write_mem_cmd || reg_wdata[1];
    host_ram       <= mem_ram;
    host_addr      <= mem_word;
    host_wdata     <= {write_mem_wdata1 ? reg_wdata : access_word[1], access_word[0]};
    host_mask      <= {access_word[3], access_word[2]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_edge_n)
      mem_rdata <= '0;
    else if (access_done && !host_write)
      mem_rdata <= host_rdata;
  end

  // ------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------
  always_comb begin
    case (reg_addr)
      REG_ID:         reg_rdata = ID_VALUE;
      REG_STATUS:     reg_rdata = {25'd0, upd_done_flag, upd_busy, mem_overrun, mem_done,
                                   sym_early_flag, drop_flag, core_ready};
      REG_DROP_COUNT: reg_rdata = {16'd0, drop_count};
      REG_ACC_CTRL:   reg_rdata = {16'd0, sync_count, 1'b0, acc_column, 3'd0, acc_enable};
      REG_UPD_CTRL:   reg_rdata = {20'd0, upd_gain, 1'b0, upd_column, 4'd0};
      REG_UPD_STATUS: reg_rdata = {16'd0, upd_next_tone, 7'd0, upd_busy};
      REG_MEM_ADDR:   reg_rdata = {16'd0, mem_stream, mem_ram, 1'b0, mem_word};
      REG_MEM_WDATA0: reg_rdata = access_word[0];
      REG_MEM_WDATA1: reg_rdata = access_word[1];
      REG_MEM_MASK0:  reg_rdata = access_word[2];
      REG_MEM_MASK1:  reg_rdata = access_word[3];
      REG_MEM_RDATA0: reg_rdata = mem_rdata[31:0];
      REG_MEM_RDATA1: reg_rdata = mem_rdata[63:32];
      default:        reg_rdata = '0;
    endcase
  end

endmodule
