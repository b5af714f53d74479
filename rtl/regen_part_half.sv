// Chip buffer half read-modify-write
module regen_part_half
  import regen_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     slot_valid,
  input  logic                     slot_update,
  input  logic                     slot_read,
  input  logic [8:0]               slot_address,
  input  logic [4*SUM_WIDTH-1:0]   product,
  input  logic [3:0]               product_above,
  input  logic [3:0]               product_below,
  output logic [2*SUM_WIDTH-1:0]   read_data_even,
  output logic [2*SUM_WIDTH-1:0]   read_data_odd,
  output logic                     write_enable,
  output logic [8:0]               write_address,
  output logic                     saturated,
  output logic                     busy
);

  localparam int LANES_PER_PAIR = 4;
  localparam int PAIR_WIDTH_BITS = LANES_PER_PAIR * SUM_WIDTH;

  // Slot at the read edge
  logic                       read_valid;
  logic                       read_update;
  logic [8:0]                 read_address;

  // Slot at the capture edge
  logic                       capture_valid;
  logic                       capture_update;
  logic [8:0]                 capture_address;
  logic [PAIR_WIDTH_BITS-1:0] capture_product;
  logic [LANES_PER_PAIR-1:0]  capture_above;
  logic [LANES_PER_PAIR-1:0]  capture_below;
  logic                       select_memory;
  logic                       select_sum;
  logic                       select_first;
  logic                       select_second;

  // Sum register and history
  logic                       sum_valid;
  logic [8:0]                 sum_address;
  logic [PAIR_WIDTH_BITS-1:0] sum;
  logic                       first_valid;
  logic [8:0]                 first_address;
  logic [PAIR_WIDTH_BITS-1:0] first_sum;
  logic                       second_valid;
  logic [PAIR_WIDTH_BITS-1:0] second_sum;

  logic [PAIR_WIDTH_BITS-1:0] memory_data;
  logic                       match_sum;
  logic                       match_first;
  logic                       match_second;
  logic [PAIR_WIDTH_BITS-1:0] operand;
  logic [PAIR_WIDTH_BITS-1:0] addend;
  logic [PAIR_WIDTH_BITS-1:0] sum_next;
  logic [LANES_PER_PAIR-1:0]  lane_overflow;

  // Macros of the even and odd chip
  sram_2p_512x32 u_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (slot_read),
    .read_address  (slot_address),
    .read_data     (read_data_even),
    .write_enable  (sum_valid),
    .write_address (sum_address),
    .write_data    (sum[2*SUM_WIDTH-1:0])
  );

  sram_2p_512x32 u_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (slot_read),
    .read_address  (slot_address),
    .read_data     (read_data_odd),
    .write_enable  (sum_valid),
    .write_address (sum_address),
    .write_data    (sum[PAIR_WIDTH_BITS-1:2*SUM_WIDTH])
  );

  assign memory_data = {read_data_odd, read_data_even};

  // Decode forward selects one cycle ahead of the add
  assign match_sum = capture_valid && (read_address == capture_address);
  assign match_first = sum_valid && (read_address == sum_address);
  assign match_second = first_valid && (read_address == first_address);

  // Read edge and capture edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_update <= 1'b0;
      read_address <= '0;
      capture_valid <= 1'b0;
      capture_update <= 1'b0;
      capture_address <= '0;
      capture_product <= '0;
      capture_above <= '0;
      capture_below <= '0;
      select_memory <= 1'b0;
      select_sum <= 1'b0;
      select_first <= 1'b0;
      select_second <= 1'b0;
    end else begin
      read_valid <= slot_valid;
      read_update <= slot_update;
      read_address <= slot_address;
      capture_valid <= read_valid;
      capture_update <= read_update;
      capture_address <= read_address;
      capture_product <= product;
      capture_above <= product_above;
      capture_below <= product_below;
      select_sum <= read_update && match_sum;
      select_first <= read_update && !match_sum && match_first;
      select_second <= read_update && !match_sum && !match_first && match_second;
      select_memory <= read_update && !match_sum && !match_first && !match_second;
    end
  end

  // Pick the newest value of the word, or zero for a clear or drain slot
  assign operand = ({PAIR_WIDTH_BITS{select_memory}} & memory_data)
                 | ({PAIR_WIDTH_BITS{select_sum}} & sum)
                 | ({PAIR_WIDTH_BITS{select_first}} & first_sum)
                 | ({PAIR_WIDTH_BITS{select_second}} & second_sum);

  // Saturate the product, or add nothing for a clear or drain slot
  always_comb begin
    for (int k = 0; k < LANES_PER_PAIR; k++) begin
      if (!capture_update) begin
        addend[k*SUM_WIDTH +: SUM_WIDTH] = '0;
      end else if (capture_above[k]) begin
        addend[k*SUM_WIDTH +: SUM_WIDTH] = {1'b0, {(SUM_WIDTH-1){1'b1}}};
      end else if (capture_below[k]) begin
        addend[k*SUM_WIDTH +: SUM_WIDTH] = {1'b1, {(SUM_WIDTH-1){1'b0}}};
      end else begin
        addend[k*SUM_WIDTH +: SUM_WIDTH] = capture_product[k*SUM_WIDTH +: SUM_WIDTH];
      end
    end
  end

  // Saturating add of each lane
  always_comb begin
    for (int k = 0; k < LANES_PER_PAIR; k++) begin
      logic [SUM_WIDTH-1:0] a;
      logic [SUM_WIDTH-1:0] b;
      logic [SUM_WIDTH-1:0] s;
      a = operand[k*SUM_WIDTH +: SUM_WIDTH];
      b = addend[k*SUM_WIDTH +: SUM_WIDTH];
      s = a + b;
      lane_overflow[k] = (a[SUM_WIDTH-1] == b[SUM_WIDTH-1]) && (s[SUM_WIDTH-1] != a[SUM_WIDTH-1]);
      if (lane_overflow[k]) begin
        sum_next[k*SUM_WIDTH +: SUM_WIDTH] = {a[SUM_WIDTH-1], {(SUM_WIDTH-1){!a[SUM_WIDTH-1]}}};
      end else begin
        sum_next[k*SUM_WIDTH +: SUM_WIDTH] = s;
      end
    end
  end

  // Sum register, written on the next edge, and its history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_address <= '0;
      sum <= '0;
      saturated <= 1'b0;
      first_valid <= 1'b0;
      first_address <= '0;
      first_sum <= '0;
      second_valid <= 1'b0;
      second_sum <= '0;
    end else begin
      sum_valid <= capture_valid;
      sum_address <= capture_address;
      sum <= sum_next;
      saturated <= capture_update && (|(capture_above | capture_below | lane_overflow));
      first_valid <= sum_valid;
      first_address <= sum_address;
      first_sum <= sum;
      second_valid <= first_valid;
      second_sum <= first_sum;
    end
  end

  assign write_enable = sum_valid;
  assign write_address = sum_address;
  assign busy = read_valid || capture_valid || sum_valid || first_valid || second_valid;

endmodule
