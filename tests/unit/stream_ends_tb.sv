// Unit testbench of the ingress, control and egress with stand-ins for the other units.
module stream_ends_tb;
  import porgy_pkg::*;

  // SETTINGS
  localparam int APPLY_LATENCY = 11;
  localparam int INGRESS_LATENCY = 3;
  localparam int EGRESS_LATENCY = 2;
  localparam int PIPE_LATENCY = INGRESS_LATENCY + APPLY_LATENCY + EGRESS_LATENCY;
  localparam int FILL_CYCLES = 192;
  localparam int PREP_LINE0 = 40;
  localparam int WIDTH = 48;
  localparam int HEIGHT = 8;

  // CLOCK
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;
  int     errors = 0;
  int     max_errors = 20;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("FAIL stream_ends: too many errors");
      $finish;
    end
  endtask

  // NETS
  logic        reset_n_sync;
  logic        src_tvalid = 1'b0;
  logic        src_tready;
  logic [31:0] src_tdata = '0;
  logic [2:0]  src_tuser = '0;
  logic        src_tlast = 1'b0;
  logic        cor_tvalid;
  logic        cor_tready = 1'b1;
  logic [31:0] cor_tdata;
  logic [2:0]  cor_tuser;
  logic        cor_tlast;
  cfg_t        cfg_shadow;
  cfg_t        cfg_active;
  cfg_t        cfg_stats;
  logic        mesh_we;
  logic [7:0]  mesh_addr;
  logic [31:0] mesh_wdata;
  logic        mesh_current;
  logic        frame_start;
  logic        frame_end;
  logic        line_start;
  logic        line_ready = 1'b0;
  logic        line0_stale;
  logic        mbist_request;
  logic        input_hold;
  logic        restart;
  logic        stats_start;
  logic        stats_abandon;
  logic        fetch_idle = 1'b1;
  logic        error_beat = 1'b0;
  logic        grid_done = 1'b0;
  logic        grid_applied;
  logic        grid_fill;
  logic        grid_fill_done = 1'b0;
  logic        prep_line0;
  logic        status_request;
  logic        status_sent;
  logic        status_done;
  status_t     status;
  logic        pix_valid;
  logic [29:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        pix_frame_end;
  logic        pix_credit;
  logic        out_valid;
  logic [29:0] out_data;
  logic        out_sof;
  logic        out_eol;
  logic        out_frame_end;
  logic        mbist_start;
  logic [3:0]  mbist_done = '0;
  logic [3:0]  mbist_fail = '0;
  logic [15:0] outside_samples = '0;
  logic [7:0]  kept_bins = '0;

  assign status.outside_samples = outside_samples;
  assign status.kept_bins = kept_bins;

  // UNITS UNDER TEST
  porgy_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_sync)
  );

  porgy_ingress u_ingress (
    .clk             (clk),
    .reset_n_sync    (reset_n_sync),
    .src_tvalid      (src_tvalid),
    .src_tready      (src_tready),
    .src_tdata       (src_tdata),
    .src_tuser       (src_tuser),
    .src_tlast       (src_tlast),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_sof         (pix_sof),
    .pix_eol         (pix_eol),
    .pix_frame_end   (pix_frame_end),
    .pix_credit      (pix_credit),
    .cfg_shadow      (cfg_shadow),
    .cfg_active      (cfg_active),
    .mesh_we         (mesh_we),
    .mesh_addr       (mesh_addr),
    .mesh_wdata      (mesh_wdata),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .line_start      (line_start),
    .line_ready      (line_ready),
    .line0_stale     (line0_stale),
    .mbist_request   (mbist_request),
    .input_hold      (input_hold),
    .restart         (restart),
    .status_sent     (status_sent),
    .status_done     (status_done),
    .dropped_packets (status.dropped_packets),
    .frame_restart   (status.frame_restart)
  );

  porgy_control u_control (
    .clk              (clk),
    .reset_n_sync     (reset_n_sync),
    .cfg_active       (cfg_active),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .mesh_we          (mesh_we),
    .mesh_addr        (mesh_addr),
    .mbist_request    (mbist_request),
    .input_hold       (input_hold),
    .restart          (restart),
    .mesh_current     (mesh_current),
    .stats_start      (stats_start),
    .cfg_stats        (cfg_stats),
    .stats_abandon    (stats_abandon),
    .fetch_idle       (fetch_idle),
    .error_beat       (error_beat),
    .grid_done        (grid_done),
    .grid_applied     (grid_applied),
    .grid_fill        (grid_fill),
    .grid_fill_done   (grid_fill_done),
    .prep_line0       (prep_line0),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .status_request   (status_request),
    .status_sent      (status_sent),
    .status_done      (status_done),
    .grid_count       (status.grid_count),
    .stats_running    (status.stats_running),
    .stats_abandoned  (status.stats_abandoned),
    .fabric_flag      (status.fabric_error),
    .mesh_valid       (status.mesh_valid),
    .mbist_status_done(status.mbist_done),
    .mbist_pass       (status.mbist_pass),
    .mbist_fail_group (status.mbist_fail_group)
  );

  porgy_egress u_egress (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .restart       (restart),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_frame_end (out_frame_end),
    .pix_credit    (pix_credit),
    .status        (status),
    .status_request(status_request),
    .status_sent   (status_sent),
    .status_done   (status_done),
    .cor_tvalid    (cor_tvalid),
    .cor_tready    (cor_tready),
    .cor_tdata     (cor_tdata),
    .cor_tuser     (cor_tuser),
    .cor_tlast     (cor_tlast)
  );

  // UNIT RESET AS THE OTHER UNITS SEE IT
  logic unit_reset = 1'b1;

  always @(posedge clk) begin
    unit_reset <= !reset_n_sync;
  end

  // APPLY STAND-IN
  // A fixed delay that passes the pixel unchanged.
  logic [APPLY_LATENCY-1:0] apply_valid = '0;
  logic [APPLY_LATENCY-1:0] apply_end = '0;
  logic [APPLY_LATENCY-1:0] apply_sof;
  logic [APPLY_LATENCY-1:0] apply_eol;
  logic [29:0]              apply_data [APPLY_LATENCY];

  always @(posedge clk) begin
    if (unit_reset) begin
      apply_valid <= '0;
      apply_end <= '0;
    end else begin
      apply_valid <= {apply_valid[APPLY_LATENCY-2:0], pix_valid};
      apply_end <= {apply_end[APPLY_LATENCY-2:0], pix_frame_end};
    end
    apply_sof <= {apply_sof[APPLY_LATENCY-2:0], pix_sof};
    apply_eol <= {apply_eol[APPLY_LATENCY-2:0], pix_eol};
    apply_data[0] <= pix_data;
    for (int stage = 1; stage < APPLY_LATENCY; stage++) begin
      apply_data[stage] <= apply_data[stage - 1];
    end
  end

  assign out_valid = apply_valid[APPLY_LATENCY-1];
  assign out_frame_end = apply_end[APPLY_LATENCY-1];
  assign out_sof = apply_sof[APPLY_LATENCY-1];
  assign out_eol = apply_eol[APPLY_LATENCY-1];
  assign out_data = apply_data[APPLY_LATENCY-1];

  // ROW INTERPOLATOR STAND-IN
  // Prepares line 0 after prep_line0 and line y + 1 after line y has started, and records the
  // shadow RAMP that line 0 was prepared with. line_ready answers every pulse one cycle later.
  int  row_line = -1;                         // line being prepared or ready, -1 when idle
  int  row_timer = 0;
  int  row_ramp = -1;
  int  row_line_max = 120;                    // longest preparation of a line after line 0
  bit  row_ready = 1'b0;
  int  line0_redone = 0;

  always @(posedge clk) begin
    if (unit_reset || restart) begin
      row_line = -1;
      row_timer = 0;
      row_ready = 1'b0;
    end else begin
      if (line_start) begin
        if (!row_ready) begin
          error("line started before its coefficients were ready");
        end
        if (frame_start && row_line != 0) begin
          error($sformatf("frame started while line %0d was prepared", row_line));
        end
        if (frame_start && row_ramp != int'(cfg_active.ramp)) begin
          error($sformatf("line 0 prepared with ramp %0d, frame uses %0d", row_ramp, cfg_active.ramp));
        end
        row_ready = 1'b0;
        if (row_line + 1 < int'(cfg_active.live_height)) begin
          row_line = row_line + 1;
          row_timer = $urandom_range(row_line_max, 10);
        end else begin
          row_line = -1;
        end
      end

      if (prep_line0) begin
        row_line = 0;
        row_timer = PREP_LINE0;
        row_ready = 1'b0;
        row_ramp = int'(cfg_shadow.ramp);
      end else if (line0_stale && row_line == 0) begin
        row_timer = PREP_LINE0;
        row_ready = 1'b0;
        row_ramp = int'(cfg_shadow.ramp);
        line0_redone++;
      end

      if (row_timer > 0) begin
        row_timer--;
        if (row_timer == 0) begin
          row_ready = 1'b1;
        end
      end
    end
    line_ready <= row_ready;
  end

  // GRID STAND-IN
  int fill_timer = 0;

  always @(posedge clk) begin
    grid_fill_done <= 1'b0;
    if (grid_fill) begin
      if (!input_hold) begin
        error("identity fill while the input is not held");
      end
      fill_timer = FILL_CYCLES;
    end else if (fill_timer > 0) begin
      fill_timer--;
      if (fill_timer == 0) begin
        grid_fill_done <= 1'b1;
      end
    end
  end

  // FETCH AND SOLVER STAND-IN
  // Owed error beats leave one a cycle, while the stats frame runs or while an abandoned
  // stats frame drains.
  int grid_cycles = 500;                      // stats_start to grid_done
  int solve_timer = 0;
  int drain_timer = 0;
  int error_beats = 0;                        // owed by the running stats frame
  int drain_error_beats = 0;                  // owed by the next drain

  always @(posedge clk) begin
    grid_done <= 1'b0;
    error_beat <= 1'b0;
    if (unit_reset || restart) begin
      solve_timer = 0;
      drain_timer = 0;
      fetch_idle <= 1'b1;
    end else if (stats_start) begin
      solve_timer = grid_cycles;
      fetch_idle <= 1'b0;
    end else if (stats_abandon) begin
      solve_timer = 0;
      error_beats = 0;
      drain_timer = $urandom_range(60, drain_error_beats + 1);
    end else begin
      if (solve_timer > 0) begin
        solve_timer--;
        if (solve_timer == 0) begin
          grid_done <= 1'b1;
          fetch_idle <= 1'b1;
        end
        if (error_beats > 0) begin
          error_beat <= 1'b1;
          error_beats--;
        end
      end
      if (drain_timer > 0) begin
        drain_timer--;
        if (drain_timer == 0) begin
          fetch_idle <= 1'b1;
        end
        if (drain_error_beats > 0) begin
          error_beat <= 1'b1;
          drain_error_beats--;
        end
      end
    end
  end

  // MEMORY BIST STAND-IN
  // done is a level that falls two cycles after start, as in the controllers.
  int       test_timer [4] = '{0, 0, 0, 0};
  logic [3:0] fail_groups = '0;               // groups that fail the next test

  always @(posedge clk) begin
    if (unit_reset) begin
      mbist_done <= '0;
      mbist_fail <= '0;
    end else if (mbist_start) begin
      for (int group = 0; group < 4; group++) begin
        test_timer[group] = 150 + 40 * group;
      end
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (test_timer[group] > 0) begin
          test_timer[group]--;
          if (test_timer[group] == 148 + 40 * group) begin
            mbist_done[group] <= 1'b0;
            mbist_fail[group] <= 1'b0;
          end
          if (test_timer[group] == 0) begin
            mbist_done[group] <= 1'b1;
            mbist_fail[group] <= fail_groups[group];
          end
        end
      end
    end
  end

  // SAMPLER AND SOLVER COUNTERS
  always @(posedge clk) begin
    if (unit_reset) begin
      outside_samples <= '0;
      kept_bins <= '0;
    end else begin
      outside_samples <= (status_sent ? 16'd0 : outside_samples) + 16'($urandom_range(3, 0));
      kept_bins <= (status_sent ? 8'd0 : kept_bins) + 8'($urandom_range(1, 0));
    end
  end

  // MESH STAND-IN
  logic [31:0] mesh_memory [2][MESH_NODES];

  always @(posedge clk) begin
    if (mesh_we) begin
      mesh_memory[!mesh_current][mesh_addr] = mesh_wdata;
    end
  end

  // SOURCE DRIVER
  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  user;
    logic        last;
  } word_t;

  word_t src_queue [$];
  int    gap_percent = 0;
  bit    random_ready = 1'b0;
  int    ready_percent = 60;

  // Long stalls of cor_tready inside status packets
  int    stall_words = 0;                     // words of each packet before the stall, 0 for none
  bit    stall_report = 1'b0;                 // stall a memory test packet before its first word
  int    stall_cycles = 600;
  int    stall_timer = 0;
  int    status_words_sent = 0;               // of the packet on cor
  int    packets_sampled = 0;
  int    report_packet = -1;
  int    seen_stalls = 0;

  always @(posedge clk) begin
    bit holding;
    holding = src_tvalid && !src_tready;
    if (src_tvalid && src_tready) begin
      void'(src_queue.pop_front());
    end
    if (!holding) begin
      if (src_queue.size() != 0 && $urandom_range(99, 0) >= gap_percent) begin
        src_tvalid <= 1'b1;
        src_tdata <= src_queue[0].data;
        src_tuser <= src_queue[0].user;
        src_tlast <= src_queue[0].last;
      end else begin
        src_tvalid <= 1'b0;
      end
    end

    // A memory test packet is the next to be sampled after status_request, because the test
    // starts only after the frame packets before it were sampled.
    if (unit_reset) begin
      stall_timer = 0;
      status_words_sent = 0;
    end else begin
      if (status_request) begin
        report_packet = packets_sampled;
      end
      if (status_sent) begin
        if (stall_report && packets_sampled == report_packet) begin
          stall_timer = stall_cycles;
          seen_stalls++;
        end
        packets_sampled++;
      end
      if (cor_tvalid && cor_tready && cor_tuser == {PKT_STATUS, 1'b0}) begin
        status_words_sent = cor_tlast ? 0 : status_words_sent + 1;
        if (status_words_sent != 0 && status_words_sent == stall_words) begin
          stall_timer = stall_cycles;
          seen_stalls++;
        end
      end
    end

    if (stall_timer > 0) begin
      stall_timer--;
      cor_tready <= 1'b0;
    end else begin
      cor_tready <= random_ready ? ($urandom_range(99, 0) < ready_percent) : 1'b1;
    end
  end

  // REFERENCE MODEL
  typedef struct {
    bit          status;
    bit          report;                      // memory test packet
    int          index;
    logic [31:0] data;
    logic        sof;
    logic        last;
    longint      accept;
    bit          timed;
  } cor_expect_t;

  typedef struct {
    bit          token;
    logic [29:0] data;
    logic        sof;
    logic        eol;
    longint      due;
    bit          timed;
  } pix_expect_t;

  typedef struct {
    word_t  word;
    longint accept;
  } accepted_t;

  cor_expect_t cor_expect [$];
  pix_expect_t pix_expect [$];
  accepted_t   accepted [$];
  logic [31:0] snapshot [$];
  bit          check_latency = 1'b1;
  bit          corrupt = 1'b0;                // a wrong expectation that the bench must reject
  int          expected_pixels = 0;
  bit          in_reset = 1'b1;

  // Stream and register state
  cfg_t        model_shadow;
  cfg_t        model_active;
  bit          model_expect_first;
  bit          model_line_open;
  int          model_line;
  bit          model_config_open;
  logic [15:0] model_config_addr;
  bit          model_skip_open;
  int          model_dropped;
  bit          model_restart_flag;
  int          model_frames;
  bit          model_deferred;
  accepted_t   model_deferred_word;
  bit          model_frame_open;
  int          model_status_owed;
  int          model_packets_open;            // status packets before their last word

  // Control state
  bit          control_next_complete;
  bit          control_mesh_valid;
  bit          control_running;
  bit          control_grid_ready;
  bit          control_error;
  int          control_grid_count;
  bit          control_applied;
  bit          control_fabric_flag;
  bit          control_abandoned;
  bit          control_test_pending;
  bit          control_test_active;
  bit          control_mbist_done;
  bit          control_mbist_pass;
  logic [3:0]  control_mbist_fail;
  logic [31:0] control_next_mesh [MESH_NODES];
  logic [31:0] control_current_mesh [MESH_NODES];

  // Expected pulses in the next cycle
  bit          expect_stats_start;
  bit          expect_prep;
  bit          expect_hold;
  bit          expect_abandon;
  bit          expect_restart;
  bit          control_report_pending;
  longint      prep_at = -100;
  longint      restart_at = -100;
  longint      fill_done_at = -100;
  longint      restart_due = -1;

  // Coverage counts
  int          seen_frames;
  int          seen_status;
  int          seen_early;
  int          seen_discard;
  int          seen_swaps;
  int          seen_dropped_grids;
  int          seen_stats;
  int          seen_tests;
  int          seen_abandons;
  int          seen_pixels_out;
  int          seen_latency_checked;
  int          seen_resets;
  int          seen_first_access;
  int          seen_error_beats;

  function automatic cfg_t write_register(cfg_t value, logic [15:0] addr, logic [31:0] data);
    cfg_t result;
    result = value;
    case (addr)
      REG_LIVE_SIZE: begin
        result.live_width = data[12:0];
        result.live_height = data[27:16];
      end
      REG_STATS_TILES: begin
        result.tiles_x = data[3:0];
        result.tiles_y = data[11:8];
      end
      REG_SRC_BASE_LO: result.src_base[31:5] = data[31:5];
      REG_SRC_BASE_HI: result.src_base[39:32] = data[7:0];
      REG_REF_BASE_LO: result.ref_base[31:5] = data[31:5];
      REG_REF_BASE_HI: result.ref_base[39:32] = data[7:0];
      REG_STRIDE: begin
        result.src_stride = data[15:5];
        result.ref_stride = data[31:21];
      end
      REG_FIT: begin
        result.lambda = data[15:0];
        result.min_count = data[31:16];
      end
      REG_FILTER: result.filter_weight = data[8:0];
      REG_RAMP: result.ramp = data[8:0];
      REG_CONTROL: begin
        result.stats_enable = data[0];
        result.apply_enable = data[1];
      end
      default: ;
    endcase
    return result;
  endfunction

  task automatic model_power_up();
    model_shadow = CFG_RESET;
    model_active = CFG_RESET;
    model_config_open = 1'b0;
    model_skip_open = 1'b0;
    model_dropped = 0;
    model_restart_flag = 1'b0;
    model_deferred = 1'b0;
    control_fabric_flag = 1'b0;
    control_abandoned = 1'b0;
    control_mbist_done = 1'b0;
    control_mbist_pass = 1'b0;
    control_mbist_fail = '0;
    control_test_pending = 1'b0;
    control_test_active = 1'b1;
    control_report_pending = 1'b0;
    expect_restart = 1'b1;
    restart_due = -1;
    model_packets_open = 0;
    control_applied = 1'b0;
    model_restart();
  endtask

  task automatic model_restart();
    model_expect_first = 1'b1;
    model_line_open = 1'b0;
    model_frame_open = 1'b0;
    model_status_owed = 0;
    model_frames = 0;
    control_next_complete = 1'b0;
    control_mesh_valid = 1'b0;
    control_running = 1'b0;
    control_grid_ready = 1'b0;
    control_error = 1'b0;
    control_grid_count = 0;
    control_applied = 1'b0;
  endtask

  task automatic push_status(bit report);
    for (int index = 0; index < 3; index++) begin
      cor_expect.push_back('{status: 1'b1, report: report, index: index, data: '0, sof: 1'b0,
                             last: index == 2, accept: 0, timed: 1'b0});
    end
    model_packets_open++;
  endtask

  task automatic push_pixel(accepted_t item, bit sof, bit timed);
    expected_pixels++;
    if (corrupt && expected_pixels == 1000) begin
      item.word.data[0] = !item.word.data[0];
    end
    cor_expect.push_back('{status: 1'b0, report: 1'b0, index: 0, data: {2'b00, item.word.data[29:0]},
                           sof: sof, last: item.word.last, accept: item.accept,
                           timed: timed & check_latency});
    pix_expect.push_back('{token: 1'b0, data: item.word.data[29:0], sof: sof, eol: item.word.last,
                           due: item.accept + longint'(INGRESS_LATENCY), timed: timed});
  endtask

  task automatic model_frame_end(longint trigger);
    if (!frame_end) begin
      error("frame_end missing");
    end
    pix_expect.push_back('{token: 1'b1, data: '0, sof: 1'b0, eol: 1'b0, due: trigger + 4, timed: 1'b1});
    push_status(1'b0);
    model_expect_first = 1'b1;
    model_line_open = 1'b0;
    model_frames++;
    model_status_owed++;
    seen_frames++;
  endtask

  task automatic model_frame_start(accepted_t item, bit timed);
    if (!frame_start) begin
      error("frame_start missing");
    end
    model_active = model_shadow;
    model_expect_first = 1'b0;
    model_line = 0;
    push_pixel(item, 1'b1, timed);
    model_line_open = !item.word.last;
    if (item.word.last) begin
      model_line = 1;
      if (model_line == int'(model_active.live_height)) begin
        model_frame_end(item.accept);
      end
    end
  endtask

  task automatic model_word(accepted_t item);
    word_t word;
    word = item.word;
    case (word.user[2:1])
      PKT_PIXEL: begin
        if (model_expect_first) begin
          if (!word.user[0]) begin
            model_restart_flag = 1'b1;
            seen_discard++;
          end else begin
            model_frame_start(item, 1'b1);
          end
        end else if (word.user[0]) begin
          model_frame_end(item.accept);
          model_restart_flag = 1'b1;
          model_deferred = 1'b1;
          model_deferred_word = item;
          seen_early++;
        end else begin
          push_pixel(item, 1'b0, 1'b1);
          model_line_open = !word.last;
          if (word.last) begin
            model_line++;
            if (model_line == int'(model_active.live_height)) begin
              model_frame_end(item.accept);
            end
          end
        end
      end
      PKT_CONFIG: begin
        if (!model_config_open) begin
          model_config_addr = word.data[15:0];
        end else begin
          model_shadow = write_register(model_shadow, model_config_addr, word.data);
          if (model_config_addr < 16'(MESH_NODES)) begin
            control_next_mesh[model_config_addr[7:0]] = word.data;
            control_next_complete = model_config_addr == 16'(MESH_NODES - 1);
          end
          if (model_config_addr == REG_COMMAND && word.data[0]) begin
            control_test_pending = 1'b1;
          end
          model_config_addr = model_config_addr + 16'd1;
        end
        model_config_open = !word.last;
      end
      default: begin
        if (!model_skip_open && model_dropped < 255) begin
          model_dropped++;
        end
        model_skip_open = !word.last;
      end
    endcase
  endtask

  // Control rules on the events of this cycle
  task automatic model_control();
    bit grid_ready_now;
    bit swap;
    logic [31:0] spare [MESH_NODES];

    if (frame_start && !control_running && model_active.stats_enable) begin
      swap = control_next_complete;
      if (swap) begin
        spare = control_current_mesh;
        control_current_mesh = control_next_mesh;
        control_next_mesh = spare;
        control_next_complete = 1'b0;
        control_mesh_valid = 1'b1;
      end
      if (control_mesh_valid) begin
        expect_stats_start = 1'b1;
        control_running = 1'b1;
        control_grid_ready = 1'b0;
        control_error = 1'b0;
        seen_stats++;
      end
    end else if (control_running) begin
      control_error = control_error | error_beat;
    end

    if (frame_start) begin
      model_frame_open = 1'b1;
    end

    if (frame_end) begin
      model_frame_open = 1'b0;
      expect_prep = 1'b1;
      grid_ready_now = control_grid_ready | (control_running & grid_done);
      if (control_running && grid_ready_now) begin
        if (!control_error && !error_beat) begin
          control_applied = !control_applied;
          if (control_grid_count < 65535) begin
            control_grid_count++;
          end
          seen_swaps++;
        end else begin
          seen_dropped_grids++;
        end
        control_running = 1'b0;
        control_grid_ready = 1'b0;
      end
    end else if (control_running && grid_done) begin
      control_grid_ready = 1'b1;
    end

    if (control_test_pending && !control_test_active && !model_frame_open) begin
      expect_hold = 1'b1;
      control_test_active = 1'b1;
      if (control_running) begin
        expect_abandon = 1'b1;
        control_abandoned = 1'b1;
        control_running = 1'b0;
        control_grid_ready = 1'b0;
        seen_abandons++;
      end
    end
  endtask

  task automatic take_snapshot();
    logic [31:0] word2;
    word2 = '0;
    word2[0] = control_fabric_flag;
    word2[1] = control_abandoned;
    word2[2] = control_running;
    word2[3] = control_mesh_valid;
    word2[4] = model_restart_flag;
    word2[5] = control_mbist_done;
    word2[6] = control_mbist_pass;
    word2[11:8] = control_mbist_fail;
    snapshot.push_back({16'(control_grid_count), 16'(model_frames)});
    snapshot.push_back({8'(model_dropped), kept_bins, outside_samples});
    snapshot.push_back(word2);
    model_dropped = 0;
    model_restart_flag = 1'b0;
    control_fabric_flag = 1'b0;
    control_abandoned = 1'b0;
    control_mbist_done = 1'b0;
    control_mbist_pass = 1'b0;
    control_mbist_fail = '0;
  endtask

  // MONITOR
  int     reset_edges = 0;
  logic   last_status_end = 1'b0;
  logic   last_fetch_idle = 1'b1;
  logic [3:0] last_done = '0;
  logic   last_pixel_accept = 1'b0;
  logic   last_cor_hold = 1'b0;
  logic   last_input_hold = 1'b1;
  logic   last_grid_applied = 1'b0;
  bit     applied_toggle_due = 1'b0;
  bit     applied_before = 1'b0;
  logic   last_pix_valid = 1'b0;

  always @(posedge clk) begin
    // Reset at the ports
    if (!rst_n) begin
      if (reset_edges >= 2 && src_tready) begin
        error("src_tready high in reset");
      end
      if (reset_edges >= 3 && cor_tvalid) begin
        error("cor_tvalid high in reset");
      end
      reset_edges++;
      if (!in_reset) begin
        in_reset = 1'b1;
        seen_resets++;
      end
    end else begin
      reset_edges = 0;
    end

    if (in_reset) begin
      if (rst_n && reset_n_sync && !unit_reset && u_control.reset_q == 1'b0) begin
        in_reset = 1'b0;
        cor_expect.delete();
        pix_expect.delete();
        accepted.delete();
        snapshot.delete();
        model_power_up();
        expect_stats_start = 1'b0;
        expect_prep = 1'b0;
        expect_hold = 1'b0;
        expect_abandon = 1'b0;
        last_grid_applied = 1'b0;
      end
    end else begin
      // Pulses predicted in the previous cycle
      if (stats_start != expect_stats_start) begin
        error($sformatf("stats_start is %0b, expected %0b", stats_start, expect_stats_start));
      end
      if (stats_start) begin
        if (cfg_stats != model_active) begin
          error("cfg_stats differs from the active registers");
        end
        for (int node = 0; node < MESH_NODES; node++) begin
          if (mesh_memory[mesh_current][node] !== control_current_mesh[node]) begin
            error($sformatf("current mesh node %0d is %h, expected %h", node,
                            mesh_memory[mesh_current][node], control_current_mesh[node]));
            break;
          end
        end
      end
      if (stats_abandon != expect_abandon) begin
        error($sformatf("stats_abandon is %0b, expected %0b", stats_abandon, expect_abandon));
      end
      if (expect_hold && !input_hold) begin
        error("input_hold did not rise for the memory test");
      end
      if (input_hold && !last_input_hold && !expect_hold) begin
        error("input_hold rose unexpectedly");
      end
      if (expect_prep && !prep_line0) begin
        error("prep_line0 missing after frame_end");
      end
      if (applied_toggle_due && grid_applied == last_grid_applied) begin
        error("grid_applied did not toggle");
      end
      if (!applied_toggle_due && grid_applied != last_grid_applied) begin
        error("grid_applied toggled unexpectedly");
      end
      if (status.grid_count != 16'(control_grid_count) && !restart) begin
        error($sformatf("grid_count %0d, expected %0d", status.grid_count, control_grid_count));
      end
      expect_stats_start = 1'b0;
      expect_prep = 1'b0;
      expect_hold = 1'b0;
      expect_abandon = 1'b0;
      applied_before = control_applied;

      // Status packet sampled in this cycle
      if (status_sent) begin
        take_snapshot();
        seen_status++;
        if (model_status_owed != 0) begin
          model_status_owed--;
        end else if (control_report_pending) begin
          control_report_pending = 1'b0;
        end else begin
          error("status packet without a frame end or a memory test");
        end
      end

      // Memory test and restart sequence
      if (mbist_start) begin
        if (!last_fetch_idle) begin
          error("memory test started with fabric reads outstanding");
        end
        if (model_status_owed != 0) begin
          error("memory test started before the last status packet");
        end
        if (!input_hold || src_tready) begin
          error("memory test started without the input held");
        end
        control_test_pending = 1'b0;
        control_mesh_valid = 1'b0;
        control_next_complete = 1'b0;
        seen_tests++;
      end
      if (status_request) begin
        if (last_done != 4'hF) begin
          error("status requested before every controller was done");
        end
        control_mbist_done = 1'b1;
        control_mbist_pass = fail_groups == 4'd0;
        control_mbist_fail = fail_groups;
        control_report_pending = 1'b1;
        push_status(1'b1);
      end
      if (status_done != last_status_end) begin
        error($sformatf("status_done is %0b, expected %0b", status_done, last_status_end));
      end

      // Restart after the test packet
      if (restart) begin
        if (!expect_restart && cycle != restart_due) begin
          error("restart other than after reset or two cycles after the memory test packet's last word");
        end
        expect_restart = 1'b0;
        restart_due = -1;
        restart_at = cycle;
        model_restart();
      end else if (cycle == restart_due) begin
        error("restart missing after the memory test packet's last word");
        restart_due = -1;
      end
      if (grid_fill != (cycle == restart_at + 1)) begin
        error("grid_fill is not the cycle after restart");
      end
      if (grid_fill_done) begin
        fill_done_at = cycle;
      end
      if (cycle == fill_done_at + 1 && !prep_line0) begin
        error("prep_line0 missing after the identity fill");
      end
      if (prep_line0) begin
        prep_at = cycle;
      end
      if (!input_hold && last_input_hold) begin
        if (cycle != prep_at + 2 || fill_done_at < restart_at) begin
          error("input released other than two cycles after the restart sequence");
        end
        control_test_active = 1'b0;
      end
      if (src_tready && last_input_hold) begin
        error("src_tready high while the input is held");
      end

      // Accepted words reach the decode two cycles later
      while (accepted.size() != 0 && accepted[0].accept + 2 == cycle) begin
        model_word(accepted.pop_front());
      end
      if (accepted.size() != 0 && accepted[0].accept + 2 < cycle) begin
        error("model lost an accepted word");
        void'(accepted.pop_front());
      end
      if (frame_start && last_input_hold) begin
        error("frame started while the input was held");
      end
      if (frame_start && model_packets_open != 0) begin
        error("frame started before the last word of the status packet");
      end
      if (frame_start && model_deferred) begin
        model_deferred = 1'b0;
        model_frame_start(model_deferred_word, 1'b0);
      end

      model_control();
      applied_toggle_due = control_applied != applied_before;
      last_grid_applied = grid_applied;

      if (error_beat) begin
        control_fabric_flag = 1'b1;
        seen_error_beats++;
      end

      // Source port
      if (last_pixel_accept && src_tready) begin
        error("src_tready high in the cycle after a pixel");
      end
      if (src_tready && model_expect_first && model_packets_open != 0) begin
        error("src_tready high between frames before the last word of the status packet");
      end
      if (src_tvalid && src_tready) begin
        accepted.push_back('{word: '{data: src_tdata, user: src_tuser, last: src_tlast}, accept: cycle});
      end

      // Ingress output
      if (pix_valid && last_pix_valid) begin
        error("pixels in consecutive cycles");
      end
      if (pix_valid && pix_frame_end) begin
        error("frame end token with a pixel");
      end
      if (pix_valid || pix_frame_end) begin
        if (pix_expect.size() == 0) begin
          error("unexpected word on the pixel path");
        end else begin
          pix_expect_t expected;
          expected = pix_expect.pop_front();
          if (expected.token != pix_frame_end) begin
            error($sformatf("pixel path gave %s, expected %s", pix_frame_end ? "token" : "pixel",
                            expected.token ? "token" : "pixel"));
          end else if (!expected.token && {pix_data, pix_sof, pix_eol} !== {expected.data, expected.sof, expected.eol}) begin
            error($sformatf("pixel path word %h sof %b eol %b, expected %h sof %b eol %b", pix_data, pix_sof,
                            pix_eol, expected.data, expected.sof, expected.eol));
          end
          if (expected.timed && cycle != expected.due) begin
            error($sformatf("pixel path latency off by %0d", cycle - expected.due));
          end
        end
      end else if (pix_expect.size() != 0 && pix_expect[0].timed && cycle > pix_expect[0].due) begin
        error("pixel path word missing");
        void'(pix_expect.pop_front());
      end

      // Corrected stream
      if (cor_tvalid && !last_cor_hold && cor_expect.size() != 0) begin
        if (cor_expect[0].timed && !cor_expect[0].status) begin
          seen_latency_checked++;
          if (cycle - cor_expect[0].accept != longint'(PIPE_LATENCY)) begin
            error($sformatf("latency %0d, expected %0d", cycle - cor_expect[0].accept, PIPE_LATENCY));
          end
        end
      end
      if (cor_tvalid && cor_tready) begin
        if (cor_expect.size() == 0) begin
          error($sformatf("unexpected word %h on cor", cor_tdata));
        end else begin
          cor_expect_t expected;
          expected = cor_expect.pop_front();
          if (expected.status) begin
            if (snapshot.size() == 0) begin
              error("status word without a sampled status");
            end else begin
              expected.data = snapshot.pop_front();
            end
            if (cor_tuser != 3'b100 || cor_tlast != expected.last || cor_tdata != expected.data) begin
              error($sformatf("status word %0d is %h tuser %b tlast %b, expected %h", expected.index,
                              cor_tdata, cor_tuser, cor_tlast, expected.data));
            end
            if (expected.last) begin
              model_packets_open--;
              if (expected.report) begin
                restart_due = cycle + 2;
              end
            end
          end else begin
            seen_pixels_out++;
            if (cor_tuser != {2'b00, expected.sof} || cor_tlast != expected.last || cor_tdata != expected.data) begin
              error($sformatf("pixel %h tuser %b tlast %b, expected %h sof %b last %b", cor_tdata, cor_tuser,
                              cor_tlast, expected.data, expected.sof, expected.last));
            end
          end
        end
      end
      if (u_egress.count > 5'($size(u_egress.buffer))) begin
        error("egress buffer overflow");
      end
    end

    last_status_end = cor_tvalid && cor_tready && cor_tuser == {PKT_STATUS, 1'b0} && cor_tlast;
    last_fetch_idle = fetch_idle;
    last_done = mbist_done;
    last_pixel_accept = src_tvalid && src_tready && (src_tuser[2:1] == PKT_PIXEL);
    last_cor_hold = cor_tvalid && !cor_tready;
    last_input_hold = input_hold;
    last_pix_valid = pix_valid;
  end

  // STIMULUS
  logic [31:0] mesh_words [MESH_NODES];

  task automatic push_word(logic [31:0] data, logic [2:0] user, logic last);
    src_queue.push_back('{data: data, user: user, last: last});
  endtask

  task automatic send_config(logic [15:0] addr, logic [31:0] values [$]);
    push_word({16'h0000, addr}, {PKT_CONFIG, 1'b0}, values.size() == 0);
    foreach (values[index]) begin
      push_word(values[index], {PKT_CONFIG, 1'b0}, index == values.size() - 1);
    end
  endtask

  task automatic send_register(logic [15:0] addr, logic [31:0] value);
    send_config(addr, '{value});
  endtask

  task automatic send_packet(logic [1:0] kind, int words);
    for (int index = 0; index < words; index++) begin
      push_word($urandom, {kind, 1'b0}, index == words - 1);
    end
  endtask

  task automatic send_mesh(int last_node);
    logic [31:0] values [$];
    for (int node = 0; node <= last_node; node++) begin
      mesh_words[node] = $urandom;
      values.push_back(mesh_words[node]);
    end
    send_config(16'h0000, values);
  endtask

  // One frame of pixels. A packet may go before pixel (insert_line, insert_pixel), and the
  // frame may stop before pixel (cut_line, cut_pixel) so that the next first word is early.
  task automatic send_frame(int width, int height, int insert_line = -1, int insert_pixel = -1,
                            word_t insert [$] = '{}, int cut_line = -1, int cut_pixel = -1);
    for (int line = 0; line < height; line++) begin
      for (int pixel = 0; pixel < width; pixel++) begin
        if (line == cut_line && pixel == cut_pixel) begin
          return;
        end
        if (line == insert_line && pixel == insert_pixel) begin
          foreach (insert[index]) begin
            src_queue.push_back(insert[index]);
          end
        end
        push_word($urandom, {PKT_PIXEL, line == 0 && pixel == 0}, pixel == width - 1);
      end
    end
  endtask

  function automatic word_t config_word(logic [31:0] data, logic last);
    return '{data: data, user: {PKT_CONFIG, 1'b0}, last: last};
  endfunction

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (src_queue.size() == 0 && !src_tvalid && cor_expect.size() == 0 && !cor_tvalid) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic reset_block(int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic check(bit condition, string message);
    if (!condition) begin
      error(message);
    end
  endtask

  initial begin
    word_t insert [$];
    int count;
    longint mark;

    corrupt = $test$plusargs("corrupt");
    void'($value$plusargs("max_errors=%d", max_errors));
    model_power_up();
    reset_block(6);
    wait (src_tready);
    $display("cycle %0d: input released after reset", cycle);

    // REGISTERS AND FIRST FRAMES
    send_register(REG_LIVE_SIZE, {4'd0, 12'(HEIGHT), 3'd0, 13'(WIDTH)});
    send_config(REG_STATS_TILES, '{32'h0000_0101, 32'h1234_5678, 32'h0000_00AB, 32'h8765_4321,
                                   32'h0000_00CD, 32'h2000_1000, 32'h0020_0100, 32'd100, 32'd128});
    send_mesh(MESH_NODES - 1);
    wait_idle();
    check(cfg_active == CFG_RESET, "active registers changed before a frame start");
    check(cfg_shadow == model_shadow, "shadow registers differ from the model");
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    check(cfg_active == model_shadow, "active registers not taken at the frame start");

    // Configuration inside a line, dropped packets inside a line and between frames
    insert.delete();
    insert.push_back(config_word(32'h0000_0108, 1'b0));
    insert.push_back(config_word(32'h0000_00C0, 1'b0));
    insert.push_back(config_word(32'h0000_0080, 1'b1));
    send_frame(WIDTH, HEIGHT, 3, 17, insert);
    send_packet(PKT_STATUS, 3);
    send_packet(PKT_RESERVED, 2);
    insert.delete();
    insert.push_back('{data: 32'h1, user: {PKT_RESERVED, 1'b0}, last: 1'b1});
    send_frame(WIDTH, HEIGHT, 5, 0, insert);
    mark = cycle;
    wait_idle();
    check(cfg_active.filter_weight == 9'd192 && cfg_active.ramp == 9'd128, "mid-frame writes not active");
    $display("cycle %0d: basic frames done, %0d frames, %0d status packets", cycle, seen_frames, seen_status);

    // Configuration words in consecutive cycles inside a line
    begin
      int first;
      int last;
      insert.delete();
      insert.push_back(config_word({16'h0000, REG_SRC_BASE_LO}, 1'b0));
      insert.push_back(config_word(32'h1111_1100, 1'b0));
      insert.push_back(config_word(32'h0000_0022, 1'b0));
      insert.push_back(config_word(32'h3333_3300, 1'b0));
      insert.push_back(config_word(32'h0000_0044, 1'b1));
      send_frame(WIDTH, HEIGHT, 2, 10, insert);
      first = -1;
      last = -1;
      fork
        begin
          while (src_queue.size() != 0) begin
            @(posedge clk);
            if (src_tvalid && src_tready && src_tuser[2:1] == PKT_CONFIG) begin
              if (first < 0) begin
                first = int'(cycle);
              end
              last = int'(cycle);
            end
          end
        end
      join
      check(last - first == 4, $sformatf("five configuration words took %0d cycles", last - first + 1));
    end
    wait_idle();

    // RAMP WRITE JUST BEFORE THE FIRST WORD
    count = line0_redone;
    send_register(REG_RAMP, 32'd77);
    send_frame(WIDTH, HEIGHT);
    send_register(REG_LIVE_SIZE, {4'd0, 12'(HEIGHT + 2), 3'd0, 13'(WIDTH)});
    send_frame(WIDTH, HEIGHT + 2);
    wait_idle();
    check(line0_redone >= count + 2, "line 0 was not prepared again after RAMP or LIVE_SIZE writes");
    send_register(REG_LIVE_SIZE, {4'd0, 12'(HEIGHT), 3'd0, 13'(WIDTH)});
    wait_idle();

    // EARLY FIRST WORDS AND STRAY PIXELS
    send_frame(WIDTH, HEIGHT, -1, -1, '{}, 4, 20);
    send_frame(WIDTH, HEIGHT, -1, -1, '{}, 6, 0);
    send_frame(WIDTH, HEIGHT);
    push_word(32'h1, {PKT_PIXEL, 1'b0}, 1'b0);
    push_word(32'h2, {PKT_PIXEL, 1'b0}, 1'b1);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    check(seen_early == 2, $sformatf("%0d early first words seen, expected 2", seen_early));

    // Lines of one and two pixels, each line start waits for its coefficients
    send_frame(1, HEIGHT);
    send_frame(2, HEIGHT);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    $display("cycle %0d: early first words done", cycle);

    // MESH LOADS AND GRID SWAPS
    grid_cycles = 300;
    send_mesh(MESH_NODES - 2);
    repeat (3) send_frame(WIDTH, HEIGHT);
    send_config(16'(MESH_NODES - 1), '{32'hCAFE_0186});
    repeat (2) send_frame(WIDTH, HEIGHT);
    grid_cycles = 2200;
    repeat (2) send_frame(WIDTH, HEIGHT);
    send_mesh(MESH_NODES - 1);
    send_mesh(MESH_NODES - 2);
    repeat (4) send_frame(WIDTH, HEIGHT);
    wait_idle();
    grid_cycles = 400;
    send_frame(WIDTH, HEIGHT);
    fork
      begin
        wait (stats_start);
        repeat (50) @(posedge clk);
        error_beats = 1;
      end
    join_none
    repeat (2) send_frame(WIDTH, HEIGHT);
    wait_idle();
    send_register(REG_CONTROL, 32'd2);
    repeat (2) send_frame(WIDTH, HEIGHT);
    send_register(REG_CONTROL, 32'd3);
    repeat (2) send_frame(WIDTH, HEIGHT);
    wait_idle();

    // Error beats on both sides of a status packet, then a stats frame without errors
    begin
      int dropped;
      int swaps;
      dropped = seen_dropped_grids;
      swaps = seen_swaps;
      count = seen_error_beats;
      grid_cycles = 2200;
      fork
        begin
          wait (stats_start);
          repeat (50) @(posedge clk);
          error_beats = 3;
          wait (status_sent);
          repeat (20) @(posedge clk);
          error_beats = 1;
        end
      join_none
      repeat (6) send_frame(WIDTH, HEIGHT);
      wait_idle();
      while (control_running) begin
        send_frame(WIDTH, HEIGHT);
        wait_idle();
      end
      check(seen_error_beats == count + 4, $sformatf("%0d error beats, expected 4", seen_error_beats - count));
      check(seen_dropped_grids == dropped + 1 && seen_swaps == swaps + 1,
            "error beats did not drop exactly their own grid");
    end
    $display("cycle %0d: stats frames %0d, grids applied %0d, dropped %0d", cycle, seen_stats, seen_swaps,
             seen_dropped_grids);

    // MEMORY TEST REQUESTED INSIDE A LINE
    // The abandoned stats frame drains two error beats.
    grid_cycles = 5000;
    drain_error_beats = 2;
    count = seen_error_beats;
    send_mesh(MESH_NODES - 1);
    send_frame(WIDTH, HEIGHT);
    insert.delete();
    insert.push_back(config_word({16'h0000, REG_COMMAND}, 1'b0));
    insert.push_back(config_word(32'h1, 1'b1));
    fail_groups = 4'b0100;
    send_frame(WIDTH, HEIGHT, 2, 9, insert);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    check(seen_tests == 1 && seen_abandons == 1, "memory test inside a frame did not run with an abandon");
    check(seen_error_beats == count + 2 && drain_error_beats == 0, "drained error beats missing");

    // MEMORY TEST BETWEEN FRAMES, EARLY FIRST WORD HELD ACROSS IT
    fail_groups = 4'b0000;
    send_mesh(MESH_NODES - 1);
    repeat (2) send_frame(WIDTH, HEIGHT);
    send_register(REG_COMMAND, 32'h1);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    insert.delete();
    insert.push_back(config_word({16'h0000, REG_COMMAND}, 1'b0));
    insert.push_back(config_word(32'h1, 1'b1));
    send_frame(WIDTH, HEIGHT, 1, 5, insert, 3, 7);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    check(seen_tests == 3, $sformatf("%0d memory tests ran, expected 3", seen_tests));
    $display("cycle %0d: memory tests done", cycle);

    // CREDITS UNDER RANDOM READY
    check_latency = 1'b0;
    random_ready = 1'b1;
    gap_percent = 20;
    send_mesh(MESH_NODES - 1);
    grid_cycles = 900;
    for (int frame = 0; frame < 12; frame++) begin
      ready_percent = frame < 6 ? 60 : 20;
      if (frame % 4 == 1) begin
        insert.delete();
        insert.push_back(config_word(32'h0000_0109, 1'b0));
        insert.push_back(config_word(32'(64 + frame), 1'b1));
        send_frame(WIDTH, HEIGHT, frame % HEIGHT, 11, insert);
      end else if (frame % 5 == 2) begin
        send_frame(WIDTH, HEIGHT, -1, -1, '{}, 5, 30);
      end else begin
        send_frame(WIDTH, HEIGHT);
      end
    end
    wait_idle();

    // LONG STALLS IN STATUS PACKETS
    // The next frame waits at the port while cor_tready is held low after one or two words
    // of each status packet, or before the first word of a memory test packet.
    gap_percent = 0;
    ready_percent = 60;
    count = seen_stalls;
    for (int words = 1; words <= 2; words++) begin
      stall_words = words;
      send_frame(WIDTH, HEIGHT);
      send_frame(WIDTH, HEIGHT, -1, -1, '{}, 6, 12);
      send_frame(WIDTH, HEIGHT);
      wait_idle();
    end
    stall_words = 0;
    stall_report = 1'b1;
    send_register(REG_COMMAND, 32'h1);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    stall_report = 1'b0;
    stall_words = 1;
    insert.delete();
    insert.push_back(config_word({16'h0000, REG_COMMAND}, 1'b0));
    insert.push_back(config_word(32'h1, 1'b1));
    send_frame(WIDTH, HEIGHT, 3, 8, insert);
    send_frame(WIDTH, HEIGHT);
    wait_idle();
    stall_words = 0;
    check(seen_stalls == count + 10, $sformatf("%0d long stalls, expected 10", seen_stalls - count));
    check(seen_tests == 5, $sformatf("%0d memory tests ran, expected 5", seen_tests));
    $display("cycle %0d: random ready done", cycle);

    // RESET IN MID-TRAFFIC
    for (int round = 0; round < 3; round++) begin
      repeat (3) send_frame(WIDTH, HEIGHT);
      repeat (300 + 457 * round) @(posedge clk);
      reset_block(5 + round);
      wait (in_reset == 1'b0);
      if (src_tvalid) begin
        src_queue = '{src_queue[0]};
      end else begin
        src_queue.delete();
        push_word(32'h5, {PKT_PIXEL, 1'b0}, 1'b0);
      end
      wait (src_tready);
      @(posedge clk);
      check(src_tvalid && src_tready, "no transfer in the first cycle after reset");
      seen_first_access++;
      send_register(REG_LIVE_SIZE, {4'd0, 12'(HEIGHT), 3'd0, 13'(WIDTH)});
      send_mesh(MESH_NODES - 1);
      repeat (2) send_frame(WIDTH, HEIGHT);
      wait_idle();
    end
    random_ready = 1'b0;
    check_latency = 1'b1;
    repeat (2) send_frame(WIDTH, HEIGHT);
    wait_idle();

    // SUMMARY
    $display("frames %0d, status packets %0d, pixels out %0d, latency checks %0d", seen_frames, seen_status,
             seen_pixels_out, seen_latency_checked);
    $display("early first words %0d, discarded pixels %0d, stats frames %0d, grids applied %0d, dropped %0d",
             seen_early, seen_discard, seen_stats, seen_swaps, seen_dropped_grids);
    $write("memory tests %0d, abandons %0d, resets %0d, first cycle accesses %0d, line 0 redone %0d, ", seen_tests,
           seen_abandons, seen_resets, seen_first_access, line0_redone);
    $display("error beats %0d, long stalls %0d", seen_error_beats, seen_stalls);
    check(seen_first_access == 3, "reset rounds did not all end with a first cycle access");
    check(seen_swaps >= 3 && seen_dropped_grids >= 1 && seen_discard >= 3, "coverage of grid swaps or discards too low");
    if (errors == 0) begin
      $display("PASS stream_ends");
    end else begin
      $display("FAIL stream_ends: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL stream_ends: time-out at cycle %0d", cycle);
    $finish;
  end

endmodule
