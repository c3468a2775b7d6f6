// Drawknife-KF top level: Kalman-filter ROI extrapolator of the vertex-detector concentrator.
module drawknife_kf #(
  parameter int MAC_COLUMNS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // HIT STREAM
  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [39:0] hit_data,

  // SEED STREAM
  input  logic        seed_valid,
  output logic        seed_ready,
  input  logic [63:0] seed_data,

  // ROI STREAM
  output logic        roi_valid,
  input  logic        roi_ready,
  output logic [47:0] roi_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic port_rst_n;

  kf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  kf_reset_sync u_port_reset (
    .clk        (reg_clk),
    .rst_pin_n  (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  // CONSTANTS
  logic             enable;
  logic             flush_request;
  logic [15:0]      idle_timeout;
  logic [31:0]      det_floor;
  logic [7:0]       n_sigma_p;
  logic [7:0]       n_sigma_z;
  logic [10:0]      h_min_p;
  logic [10:0]      h_max_p;
  logic [10:0]      h_min_z;
  logic [10:0]      h_max_z;
  logic [3:0][15:0] meas_p;
  logic [3:0][15:0] meas_z;
  logic [9:0][15:0] init_cov;

  // SEED STAGE TO HIT BUFFER AND ENGINE
  logic             head_valid;
  logic [5:0]       head_tag;
  logic [2:0]       stage_tags_valid;
  logic [2:0][5:0]  stage_tags;
  logic [1:0]       head_verdict;
  logic             head_bank;
  logic             head_take;
  logic             load_valid;
  logic             load_ready;
  logic [3:0][15:0] load_state;
  logic [4:0]       load_eta;
  logic [5:0]       load_tag;
  logic             load_bank;
  logic             load_no_bank;
  logic [7:0]       ctx_busy;
  logic [7:0]       ctx_bank;
  logic [7:0]       ctx_no_bank;

  // ENGINE TO ROI GENERATOR
  logic             search_valid;
  logic [2:0]       search_ctx;
  logic [1:0]       search_layer;
  logic [5:0]       search_tag;
  logic             search_bank;
  logic             search_no_bank;
  logic             search_det_fail;
  logic [15:0]      search_x_p;
  logic [15:0]      search_x_z;
  logic [15:0]      search_s00;
  logic [15:0]      search_s11;
  logic [15:0]      search_w00;
  logic [15:0]      search_w01;
  logic [15:0]      search_w11;
  logic [15:0]      search_row_scale;
  logic [15:0]      search_col_scale;
  logic             roi_slot_free;
  logic [1:0]       lane_free;

  // ROI GENERATOR TO SELECTOR
  logic [1:0]       lane_req_valid;
  logic [2:0]       lane_req_ctx;
  logic             lane_req_layer;
  logic             lane_req_bank;
  logic             lane_req_no_bank;
  logic [15:0]      lane_req_phi_lo;
  logic [15:0]      lane_req_phi_hi;
  logic [15:0]      lane_req_z_lo;
  logic [15:0]      lane_req_z_hi;
  logic [15:0]      lane_req_x_p;
  logic [15:0]      lane_req_x_z;
  logic [15:0]      lane_req_w00;
  logic [15:0]      lane_req_w01;
  logic [15:0]      lane_req_w11;
  logic [1:0]       lane_idle;

  // SELECTOR TO HIT BUFFER AND ENGINE
  logic [1:0]       occ_bank;
  logic [1:0]       occ_layer;
  logic [1:0][5:0]  occ_bin;
  logic [1:0][3:0]  occ_count;
  logic [1:0]       rd_en;
  logic [1:0]       rd_bank;
  logic [1:0]       rd_layer;
  logic [1:0][8:0]  rd_addr;
  logic [1:0][31:0] rd_data;
  logic [1:0]       result_valid;
  logic [1:0][2:0]  result_ctx;
  logic [1:0]       result_found;
  logic [1:0][15:0] result_r_p;
  logic [1:0][15:0] result_r_z;

  // GEOMETRY RAM
  logic             geo_rd_en;
  logic [7:0]       geo_rd_addr;
  logic [31:0]      geo_rd_data;
  logic             ram_access;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [31:0]      ram_write_data;

  // STATUS AND COUNTERS
  logic             flush_pending;
  logic [1:0][1:0]  bank_state;
  logic             count_seeds_accepted;
  logic             count_seeds_dropped;
  logic             count_hits_stored;
  logic             count_hits_late;
  logic             count_hits_bin_full;
  logic             count_rois_emitted;
  logic             count_det_fail;
  logic [1:0]       count_search_cut;
  logic [3:0]       count_saturations;
  logic [3:0]       count_variance_floor;

  // SEED STAGE
  kf_seed_stage u_seed_stage (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .enable               (enable),
    .seed_valid           (seed_valid),
    .seed_ready           (seed_ready),
    .seed_data            (seed_data),
    .head_valid           (head_valid),
    .head_tag             (head_tag),
    .stage_tags_valid     (stage_tags_valid),
    .stage_tags           (stage_tags),
    .head_verdict         (head_verdict),
    .head_bank            (head_bank),
    .head_take            (head_take),
    .load_valid           (load_valid),
    .load_ready           (load_ready),
    .load_state           (load_state),
    .load_eta             (load_eta),
    .load_tag             (load_tag),
    .load_bank            (load_bank),
    .load_no_bank         (load_no_bank),
    .count_seeds_accepted (count_seeds_accepted),
    .count_seeds_dropped  (count_seeds_dropped)
  );

  // HIT BUFFER
  kf_hit_buffer u_hit_buffer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .idle_timeout        (idle_timeout),
    .flush_request       (flush_request),
    .hit_valid           (hit_valid),
    .hit_ready           (hit_ready),
    .hit_data            (hit_data),
    .head_valid          (head_valid),
    .head_tag            (head_tag),
    .stage_tags_valid    (stage_tags_valid),
    .stage_tags          (stage_tags),
    .load_valid          (load_valid),
    .load_tag            (load_tag),
    .head_verdict        (head_verdict),
    .head_bank           (head_bank),
    .head_take           (head_take),
    .ctx_busy            (ctx_busy),
    .ctx_bank            (ctx_bank),
    .ctx_no_bank         (ctx_no_bank),
    .lane_idle           (lane_idle),
    .occ_bank            (occ_bank),
    .occ_layer           (occ_layer),
    .occ_bin             (occ_bin),
    .occ_count           (occ_count),
    .rd_en               (rd_en),
    .rd_bank             (rd_bank),
    .rd_layer            (rd_layer),
    .rd_addr             (rd_addr),
    .rd_data             (rd_data),
    .flush_pending       (flush_pending),
    .bank_state          (bank_state),
    .count_hits_stored   (count_hits_stored),
    .count_hits_late     (count_hits_late),
    .count_hits_bin_full (count_hits_bin_full)
  );

  // UPDATE ENGINE
  kf_update_engine #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_update_engine (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .load_valid           (load_valid),
    .load_ready           (load_ready),
    .load_state           (load_state),
    .load_eta             (load_eta),
    .load_tag             (load_tag),
    .load_bank            (load_bank),
    .load_no_bank         (load_no_bank),
    .ctx_busy             (ctx_busy),
    .ctx_bank             (ctx_bank),
    .ctx_no_bank          (ctx_no_bank),
    .search_valid         (search_valid),
    .search_ctx           (search_ctx),
    .search_layer         (search_layer),
    .search_tag           (search_tag),
    .search_bank          (search_bank),
    .search_no_bank       (search_no_bank),
    .search_det_fail      (search_det_fail),
    .search_x_p           (search_x_p),
    .search_x_z           (search_x_z),
    .search_s00           (search_s00),
    .search_s11           (search_s11),
    .search_w00           (search_w00),
    .search_w01           (search_w01),
    .search_w11           (search_w11),
    .search_row_scale     (search_row_scale),
    .search_col_scale     (search_col_scale),
    .roi_slot_free        (roi_slot_free),
    .lane_free            (lane_free),
    .result_valid         (result_valid),
    .result_ctx           (result_ctx),
    .result_found         (result_found),
    .result_r_p           (result_r_p),
    .result_r_z           (result_r_z),
    .geo_rd_en            (geo_rd_en),
    .geo_rd_addr          (geo_rd_addr),
    .geo_rd_data          (geo_rd_data),
    .meas_p               (meas_p),
    .meas_z               (meas_z),
    .init_cov             (init_cov),
    .det_floor            (det_floor),
    .count_saturations    (count_saturations),
    .count_variance_floor (count_variance_floor),
    .count_det_fail       (count_det_fail)
  );

  // ROI GENERATOR
  kf_roi_gen u_roi_gen (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .n_sigma_p          (n_sigma_p),
    .n_sigma_z          (n_sigma_z),
    .h_min_p            (h_min_p),
    .h_max_p            (h_max_p),
    .h_min_z            (h_min_z),
    .h_max_z            (h_max_z),
    .search_valid       (search_valid),
    .search_ctx         (search_ctx),
    .search_layer       (search_layer),
    .search_tag         (search_tag),
    .search_bank        (search_bank),
    .search_no_bank     (search_no_bank),
    .search_det_fail    (search_det_fail),
    .search_x_p         (search_x_p),
    .search_x_z         (search_x_z),
    .search_s00         (search_s00),
    .search_s11         (search_s11),
    .search_w00         (search_w00),
    .search_w01         (search_w01),
    .search_w11         (search_w11),
    .search_row_scale   (search_row_scale),
    .search_col_scale   (search_col_scale),
    .roi_slot_free      (roi_slot_free),
    .lane_free          (lane_free),
    .lane_req_valid     (lane_req_valid),
    .lane_req_ctx       (lane_req_ctx),
    .lane_req_layer     (lane_req_layer),
    .lane_req_bank      (lane_req_bank),
    .lane_req_no_bank   (lane_req_no_bank),
    .lane_req_phi_lo    (lane_req_phi_lo),
    .lane_req_phi_hi    (lane_req_phi_hi),
    .lane_req_z_lo      (lane_req_z_lo),
    .lane_req_z_hi      (lane_req_z_hi),
    .lane_req_x_p       (lane_req_x_p),
    .lane_req_x_z       (lane_req_x_z),
    .lane_req_w00       (lane_req_w00),
    .lane_req_w01       (lane_req_w01),
    .lane_req_w11       (lane_req_w11),
    .lane_idle          (lane_idle),
    .roi_valid          (roi_valid),
    .roi_ready          (roi_ready),
    .roi_data           (roi_data),
    .count_rois_emitted (count_rois_emitted)
  );

  // HIT SELECTOR
  kf_hit_selector u_hit_selector (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lane_req_valid   (lane_req_valid),
    .lane_req_ctx     (lane_req_ctx),
    .lane_req_layer   (lane_req_layer),
    .lane_req_bank    (lane_req_bank),
    .lane_req_no_bank (lane_req_no_bank),
    .lane_req_phi_lo  (lane_req_phi_lo),
    .lane_req_phi_hi  (lane_req_phi_hi),
    .lane_req_z_lo    (lane_req_z_lo),
    .lane_req_z_hi    (lane_req_z_hi),
    .lane_req_x_p     (lane_req_x_p),
    .lane_req_x_z     (lane_req_x_z),
    .lane_req_w00     (lane_req_w00),
    .lane_req_w01     (lane_req_w01),
    .lane_req_w11     (lane_req_w11),
    .lane_idle        (lane_idle),
    .occ_bank         (occ_bank),
    .occ_layer        (occ_layer),
    .occ_bin          (occ_bin),
    .occ_count        (occ_count),
    .rd_en            (rd_en),
    .rd_bank          (rd_bank),
    .rd_layer         (rd_layer),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .result_valid     (result_valid),
    .result_ctx       (result_ctx),
    .result_found     (result_found),
    .result_r_p       (result_r_p),
    .result_r_z       (result_r_z),
    .count_search_cut (count_search_cut)
  );

  // REGISTER PORT
  kf_reg_port #(
    .MAC_COLUMNS (MAC_COLUMNS)
  ) u_reg_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (port_rst_n),
    .scan_en              (scan_en),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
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
    .seed_held            ((stage_tags_valid != 3'd0) | load_valid),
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
    .ram_read_data        (geo_rd_data)
  );

  // GEOMETRY RAM
  kf_sram_256x32 u_geometry_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .access      (ram_access),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (geo_rd_data)
  );

endmodule
