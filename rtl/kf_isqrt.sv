// Floor square root of a 16-bit word in two pipeline stages, negative words giving 0.
module kf_isqrt (
  input  logic        clk,
  input  logic [15:0] radicand,
  output logic [7:0]  root
);

  // One digit of the restoring square root on {remainder, root}. Before the
  // last digit the remainder is at most 180, so eight bits carry it, and the
  // last remainder is not needed.
  function automatic logic [15:0] step(input logic [15:0] state, input logic [1:0] digits);
    logic [9:0] shifted;
    logic [9:0] trial;
    shifted = {state[15:8], digits};
    trial = {state[7:0], 2'b01};
    if (shifted >= trial) begin
      return {8'(shifted - trial), state[6:0], 1'b1};
    end
    return {shifted[7:0], state[6:0], 1'b0};
  endfunction

  logic [15:0] value;
  logic [15:0] upper_state;
  logic [15:0] upper_result;
  logic [7:0]  lower_digits;
  logic [15:0] lower_state;

  assign value = radicand[15] ? 16'd0 : radicand;

  // UPPER FOUR DIGITS
  always_comb begin
    upper_state = '0;
    for (int digit = 7; digit >= 4; digit--) begin
      upper_state = step(upper_state, value[2 * digit +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    upper_result <= upper_state;
    lower_digits <= value[7:0];
  end

  // LOWER FOUR DIGITS
  always_comb begin
    lower_state = upper_result;
    for (int digit = 3; digit >= 0; digit--) begin
      lower_state = step(lower_state, lower_digits[2 * digit +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    root <= lower_state[7:0];
  end

endmodule
