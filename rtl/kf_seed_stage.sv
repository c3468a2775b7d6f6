// Seed input stage: port register, two-entry skid buffer and initial state.
module kf_seed_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // SEED PORT
  input  logic             seed_valid,
  output logic             seed_ready,
  input  logic [63:0]      seed_data,

  // HEAD SEED
  output logic             head_valid,
  output logic [5:0]       head_tag,
  output logic [2:0]       stage_tags_valid,
  output logic [2:0][5:0]  stage_tags,
  input  logic [1:0]       head_verdict,
  input  logic             head_bank,
  output logic             head_take,

  // CONTEXT LOAD
  output logic             load_valid,   // registered
  input  logic             load_ready,   // registered: a write slot is free next cycle
  output logic [3:0][15:0] load_state,
  output logic [4:0]       load_eta,
  output logic [5:0]       load_tag,
  output logic             load_bank,
  output logic             load_no_bank,

  // COUNTER EVENTS
  output logic             count_seeds_accepted,
  output logic             count_seeds_dropped
);

  localparam logic [1:0] VERDICT_BANK    = 2'd1;
  localparam logic [1:0] VERDICT_NO_BANK = 2'd2;
  localparam logic [1:0] VERDICT_DROP    = 2'd3;

  // PORT REGISTER
  // The port flops take the pins directly and are clocked only while seed_ready
  // is high, so a word is in the register in the cycle after a transfer. They
  // stay on the root clock, because seed_ready is high while the block idles.
  logic        port_clk;
  logic        port_valid;
  logic [63:0] port_data;
  logic        port_open;    // seed_ready in the cycle the port register loaded
  logic        port_full;

  kf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (seed_ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= seed_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= seed_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= seed_ready;
    end
  end

  assign port_full = port_valid & port_open;

  // UNIT CLOCK GATE
  // The stage has work while a seed is at the port, in the skid buffer or in the
  // load register. A seed in the load register was at the head one cycle before,
  // so the busy flag covers it. A seed at the port comes straight from the pins
  // and is seen through port_valid.
  logic unit_busy;
  logic unit_clk;

  // The flag resets high, so the stage's registers see one edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b1;
    end else begin
      unit_busy <= stage_tags_valid != 3'd0;
    end
  end

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | port_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // SKID BUFFER
  logic [1:0]       entry_valid;
  logic [1:0][63:0] entry_data;
  logic             kept_valid0;
  logic             kept_valid1;
  logic [63:0]      kept_data0;
  logic [1:0]       next_valid;
  logic [1:0][63:0] next_data;
  logic             buffer_clk;
  logic [1:0]       held_count;

  assign kept_valid0 = head_take ? entry_valid[1] : entry_valid[0];
  assign kept_valid1 = head_take ? 1'b0 : entry_valid[1];
  assign kept_data0 = head_take ? entry_data[1] : entry_data[0];

  assign next_valid[0] = kept_valid0 | port_full;
  assign next_valid[1] = kept_valid1 | (kept_valid0 & port_full);
  assign next_data[0] = kept_valid0 ? kept_data0 : port_data;
  assign next_data[1] = kept_valid1 ? entry_data[1] : port_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  kf_clock_gate u_buffer_gate (
    .clk         (unit_clk),
    .enable      (port_full | head_take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    entry_data <= next_data;
  end

  // SEED READY
  // A word can still be in flight from the pins while seed_ready is high, so
  // the ready for the next cycle counts the current ready as one more seed.
  assign held_count = 2'(kept_valid0) + 2'(kept_valid1) + 2'(port_full) + 2'(seed_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_ready <= 1'b0;
    end else begin
      seed_ready <= enable & (held_count <= 2'd1);
    end
  end

  // HEAD
  logic        accept;
  logic        drop;
  logic        load_fire;
  logic [63:0] head_word;

  assign head_word = entry_data[0];
  assign head_valid = entry_valid[0];
  assign head_tag = head_word[63:58];

  assign stage_tags_valid = {port_full, entry_valid[1], entry_valid[0]};
  assign stage_tags[0] = entry_data[0][63:58];
  assign stage_tags[1] = entry_data[1][63:58];
  assign stage_tags[2] = port_data[63:58];

  // load_ready announces a free write slot in the next cycle, so an accepted head
  // leaves now and reaches the engine from the load register. No path then runs from
  // the verdict into the context words.
  assign accept = (head_verdict == VERDICT_BANK) | (head_verdict == VERDICT_NO_BANK);
  assign drop = head_verdict == VERDICT_DROP;
  assign load_fire = head_valid & accept & load_ready;
  assign head_take = head_valid & (drop | (accept & load_ready));

  // LOAD REGISTER
  logic        load_clk;
  logic [63:0] load_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_fire;
    end
  end

  kf_clock_gate u_load_gate (
    .clk         (unit_clk),
    .enable      (load_fire),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word <= head_word;
    load_bank <= head_bank;
    load_no_bank <= head_verdict == VERDICT_NO_BANK;
  end

  // INITIAL STATE
  assign load_state[0] = load_word[30:15];
  assign load_state[1] = {{3{load_word[57]}}, load_word[57:45]};
  assign load_state[2] = {load_word[14], load_word[14:0]};
  assign load_state[3] = {load_word[44:31], 2'b00};
  assign load_eta = {!load_word[44], load_word[43:40]};
  assign load_tag = load_word[63:58];

  // EVENTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_seeds_accepted <= 1'b0;
      count_seeds_dropped <= 1'b0;
    end else begin
      count_seeds_accepted <= load_fire;
      count_seeds_dropped <= head_valid & drop;
    end
  end

endmodule
