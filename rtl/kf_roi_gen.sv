// ROI generator: window half-widths, pixel ranges, output FIFO and search forwarding.
module kf_roi_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CONSTANTS
  input  logic [7:0]  n_sigma_p,
  input  logic [7:0]  n_sigma_z,
  input  logic [10:0] h_min_p,
  input  logic [10:0] h_max_p,
  input  logic [10:0] h_min_z,
  input  logic [10:0] h_max_z,

  // SEARCH REQUEST
  input  logic        search_valid,
  input  logic [2:0]  search_ctx,
  input  logic [1:0]  search_layer,
  input  logic [5:0]  search_tag,
  input  logic        search_bank,
  input  logic        search_no_bank,
  input  logic        search_det_fail,
  input  logic [15:0] search_x_p,
  input  logic [15:0] search_x_z,
  input  logic [15:0] search_s00,
  input  logic [15:0] search_s11,
  input  logic [15:0] search_w00,
  input  logic [15:0] search_w01,
  input  logic [15:0] search_w11,
  input  logic [15:0] search_row_scale,
  input  logic [15:0] search_col_scale,
  output logic        roi_slot_free,
  output logic [1:0]  lane_free,

  // LANE REQUEST
  output logic [1:0]  lane_req_valid,
  output logic [2:0]  lane_req_ctx,
  output logic        lane_req_layer,   // layer within the lane's pair
  output logic        lane_req_bank,
  output logic        lane_req_no_bank,
  output logic [15:0] lane_req_phi_lo,
  output logic [15:0] lane_req_phi_hi,
  output logic [15:0] lane_req_z_lo,
  output logic [15:0] lane_req_z_hi,
  output logic [15:0] lane_req_x_p,
  output logic [15:0] lane_req_x_z,
  output logic [15:0] lane_req_w00,
  output logic [15:0] lane_req_w01,
  output logic [15:0] lane_req_w11,
  input  logic [1:0]  lane_idle,

  // ROI PORT
  output logic        roi_valid,
  input  logic        roi_ready,
  output logic [47:0] roi_data,

  // COUNTER EVENTS
  output logic        count_rois_emitted
);

  logic unit_clk;
  logic roi_clk;

  // Request fields carried along the pipeline.
  typedef struct packed {
    logic [2:0]  ctx;
    logic [1:0]  layer;
    logic [5:0]  tag;
    logic        bank;
    logic        no_bank;
    logic        det_fail;
    logic [15:0] x_p;
    logic [15:0] x_z;
    logic [15:0] w00;
    logic [15:0] w01;
    logic [15:0] w11;
    logic [15:0] row_scale;
    logic [15:0] col_scale;
  } request_t;

  request_t request_in;
  request_t request;
  logic [5:0]  pixel_tag;
  logic [1:0]  pixel_layer;
  logic [15:0] pixel_row_scale;
  logic [15:0] pixel_col_scale;
  logic     valid_1;
  logic     valid_2;
  logic     valid_3;
  logic     valid_4;

  assign request_in.ctx = search_ctx;
  assign request_in.layer = search_layer;
  assign request_in.tag = search_tag;
  assign request_in.bank = search_bank;
  assign request_in.no_bank = search_no_bank;
  assign request_in.det_fail = search_det_fail;
  assign request_in.x_p = search_x_p;
  assign request_in.x_z = search_x_z;
  assign request_in.w00 = search_w00;
  assign request_in.w01 = search_w01;
  assign request_in.w11 = search_w11;
  assign request_in.row_scale = search_row_scale;
  assign request_in.col_scale = search_col_scale;

  // SQUARE ROOTS
  logic [7:0] sigma_p;
  logic [7:0] sigma_z;

  kf_isqrt u_sqrt_p (
    .clk      (roi_clk),
    .radicand (search_s00),
    .root     (sigma_p)
  );

  kf_isqrt u_sqrt_z (
    .clk      (roi_clk),
    .radicand (search_s11),
    .root     (sigma_z)
  );

  // REQUEST REGISTER
  // Requests are at least four cycles apart, so one register holds each of
  // them until the lane has taken it.
  logic capture_clk;

  kf_clock_gate u_capture_gate (
    .clk         (unit_clk),
    .enable      (search_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request <= request_in;
  end

  // HALF-WIDTHS
  // The products are registered before the clamps, because the square root,
  // the product, the clamps and the bounds do not fit in one cycle. The limits
  // are copied with them, so that the clamps start from flops in this unit.
  logic        half_clk;
  logic [10:0] product_p;
  logic [10:0] product_z;
  logic [10:0] half_p;
  logic [10:0] half_z;
  logic [10:0] min_p;
  logic [10:0] max_p;
  logic [10:0] min_z;
  logic [10:0] max_z;

  assign product_p = 11'((16'(n_sigma_p) * 16'(sigma_p)) >> 6);
  assign product_z = 11'((16'(n_sigma_z) * 16'(sigma_z)) >> 5);

  kf_clock_gate u_half_gate (
    .clk         (unit_clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_p <= product_p;
    half_z <= product_z;
    min_p <= h_min_p;
    max_p <= h_max_p;
    min_z <= h_min_z;
    max_z <= h_max_z;
  end

  // CLAMPS AND BOUNDS
  logic [10:0] raised_p;
  logic [10:0] raised_z;
  logic [10:0] limited_p;
  logic [10:0] limited_z;
  logic signed [16:0] z_low_sum;
  logic signed [16:0] z_high_sum;
  logic [15:0] phi_lo;
  logic [15:0] phi_hi;
  logic [15:0] z_lo;
  logic [15:0] z_hi;

  // Saturate a 17-bit sum to a 16-bit word.
  function automatic logic [15:0] saturate(input logic signed [16:0] sum);
    if (sum > 17'sd32767) begin
      return 16'h7fff;
    end
    if (sum < -17'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  assign raised_p = (half_p < min_p) ? min_p : half_p;
  assign raised_z = (half_z < min_z) ? min_z : half_z;
  assign limited_p = (raised_p > max_p) ? max_p : raised_p;
  assign limited_z = (raised_z > max_z) ? max_z : raised_z;

  logic [10:0] width_p;
  logic [10:0] width_z;

  assign width_p = request.det_fail ? max_p : limited_p;
  assign width_z = request.det_fail ? max_z : limited_z;

  assign phi_lo = request.x_p - 16'(width_p);
  assign phi_hi = request.x_p + 16'(width_p);
  assign z_low_sum = 17'(signed'(request.x_z)) - 17'(signed'({1'b0, width_z}));
  assign z_high_sum = 17'(signed'(request.x_z)) + 17'(signed'({1'b0, width_z}));
  assign z_lo = saturate(z_low_sum);
  assign z_hi = saturate(z_high_sum);

  // BOUNDS REGISTER
  // Loaded only with a request, because the pixel conversion reads it for
  // four cycles.
  logic request_clk;

  kf_clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pixel_row_scale <= request.row_scale;
    pixel_col_scale <= request.col_scale;
    lane_req_phi_lo <= phi_lo;
    lane_req_phi_hi <= phi_hi;
    lane_req_z_lo <= z_lo;
    lane_req_z_hi <= z_hi;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_1 <= search_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  assign lane_req_ctx = request.ctx;
  assign lane_req_layer = request.layer[0];
  assign lane_req_bank = request.bank;
  assign lane_req_no_bank = request.no_bank;
  assign lane_req_x_p = request.x_p;
  assign lane_req_x_z = request.x_z;
  assign lane_req_w00 = request.w00;
  assign lane_req_w01 = request.w01;
  assign lane_req_w11 = request.w11;
  assign lane_req_valid[0] = valid_4 & !request.det_fail & !request.layer[1];
  assign lane_req_valid[1] = valid_4 & !request.det_fail & request.layer[1];

  // PIXEL RANGES
  // One multiplier converts the four bounds in four cycles. Requests are at
  // least four cycles apart, so the lane request register holds them meanwhile.
  // The selected bound and scale are registered before the multiplier, and the
  // word is pushed one cycle after the last selection.
  logic        pixel_busy;
  logic [1:0]  pixel_step;
  logic [15:0] coordinate;
  logic [15:0] scale;
  logic        multiply_busy;
  logic [1:0]  multiply_step;
  logic [15:0] multiply_coordinate;
  logic [15:0] multiply_scale;
  logic [9:0]  pixel;
  logic [9:0]  row_first;
  logic [9:0]  row_last;
  logic [9:0]  column_first;
  logic [47:0] roi_word;

  always_comb begin
    case (pixel_step)
      2'd0: coordinate = lane_req_phi_lo;
      2'd1: coordinate = lane_req_phi_hi;
      2'd2: coordinate = {!lane_req_z_lo[15], lane_req_z_lo[14:0]};
      default: coordinate = {!lane_req_z_hi[15], lane_req_z_hi[14:0]};
    endcase
  end

  assign scale = pixel_step[1] ? pixel_col_scale : pixel_row_scale;
  assign pixel = 10'((32'(multiply_coordinate) * 32'(multiply_scale)) >> 22);
  assign roi_word = {pixel_layer, pixel_tag, row_first, row_last, column_first, pixel};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_busy <= 1'b0;
      pixel_step <= '0;
      multiply_busy <= 1'b0;
      multiply_step <= '0;
    end else begin
      multiply_busy <= valid_4 | pixel_busy;
      multiply_step <= pixel_step;
      if (valid_4) begin
        pixel_busy <= 1'b1;
      end else if (pixel_step == 2'd3) begin
        pixel_busy <= 1'b0;
      end
      if (valid_4 || pixel_busy) begin
        pixel_step <= pixel_step + 2'd1;
      end
    end
  end

  // The tag and layer are taken while the request register still holds them.
  always_ff @(posedge roi_clk) begin
    if (valid_4) begin
      pixel_tag <= request.tag;
      pixel_layer <= request.layer;
    end
    if (valid_4 || pixel_busy) begin
      multiply_coordinate <= coordinate;
      multiply_scale <= scale;
    end
    if (multiply_busy) begin
      case (multiply_step)
        2'd0: row_first <= pixel;
        2'd1: row_last <= pixel;
        2'd2: column_first <= pixel;
        default: begin
        end
      endcase
    end
  end

  // OUTPUT FIFO
  // The output register is the first of the eight entries, and the other seven
  // form a ring behind it. roi_ready reaches the pop logic without a register,
  // because the word must change on the edge that takes it.
  logic            push;
  logic            pop;
  logic [6:0][47:0] ring;
  logic [2:0]      ring_read;
  logic [2:0]      ring_write;
  logic [2:0]      ring_count;
  logic            refill;
  logic            from_ring;
  logic            bypass;
  logic            to_ring;

  // Advance a ring pointer modulo seven.
  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'd6) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign push = multiply_busy & (multiply_step == 2'd3);
  assign pop = roi_valid & roi_ready;
  assign refill = !roi_valid | pop;
  assign from_ring = refill & (ring_count != 3'd0);
  assign bypass = refill & (ring_count == 3'd0) & push;
  assign to_ring = push & !bypass;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      roi_valid <= 1'b0;
      ring_read <= '0;
      ring_write <= '0;
      ring_count <= '0;
    end else begin
      if (refill) begin
        roi_valid <= from_ring | bypass;
      end
      if (from_ring) begin
        ring_read <= advance(ring_read);
      end
      if (to_ring) begin
        ring_write <= advance(ring_write);
      end
      ring_count <= ring_count + 3'(to_ring) - 3'(from_ring);
    end
  end

  always_ff @(posedge roi_clk) begin
    if (from_ring) begin
      roi_data <= ring[ring_read];
    end else if (bypass) begin
      roi_data <= roi_word;
    end
    if (to_ring) begin
      ring[ring_write] <= roi_word;
    end
  end

  // RESERVATION
  // Every request holds an entry from search_valid until its word leaves, and
  // roi_slot_free already counts a request that arrives in this cycle. It also
  // keeps requests four cycles apart for the pixel conversion.
  logic [3:0] reserved;
  logic [1:0] spacing;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (search_valid) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 4'(search_valid) - 4'(pop);
    end
  end

  assign roi_slot_free = ((reserved + 4'(search_valid)) < 4'd8) & !search_valid & (spacing <= 2'd1);

  // LANE RESERVATION
  // A lane holds one request from search_valid until it has taken it and issued
  // its reads.
  logic [1:0] lane_outstanding;
  logic [1:0] lane_delivered;
  logic [1:0] lane_arrival;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_reservation
    assign lane_arrival[lane] = search_valid & !search_det_fail & (search_layer[1] == 1'(lane));
    assign lane_free[lane] = !lane_outstanding[lane] & !lane_arrival[lane];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_outstanding[lane] <= 1'b0;
        lane_delivered[lane] <= 1'b0;
      end else if (lane_arrival[lane]) begin
        lane_outstanding[lane] <= 1'b1;
        lane_delivered[lane] <= 1'b0;
      end else if (lane_req_valid[lane]) begin
        lane_delivered[lane] <= 1'b1;
      end else if (lane_delivered[lane] && lane_idle[lane]) begin
        lane_outstanding[lane] <= 1'b0;
        lane_delivered[lane] <= 1'b0;
      end
    end
  end

  // CLOCK GATES
  // The unit has work from a search request until its word has left and its lane
  // has taken it. The busy flag sees that one cycle ahead, and the request joins
  // the unit enable directly.
  logic unit_busy;

  // The flag resets high, so the unit's registers see one edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b1;
    end else begin
      unit_busy <= search_valid | valid_1 | valid_2 | valid_3 | valid_4 | pixel_busy
                 | multiply_busy | roi_valid | (spacing != 2'd0) | (lane_outstanding != 2'd0);
    end
  end

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | search_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  kf_clock_gate u_roi_gate (
    .clk         (unit_clk),
    .enable      (search_valid | valid_1 | valid_2 | valid_3 | valid_4 | pixel_busy | multiply_busy | roi_valid),
    .test_enable (scan_en),
    .gated_clk   (roi_clk)
  );

  // EVENTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_rois_emitted <= 1'b0;
    end else begin
      count_rois_emitted <= pop;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && to_ring) begin
      assert (ring_count != 3'd7) else $error("ROI FIFO overflow");
    end
    if (rst_n && search_valid) begin
      assert (spacing == 2'd0) else $error("search requests closer than four cycles");
    end
  end

endmodule
