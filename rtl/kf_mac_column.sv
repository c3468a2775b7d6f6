// One pipelined multiply-accumulate column of the update engine.
module kf_mac_column (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic issue_valid,
  input  logic [15:0] issue_a,
  input  logic [15:0] issue_b,
  input  logic [15:0] issue_c,
  input  logic [5:0] issue_shift,
  input  logic [4:0] issue_exponent_value,  // E of the issuing context
  input  logic issue_exponent,
  input  logic issue_negate,
  input  logic issue_wrap,
  input  logic issue_floor,
  input  logic [5:0] issue_dst,
  output logic result_valid,
  output logic [5:0] result_dst,
  output logic [15:0] result_data,
  output logic result_saturated,
  output logic result_floored,
  output logic pipeline_busy
);

  // STAGE VALIDS
  logic operand_valid;
  logic product_valid;
  logic shifted_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      shifted_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      shifted_valid <= product_valid;
      result_valid <= shifted_valid;
    end
  end

  assign pipeline_busy = operand_valid | product_valid | shifted_valid | result_valid;

  // STAGE CLOCK GATES
  logic operand_clk;
  logic product_clk;
  logic shifted_clk;
  logic result_clk;

  kf_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  kf_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  kf_clock_gate u_shifted_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  kf_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (shifted_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // OPERAND REGISTERS
  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [15:0] operand_c;
  logic [5:0] operand_shift;
  logic [4:0] operand_exponent_value;
  logic operand_exponent;
  logic operand_negate;
  logic operand_wrap;
  logic operand_floor;
  logic [5:0] operand_dst;

  always_ff @(posedge operand_clk) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
    operand_c <= issue_c;
    operand_shift <= issue_shift;
    operand_exponent_value <= issue_exponent_value;
    operand_exponent <= issue_exponent;
    operand_negate <= issue_negate;
    operand_wrap <= issue_wrap;
    operand_floor <= issue_floor;
    operand_dst <= issue_dst;
  end

  // PARTIAL PRODUCTS AND SHIFT AMOUNT
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [6:0] shift_amount;
  logic [6:0] window_shift;
  logic shift_out;

  kf_booth_multiplier #(.A_WIDTH(16)) u_multiplier (
    .a     (operand_a),
    .b     (operand_b),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  // The product sits 16 bits up in a wider window, so a negative s (exponent above the
  // shift) becomes an exact left shift of up to 16 bits. Below that it stays at 16, and
  // from 32 up every product rounds to 0.
  assign shift_amount = {1'b0, operand_shift} - {2'b00, operand_exponent_value & {5{operand_exponent}}};
  assign window_shift = shift_amount + 7'd16;
  assign shift_out = ~shift_amount[6] & shift_amount[5];

  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [5:0] product_shift;
  logic product_shift_out;
  logic [15:0] product_c;
  logic product_negate;
  logic product_wrap;
  logic product_floor;
  logic [5:0] product_dst;

  always_ff @(posedge product_clk) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
    product_shift <= window_shift[6] ? 6'd0 : window_shift[5:0];
    product_shift_out <= shift_out;
    product_c <= operand_c;
    product_negate <= operand_negate;
    product_wrap <= operand_wrap;
    product_floor <= operand_floor;
    product_dst <= operand_dst;
  end

  // PRODUCT AND ROUNDING SHIFT
  // The doubled product is shifted, so the bit that falls out last is the rounding bit
  // for every right shift including 0.
  logic [31:0] product;
  logic [48:0] window;
  logic [48:0] shifted;

  assign product = product_sum + product_carry;
  assign window = {product, 17'd0};
  assign shifted = product_shift_out ? 49'd0 : 49'($signed(window) >>> product_shift);

  logic [48:0] shifted_value;
  logic [15:0] shifted_c;
  logic shifted_negate;
  logic shifted_wrap;
  logic shifted_floor;
  logic [5:0] shifted_dst;

  always_ff @(posedge shifted_clk) begin
    shifted_value <= shifted;
    shifted_c <= product_c;
    shifted_negate <= product_negate;
    shifted_wrap <= product_wrap;
    shifted_floor <= product_floor;
    shifted_dst <= product_dst;
  end

  // ACCUMULATE
  // A rounded product outside 18 bits saturates for every c, so it is clamped first and
  // the adder stays 19 bits wide. Wrapping operations keep the low bits unclamped.
  logic [47:0] rounded_high;
  logic round_bit;
  logic high_overflow;
  logic [17:0] clamped;
  logic [18:0] addend;
  logic [18:0] total;
  logic saturate;
  logic [15:0] limited;
  logic below_one;
  logic [15:0] accumulated;

  assign rounded_high = shifted_value[48:1];
  assign round_bit = shifted_value[0];
  assign high_overflow = ~((&rounded_high[47:17]) | ~(|rounded_high[47:17]));
  assign clamped = (high_overflow & ~shifted_wrap) ? {rounded_high[47], {17{~rounded_high[47]}}} : rounded_high[17:0];
  assign addend = {clamped[17], clamped} ^ {19{shifted_negate}};
  assign total = {{3{shifted_c[15]}}, shifted_c} + addend + 19'(round_bit ^ shifted_negate);

  // SATURATE, WRAP AND FLOOR
  assign saturate = ~shifted_wrap & ~((&total[18:15]) | ~(|total[18:15]));
  assign limited = saturate ? {total[18], {15{~total[18]}}} : total[15:0];
  assign below_one = shifted_floor & (limited[15] | ~(|limited[14:0]));
  assign accumulated = below_one ? 16'd1 : limited;

  always_ff @(posedge result_clk) begin
    result_data <= accumulated;
    result_dst <= shifted_dst;
    result_saturated <= saturate;
    result_floored <= below_one;
  end

endmodule
