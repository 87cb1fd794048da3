// Bench of the live coefficient path: row interpolator and apply against the model's expected pixels.
module porgy_live_tb;
  import porgy_pkg::*;

  localparam int LATENCY = 11;                // pix_valid to out_valid
  localparam int MAX_GRIDS = 8;
  localparam int MAX_PIXELS = 1 << 18;
  localparam int MAX_DELAY = 128;
  localparam int STATUS_DELAY = 4;            // out_frame_end to status_sent

  // OPTIONS
  string folder;
  int    grid_latency;
  int    grid_stall;                          // percent of cycles without a grant
  int    corrupt;                             // flip one expected word, the bench must fail
  int    ingress_delay;                       // acceptance to pix_valid, longer than the ingress's own

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset_n_sync = 1'b0;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE
  logic             restart;
  cfg_t             cfg_shadow;
  cfg_t             cfg_active;
  logic             prep_line0;
  logic             line0_stale;
  logic             line_start;
  logic             line_ready;
  logic             line_done;
  logic             grid_req;
  logic [7:0]       grid_addr;
  logic             grid_gnt;
  logic             grid_rvalid;
  logic [383:0]     grid_rdata;
  logic [3:0]       row_we;
  logic [6:0]       row_addr;
  logic [63:0]      row_wdata;
  logic [10:0]      column_start_q;
  logic [11:0]      column_start_r;
  logic [10:0]      column_step_q;
  logic [11:0]      column_step_r;
  logic             pix_valid;
  logic [29:0]      pix_data;
  logic             pix_sof;
  logic             pix_eol;
  logic             pix_frame_end;
  logic             out_valid;
  logic [29:0]      out_data;
  logic             out_sof;
  logic             out_eol;
  logic             out_frame_end;
  bist_req_t [3:0]  bist_req;
  logic [3:0]       bist_error;

  assign bist_req = '0;

  porgy_rowinterp u_rowinterp (
    .clk            (clk),
    .reset_n_sync   (reset_n_sync),
    .scan_en        (1'b0),
    .restart        (restart),
    .cfg_shadow     (cfg_shadow),
    .cfg_active     (cfg_active),
    .prep_line0     (prep_line0),
    .line0_stale    (line0_stale),
    .line_start     (line_start),
    .line_ready     (line_ready),
    .line_done      (line_done),
    .grid_req       (grid_req),
    .grid_addr      (grid_addr),
    .grid_gnt       (grid_gnt),
    .grid_rvalid    (grid_rvalid),
    .grid_rdata     (grid_rdata),
    .row_we         (row_we),
    .row_addr       (row_addr),
    .row_wdata      (row_wdata),
    .column_start_q (column_start_q),
    .column_start_r (column_start_r),
    .column_step_q  (column_step_q),
    .column_step_r  (column_step_r)
  );

  porgy_apply u_apply (
    .clk            (clk),
    .reset_n_sync   (reset_n_sync),
    .restart        (restart),
    .cfg_active     (cfg_active),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_frame_end  (pix_frame_end),
    .row_we         (row_we),
    .row_addr       (row_addr),
    .row_wdata      (row_wdata),
    .column_start_q (column_start_q),
    .column_start_r (column_start_r),
    .column_step_q  (column_step_q),
    .column_step_r  (column_step_r),
    .line_done      (line_done),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_eol        (out_eol),
    .out_frame_end  (out_frame_end),
    .bist_req       (bist_req),
    .bist_error     (bist_error)
  );

  // STIMULUS DATA
  logic [383:0] grid_words [MAX_GRIDS * 192];
  logic [31:0]  pixel_words [MAX_PIXELS];
  logic [31:0]  expected_words [MAX_PIXELS];
  int           grid_select = 0;

  // GRID READ PORT
  // In-order returns at a fixed latency after the grant, with grants withheld at random.
  logic [15:0]      return_valid;
  logic [15:0][7:0] return_addr;
  logic             grant_allowed;

  assign grid_gnt = grid_req & grant_allowed;
  assign grid_rvalid = return_valid[grid_latency - 1];
  assign grid_rdata = grid_words[grid_select * 192 + int'(return_addr[grid_latency - 1])];

  always @(posedge clk) begin
    grant_allowed <= ($urandom_range(99) >= grid_stall);
    return_valid <= {return_valid[14:0], grid_gnt};
    return_addr <= {return_addr[14:0], grid_addr};
  end

  // INGRESS
  logic                   accept_valid = 1'b0;
  logic [29:0]            accept_data;
  logic                   accept_sof = 1'b0;
  logic                   accept_eol = 1'b0;
  logic                   accept_line_first = 1'b0;
  logic                   accept_frame_end = 1'b0;
  logic [MAX_DELAY-1:0]        delay_valid = '0;
  logic [MAX_DELAY-1:0][29:0]  delay_data;
  logic [MAX_DELAY-1:0]        delay_sof;
  logic [MAX_DELAY-1:0]        delay_eol;
  logic [MAX_DELAY-1:0]        delay_frame_end = '0;

  assign line_start = accept_valid & accept_line_first;
  assign pix_valid = delay_valid[ingress_delay - 1];
  assign pix_data = delay_data[ingress_delay - 1];
  assign pix_sof = delay_sof[ingress_delay - 1];
  assign pix_eol = delay_eol[ingress_delay - 1];
  assign pix_frame_end = delay_frame_end[ingress_delay - 1];

  always @(posedge clk) begin
    delay_valid <= {delay_valid[MAX_DELAY-2:0], accept_valid};
    delay_data <= {delay_data[MAX_DELAY-2:0], accept_data};
    delay_sof <= {delay_sof[MAX_DELAY-2:0], accept_sof};
    delay_eol <= {delay_eol[MAX_DELAY-2:0], accept_eol};
    delay_frame_end <= {delay_frame_end[MAX_DELAY-2:0], accept_frame_end};
    if (accept_valid && accept_sof) begin
      cfg_active <= cfg_shadow;
    end
  end

  // CONTROL
  // Frame end: the applied grid swaps at once and prep_line0 follows two cycles later.
  int   next_grid = -1;
  logic frame_end_pulse = 1'b0;
  logic [1:0] prep_delay = '0;
  logic prep_command = 1'b0;

  always @(posedge clk) begin
    prep_delay <= {prep_delay[0], frame_end_pulse};
    if (frame_end_pulse && next_grid >= 0) begin
      grid_select <= next_grid;
    end
  end

  assign prep_line0 = prep_delay[1] | prep_command;

  // STATUS PACKET
  // The first word of a frame waits for the status packet of the frame before it.
  int status_count = 0;
  logic [STATUS_DELAY-1:0] status_delay = '0;

  always @(posedge clk) begin
    status_delay <= {status_delay[STATUS_DELAY-2:0], out_frame_end};
    if (status_delay[STATUS_DELAY - 1]) begin
      status_count <= status_count + 1;
    end
  end

  // CHECKS
  int      errors = 0;
  int      in_count = 0;
  int      out_count = 0;
  longint  in_cycle [$];
  logic    in_sof_queue [$];
  logic    in_eol_queue [$];
  longint  frame_end_cycle [$];
  int      lines_started = 0;
  int      lines_done = 0;
  longint  line_start_cycle = 0;
  logic    in_frame = 1'b0;                   // a line of the frame has started, line_ready rises are timed
  longint  frame_prepare_cycles = 0;
  logic    line_ready_seen = 1'b0;

  always @(posedge clk) begin
    if (pix_valid) begin
      in_cycle.push_back(cycle);
      in_sof_queue.push_back(pix_sof);
      in_eol_queue.push_back(pix_eol);
      in_count <= in_count + 1;
    end
    if (pix_frame_end) begin
      frame_end_cycle.push_back(cycle);
    end
    if (line_start) begin
      lines_started <= lines_started + 1;
      line_start_cycle <= cycle;
      in_frame <= 1'b1;
    end
    if (frame_end_pulse) begin
      in_frame <= 1'b0;
    end
    if (line_done) begin
      lines_done <= lines_done + 1;
    end
    if (line_ready && !line_ready_seen && in_frame) begin
      if (cycle - line_start_cycle > frame_prepare_cycles) begin
        frame_prepare_cycles = cycle - line_start_cycle;
      end
    end
    line_ready_seen <= line_ready;
    if (out_valid) begin
      longint entered;
      logic   sof;
      logic   eol;
      logic [31:0] expected;
      entered = in_cycle.pop_front();
      sof = in_sof_queue.pop_front();
      eol = in_eol_queue.pop_front();
      expected = expected_words[out_count];
      if (corrupt != 0 && out_count == 17) begin
        expected = expected ^ 32'h1;
      end
      if (cycle - entered != longint'(LATENCY)) begin
        errors++;
        $display("ERROR pixel %0d latency %0d", out_count, cycle - entered);
      end
      if ({2'b00, out_data} !== expected || out_sof !== sof || out_eol !== eol) begin
        errors++;
        if (errors < 20) begin
          $display("ERROR pixel %0d data %08x sof %b eol %b, expected %08x sof %b eol %b", out_count,
                   {2'b00, out_data}, out_sof, out_eol, expected, sof, eol);
        end
      end
      out_count <= out_count + 1;
    end
    if (out_frame_end) begin
      longint entered;
      entered = frame_end_cycle.pop_front();
      if (cycle - entered != longint'(LATENCY)) begin
        errors++;
        $display("ERROR frame end latency %0d", cycle - entered);
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_ready();
    while (!line_ready) begin
      step();
    end
  endtask

  task automatic accept(logic [29:0] data, logic sof, logic eol, logic line_first);
    accept_valid = 1'b1;
    accept_data = data;
    accept_sof = sof;
    accept_eol = eol;
    accept_line_first = line_first;
    step();
    accept_valid = 1'b0;
    accept_sof = 1'b0;
    accept_eol = 1'b0;
    accept_line_first = 1'b0;
  endtask

  int pixel_index = 0;
  int frame_index = 0;

  // A line waits for line_ready seen in the cycle before its first word, as the registered src_tready does.
  task automatic send_frame(int lines, int last_length, int gaps, int swap, int middle_ramp);
    int width;
    int stalls;
    longint last_cycle;
    stalls = 0;
    frame_prepare_cycles = 0;
    last_cycle = 0;
    width = int'(cfg_shadow.live_width);
    for (int y = 0; y < lines; y++) begin
      int length;
      length = (y == lines - 1) ? last_length : width;
      if (y > 0) begin
        if (!line_ready) begin
          wait_ready();
          stalls += int'(cycle - last_cycle - 1);
        end
      end else begin
        while (status_count < frame_index) begin
          step();
        end
        wait_ready();
      end
      step();
      for (int x = 0; x < length; x++) begin
        if (x > 0) begin
          int gap;
          gap = (gaps != 0) ? $urandom_range(4, 1) : 1;
          for (int i = 0; i < gap; i++) begin
            step();
          end
        end
        if (y == 1 && x == 0 && middle_ramp >= 0) begin
          cfg_shadow.ramp = 9'(middle_ramp);
          line0_stale = 1'b1;
        end
        last_cycle = cycle;
        accept(pixel_words[pixel_index][29:0], (y == 0) && (x == 0), (x == length - 1) && (length == width),
               x == 0);
        line0_stale = 1'b0;
        pixel_index++;
      end
    end
    accept_frame_end = 1'b1;
    frame_end_pulse = 1'b1;
    next_grid = swap;
    step();
    accept_frame_end = 1'b0;
    frame_end_pulse = 1'b0;
    $display("FRAME %0d width %0d lines %0d stalls %0d prepare %0d", frame_index, width, lines, stalls,
             frame_prepare_cycles);
    frame_index++;
  endtask

  // SCRIPT
  initial begin
    int    handle;
    string operation;
    int    a;
    int    b;
    int    c;
    int    d;
    int    e;
    int    status;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case folder");
    end
    if (!$value$plusargs("grid_latency=%d", grid_latency)) begin
      grid_latency = 2;
    end
    if (!$value$plusargs("grid_stall=%d", grid_stall)) begin
      grid_stall = 0;
    end
    if (!$value$plusargs("corrupt=%d", corrupt)) begin
      corrupt = 0;
    end
    if (!$value$plusargs("ingress_delay=%d", ingress_delay)) begin
      ingress_delay = 3;
    end
    $readmemh({folder, "/grids.hex"}, grid_words);
    $readmemh({folder, "/pixels.hex"}, pixel_words);
    $readmemh({folder, "/expected.hex"}, expected_words);

    restart = 1'b0;
    prep_command = 1'b0;
    line0_stale = 1'b0;
    cfg_shadow = CFG_RESET;
    cfg_active = CFG_RESET;
    return_valid = '0;
    repeat (4) step();
    reset_n_sync = 1'b1;
    repeat (3) step();

    handle = $fopen({folder, "/script.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "no script in %s", folder);
    end
    forever begin
      status = $fscanf(handle, "%s", operation);
      if (status != 1 || operation == "end") begin
        break;
      end
      case (operation)
        "grid": begin
          status = $fscanf(handle, "%d", a);
          grid_select = a;
        end
        "restart": begin
          restart = 1'b1;
          step();
          restart = 1'b0;
          repeat (5) step();
        end
        "prep": begin
          prep_command = 1'b1;
          step();
          prep_command = 1'b0;
        end
        "config": begin
          status = $fscanf(handle, "%d %d %d %d", a, b, c, d);
          cfg_shadow.live_width = 13'(a);
          cfg_shadow.live_height = 12'(b);
          cfg_shadow.ramp = 9'(c);
          cfg_shadow.apply_enable = d[0];
          line0_stale = 1'b1;
          step();
          line0_stale = 1'b0;
        end
        "idle": begin
          status = $fscanf(handle, "%d", a);
          repeat (a) step();
        end
        "frame": begin
          status = $fscanf(handle, "%d %d %d %d %d", a, b, c, d, e);
          send_frame(a, b, c, d, e);
        end
        default: begin
          $fatal(1, "unknown operation %s", operation);
        end
      endcase
    end

    repeat (40) step();
    if (out_count != pixel_index) begin
      errors++;
      $display("ERROR %0d pixels out of %0d", out_count, pixel_index);
    end
    if (lines_done != lines_started) begin
      errors++;
      $display("ERROR %0d lines done of %0d started", lines_done, lines_started);
    end
    $display("pixels %0d lines %0d grid latency %0d stall %0d", out_count, lines_started, grid_latency, grid_stall);
    if (errors == 0) begin
      $display("LIVE PASS");
    end else begin
      $display("LIVE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
