// Hit selector: two search lanes, lane 0 for layers 0 and 1, lane 1 for layers 2 and 3.
module kf_hit_selector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // REQUESTS FROM THE ROI GENERATOR
  input  logic [1:0]       lane_req_valid,
  input  logic [2:0]       lane_req_ctx,
  input  logic             lane_req_layer,   // layer within the lane's pair
  input  logic             lane_req_bank,
  input  logic             lane_req_no_bank,
  input  logic [15:0]      lane_req_phi_lo,
  input  logic [15:0]      lane_req_phi_hi,
  input  logic [15:0]      lane_req_z_lo,
  input  logic [15:0]      lane_req_z_hi,
  input  logic [15:0]      lane_req_x_p,
  input  logic [15:0]      lane_req_x_z,
  input  logic [15:0]      lane_req_w00,
  input  logic [15:0]      lane_req_w01,
  input  logic [15:0]      lane_req_w11,
  output logic [1:0]       lane_idle,

  // HIT BUFFER PORTS
  output logic [1:0]       occ_bank,
  output logic [1:0]       occ_layer,
  output logic [1:0][5:0]  occ_bin,
  input  logic [1:0][3:0]  occ_count,
  output logic [1:0]       rd_en,
  output logic [1:0]       rd_bank,
  output logic [1:0]       rd_layer,
  output logic [1:0][8:0]  rd_addr,
  input  logic [1:0][31:0] rd_data,

  // RESULTS
  output logic [1:0]       result_valid,
  output logic [1:0][2:0]  result_ctx,
  output logic [1:0]       result_found,
  output logic [1:0][15:0] result_r_p,
  output logic [1:0][15:0] result_r_z,

  // COUNTER EVENTS
  output logic [1:0]       count_search_cut
);

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    kf_search_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .req_valid        (lane_req_valid[lane]),
      .req_ctx          (lane_req_ctx),
      .req_layer        (lane_req_layer),
      .req_bank         (lane_req_bank),
      .req_no_bank      (lane_req_no_bank),
      .req_phi_lo       (lane_req_phi_lo),
      .req_phi_hi       (lane_req_phi_hi),
      .req_z_lo         (lane_req_z_lo),
      .req_z_hi         (lane_req_z_hi),
      .req_x_p          (lane_req_x_p),
      .req_x_z          (lane_req_x_z),
      .req_w00          (lane_req_w00),
      .req_w01          (lane_req_w01),
      .req_w11          (lane_req_w11),
      .lane_idle        (lane_idle[lane]),
      .occ_bank         (occ_bank[lane]),
      .occ_layer        (occ_layer[lane]),
      .occ_bin          (occ_bin[lane]),
      .occ_count        (occ_count[lane]),
      .rd_en            (rd_en[lane]),
      .rd_bank          (rd_bank[lane]),
      .rd_layer         (rd_layer[lane]),
      .rd_addr          (rd_addr[lane]),
      .rd_data          (rd_data[lane]),
      .result_valid     (result_valid[lane]),
      .result_ctx       (result_ctx[lane]),
      .result_found     (result_found[lane]),
      .result_r_p       (result_r_p[lane]),
      .result_r_z       (result_r_z[lane]),
      .count_search_cut (count_search_cut[lane])
    );
  end

endmodule
