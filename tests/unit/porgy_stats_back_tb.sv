// Unit testbench of the moment accumulator, solver and coefficient grid against the solver model.
`timescale 1ns/1ps
module porgy_stats_back_tb;
  import porgy_pkg::*;

  localparam int MAX_PAIRS = 40000;

  logic clk = 1'b0;
  logic reset_n_sync = 1'b0;
  always #0.42085 clk = !clk;

  // STIMULUS SIGNALS
  logic        restart = 1'b0;
  logic        stats_start = 1'b0;
  logic        stats_abandon = 1'b0;
  logic        status_sent = 1'b0;
  cfg_t        cfg_stats = CFG_RESET;
  logic        grid_applied = 1'b0;
  logic        grid_fill = 1'b0;
  logic        grid_fill_done;
  logic        grid_done;
  logic [7:0]  kept_bins;

  logic        pair_valid = 1'b0;
  logic        pair_ready;
  logic [6:0]  pair_cell = '0;
  logic        pair_first = 1'b0;
  logic        pair_last = 1'b0;
  logic        pair_inside = 1'b0;
  logic [29:0] pair_src = '0;
  logic [29:0] pair_ref = '0;

  logic        ri_req = 1'b0;
  logic [7:0]  ri_addr = '0;
  logic        ri_gnt;
  logic        ri_rvalid;
  logic [383:0] ri_rdata;

  // UNITS AS CONNECTED IN THE TOP LEVEL
  logic        slot_closed;
  logic [6:0]  closed_cell;
  logic [3:0]  closed_slot;
  logic        moment_req;
  logic [3:0]  moment_slot;
  logic [1:0]  moment_bin;
  logic        moment_gnt;
  logic        moment_rvalid;
  moment_t     moment_rdata;
  logic        slot_release;
  logic [3:0]  release_slot;
  logic        solver_grid_req;
  logic [7:0]  solver_grid_addr;
  logic        solver_grid_gnt;
  logic        solver_grid_rvalid;
  logic [383:0] solver_grid_rdata;
  logic        solver_grid_we;
  logic [7:0]  solver_grid_waddr;
  logic [383:0] solver_grid_wdata;
  logic        solver_grid_wgnt;
  bist_req_t [2:0] moment_bist_req = '0;
  logic [2:0]  moment_bist_error;
  bist_req_t [5:0] grid_bist_req = '0;
  logic [5:0]  grid_bist_error;

  porgy_moments u_moments (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .scan_en       (1'b0),
    .restart       (restart),
    .stats_start   (stats_start),
    .stats_abandon (stats_abandon),
    .pair_valid    (pair_valid),
    .pair_ready    (pair_ready),
    .pair_cell     (pair_cell),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_inside   (pair_inside),
    .pair_src      (pair_src),
    .pair_ref      (pair_ref),
    .slot_closed   (slot_closed),
    .closed_cell   (closed_cell),
    .closed_slot   (closed_slot),
    .moment_req    (moment_req),
    .moment_slot   (moment_slot),
    .moment_bin    (moment_bin),
    .moment_gnt    (moment_gnt),
    .moment_rvalid (moment_rvalid),
    .moment_rdata  (moment_rdata),
    .slot_release  (slot_release),
    .release_slot  (release_slot),
    .bist_req      (moment_bist_req),
    .bist_error    (moment_bist_error)
  );

  porgy_solver u_solver (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .scan_en       (1'b0),
    .restart       (restart),
    .stats_start   (stats_start),
    .cfg_stats     (cfg_stats),
    .stats_abandon (stats_abandon),
    .slot_closed   (slot_closed),
    .closed_cell   (closed_cell),
    .closed_slot   (closed_slot),
    .moment_req    (moment_req),
    .moment_slot   (moment_slot),
    .moment_bin    (moment_bin),
    .moment_gnt    (moment_gnt),
    .moment_rvalid (moment_rvalid),
    .moment_rdata  (moment_rdata),
    .slot_release  (slot_release),
    .release_slot  (release_slot),
    .grid_req      (solver_grid_req),
    .grid_addr     (solver_grid_addr),
    .grid_gnt      (solver_grid_gnt),
    .grid_rvalid   (solver_grid_rvalid),
    .grid_rdata    (solver_grid_rdata),
    .grid_we       (solver_grid_we),
    .grid_waddr    (solver_grid_waddr),
    .grid_wdata    (solver_grid_wdata),
    .grid_wgnt     (solver_grid_wgnt),
    .grid_done     (grid_done),
    .status_sent   (status_sent),
    .kept_bins     (kept_bins)
  );

  porgy_grid u_grid (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .grid_applied  (grid_applied),
    .grid_fill     (grid_fill),
    .grid_fill_done(grid_fill_done),
    .solver_req    (solver_grid_req),
    .solver_addr   (solver_grid_addr),
    .solver_gnt    (solver_grid_gnt),
    .solver_rvalid (solver_grid_rvalid),
    .solver_rdata  (solver_grid_rdata),
    .solver_we     (solver_grid_we),
    .solver_waddr  (solver_grid_waddr),
    .solver_wdata  (solver_grid_wdata),
    .solver_wgnt   (solver_grid_wgnt),
    .ri_req        (ri_req),
    .ri_addr       (ri_addr),
    .ri_gnt        (ri_gnt),
    .ri_rvalid     (ri_rvalid),
    .ri_rdata      (ri_rdata),
    .bist_req      (grid_bist_req),
    .bist_error    (grid_bist_error)
  );

  // CASE FILES
  string       case_dir;
  int          frames;
  int          frame_lambda [4];
  int          frame_min_count [4];
  int          frame_weight [4];
  int          frame_pairs [4];
  int          frame_kept [4];
  logic [6:0]  stream_cell [MAX_PAIRS];
  logic        stream_first [MAX_PAIRS];
  logic        stream_last [MAX_PAIRS];
  logic        stream_inside [MAX_PAIRS];
  logic [29:0] stream_src [MAX_PAIRS];
  logic [29:0] stream_ref [MAX_PAIRS];
  logic [383:0] expected [4][192];
  logic [383:0] identity_word;
  int          errors = 0;
  int          gap_mode = 0;

  task automatic load_case();
    int fd;
    int code;
    fd = $fopen({case_dir, "/frames.txt"}, "r");
    if (fd == 0) begin
      $fatal(1, "missing case %s", case_dir);
    end
    code = $fscanf(fd, "%d\n", frames);
    for (int f = 0; f < frames; f++) begin
      code = $fscanf(fd, "%d %d %d %d %d\n", frame_lambda[f], frame_min_count[f], frame_weight[f],
                     frame_pairs[f], frame_kept[f]);
      if (code != 5) begin
        $fatal(1, "bad frames.txt");
      end
    end
    $fclose(fd);
    for (int f = 0; f < frames; f++) begin
      fd = $fopen($sformatf("%s/grid%0d.txt", case_dir, f), "r");
      for (int w = 0; w < 192; w++) begin
        code = $fscanf(fd, "%h\n", expected[f][w]);
        if (code != 1) begin
          $fatal(1, "bad grid file");
        end
      end
      $fclose(fd);
    end
  endtask

  task automatic load_stream(input int f);
    int fd;
    int code;
    fd = $fopen($sformatf("%s/pairs%0d.txt", case_dir, f), "r");
    for (int n = 0; n < frame_pairs[f]; n++) begin
      code = $fscanf(fd, "%h %h %h %h %h %h\n", stream_cell[n], stream_first[n], stream_last[n],
                     stream_inside[n], stream_src[n], stream_ref[n]);
      if (code != 6) begin
        $fatal(1, "bad pair file");
      end
    end
    $fclose(fd);
  endtask

  // PAIR SOURCE
  // Stimulus changes on the falling edge, so that the ready and grant seen then hold at the rising edge.
  task automatic send_pairs(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      pair_valid = 1'b1;
      pair_cell = stream_cell[n];
      pair_first = stream_first[n];
      pair_last = stream_last[n];
      pair_inside = stream_inside[n];
      pair_src = stream_src[n];
      pair_ref = stream_ref[n];
      #0.05;
      while (!pair_ready) begin
        @(negedge clk);
      end
      if (gap_mode != 0 && $urandom_range(7) == 0) begin
        @(negedge clk);
        pair_valid = 1'b0;
        repeat ($urandom_range(12)) @(negedge clk);
      end
    end
    @(negedge clk);
    pair_valid = 1'b0;
  endtask

  // ROW INTERPOLATOR READS OF THE APPLIED SET
  logic [383:0] applied_words [192];
  logic         ri_active = 1'b0;
  logic         ri_taken = 1'b0;
  int           ri_checks = 0;
  logic [7:0]   ri_pending [$];

  always @(negedge clk) begin
    if (ri_active) begin
      if (ri_rvalid && ri_pending.size() > 0) begin
        logic [7:0] address;
        address = ri_pending.pop_front();
        ri_checks++;
        if (ri_rdata !== applied_words[address]) begin
          errors++;
          $display("ERROR applied word %0d read back wrong", address);
        end
      end
      if (ri_taken) begin
        ri_req = 1'b0;
        ri_taken = 1'b0;
      end else if (ri_req && ri_gnt) begin
        ri_pending.push_back(ri_addr);
        ri_taken = 1'b1;
      end else if (!ri_req && $urandom_range(3) == 0) begin
        ri_req = 1'b1;
        ri_addr = 8'($urandom_range(191));
      end
    end
  end

  task automatic stop_reads();
    ri_active = 1'b0;
    @(negedge clk);
    ri_req = 1'b0;
    ri_taken = 1'b0;
    repeat (6) @(negedge clk);
    ri_pending.delete();
  endtask

  task automatic read_set(input int f, input bit check);
    logic [383:0] word;
    for (int w = 0; w < 192; w++) begin
      @(negedge clk);
      ri_req = 1'b1;
      ri_addr = 8'(w);
      #0.05;
      while (!ri_gnt) begin
        @(negedge clk);
      end
      @(negedge clk);
      ri_req = 1'b0;
      while (!ri_rvalid) begin
        @(negedge clk);
      end
      word = ri_rdata;
      applied_words[w] = word;
      if (check && word !== expected[f][w]) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR frame %0d word %0d node %0d", f, w, w / 2);
          $display("  got      %h", word);
          $display("  expected %h", expected[f][w]);
        end
      end
    end
  endtask

  // CELL TIMING
  int          cell_writes = 0;
  longint      first_write_cycle = 0;
  longint      last_write_cycle = 0;
  longint      cycle = 0;
  int          moment_stalls = 0;

  always @(negedge clk) begin
    cycle++;
    if (solver_grid_we && solver_grid_wgnt && solver_grid_waddr[0]) begin
      if (cell_writes == 16) begin
        first_write_cycle = cycle;
      end
      cell_writes++;
      last_write_cycle = cycle;
    end
    if (pair_valid && moment_gnt) begin
      moment_stalls++;
    end
  end

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  task automatic run_frame(input int f, input bit abandon);
    int  count;
    real cell_cycles;
    cfg_stats.lambda = 16'(frame_lambda[f]);
    cfg_stats.min_count = 16'(frame_min_count[f]);
    cfg_stats.filter_weight = 9'(frame_weight[f]);
    load_stream(f);
    cell_writes = 0;
    pulse(stats_start);
    count = abandon ? frame_pairs[f] / 2 : frame_pairs[f];
    send_pairs(count);
    if (abandon) begin
      repeat (200) @(negedge clk);
      pulse(stats_abandon);
      repeat (50) @(negedge clk);
      if (grid_done || cell_writes == 96) begin
        errors++;
        $display("ERROR frame %0d finished before it was abandoned", f);
      end
      pulse(status_sent);
      return;
    end
    while (!grid_done) begin
      @(negedge clk);
    end
    if (cell_writes != 96) begin
      errors++;
      $display("ERROR frame %0d wrote %0d cells", f, cell_writes);
    end
    if (kept_bins !== 8'((frame_kept[f] > 255) ? 255 : frame_kept[f])) begin
      errors++;
      $display("ERROR frame %0d kept %0d bins, model %0d", f, kept_bins, frame_kept[f]);
    end
    cell_cycles = real'(last_write_cycle - first_write_cycle) / real'(cell_writes - 17);
    $display("frame %0d: %0d pairs, %0d kept bins, %0d pair slots given to solver reads, %.1f cycles a cell",
             f, frame_pairs[f], kept_bins, moment_stalls, cell_cycles);

    // With every bin fitted and short cells the solver sets the pace, which must stay within 620.
    if (frame_kept[f] == 0 && cell_cycles > 620.0) begin
      errors++;
      $display("ERROR frame %0d solver takes %.1f cycles a cell", f, cell_cycles);
    end
    moment_stalls = 0;
    pulse(status_sent);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case");
    end
    if ($test$plusargs("gaps")) begin
      gap_mode = 1;
    end
    load_case();
    identity_word = '0;
    for (int side = 0; side < 2; side++) begin
      for (int k = 0; k < 3; k++) begin
        identity_word[192 * side + 64 * k +: 16] = 16'd4096;
      end
    end

    // RESET AND IDENTITY FILL
    repeat (6) @(negedge clk);
    reset_n_sync = 1'b1;
    repeat (4) @(negedge clk);
    pulse(restart);
    pulse(grid_fill);
    while (!grid_fill_done) begin
      @(negedge clk);
    end
    read_set(0, 1'b0);
    for (int w = 0; w < 192; w++) begin
      if (applied_words[w] !== identity_word) begin
        errors++;
        $display("ERROR fill word %0d", w);
      end
    end

    // FRAME 0 INTO SET B, FRAME 1 INTO SET A, FRAME 2 ABANDONED AND REPEATED INTO SET B, FRAME 3 INTO A
    for (int f = 0; f < frames; f++) begin
      @(negedge clk);
      grid_applied = f[0];
      read_set(f, 1'b0);
      ri_active = 1'b1;
      if (f == 2) begin
        run_frame(f, 1'b1);
      end
      run_frame(f, 1'b0);
      stop_reads();
      grid_applied = !f[0];
      read_set(f, 1'b1);
    end

    $display("row interpolator reads checked: %0d", ri_checks);
    if (errors == 0) begin
      $display("STATS BACK UNIT PASS");
    end else begin
      $display("STATS BACK UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("STATS BACK UNIT FAIL: time-out");
    $finish;
  end

endmodule
