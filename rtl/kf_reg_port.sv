// Register port: handshake crossing between reg_clk and the core, with the core's registers.
module kf_reg_port #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             scan_en,

  // REGISTER PORT
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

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

  logic        request_level;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_data;
  logic        acknowledge_level;
  logic [31:0] core_read_data;

  kf_reg_host u_host (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .hold_write        (hold_write),
    .hold_address      (hold_address),
    .hold_data         (hold_data),
    .acknowledge_level (acknowledge_level),
    .core_read_data    (core_read_data)
  );

  kf_reg_core #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_core (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .request_level        (request_level),
    .hold_write           (hold_write),
    .hold_address         (hold_address),
    .hold_data            (hold_data),
    .acknowledge_level    (acknowledge_level),
    .read_data            (core_read_data),
    .enable               (enable),
    .flush_request        (flush_request),
    .idle_timeout         (idle_timeout),
    .det_floor            (det_floor),
    .n_sigma_p            (n_sigma_p),
    .n_sigma_z            (n_sigma_z),
    .h_min_p              (h_min_p),
    .h_max_p              (h_max_p),
    .h_min_z              (h_min_z),
    .h_max_z              (h_max_z),
    .meas_p               (meas_p),
    .meas_z               (meas_z),
    .init_cov             (init_cov),
    .ctx_busy             (ctx_busy),
    .seed_held            (seed_held),
    .flush_pending        (flush_pending),
    .bank_state           (bank_state),
    .count_seeds_accepted (count_seeds_accepted),
    .count_seeds_dropped  (count_seeds_dropped),
    .count_hits_stored    (count_hits_stored),
    .count_hits_late      (count_hits_late),
    .count_hits_bin_full  (count_hits_bin_full),
    .count_rois_emitted   (count_rois_emitted),
    .count_det_fail       (count_det_fail),
    .count_search_cut     (count_search_cut),
    .count_saturations    (count_saturations),
    .count_variance_floor (count_variance_floor),
    .geo_rd_en            (geo_rd_en),
    .geo_rd_addr          (geo_rd_addr),
    .ram_access           (ram_access),
    .ram_write            (ram_write),
    .ram_address          (ram_address),
    .ram_write_data       (ram_write_data),
    .ram_read_data        (ram_read_data)
  );

endmodule
