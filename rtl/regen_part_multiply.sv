// Update tap multiplier
module regen_part_multiply
  import regen_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic signed [CHIP_WIDTH-1:0]   chip0_i,
  input  logic signed [CHIP_WIDTH-1:0]   chip0_q,
  input  logic signed [CHIP_WIDTH-1:0]   chip1_i,
  input  logic signed [CHIP_WIDTH-1:0]   chip1_q,
  input  logic signed [TAP_WIDTH-1:0]    tap_i,
  input  logic signed [TAP_WIDTH-1:0]    tap_q,
  input  logic        [SHIFT_WIDTH-1:0]  shift,
  output logic        [4*SUM_WIDTH-1:0]  product,
  output logic        [3:0]              product_above,
  output logic        [3:0]              product_below
);

  // One sign bit more than a product covers the difference of two products and the bias
  localparam int FULL_WIDTH = CHIP_WIDTH + TAP_WIDTH + 1;
  localparam int PARTS = 4;
  localparam int DIGITS = TAP_WIDTH / 2;
  localparam int ROW_WIDTH = CHIP_WIDTH + 1;
  localparam int ROWS = 2 * DIGITS + 3;
  localparam int LOW_WIDTH = FULL_WIDTH / 2;

  // Sign extension of every Booth row is replaced by an inverted sign bit and this constant.
  // Its low 14 bits are zero, so the last row's negative one shares its row.
  localparam logic [FULL_WIDTH-1:0] SIGN_CONSTANT =
    FULL_WIDTH'(-(longint'(2) * (longint'(1) << (ROW_WIDTH - 1)) * ((longint'(1) << (2 * DIGITS)) - 1) / 3));

  // Radix-4 Booth digits of both taps
  logic [DIGITS-1:0]             one_i;
  logic [DIGITS-1:0]             two_i;
  logic [DIGITS-1:0]             negative_i;
  logic [DIGITS-1:0]             one_q;
  logic [DIGITS-1:0]             two_q;
  logic [DIGITS-1:0]             negative_q;

  logic [2**SHIFT_WIDTH-1:0]     shift_unit;
  logic [FULL_WIDTH-1:0]         round_bias;
  logic [FULL_WIDTH-1:0]         rows [PARTS][ROWS];
  logic [FULL_WIDTH-1:0]         save_next [PARTS];
  logic [FULL_WIDTH-1:0]         carry_next [PARTS];

  // First multiply register in carry-save form
  logic [FULL_WIDTH-1:0]         save [PARTS];
  logic [FULL_WIDTH-1:0]         carry [PARTS];
  logic [SHIFT_WIDTH-1:0]        held_shift;

  logic signed [FULL_WIDTH-1:0]  full [PARTS];
  logic signed [FULL_WIDTH-1:0]  shifted [PARTS];

  // Decode the tap digits
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      logic low_i;
      logic low_q;
      low_i = (k == 0) ? 1'b0 : tap_i[2*k-1];
      low_q = (k == 0) ? 1'b0 : tap_q[2*k-1];
      one_i[k] = tap_i[2*k] ^ low_i;
      two_i[k] = (tap_i[2*k+1] && !tap_i[2*k] && !low_i) || (!tap_i[2*k+1] && tap_i[2*k] && low_i);
      negative_i[k] = tap_i[2*k+1];
      one_q[k] = tap_q[2*k] ^ low_q;
      two_q[k] = (tap_q[2*k+1] && !tap_q[2*k] && !low_q) || (!tap_q[2*k+1] && tap_q[2*k] && low_q);
      negative_q[k] = tap_q[2*k+1];
    end
  end

  // Round half up by adding 2^(shift-1) ahead of the shift
  assign shift_unit = (2**SHIFT_WIDTH)'(1) << shift;
  assign round_bias = FULL_WIDTH'(shift_unit >> 1);

  // Booth rows of one product, with the negative digits' ones placed in the next row
  function automatic logic [DIGITS:0][FULL_WIDTH-1:0] booth_rows(
    input  logic signed [CHIP_WIDTH-1:0] chip,
    input  logic [DIGITS-1:0]            one,
    input  logic [DIGITS-1:0]            two,
    input  logic [DIGITS-1:0]            negative,
    input  logic                         subtract
  );
    logic [DIGITS:0][FULL_WIDTH-1:0] packed_rows;
    logic [FULL_WIDTH-1:0] row [DIGITS];
    logic [ROW_WIDTH-1:0] picked;
    logic [ROW_WIDTH-1:0] signed_row;
    logic [DIGITS-1:0]    invert;
    for (int k = 0; k < DIGITS; k++) begin
      if (two[k]) begin
        picked = {chip, 1'b0};
      end else if (one[k]) begin
        picked = {chip[CHIP_WIDTH-1], chip};
      end else begin
        picked = '0;
      end
      invert[k] = negative[k] ^ subtract;
      signed_row = picked ^ {ROW_WIDTH{invert[k]}};
      row[k] = FULL_WIDTH'({!signed_row[ROW_WIDTH-1], signed_row[ROW_WIDTH-2:0]}) << (2 * k);
      if (k > 0) begin
        row[k][2*k-2] = invert[k-1];
      end
    end
    for (int k = 0; k < DIGITS; k++) begin
      packed_rows[k] = row[k];
    end
    packed_rows[DIGITS] = FULL_WIDTH'(invert[DIGITS-1]) << (2 * DIGITS - 2);
    return packed_rows;
  endfunction

  // Rows of the four parts I0, Q0, I1, Q1
  always_comb begin
    logic [FULL_WIDTH-1:0] first [DIGITS];
    logic [FULL_WIDTH-1:0] second [DIGITS];
    logic [FULL_WIDTH-1:0] first_last;
    logic [FULL_WIDTH-1:0] second_last;
    logic [DIGITS:0][FULL_WIDTH-1:0] first_packed;
    logic [DIGITS:0][FULL_WIDTH-1:0] second_packed;
    for (int p = 0; p < PARTS; p++) begin
      logic signed [CHIP_WIDTH-1:0] chip_i;
      logic signed [CHIP_WIDTH-1:0] chip_q;
      chip_i = (p < 2) ? chip0_i : chip1_i;
      chip_q = (p < 2) ? chip0_q : chip1_q;
      if (p % 2 == 0) begin
        first_packed = booth_rows(chip_i, one_i, two_i, negative_i, 1'b0);
        second_packed = booth_rows(chip_q, one_q, two_q, negative_q, 1'b1);
      end else begin
        first_packed = booth_rows(chip_i, one_q, two_q, negative_q, 1'b0);
        second_packed = booth_rows(chip_q, one_i, two_i, negative_i, 1'b0);
      end
      for (int k = 0; k < DIGITS; k++) begin
        first[k] = first_packed[k];
        second[k] = second_packed[k];
      end
      first_last = first_packed[DIGITS];
      second_last = second_packed[DIGITS];
      for (int k = 0; k < DIGITS; k++) begin
        rows[p][k] = first[k];
        rows[p][DIGITS+k] = second[k];
      end
      rows[p][2*DIGITS] = SIGN_CONSTANT | first_last;
      rows[p][2*DIGITS+1] = second_last;
      rows[p][2*DIGITS+2] = round_bias;
    end
  end

  // Rows left after each level of full adders
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce the rows of each part to a carry-save pair
  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
      localparam int COUNT = rows_after(l);
      logic [FULL_WIDTH-1:0] row [COUNT];

      if (l == 0) begin : g_input
        for (genvar r = 0; r < COUNT; r++) begin : g_row
          assign row[r] = rows[p][r];
        end
      end else begin : g_reduce
        localparam int BEFORE = rows_after(l - 1);
        localparam int GROUPS = BEFORE / 3;

        // Add three rows into a sum row and a carry row
        for (genvar g = 0; g < GROUPS; g++) begin : g_adder
          logic [FULL_WIDTH-1:0] a;
          logic [FULL_WIDTH-1:0] b;
          logic [FULL_WIDTH-1:0] c;
          assign a = g_level[l-1].row[3*g];
          assign b = g_level[l-1].row[3*g+1];
          assign c = g_level[l-1].row[3*g+2];
          assign row[2*g] = a ^ b ^ c;
          assign row[2*g+1] = {(a[FULL_WIDTH-2:0] & b[FULL_WIDTH-2:0])
                             | (a[FULL_WIDTH-2:0] & c[FULL_WIDTH-2:0])
                             | (b[FULL_WIDTH-2:0] & c[FULL_WIDTH-2:0]), 1'b0};
        end

        // Pass the rows left over
        for (genvar r = 3 * GROUPS; r < BEFORE; r++) begin : g_pass
          assign row[2*GROUPS+r-3*GROUPS] = g_level[l-1].row[r];
        end
      end
    end

    assign save_next[p] = g_level[LEVELS].row[0];
    assign carry_next[p] = g_level[LEVELS].row[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTS; p++) begin
        save[p] <= '0;
        carry[p] <= '0;
      end
      held_shift <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        save[p] <= save_next[p];
        carry[p] <= carry_next[p];
      end
      held_shift <= shift;
    end
  end

  // Add the carry-save pair as two halves, the upper one for either carry, to keep the
  // carry chain short ahead of the shift and the wire to the halves
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [LOW_WIDTH:0]            low;
      logic [FULL_WIDTH-LOW_WIDTH-1:0] high_plain;
      logic [FULL_WIDTH-LOW_WIDTH-1:0] high_carry;
      low = {1'b0, save[p][LOW_WIDTH-1:0]} + {1'b0, carry[p][LOW_WIDTH-1:0]};
      high_plain = save[p][FULL_WIDTH-1:LOW_WIDTH] + carry[p][FULL_WIDTH-1:LOW_WIDTH];
      high_carry = save[p][FULL_WIDTH-1:LOW_WIDTH] + carry[p][FULL_WIDTH-1:LOW_WIDTH] + 1'b1;
      full[p] = signed'({low[LOW_WIDTH] ? high_carry : high_plain, low[LOW_WIDTH-1:0]});
    end
  end

  // Shift, and decide saturation from the unshifted sum in parallel. The halves apply the
  // saturation after their product register, beside the add.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [2**SHIFT_WIDTH-1:0] fits;
      for (int n = 0; n < 2**SHIFT_WIDTH; n++) begin
        logic signed [FULL_WIDTH-1:0] top;
        top = full[p] >>> (SUM_WIDTH - 1 + n);
        fits[n] = (&top) || !(|top);
      end
      shifted[p] = full[p] >>> held_shift;
      product[p*SUM_WIDTH +: SUM_WIDTH] = shifted[p][SUM_WIDTH-1:0];
      product_above[p] = !fits[held_shift] && !full[p][FULL_WIDTH-1];
      product_below[p] = !fits[held_shift] && full[p][FULL_WIDTH-1];
    end
  end

endmodule
