// Hit buffer: hit input, bunch and bank control, occupancy counters and hit SRAMs.
module kf_hit_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [15:0]      idle_timeout,
  input  logic             flush_request,

  // HIT PORT
  input  logic             hit_valid,
  output logic             hit_ready,
  input  logic [39:0]      hit_data,

  // HEAD SEED
  input  logic             head_valid,
  input  logic [5:0]       head_tag,
  input  logic [2:0]       stage_tags_valid,
  input  logic [2:0][5:0]  stage_tags,
  input  logic             load_valid,     // a seed in the load register, on its way to a context
  input  logic [5:0]       load_tag,
  output logic [1:0]       head_verdict,
  output logic             head_bank,
  input  logic             head_take,

  // CONTEXT HOLDINGS
  input  logic [7:0]       ctx_busy,
  input  logic [7:0]       ctx_bank,
  input  logic [7:0]       ctx_no_bank,

  // LANE PORTS
  input  logic [1:0]       lane_idle,
  input  logic [1:0]       occ_bank,
  input  logic [1:0]       occ_layer,        // layer within the lane's pair
  input  logic [1:0][5:0]  occ_bin,
  output logic [1:0][3:0]  occ_count,
  input  logic [1:0]       rd_en,
  input  logic [1:0]       rd_bank,
  input  logic [1:0]       rd_layer,
  input  logic [1:0][8:0]  rd_addr,
  output logic [1:0][31:0] rd_data,

  // STATUS
  output logic             flush_pending,
  output logic [1:0][1:0]  bank_state,

  // COUNTER EVENTS
  output logic             count_hits_stored,
  output logic             count_hits_late,
  output logic             count_hits_bin_full
);

  localparam logic [1:0] BANK_FREE    = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_CLOSED  = 2'd2;

  localparam logic [1:0] VERDICT_WAIT    = 2'd0;
  localparam logic [1:0] VERDICT_BANK    = 2'd1;
  localparam logic [1:0] VERDICT_NO_BANK = 2'd2;
  localparam logic [1:0] VERDICT_DROP    = 2'd3;

  // Tag a is later than b when (a - b) mod 64 is 1 to 31.
  function automatic logic later(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] difference;
    difference = a - b;
    return (difference != 6'd0) && !difference[5];
  endfunction

  // Tag a is older than b when (a - b) mod 64 is 32 to 63.
  function automatic logic older(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] difference;
    difference = a - b;
    return difference >= 6'd32;
  endfunction

  // BUNCH STATE
  logic [1:0][5:0] bank_tag;
  logic            last_closed_valid;
  logic [5:0]      last_closed;
  logic            last_seed_valid;
  logic [5:0]      last_seed;
  logic            last_allocated;
  logic [15:0]     idle_count;
  logic            head_seen;
  logic            flush_now;

  // PORT REGISTER
  // The port flops take the pins directly and are clocked only while hit_ready
  // is high, from the root clock. A hit that cannot be placed moves to the wait
  // register, and a hit that arrives behind it stays in the port register until
  // the wait is over.
  logic        port_clk;
  logic        port_valid;
  logic [39:0] port_data;
  logic        port_open;
  logic        port_hold;
  logic        port_full;

  kf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (hit_ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hit_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= hit_data;
  end

  assign port_full = (port_valid & port_open) | port_hold;

  // UNIT CLOCK GATE
  // The buffer has work while a hit is held or in the occupancy pipeline, a bank
  // fills, a seed is in the seed stage, a flush is requested or pending, or a lane
  // is busy, because the read flags beside each SRAM follow the lanes' reads. The
  // busy flag sees these one cycle ahead. A hit at the port comes straight from
  // the pins and a flush request from the register port, so both also join the
  // enable directly. The hit SRAMs keep their own gates on the root clock.
  logic unit_busy;
  logic unit_clk;
  logic hit_present;
  logic accept_valid;
  logic count_valid;
  logic any_filling;

  // The flag resets high, so the buffer's registers see one edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_busy <= 1'b1;
    end else begin
      unit_busy <= hit_present | accept_valid | count_valid | any_filling
                 | (stage_tags_valid != 3'd0) | flush_request | flush_pending
                 | !lane_idle[0] | !lane_idle[1];
    end
  end

  kf_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_busy | port_valid | flush_request | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // CURRENT HIT
  logic        wait_valid;
  logic [39:0] wait_data;
  logic [39:0] hit_word;
  logic [1:0]  hit_layer;
  logic [5:0]  hit_tag;
  logic [5:0]  hit_bin;
  logic [7:0]  hit_index;

  assign hit_present = wait_valid | port_full;
  assign hit_word = wait_valid ? wait_data : port_data;
  assign hit_layer = hit_word[39:38];
  assign hit_tag = hit_word[37:32];
  assign hit_bin = hit_word[31:26];
  assign hit_index = {hit_layer, hit_bin};

  // HIT RULES
  logic [1:0] filling;
  logic [1:0] closed;
  logic [1:0] free;
  logic [1:0] filling_match;
  logic       filling_bank;
  logic       hit_late;
  logic       new_bunch;
  logic       alloc_bank;
  logic       hit_stall;
  logic       store_bank;
  logic       take;
  logic       drop_late;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      filling[bank] = bank_state[bank] == BANK_FILLING;
      closed[bank] = bank_state[bank] == BANK_CLOSED;
      free[bank] = bank_state[bank] == BANK_FREE;
      filling_match[bank] = filling[bank] && (bank_tag[bank] == hit_tag);
    end
  end

  assign any_filling = |filling;
  assign filling_bank = filling[1];
  assign hit_late = last_closed_valid & !later(hit_tag, last_closed);
  assign new_bunch = hit_present & !(|filling_match) & !hit_late;

  // Banks go out alternately, so after reset or a flush bank 0 is first.
  assign alloc_bank = free[!last_allocated] ? !last_allocated : last_allocated;

  assign hit_stall = hit_present & (flush_now | (new_bunch & !(|free)));
  assign store_bank = (|filling_match) ? filling_match[1] : alloc_bank;
  assign take = hit_present & !hit_stall & !hit_late;
  assign drop_late = hit_present & !hit_stall & !(|filling_match) & hit_late;

  // WAIT REGISTER AND HIT READY
  logic wait_clk;
  logic wait_load;

  assign wait_load = !wait_valid & hit_stall;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      port_hold <= 1'b0;
    end else begin
      wait_valid <= hit_stall;
      port_hold <= wait_valid & port_full;
    end
  end

  // The ready follows enable, which changes without work in this unit, so it and
  // its copy stay on the root clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
      hit_ready <= 1'b0;
    end else begin
      port_open <= hit_ready;
      hit_ready <= enable & !hit_stall;
    end
  end

  kf_clock_gate u_wait_gate (
    .clk         (unit_clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_data <= port_data;
  end

  // OCCUPANCY PIPELINE
  // A taken hit reads its bin's count one cycle after the hit rules and writes
  // the count back one cycle later. The hit just ahead may still be writing the
  // same bin, or clearing the bank, so its result is forwarded.
  logic                   accept_clk;
  logic                   accept_bank;
  logic                   accept_new_bunch;
  logic [7:0]             accept_index;
  logic [31:0]            accept_payload;
  logic [3:0]             accept_read;
  logic                   accept_same_bin;
  logic                   accept_after_clear;
  logic [1:0][255:0][3:0] occupancy;

  kf_clock_gate u_accept_gate (
    .clk         (unit_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    accept_bank <= store_bank;
    accept_new_bunch <= new_bunch;
    accept_index <= hit_index;
    accept_payload <= hit_word[31:0];
  end

  logic             count_clk;
  logic             count_bank;
  logic             count_new_bunch;
  logic [7:0]       count_index;
  logic [31:0]      count_payload;
  logic [3:0]       count_read;
  logic             count_forward;
  logic             count_cleared;
  logic [3:0]       last_count;
  logic [3:0]       store_occupancy;
  logic [3:0]       stored_count;
  logic             bin_full;
  logic             store;
  logic             drop_full;

  assign accept_read = accept_bank ? occupancy[1][accept_index] : occupancy[0][accept_index];
  assign accept_same_bin = count_valid & (count_bank == accept_bank) & (count_index == accept_index);
  assign accept_after_clear = count_valid & count_new_bunch & (count_bank == accept_bank);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      accept_valid <= take;
      count_valid <= accept_valid;
    end
  end

  kf_clock_gate u_count_gate (
    .clk         (unit_clk),
    .enable      (accept_valid | count_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (accept_valid) begin
      count_bank <= accept_bank;
      count_new_bunch <= accept_new_bunch;
      count_index <= accept_index;
      count_payload <= accept_payload;
      count_read <= accept_read;
      count_forward <= accept_same_bin;
      count_cleared <= accept_after_clear;
    end
    if (count_valid) begin
      last_count <= stored_count;
    end
  end

  // A full bin keeps eight, so its counter is written back unchanged.
  always_comb begin
    if (count_new_bunch) begin
      store_occupancy = 4'd0;
    end else if (count_forward) begin
      store_occupancy = last_count;
    end else if (count_cleared) begin
      store_occupancy = 4'd0;
    end else begin
      store_occupancy = count_read;
    end
  end

  assign bin_full = store_occupancy[3];
  assign stored_count = bin_full ? store_occupancy : store_occupancy + 4'd1;
  assign store = count_valid & !bin_full;
  assign drop_full = count_valid & bin_full;

  // WRITE REGISTERS
  // Each bank has its own write address and data, loaded only for its writes,
  // so the nets to the macro pins stay within one strip. Each macro has its own
  // write flag, so its select and write pins come straight from a flop.
  logic [3:0][1:0]  write_enable;
  logic [1:0][8:0]  write_address;
  logic [1:0][31:0] write_data;

  for (genvar layer = 0; layer < 4; layer++) begin : g_write_enable
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable[layer][bank] <= 1'b0;
        end else begin
          write_enable[layer][bank] <= store && (count_bank == 1'(bank)) && (count_index[7:6] == 2'(layer));
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_write
    logic write_clk;

    kf_clock_gate u_write_gate (
      .clk         (unit_clk),
      .enable      (store & (count_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address[bank] <= {count_index[5:0], store_occupancy[2:0]};
      write_data[bank] <= count_payload;
    end
  end

  // OCCUPANCY COUNTERS
  logic [1:0] clear_bank;
  logic [1:0] count_bank_select;

  for (genvar bank = 0; bank < 2; bank++) begin : g_occupancy
    logic             counter_clk;
    logic [255:0][3:0] counts;

    assign count_bank_select[bank] = count_valid & (count_bank == 1'(bank));
    assign clear_bank[bank] = count_bank_select[bank] & count_new_bunch;

    kf_clock_gate u_counter_gate (
      .clk         (unit_clk),
      .enable      (count_bank_select[bank]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Counters need no reset because a bank clears them when it starts filling.
    always_ff @(posedge counter_clk) begin
      for (int index = 0; index < 256; index++) begin
        if (count_bank_select[bank] && (index == int'(count_index))) begin
          counts[index] <= stored_count;
        end else if (clear_bank[bank]) begin
          counts[index] <= 4'd0;
        end
      end
    end

    assign occupancy[bank] = counts;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_occupancy_port
    logic [7:0] index;

    assign index = {1'(lane), occ_layer[lane], occ_bin[lane]};
    assign occ_count[lane] = occ_bank[lane] ? occupancy[1][index] : occupancy[0][index];
  end

  // SEED VERDICT
  logic [1:0] closed_match;
  logic       any_bank_match;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      closed_match[bank] = closed[bank] && (bank_tag[bank] == head_tag);
    end
  end

  assign any_bank_match = ((bank_state[0] != BANK_FREE) && (bank_tag[0] == head_tag))
                        | ((bank_state[1] != BANK_FREE) && (bank_tag[1] == head_tag));

  always_comb begin
    head_bank = closed_match[1];
    if (last_seed_valid && older(head_tag, last_seed)) begin
      head_verdict = VERDICT_DROP;
    end else if (|closed_match) begin
      head_verdict = VERDICT_BANK;
    end else if (last_closed_valid && !later(head_tag, last_closed)) begin
      head_verdict = VERDICT_NO_BANK;
    end else begin
      head_verdict = VERDICT_WAIT;
    end
  end

  // IDLE COUNTER
  // A hit that waits for a bank also counts as activity, so a bunch whose hits
  // have arrived is never declared empty.
  logic head_waiting;
  logic idle_restart;
  logic idle_counting;
  logic timeout;

  assign head_waiting = head_valid & (head_verdict == VERDICT_WAIT);
  assign idle_restart = hit_present | (head_valid & !head_seen & head_waiting & !any_bank_match);
  assign idle_counting = any_filling | head_waiting;
  assign timeout = idle_counting & !idle_restart & (idle_count == idle_timeout);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      head_seen <= 1'b0;
    end else begin
      head_seen <= head_valid & !head_take;
      if (idle_restart) begin
        idle_count <= '0;
      end else if (idle_counting && (idle_count != 16'hffff)) begin
        idle_count <= idle_count + 16'd1;
      end
    end
  end

  // BANK RELEASE
  logic [1:0] release_bank;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic bound;
      logic in_stage;
      bound = 1'b0;
      in_stage = 1'b0;
      for (int context_index = 0; context_index < 8; context_index++) begin
        if (ctx_busy[context_index] && !ctx_no_bank[context_index]
            && (ctx_bank[context_index] == bank[0])) begin
          bound = 1'b1;
        end
      end
      for (int entry = 0; entry < 3; entry++) begin
        if (stage_tags_valid[entry] && (stage_tags[entry] == bank_tag[bank])) begin
          in_stage = 1'b1;
        end
      end
      if (load_valid && (load_tag == bank_tag[bank])) begin
        in_stage = 1'b1;
      end
      release_bank[bank] = closed[bank] && !bound && !in_stage
                         && head_valid && later(head_tag, bank_tag[bank]);
    end
  end

  // FLUSH
  // The quiet flag is registered to keep the flush off the bank rules' paths. A
  // context only becomes busy by a load from the load register, and that register
  // only fills from a seed in the stage in the cycle before, so a quiet cycle
  // followed by an empty stage means that no context is busy and no seed is loading.
  // The flag follows the other units, so it stays on the root clock.
  logic quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= (ctx_busy == 8'd0) & (stage_tags_valid == 3'd0) & ~load_valid;
    end
  end

  assign flush_now = flush_pending & quiet & (stage_tags_valid == 3'd0);

  // BANK AND BUNCH UPDATE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state <= {BANK_FREE, BANK_FREE};
      bank_tag <= '0;
      last_closed_valid <= 1'b0;
      last_closed <= '0;
      last_seed_valid <= 1'b0;
      last_seed <= '0;
      last_allocated <= 1'b1;
      flush_pending <= 1'b0;
    end else if (flush_now) begin
      bank_state <= {BANK_FREE, BANK_FREE};
      last_closed_valid <= 1'b0;
      last_seed_valid <= 1'b0;
      last_allocated <= 1'b1;
      flush_pending <= flush_request;
    end else begin
      if (flush_request) begin
        flush_pending <= 1'b1;
      end

      if (head_take && (head_verdict != VERDICT_DROP)) begin
        last_seed_valid <= 1'b1;
        last_seed <= head_tag;
      end

      for (int bank = 0; bank < 2; bank++) begin
        if (release_bank[bank]) begin
          bank_state[bank] <= BANK_FREE;
        end
      end

      // New bunch: the filling bank closes even when the hit has to wait.
      if (new_bunch) begin
        if (any_filling) begin
          bank_state[filling_bank] <= BANK_CLOSED;
        end
        last_closed_valid <= 1'b1;
        last_closed <= hit_tag - 6'd1;
        if (|free) begin
          bank_state[alloc_bank] <= BANK_FILLING;
          bank_tag[alloc_bank] <= hit_tag;
          last_allocated <= alloc_bank;
        end
      end

      // Timeout: the filling bank closes, and a waiting head seed whose bunch
      // holds no bank declares that bunch empty.
      if (timeout) begin
        if (any_filling) begin
          bank_state[filling_bank] <= BANK_CLOSED;
          last_closed_valid <= 1'b1;
          last_closed <= bank_tag[filling_bank];
        end
        if (head_waiting && !any_bank_match) begin
          last_closed_valid <= 1'b1;
          last_closed <= head_tag;
        end
      end
    end
  end

  // HIT SRAMS
  // Each macro has its own read flags, so that the read-data select is driven
  // from a flop beside the macro's capture flops rather than across the strips.
  logic [3:0][1:0]       read_first;
  logic [3:0][1:0]       read_second;
  logic [3:0][1:0][31:0] sram_data;
  logic [3:0][1:0][31:0] selected_data;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      localparam int LANE = layer / 2;
      logic write_here;
      logic read_here;

      assign write_here = write_enable[layer][bank];
      assign read_here = rd_en[LANE] && (rd_bank[LANE] == 1'(bank)) && (rd_layer[LANE] == 1'(layer % 2));

      kf_sram_512x32 u_sram (
        .clk         (clk),
        .test_enable (scan_en),
        .access      (write_here | read_here),
        .write       (write_here),
        .address     (write_here ? write_address[bank] : rd_addr[LANE]),
        .write_data  (write_data[bank]),
        .read_data   (sram_data[layer][bank])
      );

      always_ff @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_first[layer][bank] <= 1'b0;
          read_second[layer][bank] <= 1'b0;
        end else begin
          read_first[layer][bank] <= read_here;
          read_second[layer][bank] <= read_first[layer][bank];
        end
      end

      assign selected_data[layer][bank] = sram_data[layer][bank] & {32{read_second[layer][bank]}};
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_read_port
    assign rd_data[lane] = selected_data[2 * lane][0] | selected_data[2 * lane][1]
                         | selected_data[2 * lane + 1][0] | selected_data[2 * lane + 1][1];
  end

  // EVENTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_hits_stored <= 1'b0;
      count_hits_late <= 1'b0;
      count_hits_bin_full <= 1'b0;
    end else begin
      count_hits_stored <= store;
      count_hits_late <= drop_late;
      count_hits_bin_full <= drop_full;
    end
  end

endmodule
