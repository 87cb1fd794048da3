// Corrected stream output buffer and status packets.
module porgy_egress
  import porgy_pkg::*;
#(
  parameter int DEPTH = 24                    // pixel words, the ingress credits
) (
  input  logic        clk,
  input  logic        reset_n_sync,
  input  logic        restart,

  // PIXEL PATH
  input  logic        out_valid,
  input  logic [29:0] out_data,
  input  logic        out_sof,
  input  logic        out_eol,
  input  logic        out_frame_end,
  output logic        pix_credit,

  // STATUS
  input  status_t     status,
  input  logic        status_request,
  output logic        status_sent,
  output logic        status_done,

  // CORRECTED STREAM
  output logic        cor_tvalid,
  input  logic        cor_tready,
  output logic [31:0] cor_tdata,
  output logic [2:0]  cor_tuser,
  output logic        cor_tlast
);

  // The buffer alone holds every credited pixel, since the output register may hold a status word.
  localparam int ENTRIES = DEPTH;

  // RESET
  logic reset_q;

  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= !reset_n_sync;
  end

  // BUFFER
  logic [31:0] buffer [ENTRIES];              // {sof, eol, pixel}
  logic [4:0]  write_index;
  logic [4:0]  read_index;
  logic [4:0]  count;
  logic        push;
  logic        pop;
  logic        load;

  assign push = out_valid;
  assign load = !cor_tvalid | cor_tready;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_index] <= {out_sof, out_eol, out_data};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= (write_index == 5'(ENTRIES - 1)) ? 5'd0 : write_index + 5'd1;
      end

      if (pop) begin
        read_index <= (read_index == 5'(ENTRIES - 1)) ? 5'd0 : read_index + 5'd1;
      end

      count <= count + {4'd0, push} - {4'd0, pop};
    end
  end

  // STATUS MARKER
  // At most one marker waits at a time, because the next frame's first word is held until
  // status_done and a memory test starts only after status_sent. It is kept as the number of
  // buffered pixels ahead of it.
  logic       marker;
  logic [4:0] marker_ahead;
  logic       marker_head;
  logic       sending;
  logic [1:0] send_index;

  assign marker_head = marker & (marker_ahead == 5'd0);
  assign pop = (count != 5'd0) & !marker_head & !sending & load;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      marker <= 1'b0;
      status_sent <= 1'b0;
    end else begin
      status_sent <= marker_head & !status_sent & !sending;

      if (out_frame_end | status_request) begin
        marker <= 1'b1;
      end else if (status_sent) begin
        marker <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_frame_end | status_request) begin
      marker_ahead <= count - {4'd0, pop};
    end else if (pop) begin
      marker_ahead <= marker_ahead - 5'd1;
    end
  end

  // FRAME COUNT
  logic [15:0] frames;

  always_ff @(posedge clk) begin
    if (reset_q | restart) begin
      frames <= '0;
    end else if (out_frame_end & (frames != 16'hFFFF)) begin
      frames <= frames + 16'd1;
    end
  end

  // STATUS WORDS
  // Sampled in the cycle of status_sent, in which the other units clear their counters.
  logic [31:0] status_word [3];

  always_ff @(posedge clk) begin
    if (status_sent) begin
      status_word[0] <= {status.grid_count, frames};
      status_word[1] <= {status.dropped_packets, status.kept_bins, status.outside_samples};
      status_word[2] <= {20'd0, status.mbist_fail_group, 1'b0, status.mbist_pass, status.mbist_done,
                         status.frame_restart, status.mesh_valid, status.stats_running,
                         status.stats_abandoned, status.fabric_error};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sending <= 1'b0;
      send_index <= '0;
    end else if (status_sent) begin
      sending <= 1'b1;
      send_index <= '0;
    end else if (sending & load) begin
      sending <= send_index != 2'd2;
      send_index <= send_index + 2'd1;
    end
  end

  // OUTPUT REGISTER
  // cor_tvalid falls at the first edge after reset_n_sync does, one cycle before this
  // unit's own reset register, so that no word leaves while the block is in reset.
  logic        cor_pixel;
  logic [31:0] head;

  assign head = buffer[read_index];

  always_ff @(posedge clk) begin
    if (reset_q | !reset_n_sync) begin
      cor_tvalid <= 1'b0;
    end else if (load) begin
      cor_tvalid <= sending | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      cor_tuser <= '0;
      cor_tlast <= 1'b0;
      cor_pixel <= 1'b0;
    end else if (load & sending) begin
      cor_tuser <= {PKT_STATUS, 1'b0};
      cor_tlast <= send_index == 2'd2;
      cor_pixel <= 1'b0;
    end else if (pop) begin
      cor_tuser <= {PKT_PIXEL, head[31]};
      cor_tlast <= head[30];
      cor_pixel <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load & sending) begin
      cor_tdata <= status_word[send_index];
    end else if (pop) begin
      cor_tdata <= {2'b00, head[29:0]};
    end
  end

  // CREDIT RETURN AND PACKET END
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pix_credit <= 1'b0;
      status_done <= 1'b0;
    end else begin
      pix_credit <= cor_tvalid & cor_tready & cor_pixel;
      status_done <= cor_tvalid & cor_tready & !cor_pixel & cor_tlast;
    end
  end

endmodule
