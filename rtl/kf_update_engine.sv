// Eight interleaved track contexts stepped by the sequence table on a row of MAC columns.
module kf_update_engine #(parameter int MAC_COLUMNS = 4) (
  input  logic clk,                       // root core clock
  input  logic rst_n,                     // synchronized core reset (async assert), already muxed for test_mode
  input  logic scan_en,                   // clock-gate test enable
  // CONTEXT LOAD (from kf_seed_stage)
  input  logic load_valid,                // registered in the seed stage, loaded in this cycle's write slot
  output logic load_ready,                // registered: the write slot of the next cycle is free
  input  logic [3:0][15:0] load_state,    // X_P, X_Z, X_K, X_T
  input  logic [4:0] load_eta,
  input  logic [5:0] load_tag,
  input  logic load_bank,
  input  logic load_no_bank,
  // BANK HOLDINGS (to kf_hit_buffer)
  output logic [7:0] ctx_busy,
  output logic [7:0] ctx_bank,
  output logic [7:0] ctx_no_bank,
  // SEARCH REQUEST (to kf_roi_gen), registered outputs
  output logic search_valid,
  output logic [2:0] search_ctx,
  output logic [1:0] search_layer,
  output logic [5:0] search_tag,
  output logic search_bank,
  output logic search_no_bank,
  output logic search_det_fail,
  output logic [15:0] search_x_p, search_x_z, search_s00, search_s11,
  output logic [15:0] search_w00, search_w01, search_w11,
  output logic [15:0] search_row_scale, search_col_scale,
  input  logic roi_slot_free,             // combinational in kf_roi_gen; already counts a request on search_valid this cycle
  input  logic [1:0] lane_free,           // same, per lane (lane 0: layers 0,1; lane 1: layers 2,3)
  // SEARCH RESULTS (from kf_hit_selector), registered there; written into the context at the next edge
  input  logic [1:0] result_valid,
  input  logic [1:0][2:0] result_ctx,
  input  logic [1:0] result_found,
  input  logic [1:0][15:0] result_r_p,
  input  logic [1:0][15:0] result_r_z,
  // GEOMETRY RAM READ (engine has priority; data in geo_rd_data is a flop output valid two cycles after geo_rd_en)
  output logic geo_rd_en,                 // registered
  output logic [7:0] geo_rd_addr,         // {layer, eta, word}
  input  logic [31:0] geo_rd_data,
  // CONSTANTS (clk domain registers in kf_reg_port)
  input  logic [3:0][15:0] meas_p,
  input  logic [3:0][15:0] meas_z,
  input  logic [9:0][15:0] init_cov,
  input  logic [31:0] det_floor,
  // COUNTER EVENTS (to kf_reg_port), registered
  output logic [3:0] count_saturations,   // number of saturated operations this cycle
  output logic [3:0] count_variance_floor,
  output logic count_det_fail
);

  import kf_sequence_pkg::*;

  // CONTEXT WORD INDICES
  localparam int WORD_X_P = 0;
  localparam int WORD_X_Z = 1;
  localparam int WORD_C_PP = 4;
  localparam int WORD_C_PZ = 5;
  localparam int WORD_C_ZZ = 8;
  localparam int WORD_N_PP = 14;
  localparam int WORD_K_PP = 24;
  localparam int WORD_W00 = 32;
  localparam int WORD_W01 = 33;
  localparam int WORD_W11 = 34;
  localparam int WORD_INVY = 35;
  localparam int WORD_R_P = 36;
  localparam int WORD_R_Z = 37;
  localparam int WORD_S00 = 38;
  localparam int WORD_S11 = 39;
  localparam int WORD_DR = 40;
  localparam int WORD_R_CUR = 41;
  localparam int WORD_G_RAD = 42;
  localparam int WORD_G_QK = 43;
  localparam int WORD_G_QT = 44;
  localparam int WORD_G_ROW = 45;
  localparam int WORD_G_COL = 46;
  localparam int WORDS = 47;

  // Words that are written together share one clock gate.
  localparam int GROUP_INVY = 35;
  localparam int GROUP_RESIDUAL = 36;
  localparam int GROUP_GEOMETRY0 = 41;
  localparam int GROUP_GEOMETRY1 = 42;
  localparam int GROUPS = 43;

  // Every column writes back exactly COLUMN_LATENCY cycles after its operand select, so
  // all columns write the context that was in turn that many cycles earlier.
  localparam int COLUMN_LATENCY = 4;
  localparam int UPDATE_BOUND = 36;

  function automatic bit is_destination(int word);
    return (word <= WORD_W11) || ((word >= WORD_S00) && (word <= WORD_R_CUR));
  endfunction

  function automatic bit is_current_set(int word);
    return (word >= WORD_C_PP) && (word < WORD_N_PP);
  endfunction

  function automatic bit is_other_set(int word);
    return (word >= WORD_N_PP) && (word < WORD_K_PP);
  endfunction

  // Physical set A is logical C with select 0 and logical N with select 1, and B the reverse,
  // so each physical covariance word has the writers of both of its logical names.
  function automatic bit column_writes(int column, int word);
    if (is_current_set(word)) begin
      return (dst_column(MAC_COLUMNS, word) == column) || (dst_column(MAC_COLUMNS, word + 10) == column);
    end
    if (is_other_set(word)) begin
      return (dst_column(MAC_COLUMNS, word) == column) || (dst_column(MAC_COLUMNS, word - 10) == column);
    end
    return is_destination(word) && (dst_column(MAC_COLUMNS, word) == column);
  endfunction

  function automatic int writer_count(int word);
    int count;
    count = 0;
    for (int k = 0; k < MAC_COLUMNS; k++) begin
      count += int'(column_writes(k, word));
    end
    return count;
  endfunction

  function automatic int first_writer(int word);
    for (int k = 0; k < MAC_COLUMNS; k++) begin
      if (column_writes(k, word)) begin
        return k;
      end
    end
    return 0;
  endfunction

  function automatic logic is_current_set_index(logic [5:0] word);
    return (word >= 6'(WORD_C_PP)) && (word < 6'(WORD_N_PP));
  endfunction

  function automatic logic is_other_set_index(logic [5:0] word);
    return (word >= 6'(WORD_N_PP)) && (word < 6'(WORD_K_PP));
  endfunction

  function automatic bit is_loaded(int word);
    return (word < WORD_N_PP) || (word == WORD_R_CUR);
  endfunction

  function automatic int group_of(int word);
    if (word <= WORD_INVY) begin
      return word;
    end
    if (word <= WORD_R_Z) begin
      return GROUP_RESIDUAL;
    end
    if (word <= WORD_R_CUR) begin
      return word - 1;
    end
    if (word <= WORD_G_QT) begin
      return GROUP_GEOMETRY0;
    end
    return GROUP_GEOMETRY1;
  endfunction

  // Words outside the covariance sets share select copies in pairs.
  function automatic int plain_group(int word);
    if (word < WORD_C_PP) begin
      return word / 2;
    end
    return (word - 20) / 2;
  endfunction

  localparam int PLAIN_GROUPS = plain_group(WORDS - 1) + 1;
  localparam int INVY_SELECT = plain_group(WORD_INVY);

  // TURN COUNTER
  logic [2:0] turn;
  logic [2:0] turn_next;
  logic [2:0] write_ctx;
  logic [7:0] turn_onehot;
  logic [7:0] write_onehot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 3'd0;
    end else begin
      turn <= turn_next;
    end
  end

  assign turn_next = turn + 3'd1;
  assign write_ctx = turn - 3'(COLUMN_LATENCY);
  assign turn_onehot = 8'd1 << turn;
  assign write_onehot = 8'd1 << write_ctx;

  // CONTEXT CONTROL STATE
  logic [7:0] busy;
  logic [7:0][5:0] pc;
  logic [7:0][1:0] layer;
  logic [7:0] cov_select;
  logic [7:0] det_fail;
  logic [7:0] found;
  logic [7:0] has_result;
  logic [7:0][5:0] tag;
  logic [7:0] bank;
  logic [7:0] no_bank;
  logic [7:0][4:0] eta;

  // UNIT CLOCK GATE
  // The engine has work while a context is busy or loading, and until the columns,
  // the inversion unit and the geometry fetch have written their last results. The
  // busy flag sees that one cycle ahead, and a load joins the enable directly. Apart
  // from the turn counter, this flag and the checks below, every register of the engine
  // runs on the unit clock. A search result lands only in a busy context, which the
  // checks below assert.
  logic unit_busy;
  logic unit_clk;
  logic in_flight;

  // The flag resets high, so load_ready rises in the first cycle after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b1;
    end else begin
      unit_busy <= (busy != 8'd0) | load_valid | in_flight;
    end
  end

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | load_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // A context is loaded only in the cycle in which the columns write back for it. Any
  // result still landing from its last step then arrives in that same cycle and loses
  // to the load, so one shared write bus per word serves both.
  logic load_write;
  logic [2:0] load_slot_next;

  // load_ready tells the seed stage a cycle ahead that the next write slot is free, so
  // its registered load lands in that slot. The slot's busy flag cannot change between.
  assign load_slot_next = turn_next - 3'(COLUMN_LATENCY - 1);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= ~busy[load_slot_next];
    end
  end

  assign load_write = load_valid;

  // The holdings go to the hit buffer straight from the context registers. A seed in
  // the load register is not among them: the hit buffer sees it through load_valid
  // and load_tag from the seed stage, so no turn decode lies ahead of its bank rules.
  assign ctx_busy = busy;
  assign ctx_bank = bank;
  assign ctx_no_bank = no_bank;

  // ROW FETCH
  logic [MAC_COLUMNS-1:0] rom_op_valid;
  logic [MAC_COLUMNS-1:0][5:0] rom_op_dst;
  logic [MAC_COLUMNS-1:0][4:0] rom_op_a;
  logic [MAC_COLUMNS-1:0][3:0] rom_op_b;
  logic [MAC_COLUMNS-1:0][2:0] rom_op_c;
  logic [MAC_COLUMNS-1:0][5:0] rom_op_shift;
  logic [MAC_COLUMNS-1:0] rom_op_exponent;
  logic [MAC_COLUMNS-1:0] rom_op_negate;
  logic [MAC_COLUMNS-1:0] rom_op_wrap;
  logic [MAC_COLUMNS-1:0] rom_op_floor;
  logic rom_fetch0;
  logic rom_fetch1;
  logic rom_invert;
  logic rom_branch_det;
  logic rom_search;
  logic rom_wait_result;
  logic rom_skip_no_hit;
  logic rom_end_step;
  logic [5:0] fail_pc;
  logic [5:0] end_pc;
  logic [5:0] loop_pc;

  // The row's pc is picked two cycles ahead, so the table decodes from a register. No
  // write to that pc falls in between, because loads land COLUMN_LATENCY cycles after the
  // turn and issues only in the turn itself. An idle context's pc reads as zero.
  logic [5:0] fetch_pc;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc <= 6'd0;
    end else begin
      fetch_pc <= pc[turn + 3'd2] & {6{busy[turn + 3'd2]}};
    end
  end

  kf_sequence_rom #(.MAC_COLUMNS(MAC_COLUMNS)) u_sequence (
    .pc          (fetch_pc),
    .op_valid    (rom_op_valid),
    .op_dst      (rom_op_dst),
    .op_a        (rom_op_a),
    .op_b        (rom_op_b),
    .op_c        (rom_op_c),
    .op_shift    (rom_op_shift),
    .op_exponent (rom_op_exponent),
    .op_negate   (rom_op_negate),
    .op_wrap     (rom_op_wrap),
    .op_floor    (rom_op_floor),
    .fetch0      (rom_fetch0),
    .fetch1      (rom_fetch1),
    .invert      (rom_invert),
    .branch_det  (rom_branch_det),
    .search      (rom_search),
    .wait_result (rom_wait_result),
    .skip_no_hit (rom_skip_no_hit),
    .end_step    (rom_end_step),
    .fail_pc     (fail_pc),
    .end_pc      (end_pc),
    .loop_pc     (loop_pc)
  );

  // ROW REGISTER
  logic [MAC_COLUMNS-1:0] row_op_valid;
  logic [MAC_COLUMNS-1:0][5:0] row_op_dst;
  logic [MAC_COLUMNS-1:0][4:0] row_op_a;
  logic [MAC_COLUMNS-1:0][3:0] row_op_b;
  logic [MAC_COLUMNS-1:0][2:0] row_op_c;
  logic [MAC_COLUMNS-1:0][5:0] row_op_shift;
  logic [MAC_COLUMNS-1:0] row_op_exponent;
  logic [MAC_COLUMNS-1:0] row_op_negate;
  logic [MAC_COLUMNS-1:0] row_op_wrap;
  logic [MAC_COLUMNS-1:0] row_op_floor;
  logic row_fetch0;
  logic row_fetch1;
  logic row_invert;
  logic row_branch_det;
  logic row_search;
  logic row_wait_result;
  logic row_skip_no_hit;
  logic row_end_step;
  logic [5:0] row_pc;
  logic row_clk;

  // The row is fetched only for a busy context, so the register rests while the engine is idle.
  kf_clock_gate u_row_gate (
    .clk         (unit_clk),
    .enable      (busy[turn_next]),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_op_valid <= '0;
      row_fetch0 <= 1'b0;
      row_fetch1 <= 1'b0;
      row_invert <= 1'b0;
      row_branch_det <= 1'b0;
      row_search <= 1'b0;
      row_wait_result <= 1'b0;
      row_skip_no_hit <= 1'b0;
      row_end_step <= 1'b0;
      row_pc <= 6'd0;
    end else begin
      row_op_valid <= rom_op_valid;
      row_fetch0 <= rom_fetch0;
      row_fetch1 <= rom_fetch1;
      row_invert <= rom_invert;
      row_branch_det <= rom_branch_det;
      row_search <= rom_search;
      row_wait_result <= rom_wait_result;
      row_skip_no_hit <= rom_skip_no_hit;
      row_end_step <= rom_end_step;
      row_pc <= fetch_pc;
    end
  end

  always_ff @(posedge row_clk) begin
    row_op_dst <= rom_op_dst;
    row_op_a <= rom_op_a;
    row_op_b <= rom_op_b;
    row_op_c <= rom_op_c;
    row_op_shift <= rom_op_shift;
    row_op_exponent <= rom_op_exponent;
    row_op_negate <= rom_op_negate;
    row_op_wrap <= rom_op_wrap;
    row_op_floor <= rom_op_floor;
  end

  // CONTEXT SELECT
  // The context in turn is selected by one-hot registers loaded a cycle ahead from the
  // turn counter, with the covariance select folded in. Each group of words has its own
  // copy, kept apart from synthesis, so that no select net fans out to the whole context.
  logic [7:0][WORDS-1:0][15:0] context_word;
  logic [7:0][4:0] context_exponent;
  logic [WORDS-1:0][15:0] view;
  logic cur_busy;
  logic cur_select;
  logic [1:0] cur_layer;
  logic cur_found;
  logic cur_has_result;
  logic cur_det_fail;
  logic [4:0] cur_exponent;

  assign cur_found = found[turn];
  assign cur_has_result = has_result[turn];
  assign cur_det_fail = det_fail[turn];

  // Busy, select and layer of a context change only in its own turn or its write slot,
  // so they are copied a cycle ahead. Found, result and det_fail can arrive in any cycle.
  // The copies of an idle context read as zero, so they rest while the engine is idle.
  logic [3:0] meas_p_select;
  logic [3:0] meas_z_select;
  logic next_busy;

  assign next_busy = busy[turn_next];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_busy <= 1'b0;
      cur_select <= 1'b0;
      cur_layer <= 2'd0;
    end else begin
      cur_busy <= next_busy;
      cur_select <= cov_select[turn_next] & next_busy;
      cur_layer <= layer[turn_next] & {2{next_busy}};
    end
  end

  (* keep *)
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_p_select <= 4'd0;
      meas_z_select <= 4'd0;
    end else begin
      meas_p_select <= (4'd1 << layer[turn_next]) & {4{next_busy}};
      meas_z_select <= (4'd1 << layer[turn_next]) & {4{next_busy}};
    end
  end

  // An idle context is selected by no copy, so the registers rest while the engine is idle.
  logic [7:0] select_next;
  logic [7:0] straight_next;
  logic [7:0] swapped_next;
  logic select_active;
  logic select_clk;

  for (genvar c = 0; c < 8; c++) begin : g_select_next
    assign select_next[c] = (turn_next == 3'(c)) & busy[c];
    assign straight_next[c] = select_next[c] & ~cov_select[c];
    assign swapped_next[c] = select_next[c] & cov_select[c];
  end

  logic [PLAIN_GROUPS-1:0][7:0] plain_select;
  logic [9:0][7:0] straight_select;
  logic [9:0][7:0] swapped_select;

  assign select_active = (busy != 8'd0) | (plain_select[0] != 8'd0);

  kf_clock_gate u_select_gate (
    .clk         (unit_clk),
    .enable      (select_active),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  (* keep *)
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      plain_select <= '0;
      straight_select <= '0;
      swapped_select <= '0;
    end else begin
      plain_select <= {PLAIN_GROUPS{select_next}};
      straight_select <= {10{straight_next}};
      swapped_select <= {10{swapped_next}};
    end
  end

  // Logical view: C_* are set A and N_* set B while the select is 0.
  for (genvar w = 0; w < WORDS; w++) begin : g_view
    logic [7:0][15:0] term;
    logic [15:0] value;

    for (genvar c = 0; c < 8; c++) begin : g_term
      if (is_current_set(w)) begin : g_current
        assign term[c] = (context_word[c][w] & {16{straight_select[w - WORD_C_PP][c]}})
                       | (context_word[c][w + 10] & {16{swapped_select[w - WORD_C_PP][c]}});
      end else if (is_other_set(w)) begin : g_other
        assign term[c] = (context_word[c][w] & {16{straight_select[w - WORD_N_PP][c]}})
                       | (context_word[c][w - 10] & {16{swapped_select[w - WORD_N_PP][c]}});
      end else begin : g_plain
        assign term[c] = context_word[c][w] & {16{plain_select[plain_group(w)][c]}};
      end
    end

    always_comb begin
      value = 16'd0;
      for (int c = 0; c < 8; c++) begin
        value = value | term[c];
      end
    end

    assign view[w] = value;
  end

  logic [7:0][4:0] exponent_term;

  for (genvar c = 0; c < 8; c++) begin : g_exponent_term
    assign exponent_term[c] = context_exponent[c] & {5{plain_select[INVY_SELECT][c]}};
  end

  always_comb begin
    cur_exponent = 5'd0;
    for (int c = 0; c < 8; c++) begin
      cur_exponent = cur_exponent | exponent_term[c];
    end
  end

  // ISSUE DECISION
  logic search_ready;
  logic waiting;
  logic issue;
  logic found_now;
  logic skip;
  logic issue_ops;
  logic [MAC_COLUMNS-1:0] op_issue;
  logic search_fire;
  logic fetch_fire;
  logic invert_fire;
  logic end_fire;
  logic [5:0] next_pc;

  assign search_ready = roi_slot_free & lane_free[cur_layer[1]];
  assign waiting = (row_search & ~search_ready) | (row_wait_result & ~cur_has_result);
  assign issue = cur_busy & ~waiting;
  // A search clears found as it issues, so a search row with skip_no_hit always skips.
  assign found_now = cur_found & ~row_search;
  assign skip = row_skip_no_hit & ~found_now;
  assign issue_ops = issue & ~skip;
  assign op_issue = row_op_valid & {MAC_COLUMNS{issue_ops}};
  assign search_fire = issue & row_search;
  assign fetch_fire = issue & (row_fetch0 | row_fetch1);
  assign invert_fire = issue & row_invert;
  assign end_fire = issue & row_end_step;

  always_comb begin
    next_pc = row_pc + 6'd1;
    if (row_end_step) begin
      next_pc = loop_pc;
    end
    if (skip) begin
      next_pc = end_pc;
    end
    if (row_branch_det & cur_det_fail) begin
      next_pc = fail_pc;
    end
  end

  // OPERAND SOURCES
  logic [31:0][15:0] source_a;
  logic [15:0][15:0] source_b;
  logic [15:0] meas_p_layer;
  logic [15:0] meas_z_layer;

  always_comb begin
    meas_p_layer = 16'd0;
    meas_z_layer = 16'd0;
    for (int l = 0; l < 4; l++) begin
      meas_p_layer = meas_p_layer | (meas_p[l] & {16{meas_p_select[l]}});
      meas_z_layer = meas_z_layer | (meas_z[l] & {16{meas_z_select[l]}});
    end
  end

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      source_a[i] = view[i];
    end
    for (int i = 0; i < 8; i++) begin
      source_a[14 + i] = view[WORD_K_PP + i];
    end
    source_a[22] = view[WORD_S00];
    source_a[23] = view[WORD_S11];
    source_a[24] = view[WORD_R_CUR];
    source_a[25] = view[WORD_G_QK];
    source_a[26] = view[WORD_G_QT];
    source_a[27] = meas_p_layer;
    source_a[28] = meas_z_layer;
    source_a[29] = view[WORD_G_RAD];
    source_a[30] = 16'd1;
    source_a[31] = 16'd0;
  end

  always_comb begin
    source_b[0] = 16'd1;
    source_b[1] = view[WORD_DR];
    source_b[2] = view[WORD_INVY];
    source_b[3] = view[WORD_W00];
    source_b[4] = view[WORD_W01];
    source_b[5] = view[WORD_W11];
    source_b[6] = view[WORD_R_P];
    source_b[7] = view[WORD_R_Z];
    for (int i = 0; i < 7; i++) begin
      source_b[8 + i] = view[WORD_C_PP + i];
    end
    source_b[15] = 16'd0;
  end

  // COLUMNS
  logic [MAC_COLUMNS-1:0] column_valid;
  logic [MAC_COLUMNS-1:0][5:0] column_dst;
  logic [MAC_COLUMNS-1:0][15:0] column_data;
  logic [MAC_COLUMNS-1:0] column_saturated;
  logic [MAC_COLUMNS-1:0] column_floored;
  logic [MAC_COLUMNS-1:0] column_busy;

  for (genvar k = 0; k < MAC_COLUMNS; k++) begin : g_column
    // Source c = 1 reads the column's own destination words and c = 2 the current-set
    // twins of its N_* destinations, so both selects stay as small as the table allows.
    logic [WORDS-1:0][15:0] own_word;
    logic [9:0][15:0] twin_word;
    logic [15:0] own_value;
    logic [15:0] twin_value;
    logic [7:0][15:0] source_c;
    logic [5:0] dst_physical;

    for (genvar w = 0; w < WORDS; w++) begin : g_own
      if (is_destination(w) && (dst_column(MAC_COLUMNS, w) == k)) begin : g_yes
        assign own_word[w] = view[w] & {16{row_op_dst[k] == 6'(w)}};
      end else begin : g_no
        assign own_word[w] = 16'd0;
      end
    end

    for (genvar i = 0; i < 10; i++) begin : g_twin
      if (dst_column(MAC_COLUMNS, WORD_N_PP + i) == k) begin : g_yes
        assign twin_word[i] = view[WORD_C_PP + i] & {16{row_op_dst[k] == 6'(WORD_N_PP + i)}};
      end else begin : g_no
        assign twin_word[i] = 16'd0;
      end
    end

    always_comb begin
      own_value = 16'd0;
      for (int w = 0; w < WORDS; w++) begin
        own_value = own_value | own_word[w];
      end
      twin_value = 16'd0;
      for (int i = 0; i < 10; i++) begin
        twin_value = twin_value | twin_word[i];
      end
    end

    assign source_c[0] = 16'd0;
    assign source_c[1] = own_value;
    assign source_c[2] = twin_value;
    assign source_c[3] = view[WORD_G_RAD];
    assign source_c[4] = view[WORD_C_PP];
    assign source_c[5] = view[WORD_C_ZZ];
    assign source_c[6] = 16'd0;
    assign source_c[7] = 16'd0;

    // Covariance destinations are mapped to their physical set at issue, so a result in
    // flight lands in the right set even if the select flips before it arrives.
    always_comb begin
      dst_physical = row_op_dst[k];
      if (cur_select & is_current_set_index(row_op_dst[k])) begin
        dst_physical = row_op_dst[k] + 6'd10;
      end
      if (cur_select & is_other_set_index(row_op_dst[k])) begin
        dst_physical = row_op_dst[k] - 6'd10;
      end
    end

    kf_mac_column u_column (
      .clk                  (unit_clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .issue_valid          (op_issue[k]),
      .issue_a              (source_a[row_op_a[k]]),
      .issue_b              (source_b[row_op_b[k]]),
      .issue_c              (source_c[row_op_c[k]]),
      .issue_shift          (row_op_shift[k]),
      .issue_exponent_value (cur_exponent),
      .issue_exponent       (row_op_exponent[k]),
      .issue_negate         (row_op_negate[k]),
      .issue_wrap           (row_op_wrap[k]),
      .issue_floor          (row_op_floor[k]),
      .issue_dst            (dst_physical),
      .result_valid         (column_valid[k]),
      .result_dst           (column_dst[k]),
      .result_data          (column_data[k]),
      .result_saturated     (column_saturated[k]),
      .result_floored       (column_floored[k]),
      .pipeline_busy        (column_busy[k])
    );
  end

  // INVERSION UNIT
  logic inversion_done;
  logic [2:0] inversion_ctx;
  logic [15:0] inversion_invy;
  logic [4:0] inversion_exponent;
  logic inversion_fail;
  logic inversion_busy;

  kf_inversion u_inversion (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (invert_fire),
    .start_ctx     (turn),
    .s00           (view[WORD_S00]),
    .s01           (view[WORD_C_PZ]),
    .s11           (view[WORD_S11]),
    .det_floor     (det_floor),
    .done_valid    (inversion_done),
    .done_ctx      (inversion_ctx),
    .invy          (inversion_invy),
    .exponent      (inversion_exponent),
    .det_fail      (inversion_fail),
    .pipeline_busy (inversion_busy)
  );

  // GEOMETRY FETCH
  // Row 0 fetches word 0 for a fresh context. A fetch0 in any later row serves the next
  // layer's radius step, so it reads the layer below. The read is issued in the cycle
  // after the turn and its data is written two cycles later, FETCH_LATENCY cycles after
  // the turn, so the turn counter gives the context. The word flag is taken only with a
  // fetch, so the pipeline rests while the engine is idle.
  localparam int FETCH_LATENCY = 3;

  logic [1:0] fetch_layer;
  logic [2:0] fetch_valid;
  logic [2:0] fetch_word;
  logic [7:0] fetch_onehot;

  assign fetch_layer = (row_fetch0 && (row_pc != 6'd0)) ? cur_layer - 2'd1 : cur_layer;
  assign fetch_onehot = 8'd1 << (turn - 3'(FETCH_LATENCY));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetch_fire};
    end
  end

  always_ff @(posedge unit_clk) begin
    fetch_word <= {fetch_word[1:0], fetch_fire & row_fetch1};
  end

  assign geo_rd_en = fetch_valid[0];
  assign in_flight = (column_busy != '0) | inversion_busy | (fetch_valid != 3'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      geo_rd_addr <= 8'd0;
    end else if (fetch_fire) begin
      geo_rd_addr <= {fetch_layer, eta[turn], row_fetch1};
    end
  end

  // WRITE ENABLES
  logic [WORDS-1:0] column_write;
  logic [WORDS-1:0][15:0] column_word_data;
  logic [7:0] result_write;
  logic [7:0] result_lane;

  for (genvar w = 0; w < WORDS; w++) begin : g_write
    logic [MAC_COLUMNS-1:0] hit;

    for (genvar k = 0; k < MAC_COLUMNS; k++) begin : g_writer
      if (column_writes(k, w)) begin : g_yes
        assign hit[k] = column_valid[k] & (column_dst[k] == 6'(w));
      end else begin : g_no
        assign hit[k] = 1'b0;
      end
    end

    assign column_write[w] = |hit;

    if (writer_count(w) == 1) begin : g_single
      assign column_word_data[w] = column_data[first_writer(w)];
    end else begin : g_shared
      always_comb begin
        column_word_data[w] = 16'd0;
        for (int k = 0; k < MAC_COLUMNS; k++) begin
          column_word_data[w] = column_word_data[w] | (column_data[k] & {16{hit[k]}});
        end
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_result_write
    assign result_lane[c] = result_valid[1] & (result_ctx[1] == 3'(c));
    assign result_write[c] = result_lane[c] | (result_valid[0] & (result_ctx[0] == 3'(c)));
  end

  // WRITE DATA
  logic [WORDS-1:0][15:0] write_data;

  always_comb begin
    write_data = column_word_data;
    for (int i = 0; i < 4; i++) begin
      write_data[i] = load_write ? load_state[i] : column_word_data[i];
    end
    for (int i = 0; i < 10; i++) begin
      write_data[WORD_C_PP + i] = load_write ? init_cov[i] : column_word_data[WORD_C_PP + i];
    end
    write_data[WORD_R_CUR] = load_write ? 16'd0 : column_word_data[WORD_R_CUR];
    write_data[WORD_INVY] = inversion_invy;
    write_data[WORD_R_P] = result_r_p[0];
    write_data[WORD_R_Z] = result_r_z[0];
    write_data[WORD_G_RAD] = geo_rd_data[31:16];
    write_data[WORD_G_QK] = {8'd0, geo_rd_data[15:8]};
    write_data[WORD_G_QT] = {8'd0, geo_rd_data[7:0]};
    write_data[WORD_G_ROW] = geo_rd_data[31:16];
    write_data[WORD_G_COL] = geo_rd_data[15:0];
  end

  // CONTEXT STORAGE
  // Every word group of every context has its own clock gate, opened only in a cycle
  // that writes it, so the context flops carry no enable multiplexer.
  for (genvar c = 0; c < 8; c++) begin : g_context
    logic [GROUPS-1:0] group_enable;
    logic [GROUPS-1:0] group_clk;
    logic [4:0] exponent_q;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      if (g == GROUP_INVY) begin : g_invy
        assign group_enable[g] = inversion_done & (inversion_ctx == 3'(c));
      end else if (g == GROUP_RESIDUAL) begin : g_residual
        assign group_enable[g] = result_write[c];
      end else if (g == GROUP_GEOMETRY0) begin : g_geometry0
        assign group_enable[g] = fetch_valid[2] & ~fetch_word[2] & fetch_onehot[c];
      end else if (g == GROUP_GEOMETRY1) begin : g_geometry1
        assign group_enable[g] = fetch_valid[2] & fetch_word[2] & fetch_onehot[c];
      end else begin : g_column_word
        localparam int WORD = (g < GROUP_INVY) ? g : g + 1;
        if (is_loaded(WORD)) begin : g_loaded
          assign group_enable[g] = write_onehot[c] & (column_write[WORD] | load_write);
        end else begin : g_computed
          assign group_enable[g] = write_onehot[c] & column_write[WORD];
        end
      end

      kf_clock_gate u_gate (
        .clk         (unit_clk),
        .enable      (group_enable[g]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[g])
      );
    end

    for (genvar w = 0; w < WORDS; w++) begin : g_word
      localparam int GROUP = group_of(w);
      logic [15:0] value;

      if (w == WORD_R_P) begin : g_r_p
        always_ff @(posedge group_clk[GROUP]) begin
          value <= result_lane[c] ? result_r_p[1] : write_data[w];
        end
      end else if (w == WORD_R_Z) begin : g_r_z
        always_ff @(posedge group_clk[GROUP]) begin
          value <= result_lane[c] ? result_r_z[1] : write_data[w];
        end
      end else begin : g_shared
        always_ff @(posedge group_clk[GROUP]) begin
          value <= write_data[w];
        end
      end

      assign context_word[c][w] = value;
    end

    always_ff @(posedge group_clk[GROUP_INVY]) begin
      exponent_q <= inversion_exponent;
    end

    assign context_exponent[c] = exponent_q;
  end

  // CONTEXT CONTROL UPDATE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      pc <= '0;
      layer <= '0;
      cov_select <= '0;
      det_fail <= '0;
      found <= '0;
      has_result <= '0;
      tag <= '0;
      bank <= '0;
      no_bank <= '0;
      eta <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (inversion_done && (inversion_ctx == 3'(c))) begin
          det_fail[c] <= inversion_fail;
        end
        if (result_write[c]) begin
          found[c] <= result_lane[c] ? result_found[1] : result_found[0];
          has_result[c] <= 1'b1;
        end
        if (issue && turn_onehot[c]) begin
          pc[c] <= next_pc;
        end
        if (search_fire && turn_onehot[c]) begin
          found[c] <= 1'b0;
          has_result[c] <= 1'b0;
        end
        if (end_fire && turn_onehot[c]) begin
          cov_select[c] <= cov_select[c] ^ cur_found;
          layer[c] <= layer[c] - 2'd1;
          busy[c] <= (layer[c] != 2'd0);
        end
        if (load_write && write_onehot[c]) begin
          busy[c] <= 1'b1;
          pc[c] <= 6'd0;
          layer[c] <= 2'd3;
          cov_select[c] <= 1'b0;
          det_fail[c] <= 1'b0;
          found[c] <= 1'b0;
          has_result[c] <= 1'b0;
          tag[c] <= load_tag;
          bank[c] <= load_bank;
          no_bank[c] <= load_no_bank;
          eta[c] <= load_eta;
        end
      end
    end
  end

  // SEARCH REQUEST
  logic search_clk;

  kf_clock_gate u_search_gate (
    .clk         (unit_clk),
    .enable      (search_fire),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= search_fire;
    end
  end

  always_ff @(posedge search_clk) begin
    search_ctx <= turn;
    search_layer <= cur_layer;
    search_tag <= tag[turn];
    search_bank <= bank[turn];
    search_no_bank <= no_bank[turn];
    search_det_fail <= cur_det_fail;
    search_x_p <= view[WORD_X_P];
    search_x_z <= view[WORD_X_Z];
    search_s00 <= view[WORD_S00];
    search_s11 <= view[WORD_S11];
    search_w00 <= view[WORD_W00];
    search_w01 <= view[WORD_W01];
    search_w11 <= view[WORD_W11];
    search_row_scale <= view[WORD_G_ROW];
    search_col_scale <= view[WORD_G_COL];
  end

  // COUNTER EVENTS
  logic [3:0] saturation_sum;
  logic [3:0] floor_sum;

  always_comb begin
    saturation_sum = 4'd0;
    floor_sum = 4'd0;
    for (int k = 0; k < MAC_COLUMNS; k++) begin
      saturation_sum = saturation_sum + 4'(column_valid[k] & column_saturated[k]);
      floor_sum = floor_sum + 4'(column_valid[k] & column_floored[k]);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_saturations <= 4'd0;
      count_variance_floor <= 4'd0;
      count_det_fail <= 1'b0;
    end else begin
      count_saturations <= saturation_sum;
      count_variance_floor <= floor_sum;
      count_det_fail <= inversion_done & inversion_fail;
    end
  end

  // UPDATE BOUND
  // Cycles since a found residual was written, checked when the select flips. A state
  // update issued by the flipping row itself lands COLUMN_LATENCY cycles later.
  logic [7:0][5:0] update_age;
  logic end_row_updates_state;
  logic [31:0] update_cycles;

  always_comb begin
    end_row_updates_state = 1'b0;
    for (int k = 0; k < MAC_COLUMNS; k++) begin
      end_row_updates_state = end_row_updates_state | (op_issue[k] & (row_op_dst[k] < 6'(WORD_C_PP)));
    end
  end

  assign update_cycles = 32'(update_age[turn]) + (end_row_updates_state ? 32'(COLUMN_LATENCY) : 32'd0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (result_write[c]) begin
        update_age[c] <= 6'd1;
      end else if (update_age[c] != 6'd63) begin
        update_age[c] <= update_age[c] + 6'd1;
      end
    end
    if (load_valid) begin
      assert (!busy[write_ctx])
        else $error("context %0d: load into a busy context", write_ctx);
    end
    if (end_fire && cur_found) begin
      assert (update_cycles <= UPDATE_BOUND)
        else $error("context %0d: update took more than %0d cycles", turn, UPDATE_BOUND);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (result_valid[lane]) begin
        assert (busy[result_ctx[lane]])
          else $error("lane %0d: result for idle context %0d", lane, result_ctx[lane]);
      end
    end
  end

endmodule
