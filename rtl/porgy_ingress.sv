// Source stream front end with packet decode, registers and frame tracking.
module porgy_ingress
  import porgy_pkg::*;
#(
  parameter int CREDITS = 24                  // egress buffer depth, at most 31
) (
  input  logic        clk,
  input  logic        reset_n_sync,

  // SOURCE STREAM
  input  logic        src_tvalid,
  output logic        src_tready,
  input  logic [31:0] src_tdata,
  input  logic [2:0]  src_tuser,
  input  logic        src_tlast,

  // PIXEL PATH
  output logic        pix_valid,
  output logic [29:0] pix_data,
  output logic        pix_sof,
  output logic        pix_eol,
  output logic        pix_frame_end,
  input  logic        pix_credit,

  // REGISTERS
  output cfg_t        cfg_shadow,
  output cfg_t        cfg_active,
  output logic        mesh_we,
  output logic [7:0]  mesh_addr,
  output logic [31:0] mesh_wdata,

  // FRAME EVENTS
  output logic        frame_start,
  output logic        frame_end,
  output logic        line_start,
  input  logic        line_ready,
  output logic        line0_stale,
  output logic        mbist_request,
  input  logic        input_hold,
  input  logic        restart,
  input  logic        status_sent,
  input  logic        status_done,

  // STATUS
  output logic [7:0]  dropped_packets,
  output logic        frame_restart
);

  // RESET
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  // PORT REGISTER
  // A word stays here only when it is a first word of a frame that must wait. The ready
  // register drops in the cycle after any pixel, so no second word arrives behind it.
  logic        ready_q;
  logic        accept;
  logic        word_valid;
  logic [31:0] word_data;
  logic [2:0]  word_user;
  logic        word_last;
  logic        word_hold;

  assign src_tready = ready_q & reset_n_sync;
  assign accept = src_tvalid & src_tready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept | (word_valid & word_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (src_tready) begin
      word_data <= src_tdata;
      word_user <= src_tuser;
      word_last <= src_tlast;
    end
  end

  // WORD TYPE
  logic word_pixel;
  logic word_config;
  logic word_other;
  logic word_sof;

  assign word_pixel = word_valid & (word_user[2:1] == PKT_PIXEL);
  assign word_config = word_valid & (word_user[2:1] == PKT_CONFIG);
  assign word_other = word_valid & word_user[2];
  assign word_sof = word_user[0];

  // FRAME STATE
  logic        expect_first;                  // the next pixel must carry tuser[0]
  logic        line_open;
  logic [11:0] lines_left;                    // lines after the current one
  logic        status_pending;                // frame ended, last status word not yet sent
  logic        line_ok;
  logic        first_ok;
  logic        early_end;
  logic        start_frame;
  logic        pass;
  logic        start_line;
  logic        discard;
  logic        last_line;
  logic        end_frame;

  // The row interpolator answers line_start and line0_stale one cycle later, so line_ready
  // is ignored in the cycle of either pulse.
  assign line_ok = line_ready & !line_start & !line0_stale;
  assign first_ok = !status_pending & line_ok & !input_hold;

  assign early_end = word_pixel & word_sof & !expect_first;
  assign start_frame = word_pixel & word_sof & expect_first & first_ok;
  assign word_hold = word_pixel & word_sof & !start_frame;
  assign discard = word_pixel & !word_sof & expect_first;
  assign pass = start_frame | (word_pixel & !word_sof & !expect_first);
  assign start_line = start_frame | (pass & !line_open);
  assign last_line = start_frame ? (cfg_shadow.live_height == 12'd1) : (lines_left == 12'd0);
  assign end_frame = early_end | (pass & word_last & last_line);

  logic        expect_first_next;
  logic        line_open_next;
  logic        status_pending_next;

  always_comb begin
    expect_first_next = expect_first;
    line_open_next = line_open;
    status_pending_next = status_pending;

    if (status_done) begin
      status_pending_next = 1'b0;
    end

    if (start_frame) begin
      expect_first_next = 1'b0;
    end

    if (pass) begin
      line_open_next = !word_last;
    end

    if (end_frame) begin
      expect_first_next = 1'b1;
      line_open_next = 1'b0;
      status_pending_next = 1'b1;
    end

    if (restart) begin
      expect_first_next = 1'b1;
      line_open_next = 1'b0;
      status_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      expect_first <= 1'b1;
      line_open <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      expect_first <= expect_first_next;
      line_open <= line_open_next;
      status_pending <= status_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      lines_left <= cfg_shadow.live_height - (word_last ? 12'd2 : 12'd1);
    end else if (pass & word_last) begin
      lines_left <= lines_left - 12'd1;
    end
  end

  // CONFIGURATION PACKETS
  logic        config_open;                   // header seen, data words follow
  logic [15:0] config_addr;
  logic        config_header;
  logic        config_write;
  logic        config_open_next;
  logic [15:0] config_addr_next;
  logic        write_mesh;
  logic        write_command;
  logic        write_line0;

  assign config_header = word_config & !config_open;
  assign config_write = word_config & config_open;
  assign config_open_next = word_config ? !word_last : config_open;

  always_comb begin
    config_addr_next = config_addr;
    if (config_header) begin
      config_addr_next = word_data[15:0];
    end else if (config_write) begin
      config_addr_next = config_addr + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      config_open <= 1'b0;
    end else begin
      config_open <= config_open_next;
    end
  end

  always_ff @(posedge clk) begin
    config_addr <= config_addr_next;
  end

  assign write_mesh = config_write & (config_addr < 16'(MESH_NODES));
  assign write_command = config_write & (config_addr == REG_COMMAND);
  assign write_line0 = config_write & ((config_addr == REG_LIVE_SIZE) | (config_addr == REG_RAMP));

  // SHADOW AND ACTIVE REGISTERS
  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_shadow <= CFG_RESET;
    end else if (config_write) begin
      case (config_addr)
        REG_LIVE_SIZE: begin
          cfg_shadow.live_width <= word_data[12:0];
          cfg_shadow.live_height <= word_data[27:16];
        end
        REG_STATS_TILES: begin
          cfg_shadow.tiles_x <= word_data[3:0];
          cfg_shadow.tiles_y <= word_data[11:8];
        end
        REG_SRC_BASE_LO: cfg_shadow.src_base[31:5] <= word_data[31:5];
        REG_SRC_BASE_HI: cfg_shadow.src_base[39:32] <= word_data[7:0];
        REG_REF_BASE_LO: cfg_shadow.ref_base[31:5] <= word_data[31:5];
        REG_REF_BASE_HI: cfg_shadow.ref_base[39:32] <= word_data[7:0];
        REG_STRIDE: begin
          cfg_shadow.src_stride <= word_data[15:5];
          cfg_shadow.ref_stride <= word_data[31:21];
        end
        REG_FIT: begin
          cfg_shadow.lambda <= word_data[15:0];
          cfg_shadow.min_count <= word_data[31:16];
        end
        REG_FILTER: cfg_shadow.filter_weight <= word_data[8:0];
        REG_RAMP: cfg_shadow.ramp <= word_data[8:0];
        REG_CONTROL: begin
          cfg_shadow.stats_enable <= word_data[0];
          cfg_shadow.apply_enable <= word_data[1];
        end
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cfg_active <= CFG_RESET;
    end else if (start_frame) begin
      cfg_active <= cfg_shadow;
    end
  end

  // MESH WRITES
  always_ff @(posedge clk) begin
    if (reset_q) begin
      mesh_we <= 1'b0;
    end else begin
      mesh_we <= write_mesh;
    end
  end

  always_ff @(posedge clk) begin
    if (write_mesh) begin
      mesh_addr <= config_addr[7:0];
      mesh_wdata <= word_data;
    end
  end

  // EVENT PULSES
  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      line_start <= 1'b0;
      line0_stale <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      frame_start <= start_frame;
      frame_end <= end_frame;
      line_start <= start_line;
      line0_stale <= write_line0;
      mbist_request <= write_command & word_data[0];
    end
  end

  // DROPPED PACKETS
  logic skip_open;                            // inside a status or reserved packet
  logic skip_first;

  assign skip_first = word_other & !skip_open;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      skip_open <= 1'b0;
      dropped_packets <= '0;
      frame_restart <= 1'b0;
    end else begin
      if (word_other) begin
        skip_open <= !word_last;
      end

      if (status_sent) begin
        dropped_packets <= 8'(skip_first);
      end else if (skip_first & (dropped_packets != 8'hFF)) begin
        dropped_packets <= dropped_packets + 8'd1;
      end

      frame_restart <= (frame_restart & !status_sent) | discard | early_end;
    end
  end

  // CREDITS
  logic       credit_return;
  logic [4:0] credits;
  logic [4:0] credits_next;

  assign credits_next = credits - {4'd0, pass} + {4'd0, credit_return};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_return <= 1'b0;
      credits <= 5'(CREDITS);
    end else begin
      credit_return <= pix_credit;
      credits <= credits_next;
    end
  end

  // READY
  // Decided from the state after the word in the port register and from the word accepted
  // in this cycle. A pixel closes the port for one cycle. Between frames a write to
  // LIVE_SIZE, RAMP or COMMAND also closes it until line 0 or the memory test hold is
  // settled, so a first word never waits after it has been accepted.
  logic        port_pixel;
  logic        port_write;
  logic        risky_addr;
  logic        between_frames;
  logic        line_needed;
  logic        line_ok_next;
  logic        ready_next;

  assign port_pixel = accept & (src_tuser[2:1] == PKT_PIXEL);
  assign port_write = accept & (src_tuser[2:1] == PKT_CONFIG) & config_open_next;
  assign risky_addr = (config_addr_next == REG_LIVE_SIZE) | (config_addr_next == REG_RAMP) |
                      (config_addr_next == REG_COMMAND);
  assign between_frames = expect_first_next;
  assign line_needed = !line_open_next;
  assign line_ok_next = line_ok & !start_line & !write_line0;

  always_comb begin
    ready_next = !input_hold & !word_hold & !port_pixel & (credits_next != 5'd0);

    if (line_needed & !line_ok_next) begin
      ready_next = 1'b0;
    end

    if (between_frames) begin
      if (status_pending_next | (port_write & risky_addr) | write_command | mbist_request) begin
        ready_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // PIXEL STAGES
  // The second stage carries the word to the apply unit across the die.
  logic        stage_valid;
  logic [29:0] stage_data;
  logic        stage_sof;
  logic        stage_eol;
  logic        stage_frame_end;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stage_valid <= 1'b0;
      stage_frame_end <= 1'b0;
      pix_valid <= 1'b0;
      pix_frame_end <= 1'b0;
    end else begin
      stage_valid <= pass;
      stage_frame_end <= frame_end;
      pix_valid <= stage_valid;
      pix_frame_end <= stage_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      stage_data <= word_data[29:0];
      stage_sof <= start_frame;
      stage_eol <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      pix_data <= stage_data;
      pix_sof <= stage_sof;
      pix_eol <= stage_eol;
    end
  end

endmodule
