// Frame events, restart sequence and memory test sequence.
module porgy_control
  import porgy_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n_sync,

  // FRAME EVENTS
  input  cfg_t        cfg_active,
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        mesh_we,
  input  logic [7:0]  mesh_addr,
  input  logic        mbist_request,
  output logic        input_hold,
  output logic        restart,
  output logic        mesh_current,

  // STATS FRAME
  output logic        stats_start,
  output cfg_t        cfg_stats,
  output logic        stats_abandon,
  input  logic        fetch_idle,
  input  logic        error_beat,
  input  logic        grid_done,

  // COEFFICIENT GRID
  output logic        grid_applied,
  output logic        grid_fill,
  input  logic        grid_fill_done,
  output logic        prep_line0,

  // MEMORY TEST
  output logic        mbist_start,
  input  logic [3:0]  mbist_done,
  input  logic [3:0]  mbist_fail,

  // STATUS
  output logic        status_request,
  input  logic        status_sent,
  input  logic        status_done,
  output logic [15:0] grid_count,
  output logic        stats_running,
  output logic        stats_abandoned,
  output logic        fabric_flag,
  output logic        mesh_valid,
  output logic        mbist_status_done,
  output logic        mbist_pass,
  output logic [3:0]  mbist_fail_group
);

  // RESET
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  // SEQUENCE STATES
  typedef enum logic [3:0] {
    RESET_WAIT,
    RESTART,
    FILL,
    PREPARE,
    RUN,
    TEST_HOLD,
    TEST_DRAIN,
    TEST_RUN,
    TEST_REPORT
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       wait_over;

  assign wait_over = wait_count == 3'd3;

  // FRAME TRACKING
  logic frame_open;
  logic frame_open_next;
  logic status_pending;                       // frame ended, its last status word not yet sent
  logic test_pending;
  logic test_pending_next;
  logic test_hold;

  assign frame_open_next = (frame_open | frame_start) & !frame_end;
  assign test_pending_next = test_pending | mbist_request;
  assign test_hold = (state == RUN) & test_pending_next & !frame_open_next;

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      frame_open <= 1'b0;
      status_pending <= 1'b0;
    end else begin
      frame_open <= frame_open_next;
      status_pending <= frame_end | (status_pending & !status_done);
    end
  end

  // STATS FRAME START
  logic next_complete;                        // node 186 was the last mesh write
  logic stats_go;
  logic swap_mesh;
  logic start_stats;

  assign stats_go = frame_start & !stats_running & cfg_active.stats_enable;
  assign swap_mesh = stats_go & next_complete;
  assign start_stats = stats_go & (mesh_valid | next_complete);

  // STATS FRAME END
  logic grid_ready;                           // the running stats frame finished its grid
  logic stats_error;                          // error beat seen in the running stats frame
  logic grid_ready_now;
  logic end_stats;
  logic apply_grid;
  logic abandon;

  assign grid_ready_now = grid_ready | (stats_running & grid_done);
  assign end_stats = frame_end & stats_running & grid_ready_now;
  assign apply_grid = end_stats & !stats_error & !error_beat;
  assign abandon = test_hold & stats_running & !end_stats;

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      stats_running <= 1'b0;
      grid_ready <= 1'b0;
      stats_error <= 1'b0;
      stats_start <= 1'b0;
    end else begin
      stats_start <= start_stats;

      if (start_stats) begin
        stats_running <= 1'b1;
        grid_ready <= 1'b0;
        stats_error <= 1'b0;
      end else if (end_stats | abandon) begin
        stats_running <= 1'b0;
        grid_ready <= 1'b0;
      end else begin
        grid_ready <= grid_ready_now;
        stats_error <= stats_error | (stats_running & error_beat);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_stats) begin
      cfg_stats <= cfg_active;
    end
  end

  // MESH
  always_ff @(posedge clk) begin
    if (reset_q) begin
      mesh_current <= 1'b0;
    end else if (swap_mesh) begin
      mesh_current <= !mesh_current;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q | restart | mbist_start) begin
      next_complete <= 1'b0;
      mesh_valid <= 1'b0;
    end else begin
      if (swap_mesh) begin
        next_complete <= 1'b0;
      end else if (mesh_we) begin
        next_complete <= mesh_addr == 8'(MESH_NODES - 1);
      end

      if (swap_mesh) begin
        mesh_valid <= 1'b1;
      end
    end
  end

  // GRID SWAP
  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      grid_applied <= 1'b0;
      grid_count <= '0;
    end else if (apply_grid) begin
      grid_applied <= !grid_applied;
      if (grid_count != 16'hFFFF) begin
        grid_count <= grid_count + 16'd1;
      end
    end
  end

  // MEMORY TEST RESULT
  logic [3:0] done_seen;
  logic [3:0] fail_seen;

  always_ff @(posedge clk) begin
    if (state != TEST_RUN) begin
      done_seen <= '0;
      fail_seen <= '0;
    end else if (wait_over) begin
      for (int group = 0; group < 4; group++) begin
        if (mbist_done[group] & !done_seen[group]) begin
          done_seen[group] <= 1'b1;
          fail_seen[group] <= mbist_fail[group];
        end
      end
    end
  end

  // SEQUENCER
  // The restart waits four cycles after reset so that every unit's reset register has
  // released. A controller's done is read from the third cycle after mbist_start, when a
  // level left from the previous test has fallen.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      state <= RESET_WAIT;
      wait_count <= '0;
      input_hold <= 1'b1;
      test_pending <= 1'b0;
      restart <= 1'b0;
      grid_fill <= 1'b0;
      prep_line0 <= 1'b0;
      stats_abandon <= 1'b0;
      mbist_start <= 1'b0;
      status_request <= 1'b0;
    end else begin
      restart <= 1'b0;
      grid_fill <= 1'b0;
      prep_line0 <= frame_end;
      stats_abandon <= abandon;
      mbist_start <= 1'b0;
      status_request <= 1'b0;
      test_pending <= test_pending_next;

      if (!wait_over) begin
        wait_count <= wait_count + 3'd1;
      end

      case (state)
        RESET_WAIT: begin
          if (wait_over) begin
            state <= RESTART;
            restart <= 1'b1;
          end
        end
        RESTART: begin
          state <= FILL;
          grid_fill <= 1'b1;
        end
        FILL: begin
          if (grid_fill_done) begin
            state <= PREPARE;
            wait_count <= '0;
            prep_line0 <= 1'b1;
          end
        end
        PREPARE: begin
          if (wait_count == 3'd1) begin
            state <= RUN;
            input_hold <= 1'b0;
          end
        end
        RUN: begin
          if (test_hold) begin
            state <= TEST_HOLD;
            input_hold <= 1'b1;
          end
        end
        TEST_HOLD: begin
          state <= TEST_DRAIN;
          wait_count <= '0;
        end
        TEST_DRAIN: begin
          if (wait_over & fetch_idle & !status_pending) begin
            state <= TEST_RUN;
            wait_count <= '0;
            test_pending <= 1'b0;
            mbist_start <= 1'b1;
          end
        end
        TEST_RUN: begin
          if (&done_seen) begin
            state <= TEST_REPORT;
            status_request <= 1'b1;
          end
        end
        TEST_REPORT: begin
          if (status_done) begin
            state <= RESTART;
            restart <= 1'b1;
          end
        end
        default: state <= RESET_WAIT;
      endcase
    end
  end

  // STATUS FLAGS
  // Sticky flags clear on status_sent, the cycle in which the egress samples them.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      fabric_flag <= 1'b0;
      stats_abandoned <= 1'b0;
      mbist_status_done <= 1'b0;
      mbist_pass <= 1'b0;
      mbist_fail_group <= '0;
    end else begin
      fabric_flag <= (fabric_flag & !status_sent) | error_beat;
      stats_abandoned <= (stats_abandoned & !status_sent) | abandon;

      if ((state == TEST_RUN) & (&done_seen)) begin
        mbist_status_done <= 1'b1;
        mbist_pass <= !(|fail_seen);
        mbist_fail_group <= fail_seen;
      end else if (status_sent) begin
        mbist_status_done <= 1'b0;
        mbist_pass <= 1'b0;
        mbist_fail_group <= '0;
      end
    end
  end

endmodule
