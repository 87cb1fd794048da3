// Camera-switch color and exposure matcher, top level.
module porgy
  import porgy_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // SOURCE STREAM
  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [31:0]  src_tdata,
  input  logic [2:0]   src_tuser,
  input  logic         src_tlast,

  // CORRECTED STREAM
  output logic         cor_tvalid,
  input  logic         cor_tready,
  output logic [31:0]  cor_tdata,
  output logic [2:0]   cor_tuser,
  output logic         cor_tlast,

  // FABRIC READ MASTER
  output logic         mem_arvalid,
  input  logic         mem_arready,
  output logic [39:0]  mem_araddr,
  output logic [7:0]   mem_arlen,
  input  logic         mem_rvalid,
  output logic         mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [1:0]   mem_rresp,
  input  logic         mem_rlast,

  // TEST
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESET
  logic reset_n_sync;

  porgy_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_n_sync (reset_n_sync)
  );

  // CONFIGURATION AND FRAME EVENTS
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
  logic        line_ready;
  logic        line0_stale;
  logic        mbist_request;
  logic        input_hold;
  logic        restart;
  logic        stats_start;
  logic        stats_abandon;
  logic        fetch_idle;
  logic        error_beat;
  logic        grid_done;
  logic        grid_applied;
  logic        grid_fill;
  logic        grid_fill_done;
  logic        prep_line0;
  logic        status_request;
  logic        status_sent;
  logic        status_done;
  status_t     status;

  // PIXEL PATH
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

  // STATS FRONT
  logic        fetch_mesh_req;
  logic [7:0]  fetch_mesh_addr;
  logic        fetch_mesh_gnt;
  logic        fetch_mesh_rvalid;
  logic [31:0] fetch_mesh_rdata;
  logic        sample_mesh_req;
  logic [7:0]  sample_mesh_addr;
  logic        sample_mesh_gnt;
  logic        sample_mesh_rvalid;
  logic [31:0] sample_mesh_rdata;
  logic        tile_valid;
  logic        tile_ready;
  tile_t       tile;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_ref;
  logic        beat_row_odd;
  logic [4:0]  beat_slot;
  logic [2:0]  beat_index;
  logic        beat_last;
  logic [255:0] beat_data;
  logic        src_row_free;
  logic        ref_slots_free;
  logic [4:0]  ref_slots_count;
  logic [15:0] outside_samples;

  // STATS BACK
  logic        pair_valid;
  logic        pair_ready;
  logic [6:0]  pair_cell;
  logic        pair_first;
  logic        pair_last;
  logic        pair_inside;
  logic [29:0] pair_src;
  logic [29:0] pair_ref;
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
  logic [7:0]  kept_bins;

  // LIVE COEFFICIENTS
  logic        ri_grid_req;
  logic [7:0]  ri_grid_addr;
  logic        ri_grid_gnt;
  logic        ri_grid_rvalid;
  logic [383:0] ri_grid_rdata;
  logic [3:0]  row_we;
  logic [6:0]  row_addr;
  logic [63:0] row_wdata;
  logic [10:0] column_start_q;
  logic [11:0] column_start_r;
  logic [10:0] column_step_q;
  logic [11:0] column_step_r;
  logic        line_done;

  // MEMORY BIST
  logic        mbist_start;
  logic [3:0]  mbist_done;
  logic [3:0]  mbist_fail;
  bist_req_t [1:0] mesh_bist_req;
  logic [1:0]  mesh_bist_error;
  bist_req_t [1:0] src_bist_req;
  logic [1:0]  src_bist_error;
  bist_req_t [3:0] ref_bist_req;
  logic [3:0]  ref_bist_error;
  bist_req_t [2:0] moment_bist_req;
  logic [2:0]  moment_bist_error;
  bist_req_t [3:0] row_bist_req;
  logic [3:0]  row_bist_error;
  bist_req_t [5:0] grid_bist_req;
  logic [5:0]  grid_bist_error;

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
    .scan_en         (scan_en),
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
    .error_beat      (error_beat),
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
    .scan_en         (scan_en),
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

  assign status.outside_samples = outside_samples;

  porgy_moments u_moments (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .scan_en       (scan_en),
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
    .scan_en       (scan_en),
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

  assign status.kept_bins = kept_bins;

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
    .ri_req        (ri_grid_req),
    .ri_addr       (ri_grid_addr),
    .ri_gnt        (ri_grid_gnt),
    .ri_rvalid     (ri_grid_rvalid),
    .ri_rdata      (ri_grid_rdata),
    .bist_req      (grid_bist_req),
    .bist_error    (grid_bist_error)
  );

  porgy_rowinterp u_rowinterp (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (scan_en),
    .restart      (restart),
    .cfg_shadow   (cfg_shadow),
    .cfg_active   (cfg_active),
    .prep_line0   (prep_line0),
    .line0_stale  (line0_stale),
    .line_start   (line_start),
    .line_ready   (line_ready),
    .line_done    (line_done),
    .grid_req     (ri_grid_req),
    .grid_addr    (ri_grid_addr),
    .grid_gnt     (ri_grid_gnt),
    .grid_rvalid  (ri_grid_rvalid),
    .grid_rdata   (ri_grid_rdata),
    .row_we       (row_we),
    .row_addr     (row_addr),
    .row_wdata    (row_wdata),
    .column_start_q (column_start_q),
    .column_start_r (column_start_r),
    .column_step_q  (column_step_q),
    .column_step_r  (column_step_r)
  );

  porgy_apply u_apply (
    .clk           (clk),
    .reset_n_sync  (reset_n_sync),
    .restart       (restart),
    .cfg_active    (cfg_active),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_frame_end (pix_frame_end),
    .row_we        (row_we),
    .row_addr      (row_addr),
    .row_wdata     (row_wdata),
    .column_start_q (column_start_q),
    .column_start_r (column_start_r),
    .column_step_q  (column_step_q),
    .column_step_r  (column_step_r),
    .line_done     (line_done),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_sof       (out_sof),
    .out_eol       (out_eol),
    .out_frame_end (out_frame_end),
    .bist_req      (row_bist_req),
    .bist_error    (row_bist_error)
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

  // MEMORY BIST CONTROLLERS
  porgy_mbist #(
    .MACROS (4),
    .DEPTHS ({16'd128, 16'd128, 16'd256, 16'd256})
  ) u_mbist_0 (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .done         (mbist_done[0]),
    .fail         (mbist_fail[0]),
    .bist_req     ({src_bist_req, mesh_bist_req}),
    .bist_error   ({src_bist_error, mesh_bist_error})
  );

  porgy_mbist #(
    .MACROS (4),
    .DEPTHS ({16'd256, 16'd256, 16'd256, 16'd256})
  ) u_mbist_1 (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .done         (mbist_done[1]),
    .fail         (mbist_fail[1]),
    .bist_req     (ref_bist_req),
    .bist_error   (ref_bist_error)
  );

  porgy_mbist #(
    .MACROS (7),
    .DEPTHS ({16'd128, 16'd128, 16'd128, 16'd128, 16'd64, 16'd64, 16'd64})
  ) u_mbist_2 (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .done         (mbist_done[2]),
    .fail         (mbist_fail[2]),
    .bist_req     ({row_bist_req, moment_bist_req}),
    .bist_error   ({row_bist_error, moment_bist_error})
  );

  porgy_mbist #(
    .MACROS (6),
    .DEPTHS ({16'd256, 16'd256, 16'd256, 16'd256, 16'd256, 16'd256})
  ) u_mbist_3 (
    .clk          (clk),
    .reset_n_sync (reset_n_sync),
    .scan_en      (scan_en),
    .start        (mbist_start),
    .done         (mbist_done[3]),
    .fail         (mbist_fail[3]),
    .bist_req     (grid_bist_req),
    .bist_error   (grid_bist_error)
  );

endmodule
