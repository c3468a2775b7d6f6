// Register-port side of the handshake crossing, clocked by reg_clk.
module kf_reg_host (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request_level,
  output logic        hold_write,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        acknowledge_level,
  input  logic [31:0] core_read_data
);

  // PORT REGISTERS
  logic        port_request;
  logic        port_write;
  logic [15:0] port_address;
  logic [31:0] port_data;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      port_request <= 1'b0;
    end else begin
      port_request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    port_write <= reg_we;
    port_address <= reg_addr;
    port_data <= reg_wdata;
  end

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_synced;

  kf_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .level_in  (acknowledge_level),
    .level_out (acknowledge_synced)
  );

  // HANDSHAKE
  logic launch;
  logic complete;

  assign launch = port_request & !request_level & !reg_ack & !acknowledge_synced;
  assign complete = request_level & acknowledge_synced;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (launch) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end
      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!port_request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  // No reset here: the core may still be copying these words while the
  // register port is being reset.
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      hold_write <= port_write;
      hold_address <= port_address;
      hold_data <= port_data;
    end
  end

  // READ DATA
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (complete && !hold_write) begin
      reg_rdata <= core_read_data;
    end
  end

endmodule
