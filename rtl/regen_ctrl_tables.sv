// Context and path tables
module regen_ctrl_tables (
  input  logic        clk,
  input  logic        core_reset_n,

  input  logic        sequencer_path_read,
  input  logic [7:0]  sequencer_path_address,
  input  logic        sequencer_context_read,
  input  logic [7:0]  sequencer_context_address,

  input  logic        table_request,
  input  logic        table_select,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,

  output logic [63:0] path_read_data,
  output logic [63:0] context_read_data
);

  logic       path_enable;
  logic       path_write;
  logic [7:0] path_address;
  logic       context_enable;
  logic       context_write;
  logic [7:0] context_address;

  // Register the path table request, sequencer first
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      path_enable <= 1'b0;
      path_write <= 1'b0;
      path_address <= '0;
    end else if (sequencer_path_read) begin
      path_enable <= 1'b1;
      path_write <= 1'b0;
      path_address <= sequencer_path_address;
    end else if (table_request && table_select) begin
      path_enable <= 1'b1;
      path_write <= table_write;
      path_address <= table_index;
    end else begin
      path_enable <= 1'b0;
      path_write <= 1'b0;
    end
  end

  // Register the context table request, sequencer first
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      context_enable <= 1'b0;
      context_write <= 1'b0;
      context_address <= '0;
    end else if (sequencer_context_read) begin
      context_enable <= 1'b1;
      context_write <= 1'b0;
      context_address <= sequencer_context_address;
    end else if (table_request && !table_select) begin
      context_enable <= 1'b1;
      context_write <= table_write;
      context_address <= table_index;
    end else begin
      context_enable <= 1'b0;
      context_write <= 1'b0;
    end
  end

  sram_1p_256x64 u_context_table (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(context_enable),
    .write(context_write),
    .address(context_address),
    .write_data(table_write_data),
    .read_data(context_read_data)
  );

  sram_1p_256x64 u_path_table (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(path_enable),
    .write(path_write),
    .address(path_address),
    .write_data(table_write_data),
    .read_data(path_read_data)
  );

endmodule
