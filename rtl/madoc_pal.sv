// ----------------------------------------------------------------------------
// madoc_pal.sv
// Palette and color-index search block, top level
// ----------------------------------------------------------------------------

module madoc_pal #(parameter int DISTANCE_LANES = 4) (
  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,
  // samples
  input  logic [127:0] smp_tdata,
  input  logic         smp_tvalid,
  output logic         smp_tready,
  input  logic         smp_tlast,
  // commands
  input  logic [127:0] cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  // results
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  // AHB-Lite slave
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic hclk_core_rst_n;
  logic rst;

  madoc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // The hclk copy is taken from the core copy, so that one synchronizer
  // decides whether a short pulse on core_rst_n is a reset in both domains
  madoc_reset_sync u_hclk_core_reset (
    .clk       (hclk),
    .rst_n_in  (core_rst_n_sync),
    .test_mode (test_mode),
    .rst_n_out (hclk_core_rst_n)
  );

  assign rst = ~core_rst_n_sync;

  // ==========================================================================
  // Block clock gate
  // ==========================================================================

  // Only the reset synchronizers, the register handshake and this gate's own
  // hold counter run on core_clk. Every unit runs on core_work_clk, which
  // stops when no input is offered and nothing is in flight. An input beat
  // offered while the gate is shut opens it for the next edge, because the
  // gate latches its enable while core_clk is low.
  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  logic       core_work_clk;
  logic       work;
  logic       work_hold;
  logic       access_pending;
  logic       loader_ready;
  logic       sequencer_cmd_ready;
  logic       formatter_valid;
  logic [3:0] outstanding;
  logic [3:0] hold_q;

  assign work = rst
              | (smp_tvalid & loader_ready)
              | (cmd_valid & sequencer_cmd_ready)
              | formatter_valid
              | (outstanding != 4'd0)
              | access_pending;

  // Pipelines behind the last result or access settle within the hold
  always_ff @(posedge core_clk) begin
    if (work) begin
      hold_q <= HOLD_CYCLES;
    end else if (work_hold) begin
      hold_q <= hold_q - 4'd1;
    end
  end

  assign work_hold = hold_q != 4'd0;

  madoc_clock_gate u_work_gate (
    .clk       (core_clk),
    .enable    (work | work_hold),
    .test_mode (test_mode),
    .gated_clk (core_work_clk)
  );

  // ==========================================================================
  // Nets between units
  // ==========================================================================

  // samples and source banks
  logic         wr_valid;
  logic         wr_bank;
  logic [1:0]   wr_plane;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic [1:0]   bank_full;
  logic [1:0]   sb_loaded;
  logic         bank_release_valid;
  logic         bank_release_bank;
  logic         sample_framing;

  // minimum and maximum
  logic         mm_cmd_valid;
  logic         mm_cmd_ready;
  logic [31:0]  mm_cmd_cand;
  logic         mm_res_valid;
  logic [7:0]   mm_res_min_y;
  logic [7:0]   mm_res_max_y;
  logic [7:0]   mm_res_min_u;
  logic [7:0]   mm_res_max_u;
  logic [7:0]   mm_res_min_v;
  logic [7:0]   mm_res_max_v;
  logic         mm_req;
  logic         mm_gnt;
  logic         mm_bank;
  logic         mm_chroma;
  logic [7:0]   mm_addr;
  logic         mm_rvalid;
  logic [127:0] mm_rdata_y;
  logic [127:0] mm_rdata_u;
  logic [127:0] mm_rdata_v;

  // array reads
  logic         arr_req;
  logic         arr_bank;
  logic         arr_chroma;
  logic [7:0]   arr_addr;
  logic         arr_rvalid;
  logic [127:0] arr_rdata_y;
  logic [127:0] arr_rdata_u;
  logic [127:0] arr_rdata_v;

  // index lane reads
  logic         idx_req;
  logic         idx_gnt;
  logic         idx_bank;
  logic         idx_chroma;
  logic [7:0]   idx_addr;
  logic         idx_rvalid;
  logic [127:0] idx_rdata_y;
  logic [127:0] idx_rdata_u;
  logic [127:0] idx_rdata_v;

  // map ring
  logic         fa_we;
  logic         fa_plane;
  logic [7:0]   fa_addr;
  logic [63:0]  fa_wdata;
  logic         ix_req;
  logic         ix_gnt;
  logic         ix_we;
  logic         ix_plane;
  logic [7:0]   ix_addr;
  logic [63:0]  ix_wdata;
  logic         ix_rvalid;
  logic [63:0]  ix_rdata;
  logic         fm_req;
  logic         fm_gnt;
  logic         fm_plane;
  logic [7:0]   fm_addr;
  logic         fm_rvalid;
  logic [63:0]  fm_rdata;
  logic         ring_free;

  // commands and status
  logic         nbr_valid;
  logic [15:0]  nbr_sizes;
  logic [63:0]  nbr_above_y;
  logic [63:0]  nbr_left_y;
  logic [63:0]  nbr_above_u;
  logic [63:0]  nbr_left_u;
  logic         ctrl_pause;
  logic         result_done;
  logic         drained;
  logic         busy;
  logic         cmd_type_error;
  logic         cmd_overflow_error;
  logic         cmd_orphan_error;

  // tiles and centroids
  logic         tile_first;
  logic         tile_last;
  logic         tile_final;
  logic         tile_slot;
  logic [7:0]   tile_map_addr;
  logic         pass_start;
  logic         pass_slot;
  logic         pass_chroma;
  logic         seed_start;
  logic         seed_slot;
  logic [7:0]   seed_min_y;
  logic [7:0]   seed_max_y;
  logic [7:0]   seed_min_u;
  logic [7:0]   seed_max_u;
  logic [7:0]   seed_min_v;
  logic [7:0]   seed_max_v;
  logic         seed_done;
  logic         update_done;
  logic         update_slot;
  logic         update_chroma;
  logic         count_done;
  logic         count_slot;
  logic         count_chroma;
  logic [63:0]  cent_a;
  logic [63:0]  cent_b;
  logic                        near_valid;
  logic                        near_last;
  logic                        near_chroma;
  logic                        near_final;
  logic                        near_slot;
  logic [3*DISTANCE_LANES-1:0] near_index;
  logic [8*DISTANCE_LANES-1:0] near_a;
  logic [8*DISTANCE_LANES-1:0] near_b;

  // palette jobs
  logic         job_valid;
  logic         job_ready;
  logic [31:0]  job_cand;
  logic         job_slot;
  logic [63:0]  job_y_cent;
  logic [7:0]   job_y_used;
  logic [63:0]  job_u_cent;
  logic [63:0]  job_v_cent;
  logic [7:0]   job_c_used;

  // ==========================================================================
  // Samples and source banks
  // ==========================================================================

  madoc_stream_loader u_loader (
    .clk                (core_work_clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .smp_tdata          (smp_tdata),
    .smp_tvalid         (smp_tvalid),
    .smp_tready         (loader_ready),
    .smp_tlast          (smp_tlast),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_plane           (wr_plane),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .bank_release_valid (bank_release_valid),
    .bank_release_bank  (bank_release_bank),
    .bank_full          (bank_full),
    .sb_loaded          (sb_loaded),
    .sample_framing     (sample_framing),
    .mm_cmd_valid       (mm_cmd_valid),
    .mm_cmd_ready       (mm_cmd_ready),
    .mm_cmd_cand        (mm_cmd_cand),
    .mm_res_valid       (mm_res_valid),
    .mm_res_min_y       (mm_res_min_y),
    .mm_res_max_y       (mm_res_max_y),
    .mm_res_min_u       (mm_res_min_u),
    .mm_res_max_u       (mm_res_max_u),
    .mm_res_min_v       (mm_res_min_v),
    .mm_res_max_v       (mm_res_max_v),
    .mm_req             (mm_req),
    .mm_gnt             (mm_gnt),
    .mm_bank            (mm_bank),
    .mm_chroma          (mm_chroma),
    .mm_addr            (mm_addr),
    .mm_rvalid          (mm_rvalid),
    .mm_rdata_y         (mm_rdata_y),
    .mm_rdata_u         (mm_rdata_u),
    .mm_rdata_v         (mm_rdata_v)
  );

  madoc_source_banks u_source (
    .clk         (core_work_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_plane    (wr_plane),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .arr_req     (arr_req),
    .arr_bank    (arr_bank),
    .arr_chroma  (arr_chroma),
    .arr_addr    (arr_addr),
    .arr_rvalid  (arr_rvalid),
    .arr_rdata_y (arr_rdata_y),
    .arr_rdata_u (arr_rdata_u),
    .arr_rdata_v (arr_rdata_v),
    .idx_req     (idx_req),
    .idx_gnt     (idx_gnt),
    .idx_bank    (idx_bank),
    .idx_chroma  (idx_chroma),
    .idx_addr    (idx_addr),
    .idx_rvalid  (idx_rvalid),
    .idx_rdata_y (idx_rdata_y),
    .idx_rdata_u (idx_rdata_u),
    .idx_rdata_v (idx_rdata_v),
    .mm_req      (mm_req),
    .mm_gnt      (mm_gnt),
    .mm_bank     (mm_bank),
    .mm_chroma   (mm_chroma),
    .mm_addr     (mm_addr),
    .mm_rvalid   (mm_rvalid),
    .mm_rdata_y  (mm_rdata_y),
    .mm_rdata_u  (mm_rdata_u),
    .mm_rdata_v  (mm_rdata_v)
  );

  // ==========================================================================
  // Sequencer, distance array and centroid update
  // ==========================================================================

  madoc_sequencer #(.DISTANCE_LANES(DISTANCE_LANES)) u_sequencer (
    .clk                (core_work_clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .cmd_data           (cmd_data),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (sequencer_cmd_ready),
    .nbr_valid          (nbr_valid),
    .nbr_sizes          (nbr_sizes),
    .nbr_above_y        (nbr_above_y),
    .nbr_left_y         (nbr_left_y),
    .nbr_above_u        (nbr_above_u),
    .nbr_left_u         (nbr_left_u),
    .ctrl_pause         (ctrl_pause),
    .result_done        (result_done),
    .drained            (drained),
    .busy               (busy),
    .outstanding        (outstanding),
    .cmd_type_error     (cmd_type_error),
    .cmd_overflow_error (cmd_overflow_error),
    .cmd_orphan_error   (cmd_orphan_error),
    .sb_loaded          (sb_loaded),
    .mm_cmd_valid       (mm_cmd_valid),
    .mm_cmd_ready       (mm_cmd_ready),
    .mm_cmd_cand        (mm_cmd_cand),
    .mm_res_valid       (mm_res_valid),
    .mm_res_min_y       (mm_res_min_y),
    .mm_res_max_y       (mm_res_max_y),
    .mm_res_min_u       (mm_res_min_u),
    .mm_res_max_u       (mm_res_max_u),
    .mm_res_min_v       (mm_res_min_v),
    .mm_res_max_v       (mm_res_max_v),
    .arr_req            (arr_req),
    .arr_bank           (arr_bank),
    .arr_chroma         (arr_chroma),
    .arr_addr           (arr_addr),
    .tile_first         (tile_first),
    .tile_last          (tile_last),
    .tile_final         (tile_final),
    .tile_slot          (tile_slot),
    .tile_map_addr      (tile_map_addr),
    .pass_start         (pass_start),
    .pass_slot          (pass_slot),
    .pass_chroma        (pass_chroma),
    .seed_start         (seed_start),
    .seed_slot          (seed_slot),
    .seed_min_y         (seed_min_y),
    .seed_max_y         (seed_max_y),
    .seed_min_u         (seed_min_u),
    .seed_max_u         (seed_max_u),
    .seed_min_v         (seed_min_v),
    .seed_max_v         (seed_max_v),
    .seed_done          (seed_done),
    .update_done        (update_done),
    .update_slot        (update_slot),
    .update_chroma      (update_chroma),
    .count_done         (count_done),
    .count_slot         (count_slot),
    .count_chroma       (count_chroma),
    .ring_free          (ring_free),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_cand           (job_cand),
    .job_slot           (job_slot)
  );

  madoc_distance_array #(.DISTANCE_LANES(DISTANCE_LANES)) u_array (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .tile_valid    (arr_req),
    .tile_chroma   (arr_chroma),
    .tile_first    (tile_first),
    .tile_last     (tile_last),
    .tile_final    (tile_final),
    .tile_slot     (tile_slot),
    .tile_map_addr (tile_map_addr),
    .arr_rvalid    (arr_rvalid),
    .arr_rdata_y   (arr_rdata_y),
    .arr_rdata_u   (arr_rdata_u),
    .arr_rdata_v   (arr_rdata_v),
    .cent_a        (cent_a),
    .cent_b        (cent_b),
    .near_valid    (near_valid),
    .near_last     (near_last),
    .near_chroma   (near_chroma),
    .near_final    (near_final),
    .near_slot     (near_slot),
    .near_index    (near_index),
    .near_a        (near_a),
    .near_b        (near_b),
    .fa_we         (fa_we),
    .fa_plane      (fa_plane),
    .fa_addr       (fa_addr),
    .fa_wdata      (fa_wdata)
  );

  madoc_centroid_update #(.DISTANCE_LANES(DISTANCE_LANES)) u_centroid (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .near_valid    (near_valid),
    .near_last     (near_last),
    .near_chroma   (near_chroma),
    .near_final    (near_final),
    .near_slot     (near_slot),
    .near_index    (near_index),
    .near_a        (near_a),
    .near_b        (near_b),
    .pass_start    (pass_start),
    .pass_slot     (pass_slot),
    .pass_chroma   (pass_chroma),
    .cent_a        (cent_a),
    .cent_b        (cent_b),
    .seed_start    (seed_start),
    .seed_slot     (seed_slot),
    .seed_min_y    (seed_min_y),
    .seed_max_y    (seed_max_y),
    .seed_min_u    (seed_min_u),
    .seed_max_u    (seed_max_u),
    .seed_min_v    (seed_min_v),
    .seed_max_v    (seed_max_v),
    .seed_done     (seed_done),
    .update_done   (update_done),
    .update_slot   (update_slot),
    .update_chroma (update_chroma),
    .count_done    (count_done),
    .count_slot    (count_slot),
    .count_chroma  (count_chroma),
    .job_slot      (job_slot),
    .job_y_cent    (job_y_cent),
    .job_y_used    (job_y_used),
    .job_u_cent    (job_u_cent),
    .job_v_cent    (job_v_cent),
    .job_c_used    (job_c_used)
  );

  // ==========================================================================
  // Map ring
  // ==========================================================================

  madoc_map_banks u_map (
    .clk       (core_work_clk),
    .rst       (rst),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .fa_we     (fa_we),
    .fa_plane  (fa_plane),
    .fa_addr   (fa_addr),
    .fa_wdata  (fa_wdata),
    .ix_req    (ix_req),
    .ix_gnt    (ix_gnt),
    .ix_we     (ix_we),
    .ix_plane  (ix_plane),
    .ix_addr   (ix_addr),
    .ix_wdata  (ix_wdata),
    .ix_rvalid (ix_rvalid),
    .ix_rdata  (ix_rdata),
    .fm_req    (fm_req),
    .fm_gnt    (fm_gnt),
    .fm_plane  (fm_plane),
    .fm_addr   (fm_addr),
    .fm_rvalid (fm_rvalid),
    .fm_rdata  (fm_rdata)
  );

  // ==========================================================================
  // Palette unit
  // ==========================================================================

  logic         rec_valid;
  logic         rec_last;
  logic [2:0]   rec_x;
  logic [2:0]   rec_y;
  logic [1:0]   rec_width_code;
  logic [1:0]   rec_height_code;
  logic         rec_bank;
  logic [7:0]   rec_ring_base;
  logic [3:0]   rec_size_y;
  logic [3:0]   rec_size_c;
  logic         rec_done;
  logic [63:0]  pal_y;
  logic [63:0]  pal_u;
  logic [63:0]  pal_v;
  logic [23:0]  remap_y;
  logic [23:0]  remap_c;
  logic         fmt_valid;
  logic [20:0]  fmt_header;
  logic [7:0]   fmt_ring_base;
  logic [3:0]   fmt_size_y;
  logic [3:0]   fmt_size_c;
  logic [63:0]  fmt_pal_y;
  logic [63:0]  fmt_pal_u;
  logic [63:0]  fmt_pal_v;
  logic         fmt_done;
  logic [15:0]  lambda;
  logic         cc_start;
  logic         cc_done;
  logic         cc_ack;
  logic [15:0]  cc_y_flags;
  logic [4:0]   cc_y_cache_size;
  logic [7:0]   cc_y_bits;
  logic [15:0]  cc_u_flags;
  logic [4:0]   cc_u_cache_size;
  logic [7:0]   cc_c_bits;
  logic [23:0]  cc_y_weighted;
  logic [23:0]  cc_c_weighted;

  madoc_palette_sort u_palette (
    .clk              (core_work_clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_cand         (job_cand),
    .job_y_cent       (job_y_cent),
    .job_y_used       (job_y_used),
    .job_u_cent       (job_u_cent),
    .job_v_cent       (job_v_cent),
    .job_c_used       (job_c_used),
    .lane_valid       (rec_valid),
    .lane_last        (rec_last),
    .lane_x           (rec_x),
    .lane_y           (rec_y),
    .lane_width_code  (rec_width_code),
    .lane_height_code (rec_height_code),
    .lane_bank        (rec_bank),
    .lane_ring_base   (rec_ring_base),
    .lane_size_y      (rec_size_y),
    .lane_size_c      (rec_size_c),
    .lane_pal_y       (pal_y),
    .lane_pal_u       (pal_u),
    .lane_pal_v       (pal_v),
    .lane_remap_y     (remap_y),
    .lane_remap_c     (remap_c),
    .lane_done        (rec_done),
    .fmt_valid        (fmt_valid),
    .fmt_header       (fmt_header),
    .fmt_ring_base    (fmt_ring_base),
    .fmt_size_y       (fmt_size_y),
    .fmt_size_c       (fmt_size_c),
    .fmt_pal_y        (fmt_pal_y),
    .fmt_pal_u        (fmt_pal_u),
    .fmt_pal_v        (fmt_pal_v),
    .fmt_done         (fmt_done)
  );

  madoc_cache_coder u_cache (
    .clk          (core_work_clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .nbr_valid    (nbr_valid),
    .nbr_sizes    (nbr_sizes),
    .nbr_above_y  (nbr_above_y),
    .nbr_left_y   (nbr_left_y),
    .nbr_above_u  (nbr_above_u),
    .nbr_left_u   (nbr_left_u),
    .start        (cc_start),
    .size_y       (fmt_size_y),
    .size_c       (fmt_size_c),
    .pal_y        (fmt_pal_y),
    .pal_u        (fmt_pal_u),
    .pal_v        (fmt_pal_v),
    .lambda       (lambda),
    .done         (cc_done),
    .ack          (cc_ack),
    .y_flags      (cc_y_flags),
    .y_cache_size (cc_y_cache_size),
    .y_bits       (cc_y_bits),
    .u_flags      (cc_u_flags),
    .u_cache_size (cc_u_cache_size),
    .c_bits       (cc_c_bits),
    .y_weighted   (cc_y_weighted),
    .c_weighted   (cc_c_weighted)
  );

  // ==========================================================================
  // Index decision lanes and rank-cost table
  // ==========================================================================

  logic         tbl_we;
  logic [8:0]   tbl_waddr;
  logic [11:0]  tbl_wdata;
  logic [8:0]   tbl_raddr;
  logic [11:0]  tbl_rdata;
  logic         tbl_load_start;
  logic [3:0]   tbl_load_size_y;
  logic [3:0]   tbl_load_size_c;
  logic         tbl_load_done;
  logic         slice_plane;
  logic [479:0] slice;
  logic         lane_run;
  logic         lane_clear;
  logic [10:0]  lane_step;
  logic         lane_phase;
  logic [1:0]   lane_width_code;
  logic [4:0]   lane_tile_rows;
  logic         lane_luma_on;
  logic         lane_chroma_on;
  logic [3:0]   buf_we;
  logic         buf_tile_mod2;
  logic [1:0]   buf_tile_mod3;
  logic [127:0] buf_src_y;
  logic [127:0] buf_src_u;
  logic [127:0] buf_src_v;
  logic [47:0]  buf_cluster_y;
  logic [47:0]  buf_cluster_c;
  logic [2:0]   first_lane_top;
  logic [2:0]   decision [4];
  logic [3:0]   row_done;
  logic [7:0]   row_tile;
  logic [95:0]  row_data;
  logic [123:0] lane_sum_y;
  logic [123:0] lane_sum_c;
  logic         idx_done_valid;
  logic [30:0]  idx_cost_y;
  logic [30:0]  idx_cost_c;
  logic [8:0]   tiles_written;

  madoc_index_control u_index_control (
    .clk                (core_work_clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .rec_valid          (rec_valid),
    .rec_last           (rec_last),
    .rec_x              (rec_x),
    .rec_y              (rec_y),
    .rec_width_code     (rec_width_code),
    .rec_height_code    (rec_height_code),
    .rec_bank           (rec_bank),
    .rec_ring_base      (rec_ring_base),
    .rec_size_y         (rec_size_y),
    .rec_size_c         (rec_size_c),
    .rec_done           (rec_done),
    .tbl_load_start     (tbl_load_start),
    .tbl_load_size_y    (tbl_load_size_y),
    .tbl_load_size_c    (tbl_load_size_c),
    .tbl_load_done      (tbl_load_done),
    .slice_plane        (slice_plane),
    .idx_req            (idx_req),
    .idx_gnt            (idx_gnt),
    .idx_bank           (idx_bank),
    .idx_chroma         (idx_chroma),
    .idx_addr           (idx_addr),
    .idx_rvalid         (idx_rvalid),
    .idx_rdata_y        (idx_rdata_y),
    .idx_rdata_u        (idx_rdata_u),
    .idx_rdata_v        (idx_rdata_v),
    .ix_req             (ix_req),
    .ix_gnt             (ix_gnt),
    .ix_we              (ix_we),
    .ix_plane           (ix_plane),
    .ix_addr            (ix_addr),
    .ix_wdata           (ix_wdata),
    .ix_rvalid          (ix_rvalid),
    .ix_rdata           (ix_rdata),
    .lane_run           (lane_run),
    .lane_clear         (lane_clear),
    .lane_step          (lane_step),
    .lane_phase         (lane_phase),
    .lane_width_code    (lane_width_code),
    .lane_tile_rows     (lane_tile_rows),
    .lane_luma_on       (lane_luma_on),
    .lane_chroma_on     (lane_chroma_on),
    .buf_we             (buf_we),
    .buf_tile_mod2      (buf_tile_mod2),
    .buf_tile_mod3      (buf_tile_mod3),
    .buf_src_y          (buf_src_y),
    .buf_src_u          (buf_src_u),
    .buf_src_v          (buf_src_v),
    .buf_cluster_y      (buf_cluster_y),
    .buf_cluster_c      (buf_cluster_c),
    .last_lane_decision (decision[3]),
    .first_lane_top     (first_lane_top),
    .row_done           (row_done),
    .row_tile           (row_tile),
    .row_data           (row_data),
    .lane_sum_y         (lane_sum_y),
    .lane_sum_c         (lane_sum_c),
    .done_valid         (idx_done_valid),
    .done_cost_y        (idx_cost_y),
    .done_cost_c        (idx_cost_c),
    .tiles_written      (tiles_written),
    .bank_release_valid (bank_release_valid),
    .bank_release_bank  (bank_release_bank)
  );

  // Lane r takes pixel row r of each tile and the top index from lane r - 1
  madoc_index_lane #(.LANE(0)) u_index_0 (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run           (lane_run),
    .clear         (lane_clear),
    .step          (lane_step),
    .phase         (lane_phase),
    .width_code    (lane_width_code),
    .tile_rows     (lane_tile_rows),
    .luma_on       (lane_luma_on),
    .chroma_on     (lane_chroma_on),
    .pal_y         (pal_y),
    .pal_u         (pal_u),
    .pal_v         (pal_v),
    .remap_y       (remap_y),
    .remap_c       (remap_c),
    .buf_we        (buf_we),
    .buf_tile_mod2 (buf_tile_mod2),
    .buf_tile_mod3 (buf_tile_mod3),
    .buf_src_y     (buf_src_y[31:0]),
    .buf_src_u     (buf_src_u[31:0]),
    .buf_src_v     (buf_src_v[31:0]),
    .buf_cluster_y (buf_cluster_y[11:0]),
    .buf_cluster_c (buf_cluster_c[11:0]),
    .slice         (slice),
    .top_in        (first_lane_top),
    .decision      (decision[0]),
    .row_done      (row_done[0]),
    .row_tile      (row_tile[1:0]),
    .row_data      (row_data[23:0]),
    .sum_y         (lane_sum_y[30:0]),
    .sum_c         (lane_sum_c[30:0])
  );

  madoc_index_lane #(.LANE(1)) u_index_1 (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run           (lane_run),
    .clear         (lane_clear),
    .step          (lane_step),
    .phase         (lane_phase),
    .width_code    (lane_width_code),
    .tile_rows     (lane_tile_rows),
    .luma_on       (lane_luma_on),
    .chroma_on     (lane_chroma_on),
    .pal_y         (pal_y),
    .pal_u         (pal_u),
    .pal_v         (pal_v),
    .remap_y       (remap_y),
    .remap_c       (remap_c),
    .buf_we        (buf_we),
    .buf_tile_mod2 (buf_tile_mod2),
    .buf_tile_mod3 (buf_tile_mod3),
    .buf_src_y     (buf_src_y[63:32]),
    .buf_src_u     (buf_src_u[63:32]),
    .buf_src_v     (buf_src_v[63:32]),
    .buf_cluster_y (buf_cluster_y[23:12]),
    .buf_cluster_c (buf_cluster_c[23:12]),
    .slice         (slice),
    .top_in        (decision[0]),
    .decision      (decision[1]),
    .row_done      (row_done[1]),
    .row_tile      (row_tile[3:2]),
    .row_data      (row_data[47:24]),
    .sum_y         (lane_sum_y[61:31]),
    .sum_c         (lane_sum_c[61:31])
  );

  madoc_index_lane #(.LANE(2)) u_index_2 (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run           (lane_run),
    .clear         (lane_clear),
    .step          (lane_step),
    .phase         (lane_phase),
    .width_code    (lane_width_code),
    .tile_rows     (lane_tile_rows),
    .luma_on       (lane_luma_on),
    .chroma_on     (lane_chroma_on),
    .pal_y         (pal_y),
    .pal_u         (pal_u),
    .pal_v         (pal_v),
    .remap_y       (remap_y),
    .remap_c       (remap_c),
    .buf_we        (buf_we),
    .buf_tile_mod2 (buf_tile_mod2),
    .buf_tile_mod3 (buf_tile_mod3),
    .buf_src_y     (buf_src_y[95:64]),
    .buf_src_u     (buf_src_u[95:64]),
    .buf_src_v     (buf_src_v[95:64]),
    .buf_cluster_y (buf_cluster_y[35:24]),
    .buf_cluster_c (buf_cluster_c[35:24]),
    .slice         (slice),
    .top_in        (decision[1]),
    .decision      (decision[2]),
    .row_done      (row_done[2]),
    .row_tile      (row_tile[5:4]),
    .row_data      (row_data[71:48]),
    .sum_y         (lane_sum_y[92:62]),
    .sum_c         (lane_sum_c[92:62])
  );

  madoc_index_lane #(.LANE(3)) u_index_3 (
    .clk           (core_work_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .run           (lane_run),
    .clear         (lane_clear),
    .step          (lane_step),
    .phase         (lane_phase),
    .width_code    (lane_width_code),
    .tile_rows     (lane_tile_rows),
    .luma_on       (lane_luma_on),
    .chroma_on     (lane_chroma_on),
    .pal_y         (pal_y),
    .pal_u         (pal_u),
    .pal_v         (pal_v),
    .remap_y       (remap_y),
    .remap_c       (remap_c),
    .buf_we        (buf_we),
    .buf_tile_mod2 (buf_tile_mod2),
    .buf_tile_mod3 (buf_tile_mod3),
    .buf_src_y     (buf_src_y[127:96]),
    .buf_src_u     (buf_src_u[127:96]),
    .buf_src_v     (buf_src_v[127:96]),
    .buf_cluster_y (buf_cluster_y[47:36]),
    .buf_cluster_c (buf_cluster_c[47:36]),
    .slice         (slice),
    .top_in        (decision[2]),
    .decision      (decision[3]),
    .row_done      (row_done[3]),
    .row_tile      (row_tile[7:6]),
    .row_data      (row_data[95:72]),
    .sum_y         (lane_sum_y[123:93]),
    .sum_c         (lane_sum_c[123:93])
  );

  madoc_rank_cost_table u_rank_table (
    .clk         (core_work_clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .tbl_we      (tbl_we),
    .tbl_waddr   (tbl_waddr),
    .tbl_wdata   (tbl_wdata),
    .tbl_raddr   (tbl_raddr),
    .tbl_rdata   (tbl_rdata),
    .load_start  (tbl_load_start),
    .load_size_y (tbl_load_size_y),
    .load_size_c (tbl_load_size_c),
    .load_done   (tbl_load_done),
    .slice_plane (slice_plane),
    .slice       (slice)
  );

  // ==========================================================================
  // Result formatter
  // ==========================================================================

  madoc_result_formatter u_formatter (
    .clk             (core_work_clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .fmt_valid       (fmt_valid),
    .fmt_header      (fmt_header),
    .fmt_ring_base   (fmt_ring_base),
    .fmt_size_y      (fmt_size_y),
    .fmt_size_c      (fmt_size_c),
    .fmt_pal_y       (fmt_pal_y),
    .fmt_pal_u       (fmt_pal_u),
    .fmt_pal_v       (fmt_pal_v),
    .fmt_done        (fmt_done),
    .tiles_written   (tiles_written),
    .idx_done_valid  (idx_done_valid),
    .idx_cost_y      (idx_cost_y),
    .idx_cost_c      (idx_cost_c),
    .cc_start        (cc_start),
    .cc_done         (cc_done),
    .cc_ack          (cc_ack),
    .cc_y_flags      (cc_y_flags),
    .cc_y_cache_size (cc_y_cache_size),
    .cc_y_bits       (cc_y_bits),
    .cc_u_flags      (cc_u_flags),
    .cc_u_cache_size (cc_u_cache_size),
    .cc_c_bits       (cc_c_bits),
    .cc_y_weighted   (cc_y_weighted),
    .cc_c_weighted   (cc_c_weighted),
    .fm_req          (fm_req),
    .fm_gnt          (fm_gnt),
    .fm_plane        (fm_plane),
    .fm_addr         (fm_addr),
    .fm_rvalid       (fm_rvalid),
    .fm_rdata        (fm_rdata),
    .res_tdata       (res_tdata),
    .res_tvalid      (formatter_valid),
    .res_tready      (res_tready),
    .res_tlast       (res_tlast),
    .result_done     (result_done),
    .ring_free       (ring_free)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  madoc_ahb_regs u_ahb (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hclk_core_rst_n (hclk_core_rst_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .core_clk        (core_clk),
    .core_work_clk   (core_work_clk),
    .core_rst        (rst),
    .test_mode       (test_mode),
    .access_pending  (access_pending),
    .ctrl_pause      (ctrl_pause),
    .lambda          (lambda),
    .tbl_we          (tbl_we),
    .tbl_waddr       (tbl_waddr),
    .tbl_wdata       (tbl_wdata),
    .tbl_raddr       (tbl_raddr),
    .tbl_rdata       (tbl_rdata),
    .drained         (drained),
    .busy            (busy),
    .outstanding     (outstanding),
    .bank_full       (bank_full),
    .sample_framing  (sample_framing),
    .cmd_type        (cmd_type_error),
    .cmd_overflow    (cmd_overflow_error),
    .cmd_orphan      (cmd_orphan_error),
    .result_done     (result_done)
  );

  // ==========================================================================
  // Handshake outputs and scan
  // ==========================================================================

  // The reset synchronizer asserts asynchronously, so these fall as soon as
  // core_rst_n does and no beat is taken or offered by a unit in reset.
  assign smp_tready = loader_ready & core_rst_n_sync;
  assign cmd_ready  = sequencer_cmd_ready & core_rst_n_sync;
  assign res_tvalid = formatter_valid & core_rst_n_sync;

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
