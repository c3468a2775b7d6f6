// Search lane: walks the window's bins, tests each hit and keeps the least chi-square.
module kf_search_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUEST
  input  logic        req_valid,
  input  logic [2:0]  req_ctx,
  input  logic        req_layer,        // layer within the lane's pair
  input  logic        req_bank,
  input  logic        req_no_bank,
  input  logic [15:0] req_phi_lo,
  input  logic [15:0] req_phi_hi,
  input  logic [15:0] req_z_lo,
  input  logic [15:0] req_z_hi,
  input  logic [15:0] req_x_p,
  input  logic [15:0] req_x_z,
  input  logic [15:0] req_w00,
  input  logic [15:0] req_w01,
  input  logic [15:0] req_w11,
  output logic        lane_idle,

  // OCCUPANCY PORT
  output logic        occ_bank,
  output logic        occ_layer,
  output logic [5:0]  occ_bin,
  input  logic [3:0]  occ_count,

  // READ PORT
  output logic        rd_en,
  output logic        rd_bank,
  output logic        rd_layer,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data,

  // RESULT
  output logic        result_valid,
  output logic [2:0]  result_ctx,
  output logic        result_found,
  output logic [15:0] result_r_p,
  output logic [15:0] result_r_z,

  // COUNTER EVENTS
  output logic        count_search_cut
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_LOOKUP,
    WALK_READ
  } walk_state_t;

  logic unit_clk;
  logic lane_clk;
  logic accept;

  // BIN RANGE OF A REQUEST
  logic [5:0] bin_low;
  logic [5:0] bin_high;
  logic [5:0] bin_span;
  logic [5:0] bin_centre;
  logic       near;
  logic       cut;
  logic [5:0] request_first;
  logic [5:0] request_second;
  logic       request_two_bins;

  assign bin_low = req_phi_lo[15:10];
  assign bin_high = req_phi_hi[15:10];
  assign bin_span = bin_high - bin_low;
  assign bin_centre = req_x_p[15:10];
  assign near = bin_span <= 6'd1;
  assign cut = !near;

  always_comb begin
    if (near) begin
      request_first = bin_low;
      request_second = bin_high;
      request_two_bins = bin_span == 6'd1;
    end else if (!req_x_p[9]) begin
      request_first = bin_centre - 6'd1;
      request_second = bin_centre;
      request_two_bins = 1'b1;
    end else begin
      request_first = bin_centre;
      request_second = bin_centre + 6'd1;
      request_two_bins = 1'b1;
    end
  end

  // SEARCH PARAMETERS
  // A new search may overwrite them once the last read of the previous one
  // has passed the window test and the first products. The context number
  // travels with the tokens instead.
  logic [15:0] param_phi_lo;
  logic [15:0] param_width;
  logic [15:0] param_z_lo;
  logic [15:0] param_z_hi;
  logic [15:0] param_x_p;
  logic [15:0] param_x_z;
  logic [15:0] param_w00;
  logic [15:0] param_w01;
  logic [15:0] param_w11;
  logic [2:0]  param_ctx;

  always_ff @(posedge lane_clk) begin
    if (accept) begin
      param_phi_lo <= req_phi_lo;
      param_width <= req_phi_hi - req_phi_lo;
      param_z_lo <= req_z_lo;
      param_z_hi <= req_z_hi;
      param_x_p <= req_x_p;
      param_x_z <= req_x_z;
      param_w00 <= req_w00;
      param_w01 <= req_w01;
      param_w11 <= req_w11;
      param_ctx <= req_ctx;
    end
  end

  // BIN WALK
  // The bins are registered when the request is taken, and every occupancy
  // lookup goes from the lookup register straight into a count register. The
  // first bin is looked up in the cycle after the request, and the second bin
  // while the first is being read, so its count is known from the second read
  // cycle on.
  walk_state_t walk_state;
  logic        walk_bank;
  logic        walk_layer;
  logic [5:0]  walk_first;
  logic [5:0]  walk_second;
  logic        walk_two_bins;
  logic        walk_on_second;
  logic [5:0]  lookup_bin;
  logic [3:0]  count_first;
  logic [3:0]  count_second;
  logic        second_known;
  logic [2:0]  read_slot;
  logic [3:0]  bin_count;
  logic [5:0]  walk_bin;
  logic        bin_empty;
  logic        more_bins;
  logic        last_in_bin;
  logic        second_empty;
  logic        issue_read;
  logic        issue_last;
  logic        walk_done;
  logic        token_busy;

  assign lane_idle = (walk_state == WALK_IDLE) & !token_busy;
  assign accept = req_valid & (walk_state == WALK_IDLE);

  assign occ_bank = walk_bank;
  assign occ_layer = walk_layer;
  assign occ_bin = lookup_bin;

  assign walk_bin = walk_on_second ? walk_second : walk_first;
  assign bin_count = walk_on_second ? count_second : count_first;
  assign bin_empty = bin_count == 4'd0;
  assign more_bins = !walk_on_second & walk_two_bins;
  assign last_in_bin = ({1'b0, read_slot} + 4'd1) == bin_count;
  assign second_empty = second_known & (count_second == 4'd0);

  always_comb begin
    issue_read = 1'b0;
    issue_last = 1'b0;
    walk_done = 1'b0;
    case (walk_state)
      WALK_IDLE: begin
        issue_last = accept & req_no_bank;
      end
      WALK_READ: begin
        if (bin_empty) begin
          issue_last = !more_bins;
          walk_done = !more_bins;
        end else begin
          issue_read = 1'b1;
          issue_last = last_in_bin & (!more_bins | second_empty);
          walk_done = issue_last;
        end
      end
      default: begin
        issue_last = 1'b0;
      end
    endcase
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_on_second <= 1'b0;
      second_known <= 1'b0;
      read_slot <= '0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          walk_on_second <= 1'b0;
          second_known <= 1'b0;
          read_slot <= '0;
          if (accept && !req_no_bank) begin
            walk_state <= WALK_LOOKUP;
          end
        end
        WALK_LOOKUP: begin
          walk_state <= WALK_READ;
        end
        WALK_READ: begin
          second_known <= 1'b1;
          if (walk_done) begin
            walk_state <= WALK_IDLE;
          end else if (bin_empty || last_in_bin) begin
            walk_on_second <= 1'b1;
            read_slot <= '0;
          end else begin
            read_slot <= read_slot + 3'd1;
          end
        end
        default: begin
          walk_state <= WALK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge lane_clk) begin
    if (accept) begin
      walk_bank <= req_bank;
      walk_layer <= req_layer;
      walk_first <= request_first;
      walk_second <= request_second;
      walk_two_bins <= request_two_bins;
      lookup_bin <= request_first;
    end
    if (walk_state == WALK_LOOKUP) begin
      count_first <= occ_count;
      lookup_bin <= walk_second;
    end
    if ((walk_state == WALK_READ) && !second_known) begin
      count_second <= occ_count;
    end
  end

  // READ ISSUE AND TOKENS
  // Tokens follow each read to the data and mark the last one of a search. A
  // search that reads nothing sends a token without a read.
  logic       token_read_a;
  logic       token_last_a;
  logic [2:0] token_ctx_a;
  logic       token_read_b;
  logic       token_last_b;
  logic [2:0] token_ctx_b;
  logic       token_read_c;
  logic       token_last_c;
  logic [2:0] token_ctx_c;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      token_read_a <= 1'b0;
      token_last_a <= 1'b0;
      token_read_b <= 1'b0;
      token_last_b <= 1'b0;
      token_read_c <= 1'b0;
      token_last_c <= 1'b0;
    end else begin
      rd_en <= issue_read;
      token_read_a <= issue_read;
      token_last_a <= issue_last;
      token_read_b <= token_read_a;
      token_last_b <= token_last_a;
      token_read_c <= token_read_b;
      token_last_c <= token_last_b;
    end
  end

  assign token_busy = token_read_a | token_last_a | token_read_b | token_last_b
                    | token_read_c | token_last_c;

  always_ff @(posedge lane_clk) begin
    rd_bank <= walk_bank;
    rd_layer <= walk_layer;
    rd_addr <= {walk_bin, read_slot};
    token_ctx_a <= (walk_state == WALK_IDLE) ? req_ctx : param_ctx;
    token_ctx_b <= token_ctx_a;
    token_ctx_c <= token_ctx_b;
  end

  // WINDOW TEST
  logic [15:0]        hit_phi;
  logic signed [15:0] hit_z;
  logic               in_window;
  logic [15:0]        phi_offset;
  logic [11:0]        residual_p;
  logic [11:0]        residual_z;

  assign hit_phi = rd_data[31:16];
  assign hit_z = rd_data[15:0];
  assign phi_offset = hit_phi - param_phi_lo;
  assign in_window = (phi_offset <= param_width)
                & (hit_z >= signed'(param_z_lo))
                & (hit_z <= signed'(param_z_hi));
  assign residual_p = 12'(hit_phi - param_x_p);
  assign residual_z = 12'(hit_z - param_x_z);

  // CHI-SQUARE PIPELINE
  // Residuals inside the window lie within 2047, so 12 bits carry them exactly.
  // The weight products are registered before their sums, and the second
  // products before their sum, which is formed in front of the compare. The
  // weights are still read in the cycle after the window test.
  logic               stage1_valid;
  logic               stage1_last;
  logic [2:0]         stage1_ctx;
  logic signed [11:0] stage1_r_p;
  logic signed [11:0] stage1_r_z;

  logic               stage2_valid;
  logic               stage2_last;
  logic [2:0]         stage2_ctx;
  logic signed [11:0] stage2_r_p;
  logic signed [11:0] stage2_r_z;
  logic signed [27:0] weighted_00_p;
  logic signed [27:0] weighted_01_z;
  logic signed [27:0] weighted_01_p;
  logic signed [27:0] weighted_11_z;

  logic               stage3_valid;
  logic               stage3_last;
  logic [2:0]         stage3_ctx;
  logic signed [11:0] stage3_r_p;
  logic signed [11:0] stage3_r_z;
  logic signed [16:0] term_1;
  logic signed [16:0] term_2;

  logic               stage4_valid;
  logic               stage4_last;
  logic [2:0]         stage4_ctx;
  logic signed [11:0] stage4_r_p;
  logic signed [11:0] stage4_r_z;
  logic signed [28:0] product_p;
  logic signed [28:0] product_z;
  logic signed [29:0] chi;

  logic signed [15:0] weight_00;
  logic signed [15:0] weight_01;
  logic signed [15:0] weight_11;
  logic signed [28:0] sum_1;
  logic signed [28:0] sum_2;

  assign weight_00 = param_w00;
  assign weight_01 = param_w01;
  assign weight_11 = param_w11;
  assign sum_1 = weighted_00_p + weighted_01_z;
  assign sum_2 = weighted_01_p + weighted_11_z;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      stage3_valid <= 1'b0;
      stage3_last <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_last <= 1'b0;
    end else begin
      stage1_valid <= token_read_c & in_window;
      stage1_last <= token_last_c;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      stage3_valid <= stage2_valid;
      stage3_last <= stage2_last;
      stage4_valid <= stage3_valid;
      stage4_last <= stage3_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage1_ctx <= token_ctx_c;
    stage1_r_p <= residual_p;
    stage1_r_z <= residual_z;

    stage2_ctx <= stage1_ctx;
    stage2_r_p <= stage1_r_p;
    stage2_r_z <= stage1_r_z;
    weighted_00_p <= weight_00 * stage1_r_p;
    weighted_01_z <= weight_01 * stage1_r_z;
    weighted_01_p <= weight_01 * stage1_r_p;
    weighted_11_z <= weight_11 * stage1_r_z;

    stage3_ctx <= stage2_ctx;
    stage3_r_p <= stage2_r_p;
    stage3_r_z <= stage2_r_z;
    term_1 <= 17'(sum_1 >>> 12);
    term_2 <= 17'(sum_2 >>> 12);

    stage4_ctx <= stage3_ctx;
    stage4_r_p <= stage3_r_p;
    stage4_r_z <= stage3_r_z;
    product_p <= term_1 * stage3_r_p;
    product_z <= term_2 * stage3_r_z;
  end

  // LEAST CHI-SQUARE
  logic               best_found;
  logic signed [29:0] best_chi;
  logic signed [11:0] best_r_p;
  logic signed [11:0] best_r_z;
  logic               better;

  assign chi = product_p + product_z;
  assign better = stage4_valid & (!best_found | (chi < best_chi));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage4_last;
      if (stage4_last) begin
        best_found <= 1'b0;
      end else if (better) begin
        best_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (better) begin
      best_chi <= chi;
      best_r_p <= stage4_r_p;
      best_r_z <= stage4_r_z;
    end
    if (stage4_last) begin
      result_ctx <= stage4_ctx;
      result_found <= best_found | stage4_valid;
      result_r_p <= better ? 16'(stage4_r_p) : 16'(best_r_p);
      result_r_z <= better ? 16'(stage4_r_z) : 16'(best_r_z);
    end
  end

  // CLOCK GATES
  // The unit gate's busy flag is the lane gate's enable one cycle late, which
  // covers every register of the lane except on the request's own edge, so the
  // request joins the unit enable directly.
  logic pipeline_busy;
  logic lane_enable;
  logic unit_busy;

  assign pipeline_busy = token_busy | stage1_valid | stage1_last
                       | stage2_valid | stage2_last | stage3_valid | stage3_last
                       | stage4_valid | stage4_last;
  assign lane_enable = req_valid | (walk_state != WALK_IDLE) | pipeline_busy;

  // The flag resets high, so the lane's registers see one edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b1;
    end else begin
      unit_busy <= lane_enable;
    end
  end

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | req_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  kf_clock_gate u_lane_gate (
    .clk         (unit_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // EVENTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_search_cut <= 1'b0;
    end else begin
      count_search_cut <= accept & cut;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && req_valid) begin
      assert (lane_idle) else $error("search request while the lane is busy");
    end
  end

endmodule
