// ====================================================================
// vrx_ram_arbiter.sv : SRAM pin registers and read capture
// ====================================================================

module vrx_ram_arbiter #(
  parameter int ADDRESS_BITS = 11,
  parameter int DATA_BITS    = 64
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Feeder or accumulator, first priority
  input  logic                    first_request,
  input  logic                    first_write,
  input  logic [ADDRESS_BITS-1:0] first_address,
  input  logic [DATA_BITS-1:0]    first_data,
  input  logic [DATA_BITS-1:0]    first_mask,

  // Update engine
  input  logic                    update_request,
  input  logic                    update_write,
  input  logic [ADDRESS_BITS-1:0] update_address,
  input  logic [DATA_BITS-1:0]    update_data,
  input  logic [DATA_BITS-1:0]    update_mask,

  // Host, last priority
  input  logic                    host_request,
  input  logic                    host_write,
  input  logic [ADDRESS_BITS-1:0] host_address,
  input  logic [DATA_BITS-1:0]    host_data,
  input  logic [DATA_BITS-1:0]    host_mask,
  output logic                    host_grant,

  // SRAM pins
  output logic                    ram_enable,
  output logic                    ram_write,
  output logic                    ram_read,
  output logic [ADDRESS_BITS-1:0] ram_address,
  output logic [DATA_BITS-1:0]    ram_data,
  output logic [DATA_BITS-1:0]    ram_mask,
  input  logic [DATA_BITS-1:0]    ram_read_data,
  output logic [DATA_BITS-1:0]    read_data
);

  logic                    access;
  logic                    selected_write;
  logic [ADDRESS_BITS-1:0] selected_address;
  logic [DATA_BITS-1:0]    selected_data;
  logic [DATA_BITS-1:0]    selected_mask;

  // ------------------------------------------------------------------
  // Priority select
  // ------------------------------------------------------------------
  assign access     = first_request || update_request || host_request;
  assign host_grant = host_request && !first_request && !update_request;

  always_comb begin
    if (first_request) begin
      selected_write   = first_write;
      selected_address = first_address;
      selected_data    = first_data;
      selected_mask    = first_mask;
    end else if (update_request) begin
      selected_write   = update_write;
      selected_address = update_address;
      selected_data    = update_data;
      selected_mask    = update_mask;
    end else begin
      selected_write   = host_write;
      selected_address = host_address;
      selected_data    = host_data;
      selected_mask    = host_mask;
    end
  end

  // ------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------
  // No asynchronous reset here, and every input comes from registers that
  // the reset clears only at an edge. The enables clear at that same
  // edge, so no SRAM pin moves between edges and the contents survive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
      ram_read   <= 1'b0;
    end else begin
      ram_enable <= access;
      ram_write  <= access && selected_write;
      ram_read   <= access && !selected_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      ram_address <= selected_address;
      ram_data    <= selected_data;
      ram_mask    <= selected_mask;
    end
  end

  // ------------------------------------------------------------------
  // Read capture
  // ------------------------------------------------------------------
  // Loads in every cycle with nothing in front of it, because the
  // 2048x64 clock-to-output leaves no room for a select. It has no reset,
  // since an asynchronous one would move the write data between edges.
  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
  end

endmodule
