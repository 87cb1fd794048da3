// Unit bench of the stats front (mesh, fetch, sampler) against a fabric model.
module porgy_stats_front_tb;
  import porgy_pkg::*;

  // SETTINGS
  int unsigned tiles_x = 1;
  int unsigned tiles_y = 1;
  int unsigned latency = 40;                   // mean fabric read latency, cycles
  int unsigned beat_period = 4;                // fabric beats, one per this many cycles on average
  int unsigned ready_percent = 100;            // pair_ready probability
  int unsigned abandon_at = 0;                 // cycle of a stats_abandon, 0 for none
  int unsigned error_beat = 0;                 // beat number answered with SLVERR, 0 for none
  int unsigned seed = 1;
  string       mesh_file = "mesh.hex";
  string       pair_file = "pairs.txt";
  longint unsigned src_base = 40'h1_2340_0000;
  longint unsigned ref_base = 40'h2_0000_0F20;
  int unsigned src_stride;
  int unsigned ref_stride;
  int unsigned width;
  int unsigned height;

  // CLOCK
  logic clk = 1'b0;
  logic reset_n_sync = 1'b0;
  longint unsigned cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (beat_error === 1'b1) beat_errors <= beat_errors + 1;
  end

  // DEVICE
  logic         restart = 1'b0;
  logic         stats_start = 1'b0;
  logic         stats_abandon = 1'b0;
  cfg_t         cfg_stats = CFG_RESET;
  logic         mesh_current = 1'b0;
  logic         mesh_we = 1'b0;
  logic [7:0]   mesh_addr = '0;
  logic [31:0]  mesh_wdata = '0;
  logic         fetch_idle;
  logic         beat_error;
  int unsigned  beat_errors = 0;
  logic         status_sent = 1'b0;
  logic [15:0]  outside_samples;

  logic         mem_arvalid;
  logic         mem_arready = 1'b0;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic         mem_rvalid = 1'b0;
  logic         mem_rready;
  logic [255:0] mem_rdata = '0;
  logic [1:0]   mem_rresp = '0;
  logic         mem_rlast = 1'b0;

  logic         fetch_mesh_req;
  logic [7:0]   fetch_mesh_addr;
  logic         fetch_mesh_gnt;
  logic         fetch_mesh_rvalid;
  logic [31:0]  fetch_mesh_rdata;
  logic         sample_mesh_req;
  logic [7:0]   sample_mesh_addr;
  logic         sample_mesh_gnt;
  logic         sample_mesh_rvalid;
  logic [31:0]  sample_mesh_rdata;
  logic         tile_valid;
  logic         tile_ready;
  tile_t        tile;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_ref;
  logic         beat_row_odd;
  logic [4:0]   beat_slot;
  logic [2:0]   beat_index;
  logic         beat_last;
  logic [255:0] beat_data;
  logic         src_row_free;
  logic         ref_slots_free;
  logic [4:0]   ref_slots_count;
  logic         pair_valid;
  logic         pair_ready = 1'b1;
  logic [6:0]   pair_cell;
  logic         pair_first;
  logic         pair_last;
  logic         pair_inside;
  logic [29:0]  pair_src;
  logic [29:0]  pair_ref;
  bist_req_t [1:0] mesh_bist_req = '0;
  logic [1:0]   mesh_bist_error;
  bist_req_t [1:0] src_bist_req = '0;
  logic [1:0]   src_bist_error;
  bist_req_t [3:0] ref_bist_req = '0;
  logic [3:0]   ref_bist_error;

  porgy_mesh u_mesh (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .mesh_current  (mesh_current),
    .mesh_we       (mesh_we),
    .mesh_addr     (mesh_addr),
    .mesh_wdata    (mesh_wdata),
    .fetch_req     (fetch_mesh_req),
    .fetch_addr    (fetch_mesh_addr),
    .fetch_gnt     (fetch_mesh_gnt),
    .fetch_rvalid  (fetch_mesh_rvalid),
    .fetch_rdata   (fetch_mesh_rdata),
    .sample_req    (sample_mesh_req),
    .sample_addr   (sample_mesh_addr),
    .sample_gnt    (sample_mesh_gnt),
    .sample_rvalid (sample_mesh_rvalid),
    .sample_rdata  (sample_mesh_rdata),
    .bist_req      (mesh_bist_req),
    .bist_error    (mesh_bist_error)
  );

  porgy_fetch u_fetch (
    .clk             (clk),
    .reset_n_sync    (reset_n_sync),
    .scan_en         (1'b0),
    .restart         (restart),
    .mem_arvalid     (mem_arvalid),
    .mem_arready     (mem_arready),
    .mem_araddr      (mem_araddr),
    .mem_arlen       (mem_arlen),
    .mem_rvalid      (mem_rvalid),
    .mem_rready      (mem_rready),
    .mem_rdata       (mem_rdata),
    .mem_rresp       (mem_rresp),
    .mem_rlast       (mem_rlast),
    .stats_start     (stats_start),
    .cfg_stats       (cfg_stats),
    .stats_abandon   (stats_abandon),
    .fetch_idle      (fetch_idle),
    .error_beat      (beat_error),
    .mesh_req        (fetch_mesh_req),
    .mesh_addr       (fetch_mesh_addr),
    .mesh_gnt        (fetch_mesh_gnt),
    .mesh_rvalid     (fetch_mesh_rvalid),
    .mesh_rdata      (fetch_mesh_rdata),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile            (tile),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_ref        (beat_ref),
    .beat_row_odd    (beat_row_odd),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .src_row_free    (src_row_free),
    .ref_slots_free  (ref_slots_free),
    .ref_slots_count (ref_slots_count)
  );

  porgy_sampler u_sampler (
    .clk             (clk),
    .reset_n_sync    (reset_n_sync),
    .scan_en         (1'b0),
    .restart         (restart),
    .stats_start     (stats_start),
    .cfg_stats       (cfg_stats),
    .stats_abandon   (stats_abandon),
    .mesh_req        (sample_mesh_req),
    .mesh_addr       (sample_mesh_addr),
    .mesh_gnt        (sample_mesh_gnt),
    .mesh_rvalid     (sample_mesh_rvalid),
    .mesh_rdata      (sample_mesh_rdata),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile            (tile),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_ref        (beat_ref),
    .beat_row_odd    (beat_row_odd),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .src_row_free    (src_row_free),
    .ref_slots_free  (ref_slots_free),
    .ref_slots_count (ref_slots_count),
    .pair_valid      (pair_valid),
    .pair_ready      (pair_ready),
    .pair_cell       (pair_cell),
    .pair_first      (pair_first),
    .pair_last       (pair_last),
    .pair_inside     (pair_inside),
    .pair_src        (pair_src),
    .pair_ref        (pair_ref),
    .status_sent     (status_sent),
    .outside_samples (outside_samples),
    .src_bist_req    (src_bist_req),
    .src_bist_error  (src_bist_error),
    .ref_bist_req    (ref_bist_req),
    .ref_bist_error  (ref_bist_error)
  );

  // PIXELS
  // The same hash is in the Python check.
  function automatic logic [31:0] pixel(int unsigned frame, int unsigned x, int unsigned y);
    logic [31:0] h;
    h = x * 32'd1103515245 + y * 32'd97762245 + frame * 32'd977;
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    return {2'b00, h[29:0]};
  endfunction

  function automatic logic [31:0] memory_word(longint unsigned address);
    longint unsigned offset;
    int unsigned     frame;
    int unsigned     stride;
    int unsigned     x;
    int unsigned     y;
    if (address >= ref_base) begin
      offset = address - ref_base;
      frame = 1;
      stride = ref_stride;
    end else begin
      offset = address - src_base;
      frame = 0;
      stride = src_stride;
    end
    y = int'(offset / stride);
    x = int'((offset % stride) / 4);
    return (x < width) ? pixel(frame, x, y) : 32'hDEAD_BEEF;
  endfunction

  // FABRIC MODEL
  typedef struct {
    longint unsigned address;
    int unsigned     beats;
    longint unsigned due;
  } burst_t;

  burst_t      bursts [$];
  int unsigned failures = 0;
  int unsigned beat_count = 0;
  int unsigned beat_in_burst = 0;
  int unsigned tokens = 0;
  int unsigned token_timer = 0;
  longint unsigned last_due = 0;

  function automatic void fail(string text);
    $display("FAIL cycle %0d: %s", cycle, text);
    failures++;
  endfunction

  function automatic void check_burst(longint unsigned address, int unsigned beats);
    longint unsigned last;
    last = address + 32 * beats - 1;
    if (address % 32 != 0) fail($sformatf("burst at %h not 32-byte aligned", address));
    if (beats > 8) fail($sformatf("burst at %h of %0d beats", address, beats));
    if ((address >> 12) != (last >> 12)) fail($sformatf("burst at %h of %0d beats crosses 4 KB", address, beats));
    if (!((address >= src_base && last < src_base + height * src_stride)
          || (address >= ref_base && last < ref_base + height * ref_stride))) begin
      fail($sformatf("burst at %h of %0d beats outside the frame buffers", address, beats));
    end
  endfunction

  always @(posedge clk) begin
    if (!reset_n_sync) begin
      bursts.delete();
      mem_rvalid <= 1'b0;
      mem_arready <= 1'b0;
      beat_in_burst = 0;
    end else begin
      // Address channel
      if (mem_arvalid && mem_arready) begin
        burst_t burst;
        longint unsigned due;
        burst.address = mem_araddr;
        burst.beats = mem_arlen + 1;
        due = cycle + latency / 2 + $urandom_range(latency);
        if (due < last_due) due = last_due;
        last_due = due;
        burst.due = due;
        check_burst(burst.address, burst.beats);
        bursts.push_back(burst);
      end
      mem_arready <= ($urandom_range(99) < 80);

      // Beat tokens at the fabric's average rate
      token_timer++;
      if (token_timer >= beat_period) begin
        token_timer = 0;
        if (tokens < 4) tokens++;
      end

      // Data channel
      if (mem_rvalid && mem_rready) begin
        beat_in_burst++;
        if (mem_rlast) begin
          void'(bursts.pop_front());
          beat_in_burst = 0;
        end
        mem_rvalid <= 1'b0;
      end
      if ((!mem_rvalid || mem_rready) && bursts.size() != 0 && bursts[0].due <= cycle && tokens != 0) begin
        longint unsigned address;
        address = bursts[0].address + 32 * beat_in_burst;
        tokens--;
        beat_count++;
        mem_rvalid <= 1'b1;
        for (int k = 0; k < 8; k++) begin
          mem_rdata[32 * k +: 32] <= memory_word(address + 4 * k);
        end
        mem_rlast <= beat_in_burst + 1 == bursts[0].beats;
        mem_rresp <= (beat_count == error_beat) ? 2'b10 : 2'b00;
      end
    end
  end

  // PAIR STREAM
  int              pair_log;
  int unsigned     pair_count = 0;
  int unsigned     expected_pairs;
  longint unsigned first_pair_cycle = 0;
  longint unsigned last_pair_cycle = 0;
  longint unsigned previous_pair_cycle = 0;
  logic            logging = 1'b0;

  always @(posedge clk) begin
    if (reset_n_sync) begin
      pair_ready <= ($urandom_range(99) < ready_percent);
      if (pair_valid && pair_ready && logging) begin
        if (pair_count != 0 && cycle - previous_pair_cycle < STATS_CYCLES) begin
          fail($sformatf("pairs %0d cycles apart", cycle - previous_pair_cycle));
        end
        if (pair_count == 0) first_pair_cycle = cycle;
        previous_pair_cycle = cycle;
        last_pair_cycle = cycle;
        $fdisplay(pair_log, "%0d %0d %0d %0d %08x %08x", pair_cell, pair_first, pair_last, pair_inside,
                  pair_src, pair_ref);
        pair_count++;
      end
    end
  end

  // SEQUENCE
  logic [31:0] mesh_words [MESH_NODES];

  task automatic start_frame();
    @(posedge clk);
    stats_start <= 1'b1;
    @(posedge clk);
    stats_start <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("tiles_x=%d", tiles_x));
    void'($value$plusargs("tiles_y=%d", tiles_y));
    void'($value$plusargs("latency=%d", latency));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("abandon_at=%d", abandon_at));
    void'($value$plusargs("error_beat=%d", error_beat));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mesh=%s", mesh_file));
    void'($value$plusargs("pairs=%s", pair_file));
    void'($urandom(seed));
    width = 192 * tiles_x;
    height = 120 * tiles_y;
    src_stride = 4 * width + 32;
    ref_stride = 4 * width + 96;
    expected_pairs = 96 * tiles_x * tiles_y * 240;
    $readmemh(mesh_file, mesh_words);
    pair_log = $fopen(pair_file, "w");

    cfg_stats.tiles_x = 4'(tiles_x);
    cfg_stats.tiles_y = 4'(tiles_y);
    cfg_stats.src_base = src_base[39:5];
    cfg_stats.ref_base = ref_base[39:5];
    cfg_stats.src_stride = 11'(src_stride >> 5);
    cfg_stats.ref_stride = 11'(ref_stride >> 5);

    repeat (5) @(posedge clk);
    reset_n_sync <= 1'b1;
    repeat (3) @(posedge clk);

    // Mesh into the next memory, then swap
    for (int node = 0; node < MESH_NODES; node++) begin
      mesh_we <= 1'b1;
      mesh_addr <= 8'(node);
      mesh_wdata <= mesh_words[node];
      @(posedge clk);
    end
    mesh_we <= 1'b0;
    @(posedge clk);
    mesh_current <= 1'b1;
    repeat (2) @(posedge clk);

    if (abandon_at != 0) begin
      start_frame();
      repeat (abandon_at) @(posedge clk);
      stats_abandon <= 1'b1;
      @(posedge clk);
      stats_abandon <= 1'b0;
      fork
        begin
          wait (fetch_idle);
        end
        begin
          repeat (20000) @(posedge clk);
          fail("fetch_idle stayed low after the abandon");
        end
      join_any
      disable fork;
      $display("abandon at %0d: fetch idle after %0d cycles", abandon_at, cycle);
      @(posedge clk);
      restart <= 1'b1;
      @(posedge clk);
      restart <= 1'b0;
      repeat (4) @(posedge clk);
      status_sent <= 1'b1;
      @(posedge clk);
      status_sent <= 1'b0;
    end

    logging = 1'b1;
    start_frame();
    fork
      begin
        wait (pair_count == expected_pairs);
      end
      begin
        repeat (expected_pairs * 40 + 20000) @(posedge clk);
        fail($sformatf("time-out after %0d of %0d pairs", pair_count, expected_pairs));
        $display("fetch state %0d src_free %0d ref_free %0d table %0d %0d %0d outstanding %0d skid %b",
                 u_fetch.issue_state, u_fetch.src_free, u_fetch.ref_free, u_fetch.table_walk, u_fetch.table_box,
                 u_fetch.table_issue, u_fetch.outstanding, u_fetch.skid_valid);
        $display("sampler queue %0d %0d %0d ref_ready %0d src_ready %0d bank_full %b",
                 u_sampler.queue_write, u_sampler.queue_issue, u_sampler.queue_out, u_sampler.ref_rows_ready,
                 u_sampler.src_rows_ready, u_sampler.u_warp.bank_full);
        $display("tile queue %0d %0d response %0d %0d pairs %0d", u_fetch.tile_write, u_fetch.tile_read,
                 u_fetch.response_write, u_fetch.response_read, u_fetch.tile_pairs);
      end
    join_any
    disable fork;
    repeat (50) @(posedge clk);
    if (!fetch_idle) fail("fetch not idle at the end of the stats frame");
    if (pair_valid) fail("pairs beyond the stats frame");
    if (beat_errors != ((error_beat != 0) ? 1 : 0)) fail($sformatf("error beats reported %0d", beat_errors));
    $fclose(pair_log);
    $display("pairs %0d outside %0d beats %0d", pair_count, outside_samples, beat_count);
    if (pair_count > 1) begin
      $display("FIGURE stats_cycles_per_pair %.3f latency %0d",
               real'(last_pair_cycle - first_pair_cycle) / real'(pair_count - 1), latency);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
