`timescale 1ns / 1ps
module reset_x_tb;

  localparam int RESET_REG_CYCLES = 20;
  localparam int SETTLE_CLK_CYCLES = 200;
  localparam int ACK_LIMIT = 200;

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #4.255 clk = !clk;
  always #12.5 reg_clk = !reg_clk;

  // PORTS
  logic        rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        hit_valid = 1'b0;
  logic        hit_ready;
  logic [39:0] hit_data = '0;
  logic        seed_valid = 1'b0;
  logic        seed_ready;
  logic [63:0] seed_data = '0;
  logic        roi_valid;
  logic        roi_ready = 1'b1;
  logic [47:0] roi_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

`ifdef GATE_LEVEL
  drawknife_kf dut (.*);
`else
  drawknife_kf #(.MAC_COLUMNS(`MAC_COLUMNS)) dut (.*);
`endif

  // UNKNOWN CONTROL OUTPUTS
  // Outputs are sampled on every falling edge of either clock, from 0.5 ns after the resets assert.
  string phase = "reset";
  bit watching = 1'b0;
  int samples = 0;
  int unknowns = 0;

  task automatic sample(string clock);
    logic [3:0] control;
    control = {hit_ready, seed_ready, roi_valid, reg_ack};
    samples++;
    if ($isunknown(control)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN %s at %0.3f ns (%s): hit_ready=%b seed_ready=%b roi_valid=%b reg_ack=%b",
                 phase, $realtime, clock, hit_ready, seed_ready, roi_valid, reg_ack);
      end
    end
  endtask

  always @(negedge clk) if (watching) sample("clk");
  always @(negedge reg_clk) if (watching) sample("reg_clk");

  // REGISTER ACCESS
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) $display("NO_ACK for %04h", address);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // SEQUENCE
  // The resets fall after time zero, where a simulator can miss an edge at its first step.
  initial begin
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #0.5;
    watching = 1'b1;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    #3;
    rst_n = 1'b1;
    #5;
    reg_rst_n = 1'b1;
    phase = "after both resets";
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);

    phase = "register access";
    reg_access(1'b1, 16'h0004, 32'h1);
    reg_access(1'b0, 16'h0000, 32'h0);
    repeat (20) @(posedge clk);

    phase = "core reset alone";
    #2 rst_n = 1'b0;
    repeat (16 + 4) @(posedge clk);
    #2 rst_n = 1'b1;
    phase = "after core reset";
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);

    phase = "register-port reset alone";
    #2 reg_rst_n = 1'b0;
    repeat (16 + 2) @(posedge reg_clk);
    #2 reg_rst_n = 1'b1;
    phase = "after register-port reset";
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    reg_access(1'b0, 16'h0008, 32'h0);
    repeat (20) @(posedge clk);

    $display("RESET_X samples %0d unknown %0d", samples, unknowns);
    $finish;
  end

endmodule
