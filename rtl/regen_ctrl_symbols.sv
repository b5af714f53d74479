// Symbol store
module regen_ctrl_symbols (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_idle_n,

  input  logic [63:0] sym_data,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic        sym_last,

  input  logic        swap,
  output logic        symbols_loaded,

  input  logic        symbol_read,
  input  logic [8:0]  symbol_address,
  output logic [63:0] symbol_data
);

  logic        read_half;
  logic        read_half_delayed;
  logic        data_half;
  logic [8:0]  load_pointer;
  logic [8:0]  word_address;
  logic [8:0]  following_address;
  logic        loaded_next;
  logic        transfer;
  logic        store_enable;
  logic [8:0]  store_address;
  logic [63:0] store_data;

  logic        half0_enable;
  logic        half0_write;
  logic [8:0]  half0_address;
  logic [63:0] half0_read_data;
  logic        half1_enable;
  logic        half1_write;
  logic [8:0]  half1_address;
  logic [63:0] half1_read_data;

  // Accept the symbol stream
  // A word that arrives on the swap edge is the first word of the new load.
  assign transfer = sym_valid & sym_ready;
  assign word_address = swap ? 9'd0 : load_pointer;
  assign following_address = swap ? 9'd1 : load_pointer + 9'd1;

  always_comb begin
    if (swap) begin
      loaded_next = transfer & sym_last;
    end else begin
      loaded_next = symbols_loaded | (transfer & (sym_last | word_address == 9'd511));
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_pointer <= '0;
      symbols_loaded <= 1'b0;
      read_half <= 1'b1;
      read_half_delayed <= 1'b1;
      data_half <= 1'b1;
      store_enable <= 1'b0;
      store_address <= '0;
      store_data <= '0;
    end else begin
      load_pointer <= transfer ? following_address : word_address;
      symbols_loaded <= loaded_next;
      read_half <= read_half ^ swap;
      read_half_delayed <= read_half;
      data_half <= read_half_delayed;
      store_enable <= transfer;
      if (transfer) begin
        store_address <= word_address;
      end

      // Enable the data register from ready alone to keep sym_valid off its 64 enables
      if (sym_ready) begin
        store_data <= sym_data;
      end
    end
  end

  // Drive ready from a flop cleared by idle_n, not by the reset. It is then low through a core
  // reset and high in the first cycle after it.
  always_ff @(posedge clk) begin
    sym_ready <= core_idle_n & ~loaded_next;
  end

  // Give each half to the lanes or to the load
  assign half0_enable = read_half ? store_enable : symbol_read;
  assign half0_write = read_half & store_enable;
  assign half0_address = read_half ? store_address : symbol_address;
  assign half1_enable = read_half ? symbol_read : store_enable;
  assign half1_write = ~read_half & store_enable;
  assign half1_address = read_half ? symbol_address : store_address;

  sram_1p_512x64 u_symbol_half0 (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(half0_enable),
    .write(half0_write),
    .address(half0_address),
    .write_data(store_data),
    .read_data(half0_read_data)
  );

  sram_1p_512x64 u_symbol_half1 (
    .clk(clk),
    .rst_n(core_reset_n),
    .enable(half1_enable),
    .write(half1_write),
    .address(half1_address),
    .write_data(store_data),
    .read_data(half1_read_data)
  );

  // Return the data of the half that was read two cycles ago
  assign symbol_data = data_half ? half1_read_data : half0_read_data;

endmodule
