// Core side of the register port: access, constants, counters and geometry RAM arbitration.
module kf_reg_core #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // CROSSING
  input  logic             request_level,
  input  logic             hold_write,
  input  logic [15:0]      hold_address,
  input  logic [31:0]      hold_data,
  output logic             acknowledge_level,
  output logic [31:0]      read_data,

  // CONSTANTS
  output logic             enable,
  output logic             flush_request,
  output logic [15:0]      idle_timeout,
  output logic [31:0]      det_floor,
  output logic [7:0]       n_sigma_p,
  output logic [7:0]       n_sigma_z,
  output logic [10:0]      h_min_p,
  output logic [10:0]      h_max_p,
  output logic [10:0]      h_min_z,
  output logic [10:0]      h_max_z,
  output logic [3:0][15:0] meas_p,
  output logic [3:0][15:0] meas_z,
  output logic [9:0][15:0] init_cov,

  // STATUS
  input  logic [7:0]       ctx_busy,
  input  logic             seed_held,
  input  logic             flush_pending,
  input  logic [1:0][1:0]  bank_state,

  // COUNTER EVENTS
  input  logic             count_seeds_accepted,
  input  logic             count_seeds_dropped,
  input  logic             count_hits_stored,
  input  logic             count_hits_late,
  input  logic             count_hits_bin_full,
  input  logic             count_rois_emitted,
  input  logic             count_det_fail,
  input  logic [1:0]       count_search_cut,
  input  logic [3:0]       count_saturations,
  input  logic [3:0]       count_variance_floor,

  // GEOMETRY RAM
  input  logic             geo_rd_en,
  input  logic [7:0]       geo_rd_addr,
  output logic             ram_access,
  output logic             ram_write,
  output logic [7:0]       ram_address,
  output logic [31:0]      ram_write_data,
  input  logic [31:0]      ram_read_data
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_RAM_WAIT,
    ACCESS_RAM_FIRST,
    ACCESS_RAM_SECOND,
    ACCESS_DONE
  } access_state_t;

  // REQUEST SYNCHRONIZER
  logic request_synced;

  kf_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .level_in  (request_level),
    .level_out (request_synced)
  );

  // UNIT CLOCK GATE
  // The core has work from the synchronized request until its access is done and
  // the request has fallen. The counters have their own gate on the root clock,
  // because their events come from the other units.
  access_state_t access_state;
  logic          unit_clk;

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (request_synced | (access_state != ACCESS_IDLE) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // REQUEST COPY
  logic          take;
  logic          command_write;
  logic [15:0]   command_address;
  logic [31:0]   command_data;
  logic [13:0]   word;
  logic          ram_select;

  assign take = (access_state == ACCESS_IDLE) & request_synced;

  always_ff @(posedge unit_clk) begin
    if (take) begin
      command_write <= hold_write;
      command_address <= hold_address;
      command_data <= hold_data;
    end
  end

  assign word = command_address[15:2];
  assign ram_select = command_address[15:10] == 6'b000100;

  // ACCESS SEQUENCE
  logic ram_issue;
  logic register_write;
  logic register_read;

  assign ram_issue = (access_state == ACCESS_RAM_WAIT) & !geo_rd_en;
  assign register_write = (access_state == ACCESS_DECODE) & !ram_select & command_write;
  assign register_read = (access_state == ACCESS_DECODE) & !ram_select & !command_write;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      acknowledge_level <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (request_synced) begin
            access_state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          if (ram_select) begin
            access_state <= ACCESS_RAM_WAIT;
          end else if (!command_write) begin
            access_state <= ACCESS_READ;
          end else begin
            access_state <= ACCESS_DONE;
            acknowledge_level <= 1'b1;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_DONE;
          acknowledge_level <= 1'b1;
        end
        ACCESS_RAM_WAIT: begin
          if (ram_issue && command_write) begin
            access_state <= ACCESS_DONE;
            acknowledge_level <= 1'b1;
          end else if (ram_issue) begin
            access_state <= ACCESS_RAM_FIRST;
          end
        end
        ACCESS_RAM_FIRST: begin
          access_state <= ACCESS_RAM_SECOND;
        end
        ACCESS_RAM_SECOND: begin
          access_state <= ACCESS_DONE;
          acknowledge_level <= 1'b1;
        end
        ACCESS_DONE: begin
          if (!request_synced) begin
            access_state <= ACCESS_IDLE;
            acknowledge_level <= 1'b0;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
          acknowledge_level <= 1'b0;
        end
      endcase
    end
  end

  // GEOMETRY RAM ARBITRATION
  // Engine reads win, and the register access takes the next free cycle. The
  // RAM has its own copy of the write data, loaded only for RAM accesses, so
  // that its data pins are not on the net that feeds every constant.
  always_ff @(posedge unit_clk) begin
    if ((access_state == ACCESS_DECODE) && ram_select) begin
      ram_write_data <= command_data;
    end
  end

  assign ram_access = geo_rd_en | ram_issue;
  assign ram_write = ram_issue & command_write;
  assign ram_address = geo_rd_en ? geo_rd_addr : command_address[9:2];

  // CONSTANTS
  logic constants_clk;
  logic [31:0] n_sigma_word;

  // The gates also open in reset, so the reset values load even when the
  // reset is already low at power-up and never shows an edge.
  kf_clock_gate u_constants_gate (
    .clk         (unit_clk),
    .enable      (register_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      idle_timeout <= 16'd256;
      det_floor <= '0;
      n_sigma_p <= 8'h30;
      n_sigma_z <= 8'h30;
      h_min_p <= 11'd1;
      h_max_p <= 11'h7ff;
      h_min_z <= 11'd1;
      h_max_z <= 11'h7ff;
      meas_p <= '0;
      meas_z <= '0;
      init_cov <= '0;
    end else if (register_write) begin
      case (word)
        14'd1: begin
          enable <= command_data[0];
        end
        14'd4: begin
          idle_timeout <= command_data[15:0];
        end
        14'd5: begin
          det_floor <= command_data;
        end
        14'd6: begin
          n_sigma_p <= command_data[7:0];
          n_sigma_z <= command_data[15:8];
        end
        14'd7: begin
          h_min_p <= command_data[10:0];
          h_max_p <= command_data[26:16];
        end
        14'd8: begin
          h_min_z <= command_data[10:0];
          h_max_z <= command_data[26:16];
        end
        default: begin
          for (int layer = 0; layer < 4; layer++) begin
            if (word == 14'(16 + layer)) begin
              meas_p[layer] <= command_data[15:0];
              meas_z[layer] <= command_data[31:16];
            end
          end
          for (int entry = 0; entry < 10; entry++) begin
            if (word == 14'(32 + entry)) begin
              init_cov[entry] <= command_data[15:0];
            end
          end
        end
      endcase
    end
  end

  assign n_sigma_word = {16'd0, n_sigma_z, n_sigma_p};

  // CONTROL PULSES
  logic clear_counters;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      clear_counters <= 1'b0;
    end else begin
      flush_request <= register_write & (word == 14'd1) & command_data[1];
      clear_counters <= register_write & (word == 14'd1) & command_data[2];
    end
  end

  // COUNTERS
  logic [9:0][3:0]  counter_events;
  logic [9:0][15:0] counters;
  logic [9:0][15:0] counters_next;
  logic             counters_clk;

  assign counter_events[0] = 4'(count_seeds_accepted);
  assign counter_events[1] = 4'(count_seeds_dropped);
  assign counter_events[2] = 4'(count_hits_stored);
  assign counter_events[3] = 4'(count_hits_late);
  assign counter_events[4] = 4'(count_hits_bin_full);
  assign counter_events[5] = 4'(count_rois_emitted);
  assign counter_events[6] = 4'(count_det_fail);
  assign counter_events[7] = 4'(count_search_cut[0]) + 4'(count_search_cut[1]);
  assign counter_events[8] = count_saturations;
  assign counter_events[9] = count_variance_floor;

  kf_clock_gate u_counters_gate (
    .clk         (clk),
    .enable      (clear_counters | (counter_events != '0) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (counters_clk)
  );

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      logic [16:0] sum;
      sum = {1'b0, counters[index]} + 17'(counter_events[index]);
      if (clear_counters) begin
        counters_next[index] = '0;
      end else if (sum[16]) begin
        counters_next[index] = 16'hffff;
      end else begin
        counters_next[index] = sum[15:0];
      end
    end
  end

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      counters <= counters_next;
    end
  end

  // READ SELECT
  // A register read decodes its address into one select per register in the
  // decode cycle and takes the selected word in the next, so that the address
  // compare and the wide multiplexer are in different cycles.
  localparam int READ_ID = 0;
  localparam int READ_CONTROL = 1;
  localparam int READ_STATUS = 2;
  localparam int READ_IDLE_TIMEOUT = 3;
  localparam int READ_DET_FLOOR = 4;
  localparam int READ_N_SIGMA = 5;
  localparam int READ_H_LIMIT_P = 6;
  localparam int READ_H_LIMIT_Z = 7;
  localparam int READ_MEAS_VAR = 8;
  localparam int READ_INIT_COV = 12;
  localparam int READ_COUNTER = 22;
  localparam int READ_SOURCES = 32;

  logic [31:0]                   status_word;
  logic [READ_SOURCES-1:0]       read_select;
  logic [READ_SOURCES-1:0]       read_decode;
  logic [READ_SOURCES-1:0][31:0] read_source;
  logic [31:0]                   register_value;

  always_comb begin
    read_decode = '0;
    read_decode[READ_ID] = word == 14'd0;
    read_decode[READ_CONTROL] = word == 14'd1;
    read_decode[READ_STATUS] = word == 14'd2;
    read_decode[READ_IDLE_TIMEOUT] = word == 14'd4;
    read_decode[READ_DET_FLOOR] = word == 14'd5;
    read_decode[READ_N_SIGMA] = word == 14'd6;
    read_decode[READ_H_LIMIT_P] = word == 14'd7;
    read_decode[READ_H_LIMIT_Z] = word == 14'd8;
    for (int layer = 0; layer < 4; layer++) begin
      read_decode[READ_MEAS_VAR + layer] = word == 14'(16 + layer);
    end
    for (int entry = 0; entry < 10; entry++) begin
      read_decode[READ_INIT_COV + entry] = word == 14'(32 + entry);
    end
    for (int index = 0; index < 10; index++) begin
      read_decode[READ_COUNTER + index] = word == 14'(64 + index);
    end
  end

  // The status bits come from state decodes in other units, so they are
  // sampled with the select before they meet the read multiplexer.
  always_ff @(posedge unit_clk) begin
    if (register_read) begin
      read_select <= read_decode;
      status_word <= {12'd0, bank_state[1], bank_state[0], ctx_busy, 6'd0, flush_pending,
                      (ctx_busy != 8'd0) | seed_held};
    end
  end

  always_comb begin
    read_source = '0;
    read_source[READ_ID] = {16'h4b46, 8'h01, 8'(MAC_COLUMNS)};
    read_source[READ_CONTROL] = {31'd0, enable};
    read_source[READ_STATUS] = status_word;
    read_source[READ_IDLE_TIMEOUT] = {16'd0, idle_timeout};
    read_source[READ_DET_FLOOR] = det_floor;
    read_source[READ_N_SIGMA] = n_sigma_word;
    read_source[READ_H_LIMIT_P] = {5'd0, h_max_p, 5'd0, h_min_p};
    read_source[READ_H_LIMIT_Z] = {5'd0, h_max_z, 5'd0, h_min_z};
    for (int layer = 0; layer < 4; layer++) begin
      read_source[READ_MEAS_VAR + layer] = {meas_z[layer], meas_p[layer]};
    end
    for (int entry = 0; entry < 10; entry++) begin
      read_source[READ_INIT_COV + entry] = {16'd0, init_cov[entry]};
    end
    for (int index = 0; index < 10; index++) begin
      read_source[READ_COUNTER + index] = {16'd0, counters[index]};
    end
  end

  // Each bit is a reduction over the sources, which maps to a balanced tree
  // instead of a chain through every source.
  logic [31:0][READ_SOURCES-1:0] read_column;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_read_bit
    for (genvar source = 0; source < READ_SOURCES; source++) begin : g_read_source
      assign read_column[bit_index][source] = read_source[source][bit_index] & read_select[source];
    end

    assign register_value[bit_index] = |read_column[bit_index];
  end

  // READ DATA
  // The read-data register has no reset, so a register-port reset cannot
  // change a word that the other side is about to load.
  always_ff @(posedge unit_clk) begin
    if (access_state == ACCESS_READ) begin
      read_data <= register_value;
    end else if (access_state == ACCESS_RAM_SECOND) begin
      read_data <= ram_read_data;
    end
  end

endmodule
