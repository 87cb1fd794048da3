// Self-checking top-level testbench of the Porgy block.
`timescale 1ns/1ps

module porgy_tb;

  // STORAGE SIZES
  localparam int STIM_DEPTH = 16384;
  localparam int DATA_DEPTH = 262144;
  localparam int HALFRES_DEPTH = 524288;
  localparam int VARIANTS = 256;
  localparam int REGIONS = 8;
  localparam int STATS_ENTRIES = 16;
  localparam int FRAME_SLOTS = 64;

  // COMMANDS
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WORD = 8'h01;
  localparam logic [7:0] OP_FRAME = 8'h02;
  localparam logic [7:0] OP_IDLE = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_HOLD = 8'h06;
  localparam logic [7:0] OP_LOOP_END = 8'h07;
  localparam logic [7:0] OP_SET = 8'h08;
  localparam logic [7:0] OP_GRID = 8'h09;
  localparam logic [7:0] OP_VARIANT = 8'h10;
  localparam logic [7:0] OP_VARIANT_GRIDS = 8'h11;
  localparam logic [7:0] OP_REGION = 8'h12;
  localparam logic [7:0] OP_REGION_BASE = 8'h13;
  localparam logic [7:0] OP_STATS = 8'h14;

  // SETTINGS
  localparam int SET_FABRIC_LATENCY = 1;
  localparam int SET_FABRIC_BEAT_RATE = 2;
  localparam int SET_FABRIC_AR_RATE = 3;
  localparam int SET_SOURCE_GAP_RATE = 4;
  localparam int SET_STALL_RATE = 5;
  localparam int SET_STALL_LENGTH = 6;
  localparam int SET_FABRIC_ERROR_BURST = 7;
  localparam int SET_FABRIC_ERROR_EXPECTED = 8;
  localparam int SET_ABANDONED_EXPECTED = 9;
  localparam int SET_MBIST_FAIL_EXPECTED = 10;
  localparam int SET_MEASURE = 13;
  localparam int SET_SOURCE_HELD = 14;
  localparam int SET_FABRIC_ERROR_BEAT = 15;
  localparam int SET_FABRIC_ERROR_ALL = 16;
  localparam int SET_FABRIC_ERROR_EXACT = 17;

  localparam int LATENCY_LIMIT = 18;
  localparam int MBIST_LIMIT = 20000;
  localparam int MBIST_MARCH = 20 * 256 + 9;  // March C- with two backgrounds over the deepest macro
  localparam int MBIST_SEQUENCE = 71;         // most cycles that the sequencing may add to the march
  localparam int STALL_GUARD = 64;            // cycles of cor_tready high before a pixel counts as unstalled
  localparam int PROGRESS_LIMIT = 20000;      // cycles without any stream transfer, four memory tests
  localparam int SOURCE_BEATS_PER_STATS = 2880;
  localparam int ERROR_MARGIN = 64;           // cycles from an error beat to the first packet that must show it

  // CLOCK AND RESET
  real period_ns = 0.8417;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always begin
    #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         src_tvalid = 1'b0;
  logic         src_tready;
  logic [31:0]  src_tdata = '0;
  logic [2:0]   src_tuser = '0;
  logic         src_tlast = 1'b0;
  logic         cor_tvalid;
  logic         cor_tready = 1'b1;
  logic [31:0]  cor_tdata;
  logic [2:0]   cor_tuser;
  logic         cor_tlast;
  logic         mem_arvalid;
  logic         mem_arready = 1'b0;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic         mem_rvalid = 1'b0;
  logic         mem_rready;
  logic [255:0] mem_rdata = '0;
  logic [1:0]   mem_rresp = '0;
  logic         mem_rlast = 1'b0;
  logic [15:0]  scan_out;

  porgy dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .src_tvalid  (src_tvalid),
    .src_tready  (src_tready),
    .src_tdata   (src_tdata),
    .src_tuser   (src_tuser),
    .src_tlast   (src_tlast),
    .cor_tvalid  (cor_tvalid),
    .cor_tready  (cor_tready),
    .cor_tdata   (cor_tdata),
    .cor_tuser   (cor_tuser),
    .cor_tlast   (cor_tlast),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // CASE DATA
  string test_name;
  logic [127:0] stim [0:STIM_DEPTH-1];
  logic [31:0] data [0:DATA_DEPTH-1];
  logic [31:0] halfres [0:HALFRES_DEPTH-1];

  int variant_image [VARIANTS];
  int variant_expect [VARIANTS];
  int variant_width [VARIANTS];
  int variant_height [VARIANTS];
  int variant_grid_low [VARIANTS];
  int variant_grid_high [VARIANTS];
  longint region_base [REGIONS];
  longint region_stride [REGIONS];
  longint region_width [REGIONS];
  longint region_height [REGIONS];
  int region_offset [REGIONS];
  bit region_reference [REGIONS];
  int regions = 0;
  int stats_outside [STATS_ENTRIES];
  int stats_kept [STATS_ENTRIES];
  int stats_entries = 0;
  int first_command = 0;

  // SETTINGS, WITH THEIR DEFAULTS
  int fabric_latency = 100;
  int fabric_beat_rate = 64;                  // of 256, each cycle a beat is due
  int fabric_ar_rate = 256;
  int source_gap_rate = 0;
  int stall_rate = 0;
  int stall_length = 0;
  int fabric_error_burst = 0;
  bit fabric_error_expected = 1'b0;
  int abandoned_expected = 0;
  int mbist_fail_expected = 0;
  localparam longint WATCHDOG = 300000;
  bit measure = 1'b0;
  bit source_held = 1'b0;                     // no source word from a frame end until its packet has left
  bit held_reported = 1'b0;
  longint fabric_error_beats [$];             // numbers of the read beats answered with SLVERR
  bit fabric_error_all = 1'b0;
  int fabric_error_all_beats = 0;
  bit fabric_error_exact = 1'b0;              // judge the fabric error bit of every status packet

  // CHECK RESULTS
  int errors = 0;
  bit verbose = 1'b0;                         // +verbose prints every frame and status packet

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (errors == 10) begin
      $display("BENCH FAIL: stopping after 10 errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run reproducible whatever seeds $urandom.
  logic [31:0] random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int rate);
    return (random_word() & 32'hFF) < rate;
  endfunction

  // LOADING
  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".data.hex"}, data);
    $readmemh("tests/cases/halfres.hex", halfres);
    for (int i = 0; i < STIM_DEPTH; i++) begin
      logic [7:0] op;
      int a;
      op = stim[i][127:120];
      a = int'(stim[i][119:96]);
      if (op == OP_VARIANT) begin
        variant_image[a] = int'(stim[i][95:64]);
        variant_expect[a] = int'(stim[i][63:32]);
        variant_width[a] = int'(stim[i][31:16]);
        variant_height[a] = int'(stim[i][15:0]);
      end else if (op == OP_VARIANT_GRIDS) begin
        variant_grid_low[a] = int'(stim[i][95:64]);
        variant_grid_high[a] = int'(stim[i][63:32]);
      end else if (op == OP_REGION) begin
        region_offset[a] = int'(stim[i][95:64]);
        region_stride[a] = longint'(stim[i][63:48]);
        region_width[a] = longint'(stim[i][47:32]);
        region_height[a] = longint'(stim[i][15:0]);
        region_reference[a] = stim[i][16];
        regions = a + 1;
      end else if (op == OP_REGION_BASE) begin
        region_base[a] = {stim[i][71:64], stim[i][63:32]};
      end else if (op == OP_STATS) begin
        stats_outside[a] = int'(stim[i][95:64]);
        stats_kept[a] = int'(stim[i][63:32]);
        stats_entries = a + 1;
      end else begin
        first_command = i;
        break;
      end
    end
    $display("BENCH test %s, %0d regions, %0d stats frames expected", test_name, regions, stats_entries);
  end

  // RESET DRIVER
  // rst_n changes a quarter period after a rising edge, as an asynchronous source would.
  localparam int RESET_TRAFFIC = 0;           // fabric reads must be outstanding
  localparam int RESET_MEMORY_TEST = 1;       // a memory test must be running

  longint reset_at = -1;                      // cycle at which the next reset starts
  int reset_cycles = 0;
  int reset_kind = RESET_TRAFFIC;

  initial begin
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(period_ns * 0.25) rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (cycle == reset_at) begin
        #(period_ns * 0.25) rst_n = 1'b0;
        $display("BENCH reset asserted at cycle %0d", cycle);
        repeat (reset_cycles) @(posedge clk);
        #(period_ns * 0.25) rst_n = 1'b1;
        $display("BENCH reset released at cycle %0d", cycle);
      end
    end
  end

  // BOOKKEEPING SHARED BY DRIVER AND MONITOR
  // A frame slot holds what the monitor needs of one frame accepted on src.
  int slot_variant [FRAME_SLOTS];
  int slot_pixels [FRAME_SLOTS];
  logic [2:0] slot_flags [FRAME_SLOTS];      // expected in its packet: running, running known, mesh valid
  int frames_accepted = 0;                    // frames whose first word was accepted
  int frames_output = 0;                      // frames whose first word left on cor
  int frames_ended = 0;                       // frames ended on src, each owing a status packet
  int packets_received = 0;                   // frame status packets
  logic [2:0] end_flags [$];                  // slot_flags of each ended frame, for its packet
  bit frame_open = 1'b0;
  int open_slot = 0;
  int open_lines = 0;
  int open_height = 0;
  int dropped_count = 0;
  bit restart_expected = 1'b0;
  bit mbist_pending = 1'b0;
  longint mbist_request_cycle = 0;
  longint mbist_start = 0;                    // last sign of the block still busy before its memory test
  longint accept_cycle [$];
  bit accept_early [$];                       // first word that ended its frame early
  bit early_word = 1'b0;                      // the word on src_* ended the open frame early
  int current_grid = 0;
  bit last_running = 1'b0;

  // RESET STATE
  int low_edges = 0;
  int high_edges = 0;
  bit powered_up = 1'b0;
  bit first_access_pending = 1'b0;
  longint release_cycle = 0;

  // DRIVER STATE
  int pc = 0;
  bit started = 1'b0;
  int frame_index = 0;
  int frame_stop = -1;
  int idle_left = 0;
  bit driver_done = 1'b0;
  longint frame_first_accept = 0;
  longint frame_last_accept = 0;
  longint apply_cycles = 0;
  longint apply_pixels = 0;

  // MONITOR STATE
  int stall_left = 0;
  longint last_stall = -1000;
  int out_slot = 0;
  int out_index = 0;
  int out_variant = 0;
  int out_grid = 0;
  bit out_open = 1'b0;
  int status_index = 0;
  logic [31:0] status_word [3];
  int latency = -1;
  longint latency_checks = 0;
  longint pixels_checked = 0;
  int frames_checked = 0;
  int frame_packets = 0;
  int stats_completed = 0;
  longint outside_sum = 0;
  longint kept_sum = 0;
  bit counts_exact = 1'b1;
  bit fabric_error_seen = 1'b0;
  int abandoned_seen = 0;
  int mbist_packets = 0;
  longint mbist_cycles = 0;
  logic [31:0] cor_held_data;
  logic [3:0] cor_held_user;
  bit cor_waiting = 1'b0;
  longint status_offered = 0;                 // cycle in which the packet's first word was first offered

  // HOLD STATE
  // A hold lets the pixels accepted before it and hold_words status words leave, waits hold_delay
  // cycles, then keeps cor_tready low for hold_length cycles.
  bit hold_armed = 1'b0;
  bit holds_used = 1'b0;
  int hold_pixels = 0;
  int hold_words = 0;
  int hold_delay = 0;
  int hold_length = 0;
  int hold_left = 0;
  bit hold_met_packet = 1'b0;                 // a status word waited during the hold

  // FABRIC ERROR REPORTS
  longint error_cycles [$];                   // error beats that no status packet has shown yet
  bit error_optional = 1'b0;                  // an error beat that the last packet may have missed

  // FABRIC STATE
  longint burst_address [$];
  int burst_length [$];
  longint burst_due [$];
  bit burst_error [$];
  int beat = 0;
  longint bursts_accepted = 0;
  bit ar_waiting = 1'b0;
  logic [39:0] ar_held_address;
  logic [7:0] ar_held_length;
  longint source_beats = 0;
  longint source_mark = 0;
  longint stats_pair_cycles = 0;
  longint stats_pair_count = 0;
  longint last_progress = 0;
  longint beats_offered = 0;

  function automatic bit quiescent();
    return !frame_open && frames_ended == packets_received && !mbist_pending && accept_cycle.size() == 0
           && reset_at < cycle && rst_n && powered_up;
  endfunction

  function automatic void end_frame(logic [2:0] flags);
    frame_open = 1'b0;
    frames_ended++;
    end_flags.push_back(flags);
  endfunction

  // CLOCKED BENCH
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_checks();
    driver();
    monitor();
    fabric();
    if (!rst_n) forget_block_state();
    watch();
  end

  // RESET CHECKS
  // Edge k counts the rising edges at which rst_n is low. From edge 3 the ready outputs and mem_arvalid
  // must have been low since edge 2, and from edge 4 cor_tvalid since edge 3, until two edges after the
  // release. cor_tvalid is not judged in the power-up reset, where the block starts from any state.
  task automatic reset_checks();
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) begin
        if (src_tready) fail("src_tready high in reset");
        if (mem_rready) fail("mem_rready high in reset");
        if (mem_arvalid) fail("mem_arvalid high in reset");
      end
      if (low_edges >= 4 && powered_up) begin
        if (cor_tvalid) fail("cor_tvalid high in reset");
      end
    end else begin
      if (low_edges > 0) begin
        release_cycle = cycle;
        first_access_pending = powered_up;
      end
      low_edges = 0;
      high_edges++;
      if (high_edges <= 2) begin
        if (src_tready) fail("src_tready high at the reset release");
        if (mem_rready) fail("mem_rready high at the reset release");
        if (powered_up && cor_tvalid) fail("cor_tvalid high at the reset release");
        if (mem_arvalid) fail("mem_arvalid high at the reset release");
      end
      if (high_edges == 3) powered_up = 1'b1;
    end
  endtask

  // Words inside the block are lost in reset, so every expectation that waits on the block is dropped.
  task automatic forget_block_state();
    if (low_edges == 1 && powered_up) begin
      if (reset_kind == RESET_MEMORY_TEST) begin
        $display("BENCH reset %0d cycles after the memory test request", cycle - mbist_request_cycle);
        if (!mbist_pending) fail("reset met no memory test in progress");
      end else begin
        $display("BENCH reset with %0d fabric reads outstanding", burst_address.size());
        if (burst_address.size() == 0) fail("reset met no outstanding fabric read");
      end
    end
    frame_open = 1'b0;
    frames_accepted = 0;
    frames_output = 0;
    frames_ended = 0;
    packets_received = 0;
    frame_packets = 0;
    end_flags.delete();
    accept_cycle.delete();
    accept_early.delete();
    early_word = 1'b0;
    current_grid = 0;
    last_running = 1'b0;
    dropped_count = 0;
    restart_expected = 1'b0;
    mbist_pending = 1'b0;
    out_open = 1'b0;
    status_index = 0;
    cor_waiting = 1'b0;
    outside_sum = 0;
    kept_sum = 0;
    counts_exact = 1'b1;
    burst_address.delete();
    burst_length.delete();
    burst_due.delete();
    burst_error.delete();
    error_cycles.delete();
    error_optional = 1'b0;
    beat = 0;
    ar_waiting = 1'b0;
    mem_rvalid <= 1'b0;
  endtask

  // SOURCE DRIVER
  task automatic driver();
    logic [127:0] command;
    bit have_word;
    logic [31:0] word_data;
    logic [2:0] word_user;
    logic word_last;

    // accepted word
    if (src_tvalid && src_tready) begin
      command = stim[pc];
      if (rst_n && powered_up) accept(command);
      if (first_access_pending) begin
        $display("BENCH first source word after the reset release accepted %0d cycles after it",
                 cycle - release_cycle);
        first_access_pending = 1'b0;
      end
      if (src_tuser[2:1] == 2'd0) frame_index++;
      if (command[127:120] == OP_WORD || frame_index >= frame_stop) begin
        pc++;
        frame_stop = -1;
      end
    end

    // next word
    have_word = 1'b0;
    if (!started) begin
      if (powered_up) begin
        started = 1'b1;
        pc = first_command;
      end
    end else if (!src_tvalid || src_tready) begin
      while (!have_word && !driver_done) begin
        command = stim[pc];
        case (command[127:120])
          OP_END: begin
            if (quiescent()) driver_done = 1'b1;
            break;
          end
          OP_WORD: begin
            if (chance(source_gap_rate)) break;
            word_data = command[95:64];
            word_user = command[98:96];
            word_last = command[99];
            have_word = 1'b1;
          end
          OP_FRAME: begin
            int v;
            if (frame_stop < 0) begin
              frame_index = int'(command[63:32]);
              frame_stop = frame_index + int'(command[31:0]);
            end
            if (frame_index >= frame_stop) begin
              frame_stop = -1;
              pc++;
              continue;
            end
            if (chance(source_gap_rate)) break;
            v = int'(command[111:96]);
            word_data = data[variant_image[v] + frame_index];
            word_user = {2'b00, frame_index == 0 && !command[112]};
            word_last = (frame_index % variant_width[v]) == variant_width[v] - 1;
            have_word = 1'b1;
          end
          OP_IDLE: begin
            if (idle_left == 0) idle_left = int'(command[95:64]) + 1;
            idle_left--;
            if (idle_left == 0) begin
              pc++;
              continue;
            end
            break;
          end
          OP_RESET: begin
            if (reset_at >= cycle) fail("reset command while the previous reset is still pending");
            reset_at = cycle + longint'(command[95:64]);
            reset_cycles = int'(command[63:32]);
            reset_kind = int'(command[119:96]);
            pc++;
          end
          OP_WAIT: begin
            if (!quiescent()) break;
            pc++;
          end
          OP_LOOP_END: begin
            if (!quiescent()) break;
            if (command[119:96] == 0 ? current_grid >= int'(command[95:64]) : !last_running) begin
              $display("BENCH loop done at cycle %0d, grid %0d", cycle, current_grid);
              pc = int'(command[31:0]);
            end else begin
              pc = int'(command[63:32]);
            end
          end
          OP_SET: begin
            setting(int'(command[119:96]), command[95:64]);
            pc++;
          end
          OP_HOLD: begin
            if (hold_armed || hold_left > 0) fail("hold command while the previous hold is pending");
            hold_armed = 1'b1;
            holds_used = 1'b1;
            hold_pixels = accept_cycle.size();
            hold_words = int'(command[119:96]);
            hold_delay = int'(command[95:64]);
            hold_length = int'(command[63:32]);
            pc++;
          end
          OP_GRID: begin
            if (!quiescent()) break;
            if (current_grid != int'(command[95:64])) begin
              fail($sformatf("grid count %0d where the model has %0d", current_grid, command[95:64]));
            end
            pc++;
          end
          default: begin
            fail($sformatf("unknown command %h at %0d", command[127:120], pc));
            driver_done = 1'b1;
          end
        endcase
      end
      if (have_word) begin
        // A first word offered while a frame is open ends that frame early.
        if (word_user == 3'b001 && frame_open) begin
          end_frame(slot_flags[open_slot]);
          restart_expected = 1'b1;
          early_word = 1'b1;
        end
        src_tvalid <= 1'b1;
        src_tdata <= word_data;
        src_tuser <= word_user;
        src_tlast <= word_last;
      end else begin
        src_tvalid <= 1'b0;
      end
    end
  endtask

  task automatic accept(logic [127:0] command);
    // reported once per packet
    if (source_held && !held_reported) begin
      if (packets_received != frames_ended && !(early_word && src_tuser == 3'b001)) begin
        fail($sformatf("source word accepted after a frame end with %0d of its status packet's 3 words sent",
                       status_index));
        held_reported = 1'b1;
      end else if (mbist_pending && !frame_open) begin
        fail($sformatf("source word accepted before the memory test's status packet was sent (%0d of 3 words)",
                       status_index));
        held_reported = 1'b1;
      end
    end
    if (src_tuser[2:1] != 2'd0) begin
      if (command[100]) dropped_count++;
      if (command[101]) begin
        mbist_pending = 1'b1;
        mbist_request_cycle = cycle;
        mbist_start = cycle;
      end
      return;
    end
    if (src_tuser[0]) begin
      // An early first word is taken into the input register and waits there for the status packet.
      if (packets_received != frames_ended && !early_word) begin
        fail("first word of a frame accepted before the status packet of the frame before it was sent");
      end
      frame_open = 1'b1;
      open_slot = frames_accepted % FRAME_SLOTS;
      slot_variant[open_slot] = int'(command[111:96]);
      slot_pixels[open_slot] = 0;
      slot_flags[open_slot] = command[115:113];
      open_lines = 0;
      open_height = variant_height[slot_variant[open_slot]];
      frames_accepted++;
      frame_first_accept = cycle;
      if (verbose) $display("BENCH cycle %0d: frame %0d accepted, variant %0d", cycle, frames_accepted - 1,
                            slot_variant[open_slot]);
    end
    if (!frame_open) begin
      restart_expected = 1'b1;
      return;
    end
    slot_pixels[open_slot]++;
    accept_cycle.push_back(cycle);
    accept_early.push_back(early_word && src_tuser[0]);
    early_word = 1'b0;
    frame_last_accept = cycle;
    if (src_tlast) begin
      open_lines++;
      if (open_lines == open_height) begin
        end_frame(slot_flags[open_slot]);
        if (slot_pixels[open_slot] > 1) begin
          apply_cycles += frame_last_accept - frame_first_accept;
          apply_pixels += slot_pixels[open_slot] - 1;
        end
      end
    end
  endtask

  task automatic setting(int knob, logic [31:0] value);
    case (knob)
      SET_FABRIC_LATENCY: fabric_latency = int'(value);
      SET_FABRIC_BEAT_RATE: fabric_beat_rate = int'(value);
      SET_FABRIC_AR_RATE: fabric_ar_rate = int'(value);
      SET_SOURCE_GAP_RATE: source_gap_rate = int'(value);
      SET_STALL_RATE: stall_rate = int'(value);
      SET_STALL_LENGTH: stall_length = int'(value);
      SET_FABRIC_ERROR_BURST: fabric_error_burst = int'(value);
      SET_FABRIC_ERROR_EXPECTED: fabric_error_expected = value[0];
      SET_ABANDONED_EXPECTED: abandoned_expected = int'(value);
      SET_MBIST_FAIL_EXPECTED: mbist_fail_expected = int'(value);
      SET_MEASURE: measure = value[0];
      SET_SOURCE_HELD: source_held = value[0];
      SET_FABRIC_ERROR_BEAT: fabric_error_beats.push_back(beats_offered + longint'(value));
      SET_FABRIC_ERROR_ALL: begin
        if (fabric_error_all && !value[0]) begin
          $display("BENCH %0d read beats answered with SLVERR", fabric_error_all_beats);
          if (fabric_error_all_beats == 0) fail("no read beat came while every beat was answered with SLVERR");
        end
        fabric_error_all = value[0];
        fabric_error_all_beats = 0;
      end
      SET_FABRIC_ERROR_EXACT: fabric_error_exact = value[0];
      default: fail($sformatf("unknown setting %0d", knob));
    endcase
  endtask

  // CORRECTED STREAM
  task automatic monitor();
    // stalls
    if (!cor_tready) last_stall = cycle;
    if (hold_armed && cor_tvalid && cor_tready && rst_n) begin
      if (cor_tuser[2:1] == 2'd0 && hold_pixels > 0) hold_pixels--;
      if (cor_tuser[2:1] == 2'd2 && hold_words > 0) hold_words--;
    end
    if (hold_armed && hold_pixels == 0 && hold_words == 0) begin
      if (hold_delay > 0) begin
        hold_delay--;
      end else begin
        hold_armed = 1'b0;
        hold_left = hold_length;
        hold_met_packet = 1'b0;
      end
    end
    if (hold_left > 0) begin
      if (cor_tvalid && cor_tuser[2:1] == 2'd2) hold_met_packet = 1'b1;
      hold_left--;
      cor_tready <= 1'b0;
      if (hold_left == 0 && !hold_met_packet) begin
        fail($sformatf("hold of %0d cycles kept no status word waiting", hold_length));
      end
    end else if (stall_left > 0) begin
      stall_left--;
      cor_tready <= stall_left == 0;
    end else if (rst_n && chance(stall_rate)) begin
      stall_left = 1 + int'(random_word() % (2 * stall_length + 1));
      cor_tready <= 1'b0;
    end else begin
      cor_tready <= 1'b1;
    end

    // an offered word holds until it is taken
    if (cor_waiting && rst_n) begin
      if (!cor_tvalid || cor_tdata != cor_held_data || {cor_tuser, cor_tlast} != cor_held_user) begin
        fail("cor word changed or withdrawn before it was taken");
      end
    end
    if (cor_tvalid && cor_tuser[2:1] == 2'd2 && status_index == 0 && !cor_waiting) status_offered = cycle;
    cor_waiting = cor_tvalid && !cor_tready && rst_n && powered_up;
    cor_held_data = cor_tdata;
    cor_held_user = {cor_tuser, cor_tlast};

    if (!(cor_tvalid && cor_tready && rst_n && powered_up)) return;
    last_progress = cycle;
    if (cor_tuser[2:1] == 2'd0) begin
      check_pixel();
    end else if (cor_tuser[2:1] == 2'd2) begin
      if (cor_tuser[0]) fail("status word with tuser[0] set");
      if (cor_tlast != (status_index == 2)) fail("status packet tlast not on its third word");
      status_word[status_index] = cor_tdata;
      status_index++;
      if (status_index == 3) begin
        status_index = 0;
        check_status();
      end
    end else begin
      fail($sformatf("word of type %0d on cor", cor_tuser[2:1]));
    end
  endtask

  task automatic check_pixel();
    int v;
    int width;
    int g;
    logic [31:0] expected;
    longint accepted;
    if (status_index != 0) fail("pixel inside a status packet");
    if (cor_tuser[0]) begin
      if (out_open && out_index != slot_pixels[out_slot]) begin
        fail($sformatf("frame %0d left with %0d of its %0d pixels", frames_output - 1, out_index,
                       slot_pixels[out_slot]));
      end
      if (frames_output >= frames_accepted) begin
        fail("first pixel on cor without a frame accepted on src");
        return;
      end
      out_slot = frames_output % FRAME_SLOTS;
      frames_output++;
      out_open = 1'b1;
      out_index = 0;
      out_variant = slot_variant[out_slot];
      out_grid = current_grid;
      if (out_grid < variant_grid_low[out_variant] || out_grid > variant_grid_high[out_variant]) begin
        fail($sformatf("frame %0d uses grid %0d, outside the model's grids %0d to %0d", frames_output - 1,
                       out_grid, variant_grid_low[out_variant], variant_grid_high[out_variant]));
      end
    end
    if (!out_open) begin
      fail("pixel on cor outside a frame");
      return;
    end
    v = out_variant;
    width = variant_width[v];
    g = out_grid - variant_grid_low[v];
    if (g < 0 || g > variant_grid_high[v] - variant_grid_low[v]) g = 0;
    expected = data[variant_expect[v] + g * width * variant_height[v] + out_index] & 32'h3FFFFFFF;
    if (cor_tdata != expected || cor_tlast != (out_index % width == width - 1)
        || cor_tuser[0] != (out_index == 0)) begin
      fail($sformatf("frame %0d (variant %0d, grid %0d) line %0d pixel %0d: expected %h last %0d, got %h last %0d first %0d",
                     frames_output - 1, v, out_grid, out_index / width, out_index % width, expected,
                     out_index % width == width - 1, cor_tdata, cor_tlast, cor_tuser[0]));
    end
    pixels_checked++;
    out_index++;

    // constant latency while cor_tready stays high
    if (accept_cycle.size() == 0) begin
      fail("pixel on cor without an accepted pixel");
      return;
    end
    accepted = accept_cycle.pop_front();
    if (accept_early.pop_front()) begin
      if (latency >= 0 && cycle - accepted < latency)
        fail($sformatf("frame %0d early first word left after %0d cycles, before the constant %0d",
                       frames_output - 1, cycle - accepted, latency));
    end else if (last_stall < accepted - STALL_GUARD) begin
      if (latency < 0) begin
        latency = int'(cycle - accepted);
        $display("BENCH pixel latency %0d cycles", latency);
      end
      assert (cycle - accepted == latency && latency <= LATENCY_LIMIT)
      else fail($sformatf("frame %0d line %0d pixel %0d: latency %0d, first measured %0d, limit %0d",
                          frames_output - 1, (out_index - 1) / width, (out_index - 1) % width,
                          cycle - accepted, latency, LATENCY_LIMIT));
      latency_checks++;
    end
  endtask

  // An error beat must show in the first packet offered ERROR_MARGIN cycles after it, and a packet may
  // show the flag only for a beat that no earlier packet has shown.
  task automatic check_error_flag();
    bit flag;
    bit required;
    flag = status_word[2][0];
    required = error_cycles.size() > 0 && error_cycles[0] + ERROR_MARGIN <= status_offered;
    if (required && !flag) begin
      fail($sformatf("fabric error response of cycle %0d not shown by the status packet offered in cycle %0d",
                     error_cycles[0], status_offered));
    end
    if (flag && error_cycles.size() == 0 && !error_optional) begin
      fail($sformatf("fabric error flag in the packet offered in cycle %0d, no error response since the packet before",
                     status_offered));
    end
    error_optional = 1'b0;
    if (flag || required) begin
      while (error_cycles.size() > 0 && error_cycles[0] + ERROR_MARGIN <= status_offered) begin
        void'(error_cycles.pop_front());
      end
    end
    if (flag && error_cycles.size() > 0) begin
      error_optional = 1'b1;
      error_cycles.delete();
    end
  endtask

  task automatic check_status();
    int frames;
    int grid;
    int outside;
    int kept;
    int dropped;
    bit running;
    held_reported = 1'b0;
    if (fabric_error_exact) check_error_flag();
    if (status_word[2][5]) begin
      mbist_packets++;
      if (!mbist_pending) fail("memory test status packet without a request");
      if (status_word[2][6] != (mbist_fail_expected == 0)) fail($sformatf("memory test pass bit %0d", status_word[2][6]));
      if (status_word[2][11:8] != mbist_fail_expected[3:0]) begin
        fail($sformatf("memory test failing groups %b, expected %b", status_word[2][11:8],
                       mbist_fail_expected[3:0]));
      end
      if (status_word[2][0]) fabric_error_seen = 1'b1;
      abandoned_seen += int'(status_word[2][1]);
      // A run with holds may keep the packet waiting, so its length counts to the first offer.
      mbist_cycles = (holds_used ? status_offered : cycle) - mbist_start;
      $display("BENCH memory test packet at cycle %0d, %0d cycles after the request, word 2 %h", cycle,
               cycle - mbist_request_cycle, status_word[2]);
      if (mbist_cycles > MBIST_LIMIT) fail($sformatf("memory test took %0d cycles", mbist_cycles));
      if (mbist_cycles < MBIST_MARCH || mbist_cycles > MBIST_MARCH + MBIST_SEQUENCE)
        fail($sformatf("memory test took %0d cycles, expected %0d to %0d", mbist_cycles, MBIST_MARCH,
                       MBIST_MARCH + MBIST_SEQUENCE));
      mbist_pending = 1'b0;
      current_grid = 0;
      last_running = 1'b0;
      outside_sum = 0;
      kept_sum = 0;
      counts_exact = 1'b1;
      frame_packets = 0;
      return;
    end

    if (out_open && out_index != slot_pixels[out_slot]) begin
      fail($sformatf("status packet after %0d of the frame's %0d pixels", out_index, slot_pixels[out_slot]));
    end
    out_open = 1'b0;
    if (end_flags.size() == 0) begin
      fail("status packet without a frame end");
      return;
    end
    packets_received++;
    frame_packets++;
    if (mbist_pending) mbist_start = cycle;
    frames_checked++;
    if (verbose) begin
      $display("BENCH cycle %0d: status %h %h %h", cycle, status_word[0], status_word[1], status_word[2]);
    end
    frames = int'(status_word[0][15:0]);
    grid = int'(status_word[0][31:16]);
    outside = int'(status_word[1][15:0]);
    kept = int'(status_word[1][23:16]);
    dropped = int'(status_word[1][31:24]);
    running = status_word[2][2];
    if (frames != frame_packets) fail($sformatf("status frame count %0d, expected %0d", frames, frame_packets));
    if (grid < current_grid || grid > current_grid + 1) begin
      fail($sformatf("grid count went from %0d to %0d", current_grid, grid));
    end
    if (dropped != (dropped_count > 255 ? 255 : dropped_count)) begin
      fail($sformatf("dropped packets %0d, expected %0d", dropped, dropped_count));
    end
    dropped_count = 0;
    if (status_word[2][4] != restart_expected) begin
      fail($sformatf("frame restart flag %0d, expected %0d", status_word[2][4], restart_expected));
    end
    restart_expected = 1'b0;
    if (status_word[2][3] != end_flags[0][0]) begin
      fail($sformatf("mesh valid %0d, expected %0d", status_word[2][3], end_flags[0][0]));
    end
    if (end_flags[0][1] && status_word[2][2] != end_flags[0][2]) begin
      fail($sformatf("stats running %0d, expected %0d", status_word[2][2], end_flags[0][2]));
    end
    void'(end_flags.pop_front());
    if (status_word[2][0]) begin
      if (!fabric_error_expected) fail("fabric error flag without an error response");
      fabric_error_seen = 1'b1;
    end
    abandoned_seen += int'(status_word[2][1]);
    if (status_word[2][11:5] != 0) fail($sformatf("memory test bits in a frame packet: %h", status_word[2]));

    // the counts of a stats frame add up by its end
    outside_sum += outside;
    kept_sum += kept;
    if (outside == 16'hFFFF || kept == 255) counts_exact = 1'b0;
    if ((grid > current_grid || last_running && !running) && !mbist_pending) begin
      if (stats_completed >= stats_entries) begin
        fail($sformatf("stats frame %0d ended, the model has %0d", stats_completed, stats_entries));
      end else if (!counts_exact) begin
        $display("BENCH stats frame %0d counts saturated, not compared", stats_completed);
      end else if (outside_sum != stats_outside[stats_completed] || kept_sum != stats_kept[stats_completed]) begin
        fail($sformatf("stats frame %0d: outside %0d kept %0d, the model has outside %0d kept %0d",
                       stats_completed, outside_sum, kept_sum, stats_outside[stats_completed],
                       stats_kept[stats_completed]));
      end
      $display("BENCH stats frame %0d ended at cycle %0d: grid %0d, outside %0d, kept %0d", stats_completed,
               cycle, grid, outside_sum, kept_sum);
      stats_completed++;
      outside_sum = 0;
      kept_sum = 0;
      counts_exact = 1'b1;
    end
    current_grid = grid;
    last_running = running;
  endtask

  // FABRIC MODEL
  // In-order single-ID AXI4 read slave, reset with the block by rst_n as ARESETn. Each burst is due a
  // random latency around the mean after its address, and a due beat is offered with probability
  // fabric_beat_rate / 256 in each cycle.
  function automatic int region_of(longint address, int bytes);
    for (int r = 0; r < regions; r++) begin
      if (address >= region_base[r] && address + bytes <= region_base[r] + region_height[r] * region_stride[r]) begin
        return r;
      end
    end
    return -1;
  endfunction

  function automatic logic [255:0] beat_data(longint address);
    int r;
    longint offset;
    longint row;
    longint column;
    logic [255:0] result;
    result = {8{32'hDEADBEEF}};
    r = region_of(address, 32);
    if (r < 0) return result;
    offset = address - region_base[r];
    row = offset / region_stride[r];
    column = (offset % region_stride[r]) / 4;
    for (int i = 0; i < 8; i++) begin
      if (column + i < region_width[r]) begin
        result[32 * i +: 32] = halfres[region_offset[r] + int'(row * region_width[r] + column + i)];
      end
    end
    return result;
  endfunction

  task automatic check_burst(longint address, int length);
    int r;
    int bytes;
    longint offset;
    bytes = 32 * (length + 1);
    if (length > 7) fail($sformatf("burst of %0d beats at %h", length + 1, address));
    if (address[4:0] != 0) fail($sformatf("burst address %h not 32-byte aligned", address));
    if ((address & 4095) + bytes > 4096) begin
      fail($sformatf("burst at %h of %0d beats crosses a 4 KB boundary", address, length + 1));
    end
    r = region_of(address, bytes);
    if (r < 0) begin
      fail($sformatf("burst at %h of %0d beats outside the source and reference buffers", address, length + 1));
      return;
    end
    offset = (address - region_base[r]) % region_stride[r];
    if (offset + bytes > 4 * region_width[r]) begin
      fail($sformatf("burst at %h of %0d beats leaves its frame row", address, length + 1));
    end
  endtask

  task automatic fabric();
    if (!rst_n) begin
      mem_arready <= chance(fabric_ar_rate);
      return;
    end

    // address channel
    if (ar_waiting && powered_up) begin
      if (!mem_arvalid || mem_araddr != ar_held_address || mem_arlen != ar_held_length) begin
        fail("mem_arvalid withdrawn or its address changed before it was taken");
      end
    end
    ar_waiting = mem_arvalid && !mem_arready;
    ar_held_address = mem_araddr;
    ar_held_length = mem_arlen;
    if (mem_arvalid && mem_arready && powered_up) begin
      check_burst(longint'(mem_araddr), int'(mem_arlen));
      bursts_accepted++;
      burst_address.push_back(longint'(mem_araddr));
      burst_length.push_back(int'(mem_arlen));
      burst_due.push_back(cycle + fabric_latency / 2 + longint'(random_word() % (fabric_latency + 1)));
      burst_error.push_back(fabric_error_burst != 0 && bursts_accepted == fabric_error_burst);
    end
    mem_arready <= chance(fabric_ar_rate);

    // data channel
    if (mem_rvalid && mem_rready) begin
      int r;
      if (mbist_pending) mbist_start = cycle;
      if (mem_rresp != 2'b00) error_cycles.push_back(cycle);
      r = region_of(burst_address[0], 32);
      if (r >= 0 && !region_reference[r]) begin
        source_beats++;
        if (source_beats % SOURCE_BEATS_PER_STATS == SOURCE_BEATS_PER_STATS / 4) source_mark = cycle;
        if (source_beats % SOURCE_BEATS_PER_STATS == 3 * SOURCE_BEATS_PER_STATS / 4) begin
          stats_pair_cycles += cycle - source_mark;
          stats_pair_count += 8 * (SOURCE_BEATS_PER_STATS / 2);
        end
      end
      if (beat == burst_length[0]) begin
        void'(burst_address.pop_front());
        void'(burst_length.pop_front());
        void'(burst_due.pop_front());
        void'(burst_error.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
    if (!mem_rvalid || mem_rready) begin
      if (burst_address.size() > 0 && burst_due[0] <= cycle && chance(fabric_beat_rate)) begin
        mem_rvalid <= 1'b1;
        mem_rdata <= beat_data(burst_address[0] + 32 * beat);
        beats_offered++;
        if (fabric_error_beats.size() > 0 && fabric_error_beats[0] == beats_offered) begin
          void'(fabric_error_beats.pop_front());
          mem_rresp <= 2'b10;
        end else begin
          mem_rresp <= burst_error[0] || fabric_error_all ? 2'b10 : 2'b00;
        end
        if (fabric_error_all) fabric_error_all_beats++;
        mem_rlast <= beat == burst_length[0];
      end else begin
        mem_rvalid <= 1'b0;
      end
    end
  endtask

  // WATCHDOGS AND END OF RUN
  task automatic watch();
    if (src_tvalid && src_tready || !rst_n) last_progress = cycle;
    if (cycle > WATCHDOG) begin
      fail($sformatf("watchdog: run longer than %0d cycles (command %0d)", WATCHDOG, pc));
      finish_run();
    end
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("no stream transfer for %0d cycles (command %0d)", PROGRESS_LIMIT, pc));
      finish_run();
    end
    if (driver_done) finish_run();
  endtask

  task automatic finish_run();
    if (fabric_error_expected && !fabric_error_seen) fail("no status packet showed the fabric error");
    if (fabric_error_beats.size() > 0) begin
      fail($sformatf("read beat %0d, due an error response, never came", fabric_error_beats[0]));
    end
    if (abandoned_seen != abandoned_expected) begin
      fail($sformatf("stats abandoned flag seen %0d times, expected %0d", abandoned_seen, abandoned_expected));
    end
    if (stats_completed != stats_entries) begin
      fail($sformatf("%0d stats frames ended, the model has %0d", stats_completed, stats_entries));
    end
    if (frames_checked == 0 || pixels_checked == 0) fail("no frame was checked");
    if (latency_checks == 0) fail("no unstalled pixel to measure the latency");
    $display("BENCH %0d frames, %0d pixels and %0d latencies checked, %0d bursts", frames_checked,
             pixels_checked, latency_checks, bursts_accepted);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE latency_cycles %0d", latency);
    if (mbist_packets > 0) $display("FIGURE mbist_cycles %0d", mbist_cycles);
    if (measure) begin
      if (apply_pixels == 0 || stats_pair_count == 0) fail("no steady state measured");
      if (apply_pixels > 0) $display("FIGURE apply_cycles_per_pixel %0.3f", real'(apply_cycles) / real'(apply_pixels));
      if (stats_pair_count > 0) $display("FIGURE stats_cycles_per_pair %0.3f", real'(stats_pair_cycles) / real'(stats_pair_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
