// Radix-4 Booth product of a signed word and a signed 16-bit word, left in carry-save form.
module kf_booth_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int OUT_WIDTH = A_WIDTH + 16,
  parameter bit NEGATE = 1'b0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [15:0] b,
  output logic [OUT_WIDTH-1:0] sum,
  output logic [OUT_WIDTH-1:0] carry
);

  localparam int PP_WIDTH = A_WIDTH + 1;

  // Each row is sign-extended by inverting its top bit, which leaves this constant behind.
  localparam logic [OUT_WIDTH-1:0] SIGN_CORRECTION = ~(OUT_WIDTH'(21845) << A_WIDTH) + OUT_WIDTH'(1);

  logic [16:0] b_ext;
  logic [8:0][OUT_WIDTH-1:0] row;
  logic [7:0] negative;

  assign b_ext = {b, 1'b0};

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < 8; i++) begin : g_digit
    logic one;
    logic two;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] partial;

    assign one = b_ext[2*i+1] ^ b_ext[2*i];
    assign two = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
    assign negative[i] = b_ext[2*i+2] ^ NEGATE;
    assign magnitude = ({PP_WIDTH{one}} & {a[A_WIDTH-1], a}) | ({PP_WIDTH{two}} & {a, 1'b0});
    assign partial = magnitude ^ {PP_WIDTH{negative[i]}};
    assign row[i] = OUT_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * i);
  end

  // CORRECTION ROW
  // The row is built in its own variable, because Icarus rejects procedural writes to
  // bits of an array whose other rows are driven by continuous assignments.
  logic [OUT_WIDTH-1:0] correction;

  always_comb begin
    correction = SIGN_CORRECTION;
    for (int i = 0; i < 8; i++) begin
      correction[2*i] = negative[i];
    end
  end

  assign row[8] = correction;

  // CARRY-SAVE TREE
  logic [OUT_WIDTH-1:0] level1_sum [3];
  logic [OUT_WIDTH-1:0] level1_carry [3];
  logic [OUT_WIDTH-1:0] level2_sum [2];
  logic [OUT_WIDTH-1:0] level2_carry [2];
  logic [OUT_WIDTH-1:0] level3_sum;
  logic [OUT_WIDTH-1:0] level3_carry;

  for (genvar j = 0; j < 3; j++) begin : g_level1
    kf_carry_save_adder #(.WIDTH(OUT_WIDTH)) u_csa (
      .x     (row[3*j]),
      .y     (row[3*j+1]),
      .z     (row[3*j+2]),
      .sum   (level1_sum[j]),
      .carry (level1_carry[j])
    );
  end

  kf_carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level2_first (
    .x     (level1_sum[0]),
    .y     (level1_carry[0]),
    .z     (level1_sum[1]),
    .sum   (level2_sum[0]),
    .carry (level2_carry[0])
  );

  kf_carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level2_second (
    .x     (level1_carry[1]),
    .y     (level1_sum[2]),
    .z     (level1_carry[2]),
    .sum   (level2_sum[1]),
    .carry (level2_carry[1])
  );

  kf_carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level3 (
    .x     (level2_sum[0]),
    .y     (level2_carry[0]),
    .z     (level2_sum[1]),
    .sum   (level3_sum),
    .carry (level3_carry)
  );

  kf_carry_save_adder #(.WIDTH(OUT_WIDTH)) u_level4 (
    .x     (level3_sum),
    .y     (level3_carry),
    .z     (level2_carry[1]),
    .sum   (sum),
    .carry (carry)
  );

endmodule
