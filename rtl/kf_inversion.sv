// Inverse of the 2x2 innovation determinant: table seed and one Newton step.
module kf_inversion (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [2:0] start_ctx,
  input  logic [15:0] s00,
  input  logic [15:0] s01,
  input  logic [15:0] s11,
  input  logic [31:0] det_floor,
  output logic done_valid,
  output logic [2:0] done_ctx,
  output logic [15:0] invy,
  output logic [4:0] exponent,
  output logic det_fail,
  output logic pipeline_busy
);

  // STAGE VALIDS AND CONTEXT
  logic [6:0] stage_valid;
  logic [6:0][2:0] stage_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:0], start};
    end
  end

  assign pipeline_busy = stage_valid != 7'd0;

  // STAGE CLOCK GATES
  logic [6:0] stage_clk;
  logic [6:0] stage_enable;
  logic [6:0][2:0] stage_ctx_in;

  assign stage_enable = {stage_valid[5:0], start};
  assign stage_ctx_in = {stage_ctx[5:0], start_ctx};

  for (genvar i = 0; i < 7; i++) begin : g_stage
    kf_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );

    logic [2:0] ctx_q;

    always_ff @(posedge stage_clk[i]) begin
      ctx_q <= stage_ctx_in[i];
    end

    assign stage_ctx[i] = ctx_q;
  end

  // INPUT REGISTERS
  logic [15:0] in_s00;
  logic [15:0] in_s01;
  logic [15:0] in_s11;

  always_ff @(posedge stage_clk[0]) begin
    in_s00 <= s00;
    in_s01 <= s01;
    in_s11 <= s11;
  end

  // DETERMINANT PRODUCTS
  // The cross term is formed negated, so both products meet in one carry-save sum.
  logic [31:0] diagonal_sum;
  logic [31:0] diagonal_carry;
  logic [31:0] cross_sum;
  logic [31:0] cross_carry;
  logic [31:0] merge_sum;
  logic [31:0] merge_carry;
  logic [31:0] det_sum_next;
  logic [31:0] det_carry_next;

  kf_booth_multiplier #(.A_WIDTH(16)) u_diagonal (
    .a     (in_s00),
    .b     (in_s11),
    .sum   (diagonal_sum),
    .carry (diagonal_carry)
  );

  kf_booth_multiplier #(.A_WIDTH(16), .NEGATE(1'b1)) u_cross (
    .a     (in_s01),
    .b     (in_s01),
    .sum   (cross_sum),
    .carry (cross_carry)
  );

  kf_carry_save_adder #(.WIDTH(32)) u_merge_first (
    .x     (diagonal_sum),
    .y     (diagonal_carry),
    .z     (cross_sum),
    .sum   (merge_sum),
    .carry (merge_carry)
  );

  kf_carry_save_adder #(.WIDTH(32)) u_merge_second (
    .x     (merge_sum),
    .y     (merge_carry),
    .z     (cross_carry),
    .sum   (det_sum_next),
    .carry (det_carry_next)
  );

  logic [31:0] det_sum;
  logic [31:0] det_carry;

  always_ff @(posedge stage_clk[1]) begin
    det_sum <= det_sum_next;
    det_carry <= det_carry_next;
  end

  // DETERMINANT
  logic [31:0] det;

  always_ff @(posedge stage_clk[2]) begin
    det <= det_sum + det_carry;
  end

  // FLOOR AND NORMALIZATION
  logic below_floor;
  logic [4:0] shift;
  logic [30:1] normal16;
  logic [30:9] normal8;
  logic [30:13] normal4;
  logic [30:15] normal2;

  // Only the bits that reach the 15-bit mantissa are carried through each step.
  assign below_floor = ($signed(det) <= $signed(det_floor)) | det[31] | ~(|det[30:0]);
  assign shift[4] = ~(|det[30:15]);
  assign normal16 = shift[4] ? {det[14:0], 15'd0} : det[30:1];
  assign shift[3] = ~(|normal16[30:23]);
  assign normal8 = shift[3] ? normal16[22:1] : normal16[30:9];
  assign shift[2] = ~(|normal8[30:27]);
  assign normal4 = shift[2] ? normal8[26:9] : normal8[30:13];
  assign shift[1] = ~(|normal4[30:29]);
  assign normal2 = shift[1] ? normal4[28:13] : normal4[30:15];
  assign shift[0] = ~normal2[30];

  logic [14:0] mantissa;
  logic [4:0] normal_shift;
  logic normal_fail;

  always_ff @(posedge stage_clk[3]) begin
    mantissa <= shift[0] ? normal2[29:15] : normal2[30:16];
    normal_shift <= shift;
    normal_fail <= below_floor;
  end

  // TABLE SEED
  logic [15:0] seed;

  always_comb begin
    case (mantissa[13:8])
      6'd0: seed = 16'd32514;
      6'd1: seed = 16'd32018;
      6'd2: seed = 16'd31536;
      6'd3: seed = 16'd31069;
      6'd4: seed = 16'd30615;
      6'd5: seed = 16'd30175;
      6'd6: seed = 16'd29747;
      6'd7: seed = 16'd29331;
      6'd8: seed = 16'd28926;
      6'd9: seed = 16'd28533;
      6'd10: seed = 16'd28150;
      6'd11: seed = 16'd27777;
      6'd12: seed = 16'd27414;
      6'd13: seed = 16'd27060;
      6'd14: seed = 16'd26715;
      6'd15: seed = 16'd26379;
      6'd16: seed = 16'd26052;
      6'd17: seed = 16'd25732;
      6'd18: seed = 16'd25420;
      6'd19: seed = 16'd25116;
      6'd20: seed = 16'd24818;
      6'd21: seed = 16'd24528;
      6'd22: seed = 16'd24245;
      6'd23: seed = 16'd23967;
      6'd24: seed = 16'd23697;
      6'd25: seed = 16'd23432;
      6'd26: seed = 16'd23173;
      6'd27: seed = 16'd22920;
      6'd28: seed = 16'd22672;
      6'd29: seed = 16'd22429;
      6'd30: seed = 16'd22192;
      6'd31: seed = 16'd21960;
      6'd32: seed = 16'd21732;
      6'd33: seed = 16'd21509;
      6'd34: seed = 16'd21291;
      6'd35: seed = 16'd21077;
      6'd36: seed = 16'd20867;
      6'd37: seed = 16'd20662;
      6'd38: seed = 16'd20460;
      6'd39: seed = 16'd20262;
      6'd40: seed = 16'd20068;
      6'd41: seed = 16'd19878;
      6'd42: seed = 16'd19692;
      6'd43: seed = 16'd19508;
      6'd44: seed = 16'd19329;
      6'd45: seed = 16'd19152;
      6'd46: seed = 16'd18979;
      6'd47: seed = 16'd18809;
      6'd48: seed = 16'd18641;
      6'd49: seed = 16'd18477;
      6'd50: seed = 16'd18316;
      6'd51: seed = 16'd18157;
      6'd52: seed = 16'd18001;
      6'd53: seed = 16'd17848;
      6'd54: seed = 16'd17697;
      6'd55: seed = 16'd17549;
      6'd56: seed = 16'd17404;
      6'd57: seed = 16'd17261;
      6'd58: seed = 16'd17120;
      6'd59: seed = 16'd16981;
      6'd60: seed = 16'd16845;
      6'd61: seed = 16'd16710;
      6'd62: seed = 16'd16578;
      6'd63: seed = 16'd16448;
    endcase
  end

  // SEED PRODUCT
  // Only the low 23 bits of mantissa x seed are kept, because 2^29 - mantissa x seed
  // always lies within 23-bit signed range.
  logic [22:0] seed_sum;
  logic [22:0] seed_carry;

  kf_booth_multiplier #(.A_WIDTH(16), .OUT_WIDTH(23)) u_seed_product (
    .a     (seed),
    .b     ({1'b0, mantissa}),
    .sum   (seed_sum),
    .carry (seed_carry)
  );

  logic [22:0] error_sum;
  logic [22:0] error_carry;
  logic [15:0] error_seed;
  logic [4:0] error_shift;
  logic error_fail;

  always_ff @(posedge stage_clk[4]) begin
    error_sum <= seed_sum;
    error_carry <= seed_carry;
    error_seed <= seed;
    error_shift <= normal_shift;
    error_fail <= normal_fail;
  end

  // NEWTON ERROR
  // delta = e - 2^29 = -(mantissa x seed) modulo 2^23, formed as ~sum + ~carry + 2.
  logic [22:0] negated_sum;
  logic [22:0] negated_carry;
  logic [22:0] delta_next;

  kf_carry_save_adder #(.WIDTH(23)) u_negate (
    .x     (~error_sum),
    .y     (~error_carry),
    .z     (23'd2),
    .sum   (negated_sum),
    .carry (negated_carry)
  );

  assign delta_next = negated_sum + negated_carry;

  logic [22:0] delta;
  logic [15:0] delta_seed;
  logic [4:0] delta_shift;
  logic delta_fail;

  always_ff @(posedge stage_clk[5]) begin
    delta <= delta_next;
    delta_seed <= error_seed;
    delta_shift <= error_shift;
    delta_fail <= error_fail;
  end

  // NEWTON STEP
  // seed x e = seed x 2^29 + seed x delta, so the seed joins the product as one more row.
  logic [45:0] newton_sum;
  logic [45:0] newton_carry;
  logic [45:0] step_sum;
  logic [45:0] step_carry;

  kf_booth_multiplier #(.A_WIDTH(23), .OUT_WIDTH(46)) u_newton (
    .a     (delta),
    .b     (delta_seed),
    .sum   (newton_sum),
    .carry (newton_carry)
  );

  kf_carry_save_adder #(.WIDTH(46)) u_seed_row (
    .x     (newton_sum),
    .y     (newton_carry),
    .z     ({1'b0, delta_seed, 29'd0}),
    .sum   (step_sum),
    .carry (step_carry)
  );

  logic [45:0] final_sum;
  logic [45:0] final_carry;
  logic [4:0] final_shift;
  logic final_fail;

  always_ff @(posedge stage_clk[6]) begin
    final_sum <= step_sum;
    final_carry <= step_carry;
    final_shift <= delta_shift;
    final_fail <= delta_fail;
  end

  // RESULT
  // The reciprocal lands in the context in the cycle after the last stage, straight from
  // this adder, so the unit returns within seven cycles of its start.
  logic [16:0] reciprocal;
  logic [15:0] clamped;

  assign reciprocal = 17'((final_sum + final_carry) >> 29);
  assign clamped = {1'b0, reciprocal[14:0] | {15{reciprocal[16] | reciprocal[15]}}};

  assign done_valid = stage_valid[6];
  assign done_ctx = stage_ctx[6];
  assign det_fail = final_fail;
  assign invy = clamped & {16{~final_fail}};
  assign exponent = final_shift & {5{~final_fail}};

endmodule
