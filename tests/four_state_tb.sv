`timescale 1ns/1ps
// Four-state run of the Porgy top, in which every flop and memory starts unknown.
module four_state_tb;

  localparam int PERIOD = 10;
  localparam int LINES = 8;
  localparam int WIDTH = 48;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_CYCLES = 12000;
  localparam int FABRIC_LATENCY = 24;
  localparam int REPORT_LIMIT = 20;
  localparam int STOP_LIMIT = 2000;            // unknown values after which the run ends

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         mem_arready = 1'b1;
  logic [39:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic         mem_rvalid = 1'b0;
  logic         mem_rready;
  logic [255:0] mem_rdata = '0;
  logic [1:0]   mem_rresp = '0;
  logic         mem_rlast = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  porgy dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // STIMULUS
  // A word is {tlast, tuser, tdata}. The second part starts after the reset in mid-traffic.
  logic [35:0] words [MAX_WORDS];
  int          word_count = 0;
  int          second_part = 0;
  int          next_word = 0;

  task automatic push(input logic last, input logic [2:0] user, input logic [31:0] data);
    words[word_count] = {last, user, data};
    word_count++;
  endtask

  task automatic push_configuration();
    // LIVE_SIZE to STRIDE: 48x8 frames, one tile a cell, source and reference rows of 768 bytes
    push(1'b0, 3'b010, 32'h0000_0100);
    push(1'b0, 3'b010, {4'd0, 12'(LINES), 3'd0, 13'(WIDTH)});
    push(1'b0, 3'b010, 32'h0000_0101);
    push(1'b0, 3'b010, 32'h0000_0000);
    push(1'b0, 3'b010, 32'h0000_0000);
    push(1'b0, 3'b010, 32'h0010_0000);
    push(1'b0, 3'b010, 32'h0000_0000);
    push(1'b1, 3'b010, 32'h0300_0300);

    // IDENTITY MESH
    push(1'b0, 3'b010, 32'h0000_0000);
    for (int node = 0; node < 187; node++) begin
      push(node == 186, 3'b010, {16'(node / 17 * 192), 16'(node % 17 * 192)});
    end
  endtask

  task automatic push_frame(input int seed);
    for (int line = 0; line < LINES; line++) begin
      for (int pixel = 0; pixel < WIDTH; pixel++) begin
        push(pixel == WIDTH - 1, {2'b00, line == 0 && pixel == 0},
             {2'b00, 10'(seed + pixel * 7), 10'(line * 40 + pixel), 10'(seed * 3 + line)});
      end
    end
  endtask

  initial begin
    push_configuration();
    for (int frame = 0; frame < 4; frame++) begin
      push_frame(frame * 50);
    end
    second_part = word_count;
    push_configuration();
    for (int frame = 0; frame < 2; frame++) begin
      push_frame(300 + frame * 50);
    end
  end

  // CYCLE COUNTS
  int cycle = 0;
  int edges_low = 0;                          // rising edges so far with rst_n low
  int edges_high = 0;                         // rising edges since the release
  int resets = 0;

  // HANDSHAKES
  // Sampled at the falling edge, so the rising edge that completes them needs no ordering.
  logic src_fire;
  logic cor_fire;
  logic ar_fire;
  logic r_fire;
  int   src_words [2];
  int   cor_words [2];
  int   ar_bursts [2];
  int   r_beats [2];

  // FABRIC MODEL
  logic [39:0] burst_addr [64];
  logic [7:0]  burst_len [64];
  int          burst_due [64];
  int          burst_head = 0;
  int          burst_tail = 0;
  int          beat = 0;

  always @(negedge clk) begin
    src_fire = src_tvalid === 1'b1 && src_tready === 1'b1;
    cor_fire = cor_tvalid === 1'b1 && cor_tready === 1'b1;
    ar_fire = mem_arvalid === 1'b1 && mem_arready === 1'b1;
    r_fire = mem_rvalid === 1'b1 && mem_rready === 1'b1;
  end

  // CHECKS
  int unknowns = 0;
  int checked = 0;

  task automatic expect_known(input string name, input string value, input bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("FOUR_STATE X cycle %0d (%0d after reset release, %0d rising edges in reset): %s = %s",
                 cycle, edges_high, edges_low, name, value);
      end
    end
  endtask

  always @(negedge clk) begin
    if (unknowns >= STOP_LIMIT) begin
      finish_run("unknown control outputs");
    end
    if (edges_low >= 2) begin
      expect_known("src_tready", $sformatf("%b", src_tready), $isunknown(src_tready));
      expect_known("mem_rready", $sformatf("%b", mem_rready), $isunknown(mem_rready));
    end
    if (edges_low >= 3) begin
      expect_known("cor_tvalid", $sformatf("%b", cor_tvalid), $isunknown(cor_tvalid));
      expect_known("mem_arvalid", $sformatf("%b", mem_arvalid), $isunknown(mem_arvalid));
    end
    if (edges_high >= 8) begin
      checked++;
      expect_known("src_tready", $sformatf("%b", src_tready), $isunknown(src_tready));
      expect_known("mem_rready", $sformatf("%b", mem_rready), $isunknown(mem_rready));
      expect_known("cor_tvalid", $sformatf("%b", cor_tvalid), $isunknown(cor_tvalid));
      expect_known("cor_tlast", $sformatf("%b", cor_tlast), $isunknown(cor_tlast));
      expect_known("cor_tuser", $sformatf("%b", cor_tuser), $isunknown(cor_tuser));
      expect_known("mem_arvalid", $sformatf("%b", mem_arvalid), $isunknown(mem_arvalid));
      if (mem_arvalid === 1'b1) begin
        expect_known("mem_araddr", $sformatf("%b", mem_araddr), $isunknown(mem_araddr));
        expect_known("mem_arlen", $sformatf("%b", mem_arlen), $isunknown(mem_arlen));
      end
      if (cor_tvalid === 1'b1) begin
        expect_known("cor_tdata", $sformatf("%b", cor_tdata), $isunknown(cor_tdata));
      end
    end
  end

  // DRIVERS
  // Inputs change 1 ns after the rising edge.
  always @(posedge clk) begin
    cycle++;
    edges_low = rst_n ? 0 : edges_low + 1;
    edges_high = rst_n ? edges_high + 1 : 0;
    #1;

    if (rst_n) begin
      if (src_fire) begin
        next_word++;
        src_words[resets]++;
      end
      if (cor_fire) begin
        cor_words[resets]++;
      end
      if (ar_fire) begin
        burst_addr[burst_tail % 64] = mem_araddr;
        burst_len[burst_tail % 64] = mem_arlen;
        burst_due[burst_tail % 64] = cycle + FABRIC_LATENCY;
        burst_tail++;
        ar_bursts[resets]++;
      end
      if (r_fire) begin
        r_beats[resets]++;
        if (mem_rlast) begin
          burst_head++;
          beat = 0;
        end else begin
          beat++;
        end
      end
    end else begin
      burst_head = 0;
      burst_tail = 0;
      beat = 0;
    end

    // SOURCE STREAM
    src_tvalid = rst_n && next_word < word_count && !(resets == 0 && next_word >= second_part);
    {src_tlast, src_tuser, src_tdata} = src_tvalid ? words[next_word] : 36'd0;

    // CORRECTED STREAM
    cor_tready = cycle % 7 != 3;

    // FABRIC READ DATA
    mem_rvalid = rst_n && burst_head != burst_tail && burst_due[burst_head % 64] <= cycle;
    mem_rlast = mem_rvalid && beat == burst_len[burst_head % 64];
    mem_rdata = mem_rvalid ? {8{burst_addr[burst_head % 64][31:0] + 32'(beat * 32)}} : '0;
    mem_arready = cycle % 5 != 2;
  end

  // RESETS
  // Power-up reset of eight cycles, then a reset of the minimum four cycles in mid-traffic.
  initial begin
    repeat (8) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (next_word >= second_part - 200);
    @(posedge clk);
    #1 rst_n = 1'b0;
    resets = 1;
    next_word = second_part;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // END
  initial begin
    wait (resets == 1 && rst_n && next_word == word_count);
    repeat (400) @(posedge clk);
    finish_run("");
  end

  initial begin
    #(PERIOD * MAX_CYCLES);
    finish_run("watchdog: the stimulus was not taken");
  end

  task automatic finish_run(input string problem);
    string failure;
    failure = problem;
    for (int part = 0; part < 2; part++) begin
      $display("FOUR_STATE after reset %0d: %0d source words, %0d corrected words, %0d bursts, %0d beats",
               part, src_words[part], cor_words[part], ar_bursts[part], r_beats[part]);
      if (failure == "" && (src_words[part] == 0 || cor_words[part] == 0 || ar_bursts[part] == 0)) begin
        failure = "a port saw no traffic, so the run shows too little";
      end
    end
    $display("FOUR_STATE %0d cycles, %0d checked after reset, %0d unknown values", cycle, checked, unknowns);
    if (unknowns > 0 && failure == "") failure = "unknown control outputs";
    if (failure == "") begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL: %s", failure);
    end
    $finish;
  endtask

endmodule
