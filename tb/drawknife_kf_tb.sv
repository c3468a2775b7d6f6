module drawknife_kf_tb;

  // CASE FILE FORMAT
  // One 128-bit command a line: op [127:120], flags [119:112], arg [111:96],
  // data [95:64], word [63:0].
  localparam int PROGRAM_WORDS = 65536;
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_HIT = 8'h03;
  localparam logic [7:0] OP_SEED = 8'h04;
  localparam logic [7:0] OP_ROI = 8'h05;
  localparam logic [7:0] OP_HIT_PAUSE = 8'h06;
  localparam logic [7:0] OP_SEED_PAUSE = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_CHECK = 8'h09;
  localparam logic [7:0] OP_TIMEOUT = 8'h0A;
  localparam logic [7:0] OP_WAIT = 8'h0B;
  localparam logic [7:0] OP_POLL = 8'h0C;
  localparam logic [7:0] OP_RESET = 8'h0D;
  localparam logic [7:0] OP_PHASE = 8'h0E;
  localparam logic [7:0] OP_SEED_AFTER_HITS = 8'h10;
  localparam logic [7:0] OP_TAKEN = 8'h11;
  localparam logic [7:0] OP_ARM = 8'h12;
  localparam logic [7:0] OP_SCRATCH = 8'h13;
  localparam logic [7:0] OP_GAPS = 8'h14;
  localparam logic [7:0] OP_IDLE_WINDOW = 8'h15;
  localparam logic [7:0] OP_READY = 8'h16;
  localparam logic [7:0] OP_MONITOR = 8'h17;
  localparam logic [7:0] OP_HIT_REPEAT = 8'h18;
  localparam logic [7:0] OP_HIT_AFTER_REQUEST = 8'h19;
  localparam logic [7:0] OP_HIT_READY = 8'h1A;

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_PAUSE = 2'd1;
  localparam logic [1:0] ITEM_AFTER = 2'd2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 16;
  localparam int REG_ACK_LIMIT = 200;
  localparam int REG_ACCESS_CYCLES = 10;
  localparam int STALL_LIMIT = 40000;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] flags;
    logic [31:0] count;
    logic [63:0] word;
  } stream_item_t;

  // CLOCKS
  real clk_period_ns = 8.51;
  real reg_period_ns = 25.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  longint cycle = 0;

  // DUT PORTS
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [39:0] hit_data = '0;
  logic seed_valid = 1'b0;
  logic seed_ready;
  logic [63:0] seed_data = '0;
  logic roi_valid;
  logic roi_ready = 1'b0;
  logic [47:0] roi_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  drawknife_kf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .seed_valid (seed_valid),
    .seed_ready (seed_ready),
    .seed_data  (seed_data),
    .roi_valid  (roi_valid),
    .roi_ready  (roi_ready),
    .roi_data   (roi_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run repeatable from +seed alone.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return next_random() % limit;
  endfunction

  // FAILURE
  string test_name = "workload";
  bit failed = 1'b0;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, %0.1f ns)", reason, test_name, cycle, $realtime);
      $finish;
    end
  endfunction

  // CLOCK GENERATION
  real reg_phase_ns = 0.0;

  task automatic run_core_clock();
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns + 0.001);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // STREAM STATE
  stream_item_t hit_queue[$];
  stream_item_t seed_queue[$];
  stream_item_t request_hits[$];
  int request_hit_delay = 0;
  bit stream_abort = 1'b0;
  longint hits_taken = 0;
  longint seeds_taken = 0;
  int hit_idle = 0;
  int seed_idle = 0;
  int hit_gap_max = 3;
  int hit_gap_zero_percent = 70;
  int seed_gap_max = 3;
  int seed_gap_zero_percent = 70;
  logic [7:0] seed_flags = '0;

  // load and interval marks
  longint mark_start_cycle = -1;
  longint mark_start_seeds = 0;
  longint mark_end_cycle = -1;
  longint mark_end_seeds = 0;
  longint load_start_ns = 0;
  longint load_end_ns = 0;
  longint idle_start_ns = 0;
  longint idle_end_ns = 0;

  function automatic int draw_gap(int gap_max, int zero_percent);
    if (gap_max == 0 || random_below(100) < zero_percent) return 0;
    return 1 + random_below(gap_max);
  endfunction

  // HIT DRIVER
  always @(posedge clk) begin
    automatic bit taken = hit_valid && (hit_ready === 1'b1);
    automatic stream_item_t item;
    if (stream_abort) begin
      hit_valid <= 1'b0;
      hit_idle <= 0;
      hits_taken <= 0;
    end else begin
      if (taken) hits_taken <= hits_taken + 1;
      if (hit_valid && !taken) begin
        hit_valid <= 1'b1;
      end else if (hit_idle > 0) begin
        hit_valid <= 1'b0;
        hit_idle <= hit_idle - 1;
      end else if (hit_queue.size() > 0) begin
        item = hit_queue[0];
        hit_valid <= 1'b0;
        case (item.kind)
          ITEM_WORD: begin
            hit_valid <= 1'b1;
            hit_data <= item.word[39:0];
            hit_idle <= draw_gap(hit_gap_max, hit_gap_zero_percent);
            void'(hit_queue.pop_front());
          end
          default: begin
            hit_idle <= item.count;
            void'(hit_queue.pop_front());
          end
        endcase
      end else begin
        hit_valid <= 1'b0;
      end
    end
  end

  // SEED DRIVER
  always @(posedge clk) begin
    automatic bit taken = seed_valid && (seed_ready === 1'b1);
    automatic stream_item_t item;
    if (stream_abort) begin
      seed_valid <= 1'b0;
      seed_idle <= 0;
      seeds_taken <= 0;
    end else begin
      if (taken) begin
        seeds_taken <= seeds_taken + 1;
        if (seed_flags[0]) begin
          mark_start_cycle <= cycle;
          mark_start_seeds <= seeds_taken + 1;
          load_start_ns <= longint'($realtime);
        end
        if (seed_flags[1]) begin
          mark_end_cycle <= cycle;
          mark_end_seeds <= seeds_taken + 1;
          load_end_ns <= longint'($realtime);
        end
      end
      if (seed_valid && !taken) begin
        seed_valid <= 1'b1;
      end else if (seed_idle > 0) begin
        seed_valid <= 1'b0;
        seed_idle <= seed_idle - 1;
      end else if (seed_queue.size() > 0) begin
        item = seed_queue[0];
        seed_valid <= 1'b0;
        case (item.kind)
          ITEM_WORD: begin
            seed_valid <= 1'b1;
            seed_data <= item.word;
            seed_flags <= item.flags;
            seed_idle <= draw_gap(seed_gap_max, seed_gap_zero_percent);
            void'(seed_queue.pop_front());
          end
          ITEM_PAUSE: begin
            seed_idle <= item.count;
            void'(seed_queue.pop_front());
          end
          default: begin
            if (hits_taken >= item.count) void'(seed_queue.pop_front());
          end
        endcase
      end else begin
        seed_valid <= 1'b0;
      end
    end
  end

  // ROI SINK AND SCOREBOARD
  int roi_ready_mode = 0;
  int roi_low_left = 0;
  bit scoreboard_armed = 1'b1;
  int expected_count[logic [47:0]];
  longint outstanding = 0;
  longint rois_received = 0;
  int layer_count[64][4];
  bit roi_held = 1'b0;
  logic [47:0] roi_held_word = '0;

  function automatic void clear_scoreboard();
    expected_count.delete();
    outstanding = 0;
    foreach (layer_count[tag, layer]) layer_count[tag][layer] = 0;
  endfunction

  function automatic void expect_roi(logic [47:0] word);
    if (expected_count.exists(word)) expected_count[word] = expected_count[word] + 1;
    else expected_count[word] = 1;
    outstanding++;
  endfunction

  function automatic void receive_roi(logic [47:0] word);
    automatic int layer = int'(word[47:46]);
    automatic int tag = int'(word[45:40]);
    rois_received++;
    if (!scoreboard_armed) return;
    if (!expected_count.exists(word) || expected_count[word] == 0) begin
      fail($sformatf("unexpected ROI %012h (layer %0d, bunch %0d)", word, layer, tag));
      return;
    end
    expected_count[word] = expected_count[word] - 1;
    outstanding--;
    if (layer != 3 && layer_count[tag][layer] >= layer_count[tag][layer + 1])
      fail($sformatf("ROI %012h of layer %0d came before its seed's layer %0d ROI", word, layer, layer + 1));
    layer_count[tag][layer]++;
  endfunction

  function automatic logic next_roi_ready();
    case (roi_ready_mode)
      0: return 1'b1;
      1: return random_below(100) < 60;
      default: begin
        if (roi_low_left > 0) begin
          roi_low_left--;
          return 1'b0;
        end
        if (random_below(1000) < 4) begin
          roi_low_left = 100 + random_below(700);
          return 1'b0;
        end
        return random_below(100) < 50;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (stream_abort) begin
      roi_held <= 1'b0;
    end else begin
      if (roi_held && rst_n === 1'b1) begin
        if (roi_valid !== 1'b1)
          fail("roi_valid fell before the word was taken");
        else if (roi_data !== roi_held_word)
          fail($sformatf("roi_data changed from %012h to %012h while not taken", roi_held_word, roi_data));
      end
      if (roi_valid === 1'b1 && roi_ready) receive_roi(roi_data);
      roi_held <= (roi_valid === 1'b1) && !roi_ready && (rst_n === 1'b1);
      roi_held_word <= roi_data;
    end
    roi_ready <= next_roi_ready();
  end

  // CORE-SIDE OUTPUT CHECKS
  // Nothing is judged before the first reset has acted.
  bit ready_must_be_low = 1'b1;
  bit core_judged = 1'b0;
  bit reg_judged = 1'b0;

  always @(posedge clk) begin
    if (!core_judged) begin
    end else if (rst_n !== 1'b1) begin
      if (hit_ready !== 1'b0 || seed_ready !== 1'b0 || roi_valid !== 1'b0)
        fail($sformatf("hit_ready %b seed_ready %b roi_valid %b during core reset", hit_ready, seed_ready, roi_valid));
    end else begin
      if ($isunknown({hit_ready, seed_ready, roi_valid}))
        fail($sformatf("unknown stream output after reset: hit_ready %b seed_ready %b roi_valid %b", hit_ready, seed_ready, roi_valid));
      if (roi_valid === 1'b1 && $isunknown(roi_data))
        fail($sformatf("roi_data %012h unknown while roi_valid", roi_data));
      if (ready_must_be_low && (hit_ready === 1'b1 || seed_ready === 1'b1))
        fail("hit_ready or seed_ready high while enable is 0");
    end
  end

  // REGISTER-PORT CHECKS
  // At a rising edge, reg_ack and reg_rdata are the values that the block set at
  // the previous edge, so they are judged against the inputs of that edge.
  int reg_acks = 0;
  logic reg_ack_before = 1'b0;
  logic reg_req_before = 1'b0;
  logic reg_we_before = 1'b0;
  logic [31:0] reg_rdata_before = '0;
  bit reg_rdata_known = 1'b0;

  always @(posedge reg_clk) begin
    automatic bit rose = reg_ack === 1'b1 && reg_ack_before !== 1'b1;
    if (!reg_judged) begin
    end else if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) fail($sformatf("reg_ack %b during register-port reset", reg_ack));
    end else begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown after reset");
      if (rose) begin
        if (reg_req_before !== 1'b1) fail("reg_ack rose with no request pending");
        reg_acks++;
      end
      if (reg_ack === 1'b0 && reg_ack_before === 1'b1 && reg_req_before === 1'b1)
        fail("reg_ack fell while reg_req was still high");
      if (reg_rdata_known && reg_rdata !== reg_rdata_before && !(rose && reg_we_before === 1'b0))
        fail($sformatf("reg_rdata changed from %08h to %08h with no read completing", reg_rdata_before, reg_rdata));
      if (rose && reg_we_before === 1'b0) begin
        if ($isunknown(reg_rdata)) fail($sformatf("reg_rdata %08h unknown at a read acknowledge", reg_rdata));
        reg_rdata_known = 1'b1;
      end
    end
    reg_ack_before <= (reg_rst_n === 1'b1) ? reg_ack : 1'b0;
    reg_req_before <= reg_req && (reg_rst_n === 1'b1);
    reg_we_before <= reg_we;
    reg_rdata_before <= reg_rdata;
  end

  // REGISTER-PORT DRIVER
  // Sampling and driving on the falling edge keeps the bench free of races with
  // the block's flops on the rising edge.
  task automatic reg_start(input bit write, input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_CONTROL && write && data[0]) ready_must_be_low = 1'b0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic reg_finish(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_req = 1'b0;
    if (address == ADDR_CONTROL && write && !data[0]) ready_must_be_low = 1'b1;
    reg_we = next_random() % 2 == 1;
    reg_addr = 16'(next_random());
    reg_wdata = next_random();
  endtask

  // Returns 0 when a register-port reset cut the access short.
  // Longest access with no core reset in it, in reg_clk cycles from reg_req to reg_ack.
  int longest_access = 0;
  int core_resets = 0;

  // The program and the register monitor share the port, so an access first
  // takes the lock.
  bit reg_lock = 1'b0;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit completed);
    int waited;
    int resets_before;
    completed = 1'b0;
    rdata = 'x;
    @(negedge reg_clk);
    while (reg_lock || reg_rst_n !== 1'b1) @(negedge reg_clk);
    reg_lock = 1'b1;
    reg_start(write, address, data);
    resets_before = core_resets;
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        reg_lock = 1'b0;
        return;
      end
      waited++;
      if (waited > REG_ACK_LIMIT) fail($sformatf("no reg_ack for the access to %04h", address));
    end while (reg_ack !== 1'b1);
    if (core_resets == resets_before && rst_n === 1'b1 && waited > longest_access) longest_access = waited;
    rdata = reg_rdata;
    reg_finish(write, address, data);
    waited = 0;
    do begin
      @(negedge reg_clk);
      if (reg_rst_n !== 1'b1) begin
        reg_lock = 1'b0;
        return;
      end
      waited++;
      if (waited > REG_ACK_LIMIT) fail($sformatf("reg_ack stuck high after the access to %04h", address));
    end while (reg_ack !== 1'b0);
    reg_lock = 1'b0;
    completed = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit completed;
    reg_access(1'b1, address, data, rdata, completed);
    if (!completed) fail($sformatf("write to %04h cut short", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit completed;
    reg_access(1'b0, address, 32'h0, rdata, completed);
    if (!completed) fail($sformatf("read of %04h cut short", address));
  endtask

  // RESETS
  task automatic abort_streams();
    hit_queue.delete();
    request_hits.delete();
    seed_queue.delete();
    stream_abort = 1'b1;
    rois_received = 0;
    clear_scoreboard();
  endtask

  // Asserts rst_n at a random point of a clk cycle, away from the rising edge.
  task automatic core_reset_assert();
    @(negedge clk);
    #(clk_period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
    rst_n = 1'b0;
    core_resets++;
    ready_must_be_low = 1'b1;
    abort_streams();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    stream_abort = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_reset_release();
  endtask

  task automatic reg_reset_pulse();
    @(negedge reg_clk);
    #(reg_period_ns * (0.05 + 0.4 * real'(random_below(1000)) / 1000.0));
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // WAITS
  task automatic wait_streams_drained();
    longint last_hits;
    longint last_seeds;
    int stalled;
    last_hits = hits_taken;
    last_seeds = seeds_taken;
    stalled = 0;
    while (hit_queue.size() > 0 || seed_queue.size() > 0 || hit_valid || seed_valid || hit_idle > 0 || seed_idle > 0) begin
      @(negedge clk);
      if (hits_taken != last_hits || seeds_taken != last_seeds) begin
        last_hits = hits_taken;
        last_seeds = seeds_taken;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (stalled > STALL_LIMIT)
        fail($sformatf("streams stalled: %0d hits and %0d seeds queued, hit_valid %b seed_valid %b",
                       hit_queue.size(), seed_queue.size(), hit_valid, seed_valid));
    end
  endtask

  task automatic wait_hits_taken_seeds_presented();
    longint last_hits;
    longint last_seeds;
    int stalled;
    last_hits = hits_taken;
    last_seeds = seeds_taken;
    stalled = 0;
    while (hit_queue.size() > 0 || hit_valid || hit_idle > 0 || seed_queue.size() > 0 || seed_idle > 0) begin
      @(negedge clk);
      if (hits_taken != last_hits || seeds_taken != last_seeds) begin
        last_hits = hits_taken;
        last_seeds = seeds_taken;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (stalled > STALL_LIMIT) fail("streams did not settle before an idle time-out");
    end
  endtask

  function automatic string first_missing();
    foreach (expected_count[word])
      if (expected_count[word] > 0) return $sformatf("%012h", word);
    return "none";
  endfunction

  task automatic wait_all_rois();
    longint last;
    int stalled;
    wait_streams_drained();
    last = outstanding;
    stalled = 0;
    while (outstanding > 0) begin
      @(negedge clk);
      if (outstanding != last) begin
        last = outstanding;
        stalled = 0;
      end else begin
        stalled++;
      end
      if (stalled > STALL_LIMIT)
        fail($sformatf("%0d expected ROIs missing, first %s", outstanding, first_missing()));
    end
  endtask

  // CASE PROGRAMS
  logic [127:0] program_memory [0:PROGRAM_WORDS-1];
  int program_counter = 0;
  logic [15:0] scratch_first = 16'h0000;
  int scratch_count = 0;

  task automatic load_program(string name);
    foreach (program_memory[i]) program_memory[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, program_memory);
    program_counter = 0;
    if (program_memory[0] === '0 || $isunknown(program_memory[0]))
      fail($sformatf("case file tests/cases/%s.hex is empty or missing", name));
  endtask

  function automatic stream_item_t make_item(logic [1:0] kind, logic [7:0] flags, logic [31:0] count, logic [63:0] word);
    stream_item_t item;
    item.kind = kind;
    item.flags = flags;
    item.count = count;
    item.word = word;
    return item;
  endfunction

  // HITS TIMED AGAINST A REGISTER ACCESS
  // These hits wait for the next rising reg_req and enter the hit queue a set
  // number of clk cycles later, so that their effect lands at a chosen point of
  // the access. A sweep of the delay moves it across the cycle that the core samples.
  task automatic release_request_hits();
    @(posedge reg_req);
    repeat (request_hit_delay) @(negedge clk);
    while (request_hits.size() > 0) hit_queue.push_back(request_hits.pop_front());
  endtask

  function automatic logic [31:0] swap_banks(logic [31:0] status);
    return {status[31:20], status[17:16], status[19:18], status[15:0]};
  endfunction

  // Returns 1 at the end of the program and 0 at a phase mark.
  task automatic run_segment(output bit finished);
    logic [127:0] command;
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] arg;
    logic [31:0] data;
    logic [63:0] word;
    logic [31:0] rdata;
    int polls;
    finished = 1'b0;
    forever begin
      if (program_counter >= PROGRAM_WORDS) fail("case program runs past its memory");
      command = program_memory[program_counter];
      program_counter++;
      if ($isunknown(command)) fail($sformatf("unreadable case line %0d", program_counter));
      op = command[127:120];
      flags = command[119:112];
      arg = command[111:96];
      data = command[95:64];
      word = command[63:0];
      case (op)
        OP_END: begin
          finished = 1'b1;
          return;
        end
        OP_PHASE: return;
        OP_WRITE: reg_write(arg, data);
        OP_READ: begin
          if (request_hits.size() > 0) begin
            fork
              release_request_hits();
            join_none
          end
          reg_read(arg, rdata);
          // Which bank a bunch takes depends on release timing, so STATUS
          // reads may ask for the two bank fields as an unordered pair.
          if (flags[0] && (swap_banks(rdata) & word[31:0]) === (data & word[31:0])) rdata = swap_banks(rdata);
          if ((rdata & word[31:0]) !== (data & word[31:0]))
            fail($sformatf("register %04h read %08h, expected %08h under mask %08h", arg, rdata, data, word[31:0]));
        end
        OP_POLL: begin
          polls = 0;
          do begin
            reg_read(arg, rdata);
            polls++;
            if (polls > 2000) fail($sformatf("register %04h never read %08h under mask %08h (last %08h)", arg, data, word[31:0], rdata));
          end while ((rdata & word[31:0]) !== (data & word[31:0]));
        end
        OP_HIT: hit_queue.push_back(make_item(ITEM_WORD, flags, 0, word));
        OP_HIT_REPEAT: repeat (data) hit_queue.push_back(make_item(ITEM_WORD, flags, 0, word));
        OP_HIT_AFTER_REQUEST: begin
          request_hits.push_back(make_item(ITEM_WORD, flags, 0, word));
          request_hit_delay = int'(arg);
        end
        OP_SEED: seed_queue.push_back(make_item(ITEM_WORD, flags, 0, word));
        OP_ROI: expect_roi(word[47:0]);
        OP_HIT_PAUSE: hit_queue.push_back(make_item(ITEM_PAUSE, flags, 32'(arg), 64'h0));
        OP_SEED_PAUSE: seed_queue.push_back(make_item(ITEM_PAUSE, flags, 32'(arg), 64'h0));
        OP_SEED_AFTER_HITS: seed_queue.push_back(make_item(ITEM_AFTER, flags, data, 64'h0));
        OP_DRAIN: wait_streams_drained();
        OP_CHECK: begin
          wait_all_rois();
          repeat (32) @(negedge clk);
        end
        OP_TIMEOUT: begin
          wait_hits_taken_seeds_presented();
          repeat (arg) @(negedge clk);
        end
        OP_WAIT: repeat (arg) @(negedge clk);
        OP_RESET: begin
          core_reset_pulse();
          repeat (4) @(negedge clk);
        end
        OP_TAKEN: begin
          if (hits_taken != longint'(data) || seeds_taken != longint'(word))
            fail($sformatf("%0d hits and %0d seeds taken, expected %0d and %0d", hits_taken, seeds_taken, data, word));
        end
        OP_ARM: scoreboard_armed = arg[0];
        OP_SCRATCH: begin
          scratch_first = arg;
          scratch_count = int'(data);
        end
        OP_GAPS: begin
          if (flags[0]) begin
            hit_gap_max = int'(arg);
            hit_gap_zero_percent = int'(data);
          end
          if (flags[1]) begin
            seed_gap_max = int'(arg);
            seed_gap_zero_percent = int'(data);
          end
        end
        OP_IDLE_WINDOW: begin
          repeat (64) @(negedge clk);
          idle_start_ns = longint'($realtime);
          repeat (arg) @(negedge clk);
          idle_end_ns = longint'($realtime);
        end
        OP_READY: roi_ready_mode = int'(arg);
        OP_HIT_READY: begin
          repeat (data) begin
            @(negedge clk);
            if (hit_ready !== arg[0]) fail($sformatf("hit_ready %b, expected %b", hit_ready, arg[0]));
          end
        end
        OP_MONITOR: begin
          if (arg[0]) begin
            monitor_stop = 1'b0;
            monitor_done = 1'b0;
            fork
              monitor_registers();
            join_none
          end else begin
            monitor_stop = 1'b1;
            wait (monitor_done);
            if (monitor_reads < 20) fail($sformatf("only %0d register reads during traffic", monitor_reads));
          end
        end
        default: fail($sformatf("unknown case command %02h at line %0d", op, program_counter));
      endcase
    end
  endtask

  task automatic run_program(string name);
    bit finished;
    load_program(name);
    do run_segment(finished); while (!finished);
  endtask

  // FIGURES
  task automatic print_interval(string figure);
    real interval;
    if (mark_start_cycle < 0 || mark_end_cycle < 0 || mark_end_seeds <= mark_start_seeds)
      fail($sformatf("no seed interval was measured for %s", figure));
    interval = real'(mark_end_cycle - mark_start_cycle) / real'(mark_end_seeds - mark_start_seeds);
    $display("FIGURE %s %0.2f", figure, interval);
  endtask

  task automatic check_id(output int columns);
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'h4B4601) fail($sformatf("ID reads %08h", id));
    columns = int'(id[7:0]);
    if (columns < 4 || columns > 8) fail($sformatf("ID gives %0d MAC columns", columns));
  endtask

  // SCRATCH GEOMETRY WORDS
  // Cases keep their seeds out of the eta bins of these words, so the reset
  // tests can write them while traffic runs.
  function automatic logic [15:0] scratch_address(int index);
    if (scratch_count == 0) begin
      fail("the case names no scratch geometry words");
      return 16'h1000;
    end
    return 16'h1000 + 16'((int'(scratch_first) + (index % scratch_count)) * 4);
  endfunction

  // Measures one undisturbed access, in clk cycles from reg_req to reg_ack falling.
  task automatic measure_access(output int clk_cycles, output int reg_cycles);
    longint start_cycle;
    logic [31:0] rdata;
    int count;
    @(negedge reg_clk);
    start_cycle = cycle;
    reg_start(1'b0, scratch_address(0), 32'h0);
    count = 0;
    do begin
      @(negedge reg_clk);
      count++;
      if (count > REG_ACK_LIMIT) fail("no reg_ack while measuring an access");
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    reg_finish(1'b0, scratch_address(0), 32'h0);
    do begin
      @(negedge reg_clk);
      count++;
      if (count > 2 * REG_ACK_LIMIT) fail("reg_ack stuck while measuring an access");
    end while (reg_ack !== 1'b0);
    clk_cycles = int'(cycle - start_cycle);
    reg_cycles = count;
  endtask

  // TEST: CORE RESET DURING REGISTER ACCESSES
  // A core reset lands in every clk cycle of an access. The access must be
  // acknowledged exactly once and its outcome must be one the interface allows.
  task automatic core_reset_in_accesses();
    int clk_cycles;
    int reg_cycles;
    int acks_before;
    logic [31:0] pattern;
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [15:0] address;
    bit write;
    bit constant;
    int waited;
    measure_access(clk_cycles, reg_cycles);
    for (int offset = 0; offset <= clk_cycles + 4; offset++) begin
      write = (offset % 3) != 1;
      constant = (offset % 3) == 2;
      address = constant ? 16'h0010 : scratch_address(offset);
      pattern = constant ? {16'h0, 16'(next_random() | 1)} : next_random();
      if (write) begin
        expected = pattern;
      end else begin
        reg_write(address, pattern);
        expected = pattern;
      end
      @(negedge reg_clk);
      acks_before = reg_acks;
      reg_start(write, address, pattern);
      fork
        begin
          repeat (offset) @(negedge clk);
          core_reset_assert();
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          core_reset_release();
        end
        begin
          waited = 0;
          do begin
            @(negedge reg_clk);
            waited++;
            if (waited > REG_ACK_LIMIT) fail($sformatf("no reg_ack after a core reset at offset %0d", offset));
          end while (reg_ack !== 1'b1);
          rdata = reg_rdata;
          reg_finish(write, address, pattern);
          do @(negedge reg_clk); while (reg_ack !== 1'b0);
        end
      join
      repeat (4) @(negedge reg_clk);
      if (reg_acks != acks_before + 1)
        fail($sformatf("%0d acknowledges for one access with a core reset at offset %0d", reg_acks - acks_before, offset));
      if (!write && !constant && rdata !== expected)
        fail($sformatf("read of %04h with a core reset at offset %0d gave %08h, expected %08h", address, offset, rdata, expected));
      reg_read(address, rdata);
      if (constant) begin
        if (rdata !== expected && rdata !== 32'd256)
          fail($sformatf("IDLE_TIMEOUT written %08h across a core reset at offset %0d reads %08h", expected, offset, rdata));
      end else if (rdata !== expected) begin
        fail($sformatf("geometry word %04h written %08h across a core reset at offset %0d reads %08h", address, expected, offset, rdata));
      end
    end
  endtask

  // TEST: REGISTER-PORT RESET DURING REGISTER ACCESSES
  // A register-port reset lands in every reg_clk cycle of a geometry write and
  // of a read. The word afterwards holds the old or the new value, and the
  // first access starts in the first reg_clk cycle after the reset.
  task automatic reg_reset_in_accesses();
    int clk_cycles;
    int reg_cycles;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] rdata;
    logic [15:0] address;
    int acks_before;
    int waited;
    bit acked;
    measure_access(clk_cycles, reg_cycles);
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = 0; offset <= reg_cycles + 2; offset++) begin
        address = scratch_address(offset + pass * 7);
        old_word = next_random();
        new_word = ~old_word ^ 32'h0101_0000;
        reg_write(address, old_word);
        @(negedge reg_clk);
        acks_before = reg_acks;
        reg_start(pass == 0, address, new_word);
        waited = 0;
        while (waited < offset && reg_ack !== 1'b1) begin
          @(negedge reg_clk);
          waited++;
        end
        acked = reg_ack === 1'b1;
        if (acked) begin
          rdata = reg_rdata;
          reg_finish(pass == 0, address, new_word);
          if (pass == 1 && rdata !== old_word)
            fail($sformatf("read of %04h gave %08h, expected %08h", address, rdata, old_word));
        end
        #(reg_period_ns * (0.1 + 0.3 * real'(random_below(1000)) / 1000.0));
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_start(1'b0, address, 32'h0);
        waited = 0;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > REG_ACK_LIMIT) fail($sformatf("no reg_ack for the first access after a register-port reset (offset %0d)", offset));
        end while (reg_ack !== 1'b1);
        rdata = reg_rdata;
        reg_finish(1'b0, address, 32'h0);
        do @(negedge reg_clk); while (reg_ack !== 1'b0);
        if (pass == 0 && acked && rdata !== new_word)
          fail($sformatf("geometry word %04h reads %08h after an acknowledged write of %08h", address, rdata, new_word));
        if (pass == 0 && rdata !== old_word && rdata !== new_word)
          fail($sformatf("geometry word %04h reads %08h after a register-port reset at offset %0d, old %08h new %08h",
                         address, rdata, offset, old_word, new_word));
        if (pass == 1 && rdata !== old_word)
          fail($sformatf("geometry word %04h reads %08h after a register-port reset in a read, expected %08h", address, rdata, old_word));
      end
    end
  endtask

  // TEST: RANDOM REGISTER ACTIVITY
  bit activity_stop = 1'b0;
  bit activity_done = 1'b0;

  task automatic random_register_activity();
    logic [31:0] rdata;
    bit completed;
    int choice;
    logic [15:0] address;
    while (!activity_stop) begin
      choice = random_below(4);
      case (choice)
        0: address = 16'(random_below(64) * 4);
        1: address = 16'h0100 + 16'(random_below(10) * 4);
        2: address = scratch_address(random_below(scratch_count));
        default: address = 16'h0040 + 16'(random_below(16) * 4);
      endcase
      reg_access(choice >= 2, address, next_random(), rdata, completed);
      if (!completed) break;
    end
    activity_done = 1'b1;
  endtask

  // TEST: REGISTER READS DURING TRAFFIC
  // STATUS and the counters are read while the streams run. Counters never
  // fall, rois_emitted lies between the ROIs taken before and after its read,
  // and no counter runs ahead of the words taken at the ports.
  bit monitor_stop = 1'b0;
  bit monitor_done = 1'b1;
  int monitor_reads = 0;

  task automatic monitor_registers();
    logic [31:0] rdata;
    logic [15:0] last [10];
    longint rois_before;
    bit completed;
    int index;
    foreach (last[counter]) last[counter] = 16'h0;
    monitor_done = 1'b0;
    index = 0;
    while (!monitor_stop) begin
      reg_access(1'b0, ADDR_STATUS, 32'h0, rdata, completed);
      if (!completed) break;
      if (rdata[17:16] == 2'd3 || rdata[19:18] == 2'd3 || rdata[31:20] != 0 || rdata[7:2] != 0)
        fail($sformatf("STATUS reads %08h", rdata));
      if (rdata[15:8] != 0 && !rdata[0]) fail($sformatf("STATUS %08h shows busy contexts but not busy", rdata));
      rois_before = rois_received;
      reg_access(1'b0, 16'h0100 + 16'(index * 4), 32'h0, rdata, completed);
      if (!completed) break;
      if (rdata[31:16] != 0 || rdata[15:0] < last[index])
        fail($sformatf("counter %0d read %08h after %04h", index, rdata, last[index]));
      if (index == 0 && longint'(rdata) > seeds_taken)
        fail($sformatf("seeds_accepted %0d with %0d seeds taken", rdata, seeds_taken));
      if (index == 2 && longint'(rdata) > hits_taken)
        fail($sformatf("hits_stored %0d with %0d hits taken", rdata, hits_taken));
      if (index == 5 && (longint'(rdata) < rois_before || longint'(rdata) > rois_received))
        fail($sformatf("rois_emitted %0d while %0d to %0d ROIs were taken", rdata, rois_before, rois_received));
      last[index] = rdata[15:0];
      index = (index + 1) % 10;
      monitor_reads++;
    end
    monitor_done = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int columns;
    bit finished;
    load_program("workload");
    run_segment(finished);
    check_id(columns);
    $display("FIGURE mac_columns %0d", columns);
    while (!finished) run_segment(finished);
    print_interval("seed_interval_cycles");
    $display("FIGURE load_start_ns %0d", load_start_ns);
    $display("FIGURE load_end_ns %0d", load_end_ns);
    $display("FIGURE idle_start_ns %0d", idle_start_ns);
    $display("FIGURE idle_end_ns %0d", idle_end_ns);
    if (idle_end_ns <= idle_start_ns || load_end_ns <= load_start_ns) fail("power windows were not recorded");
  endtask

  task automatic test_core_reset();
    bit finished;
    load_program("core_reset");
    run_segment(finished);
    run_segment(finished);
    repeat (1500 + random_below(2500)) @(negedge clk);
    core_reset_pulse();
    run_segment(finished);
    repeat (600 + random_below(2400)) @(negedge clk);
    core_reset_pulse();
    run_segment(finished);
    core_reset_in_accesses();
  endtask

  task automatic test_reg_reset();
    bit finished;
    load_program("reg_reset");
    run_segment(finished);
    run_segment(finished);
    repeat (200 + random_below(800)) @(negedge clk);
    reg_reset_pulse();
    reg_reset_in_accesses();
    run_segment(finished);
  endtask

  task automatic test_both_resets();
    bit finished;
    load_program("both_resets");
    run_segment(finished);
    run_segment(finished);
    activity_stop = 1'b0;
    activity_done = 1'b0;
    fork
      random_register_activity();
    join_none
    repeat (500 + random_below(3000)) @(negedge clk);
    #(clk_period_ns * real'(random_below(1000)) / 1000.0);
    activity_stop = 1'b1;
    fork
      begin
        rst_n = 1'b0;
        core_resets++;
        ready_must_be_low = 1'b1;
        abort_streams();
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        stream_abort = 1'b0;
      end
      begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    wait (activity_done);
    run_segment(finished);
  endtask

  // MAIN
  longint watchdog_ns = 4_000_000;
  int unsigned seed_value = 1;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      if (clk_period_ns <= 0.0) clk_period_ns = 8.51;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 32'h9E37_79B9 ^ (seed_value * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    reg_phase_ns = real'(random_below(2500)) / 100.0;
    clear_scoreboard();
    fork
      run_core_clock();
      run_reg_clock();
      begin
        #(real'(watchdog_ns));
        fail("watchdog expired");
      end
    join_none

    // initial reset, asserted after time zero so that it acts as an edge
    stream_abort = 1'b1;
    #0.5;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_judged = 1'b1;
    repeat (2) @(posedge reg_clk);
    reg_judged = 1'b1;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    stream_abort = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;

    case (test_name)
      "workload": test_workload();
      "two_seed": begin
        run_program("two_seed");
        print_interval("two_seed_interval_cycles");
      end
      "full_bins": begin
        run_program("full_bins");
        print_interval("full_bin_interval_cycles");
      end
      "backpressure": run_program("backpressure");
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "bunch_cases": run_program("bunch_cases");
      "det_fail": run_program("det_fail");
      "registers": run_program("registers");
      "monitor": run_program("monitor");
      "seed_gaps": run_program("seed_gaps");
      default: fail({"unknown test ", test_name});
    endcase
    repeat (200) @(negedge clk);
    if (outstanding != 0) fail($sformatf("%0d expected ROIs never arrived", outstanding));
    if (longest_access > REG_ACCESS_CYCLES)
      fail($sformatf("a register access took %0d reg_clk cycles", longest_access));
    $display("BENCH PASS");
    $finish;
  end

endmodule
