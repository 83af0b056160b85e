// Floating-point add, minimum and maximum of one element, from unpack at X0 to pack at X3.
module flagfish_lane_datapath #(
  parameter int FRACTION = 23
) (
  input  logic                clk_x1,          // X1 registers, enabled by X0 valid
  input  logic                clk_x2,
  input  logic                clk_x3,
  input  logic [FRACTION+8:0] x0_entry,
  input  logic                x0_entry_valid,
  input  logic [FRACTION+8:0] x0_other,
  input  logic                x0_other_valid,
  input  logic                x0_apply,
  input  logic [1:0]          x0_op,
  input  logic                x3_round_half,   // round at the BF16 position
  output logic [FRACTION+8:0] x3_result,
  output logic                x3_result_valid
);

  localparam int WIDTH = FRACTION + 9;
  localparam int EXTENDED = FRACTION + 4;            // significand, guard, round, sticky
  localparam int SUM = EXTENDED + 1;
  localparam int SHIFT_BITS = $clog2(EXTENDED + 1);
  localparam int COUNT_BITS = $clog2(SUM + 1);
  localparam int HALF = FRACTION - 7;                // BF16 LSB in the fraction field
  localparam logic [WIDTH-2:0] BELOW_HALF = (WIDTH-1)'((64'd1 << HALF) - 64'd1);

  // X0 FIELDS
  logic       entry_sign;
  logic [7:0] entry_exponent;
  logic       entry_exponent_zero;
  logic       entry_exponent_ones;
  logic       entry_fraction_zero;
  logic       entry_nan;
  logic       entry_infinite;
  logic       other_sign;
  logic [7:0] other_exponent;
  logic       other_exponent_zero;
  logic       other_exponent_ones;
  logic       other_fraction_zero;
  logic       other_nan;
  logic       other_infinite;

  assign entry_sign = x0_entry[WIDTH-1];
  assign entry_exponent = x0_entry[WIDTH-2:FRACTION];
  assign entry_exponent_zero = entry_exponent == 8'd0;
  assign entry_exponent_ones = &entry_exponent;
  assign entry_fraction_zero = x0_entry[FRACTION-1:0] == '0;
  assign entry_nan = entry_exponent_ones & ~entry_fraction_zero;
  assign entry_infinite = entry_exponent_ones & entry_fraction_zero;

  assign other_sign = x0_other[WIDTH-1];
  assign other_exponent = x0_other[WIDTH-2:FRACTION];
  assign other_exponent_zero = other_exponent == 8'd0;
  assign other_exponent_ones = &other_exponent;
  assign other_fraction_zero = x0_other[FRACTION-1:0] == '0;
  assign other_nan = other_exponent_ones & ~other_fraction_zero;
  assign other_infinite = other_exponent_ones & other_fraction_zero;

  // X0 CASES
  logic x0_add;
  logic x0_min;
  logic operate;
  logic pass_entry;
  logic x0_result_valid;

  assign x0_add = x0_op == 2'd0;
  assign x0_min = x0_op == 2'd1;
  assign operate = x0_entry_valid & (x0_apply | x0_other_valid);
  assign pass_entry = x0_entry_valid & ~x0_apply & ~x0_other_valid;
  assign x0_result_valid = x0_entry_valid | ~x0_apply & x0_other_valid;

  // X0 ORDER
  // The magnitude order is the carry out of entry - other, taken from the carry network, of which
  // synthesis keeps only the tree behind that carry. Subnormals are compared by their raw bits.
  // Against a zero or another subnormal of the same sign both flush to the same zero, and either
  // pick gives the same result.
  logic [WIDTH-1:0] compare_entry;
  logic [WIDTH-1:0] compare_other;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] compare_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             magnitude_less;
  logic             entry_less;
  logic             choose_entry;

  assign compare_entry = {x0_entry[WIDTH-2:0], 1'b1};
  assign compare_other = {~x0_other[WIDTH-2:0], 1'b1};

  flagfish_lane_prefix #(
    .WIDTH(WIDTH)
  ) compare_network (
    .bit_generate (compare_entry & compare_other),
    .bit_propagate(compare_entry ^ compare_other),
    .carry        (compare_carry)
  );

  assign magnitude_less = ~compare_carry[WIDTH-1];
  assign entry_less = entry_sign & ~other_sign | ~entry_sign & ~other_sign & magnitude_less | entry_sign & other_sign & ~magnitude_less;

  always_comb begin
    if (x0_add) begin
      choose_entry = ~magnitude_less;
    end else if (x0_min) begin
      choose_entry = entry_less;
    end else begin
      choose_entry = ~entry_less;
    end
  end

  // X0 OPERANDS
  // Both operands are registered and swapped at X1. The other operand is zero where neither
  // element is valid, and the exponent difference is ready for either order.
  logic [WIDTH-1:0]      entry_clean;
  logic [WIDTH-1:0]      other_clean;
  logic [7:0]            entry_over_other;
  logic [7:0]            other_over_entry;
  logic [SHIFT_BITS-1:0] x0_entry_shift;       // align shift when the entry is big
  logic [SHIFT_BITS-1:0] x0_other_shift;
  logic                  x0_big_is_entry;
  logic                  x0_align;
  logic                  x0_subtract;
  logic                  x0_nan;
  logic                  x0_infinite;
  logic                  x0_passthrough;

  assign entry_clean = {x0_entry[WIDTH-1:FRACTION], x0_entry[FRACTION-1:0] & ~{FRACTION{entry_exponent_zero & operate}}};
  assign other_clean = {x0_other[WIDTH-1:FRACTION], x0_other[FRACTION-1:0] & ~{FRACTION{other_exponent_zero & operate}}} & {WIDTH{x0_apply | x0_other_valid}};
  assign entry_over_other = entry_exponent - other_exponent;
  assign other_over_entry = other_exponent - entry_exponent;
  assign x0_entry_shift = (entry_over_other >= 8'(EXTENDED)) ? SHIFT_BITS'(EXTENDED) : entry_over_other[SHIFT_BITS-1:0];
  assign x0_other_shift = (other_over_entry >= 8'(EXTENDED)) ? SHIFT_BITS'(EXTENDED) : other_over_entry[SHIFT_BITS-1:0];
  assign x0_big_is_entry = pass_entry | operate & choose_entry;
  assign x0_align = operate & x0_add;
  assign x0_subtract = operate & x0_add & (entry_sign ^ other_sign);
  assign x0_nan = operate & (entry_nan | other_nan | x0_add & entry_infinite & other_infinite & (entry_sign ^ other_sign));
  assign x0_infinite = operate & x0_add & (entry_infinite | other_infinite);
  assign x0_passthrough = ~operate | ~x0_add;

  // X1 REGISTERS
  logic [WIDTH-1:0]      x1_entry;
  logic [WIDTH-1:0]      x1_other;
  logic [SHIFT_BITS-1:0] x1_entry_shift;
  logic [SHIFT_BITS-1:0] x1_other_shift;
  logic                  x1_big_is_entry;
  logic                  x1_align;
  logic                  x1_subtract;
  logic                  x1_nan;
  logic                  x1_infinite;
  logic                  x1_passthrough;
  logic                  x1_result_valid;

  always_ff @(posedge clk_x1) begin
    x1_entry <= entry_clean;
    x1_other <= other_clean;
    x1_entry_shift <= x0_entry_shift;
    x1_other_shift <= x0_other_shift;
    x1_big_is_entry <= x0_big_is_entry;
    x1_align <= x0_align;
    x1_subtract <= x0_subtract;
    x1_nan <= x0_nan;
    x1_infinite <= x0_infinite;
    x1_passthrough <= x0_passthrough;
    x1_result_valid <= x0_result_valid;
  end

  // X1 SWAP
  logic [WIDTH-1:0]      x1_big;
  logic [WIDTH-2:0]      small_operand;
  logic [SHIFT_BITS-1:0] shift;

  assign x1_big = x1_big_is_entry ? x1_entry : x1_other;
  assign small_operand = {(WIDTH-1){x1_align}} & (x1_big_is_entry ? x1_other[WIDTH-2:0] : x1_entry[WIDTH-2:0]);
  assign shift = x1_big_is_entry ? x1_entry_shift : x1_other_shift;

  // X1 ALIGN
  logic [EXTENDED-1:0] small_extended;
  logic [EXTENDED-1:0] small_shifted;
  logic [EXTENDED-1:0] lost_mask;
  logic                sticky;
  logic [EXTENDED-1:0] x1_addend;

  assign small_extended = {small_operand[WIDTH-2:FRACTION] != 8'd0, small_operand[FRACTION-1:0], 3'b000};
  assign small_shifted = small_extended >> shift;
  assign lost_mask = ~({EXTENDED{1'b1}} << shift);
  assign sticky = |(small_extended & lost_mask);
  assign x1_addend = {small_shifted[EXTENDED-1:1], small_shifted[0] | sticky} ^ {EXTENDED{x1_subtract}};

  // X2 REGISTERS
  logic [WIDTH-1:0]    x2_big;
  logic [EXTENDED-1:0] x2_addend;              // complemented for a subtraction
  logic                x2_subtract;
  logic                x2_nan;
  logic                x2_infinite;
  logic                x2_passthrough;
  logic                x2_result_valid;

  always_ff @(posedge clk_x2) begin
    x2_big <= x1_big;
    x2_addend <= x1_addend;
    x2_subtract <= x1_subtract;
    x2_nan <= x1_nan;
    x2_infinite <= x1_infinite;
    x2_passthrough <= x1_passthrough;
    x2_result_valid <= x1_result_valid;
  end

  // X2 ADD
  // The larger magnitude is always the big operand, so a subtraction never goes negative.
  // The extra low column carries the +1 of the two's complement.
  logic [EXTENDED-1:0] big_significand;
  logic [SUM-1:0]      operand_a;
  logic [SUM-1:0]      operand_b;
  logic [SUM-1:0]      carry;
  logic [SUM-1:0]      x2_sum;

  assign big_significand = {x2_big[WIDTH-2:FRACTION] != 8'd0, x2_big[FRACTION-1:0], 3'b000};
  assign operand_a = {big_significand, x2_subtract};
  assign operand_b = {x2_addend, x2_subtract};

  flagfish_lane_prefix #(
    .WIDTH(SUM)
  ) carry_network (
    .bit_generate (operand_a & operand_b),
    .bit_propagate(operand_a ^ operand_b),
    .carry        (carry)
  );

  assign x2_sum[SUM-1] = carry[SUM-1] & ~x2_subtract;
  assign x2_sum[SUM-2:0] = operand_a[SUM-1:1] ^ operand_b[SUM-1:1] ^ carry[SUM-2:0];

  // X2 LEADING ZEROS
  // A zero sum counts SUM leading zeros.
  logic [COUNT_BITS-1:0] x2_leading_zeros;

  always_comb begin
    x2_leading_zeros = COUNT_BITS'(SUM);
    for (int i = 0; i < SUM; i++) begin
      if (x2_sum[i]) begin
        x2_leading_zeros = COUNT_BITS'(SUM - 1 - i);
      end
    end
  end

  // X3 REGISTERS
  logic                  x3_sign;
  logic [7:0]            x3_exponent;
  logic [SUM-1:0]        x3_sum;
  logic [COUNT_BITS-1:0] x3_leading_zeros;
  logic                  x3_subtract;
  logic                  x3_nan;
  logic                  x3_infinite;
  logic                  x3_passthrough;

  always_ff @(posedge clk_x3) begin
    x3_sign <= x2_big[WIDTH-1];
    x3_exponent <= x2_big[WIDTH-2:FRACTION];
    x3_sum <= x2_sum;
    x3_leading_zeros <= x2_leading_zeros;
    x3_subtract <= x2_subtract;
    x3_nan <= x2_nan;
    x3_infinite <= x2_infinite;
    x3_passthrough <= x2_passthrough;
    x3_result_valid <= x2_result_valid;
  end

  // X3 NEAR RESULT
  // Three or more leading zeros only follow a subtraction of exponents at most one apart. Such a
  // result is exact, so it is normalized by the full count and needs no rounding.
  logic                  near;
  logic                  sum_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM-1:0]        near_normalized;   // hidden bit on top, exact zeros below the fraction
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]            near_exponent;
  logic                  near_underflow;

  assign near = x3_sum[SUM-1:SUM-3] == 3'b000;
  assign sum_zero = x3_leading_zeros == COUNT_BITS'(SUM);
  assign near_normalized = x3_sum << x3_leading_zeros;
  assign near_exponent = {2'b00, x3_exponent} + 10'd1 - 10'(x3_leading_zeros);
  assign near_underflow = near_exponent[9] | near_exponent == 10'd0;

  // X3 FAR RESULT
  // Any other sum is normalized by a shift of 0, 1 or 2, taken from its top bits.
  logic [SUM-1:0] far_normalized;
  logic [7:0]     far_exponent;
  logic           far_underflow;

  always_comb begin
    if (x3_sum[SUM-1]) begin
      far_normalized = x3_sum;
      far_exponent = x3_exponent + 8'd1;
      far_underflow = 1'b0;
    end else if (x3_sum[SUM-2]) begin
      far_normalized = {x3_sum[SUM-2:0], 1'b0};
      far_exponent = x3_exponent;
      far_underflow = x3_exponent == 8'd0;
    end else begin
      far_normalized = {x3_sum[SUM-3:0], 2'b00};
      far_exponent = x3_exponent - 8'd1;
      far_underflow = x3_exponent <= 8'd1;
    end
  end

  // X3 ROUND
  // A carry out of the rounded fraction runs into the exponent field above it. That renormalizes
  // the result, and from exponent 254 it gives the encoding of infinity. At the BF16 position the
  // bits below it propagate the carry and are dropped afterwards.
  logic             guard;
  logic             round_sticky;
  logic             least;
  logic             round_up;
  logic [WIDTH-2:0] unrounded;
  logic [WIDTH-2:0] round_propagate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] round_carry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-2:0] rounded;
  logic             overflow;

  assign guard = x3_round_half ? far_normalized[HALF+3] : far_normalized[3];
  assign round_sticky = x3_round_half ? |far_normalized[HALF+2:0] : |far_normalized[2:0];
  assign least = x3_round_half ? far_normalized[HALF+4] : far_normalized[4];
  assign round_up = guard & (round_sticky | least);
  assign unrounded = {far_exponent, far_normalized[SUM-2:4]};
  assign round_propagate = unrounded | BELOW_HALF & {(WIDTH-1){x3_round_half}};

  flagfish_lane_prefix #(
    .WIDTH(WIDTH)
  ) round_network (
    .bit_generate ({(WIDTH-1)'(0), round_up}),
    .bit_propagate({round_propagate, 1'b0}),
    .carry        (round_carry)
  );

  assign rounded = unrounded ^ round_carry[WIDTH-2:0];
  assign overflow = far_exponent == 8'd255 | &rounded[WIDTH-2:FRACTION];

  // X3 PACK
  always_comb begin
    if (x3_nan) begin
      x3_result = {1'b0, 8'hFF, 1'b1, (FRACTION-1)'(0)};
    end else if (x3_passthrough) begin
      x3_result = {x3_sign, x3_exponent, x3_sum[FRACTION+2:3]};
    end else if (x3_infinite) begin
      x3_result = {x3_sign, 8'hFF, FRACTION'(0)};
    end else if (sum_zero) begin
      x3_result = {x3_sign & ~x3_subtract, (WIDTH-1)'(0)};
    end else if (near ? near_underflow : far_underflow) begin
      x3_result = {x3_sign, (WIDTH-1)'(0)};
    end else if (near) begin
      x3_result = {x3_sign, near_exponent[7:0], near_normalized[SUM-2:4]};
    end else if (overflow) begin
      x3_result = {x3_sign, 8'hFF, FRACTION'(0)};
    end else begin
      x3_result = {x3_sign, rounded};
    end
  end

endmodule
