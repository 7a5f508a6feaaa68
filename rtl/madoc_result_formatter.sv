// ----------------------------------------------------------------------------
// madoc_result_formatter.sv
// Result packets and map ring release
// ----------------------------------------------------------------------------

module madoc_result_formatter (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_mode,

  // Record at the formatter
  input  logic          fmt_valid,
  input  logic [20:0]   fmt_header,
  input  logic [7:0]    fmt_ring_base,
  input  logic [3:0]    fmt_size_y,
  input  logic [3:0]    fmt_size_c,
  input  logic [63:0]   fmt_pal_y,
  input  logic [63:0]   fmt_pal_u,
  input  logic [63:0]   fmt_pal_v,
  output logic          fmt_done,

  // Index pass
  input  logic [8:0]    tiles_written,
  input  logic          idx_done_valid,
  input  logic [30:0]   idx_cost_y,
  input  logic [30:0]   idx_cost_c,

  // Cache coder
  output logic          cc_start,
  input  logic          cc_done,
  output logic          cc_ack,
  input  logic [15:0]   cc_y_flags,
  input  logic [4:0]    cc_y_cache_size,
  input  logic [7:0]    cc_y_bits,
  input  logic [15:0]   cc_u_flags,
  input  logic [4:0]    cc_u_cache_size,
  input  logic [7:0]    cc_c_bits,
  input  logic [23:0]   cc_y_weighted,
  input  logic [23:0]   cc_c_weighted,

  // Map formatter port
  output logic          fm_req,
  input  logic          fm_gnt,
  output logic          fm_plane,
  output logic [7:0]    fm_addr,
  input  logic          fm_rvalid,
  input  logic [63:0]   fm_rdata,

  // Results
  output logic [63:0]   res_tdata,
  output logic          res_tvalid,
  input  logic          res_tready,
  output logic          res_tlast,

  // Credits and map ring
  output logic          result_done,
  output logic          ring_free
);

  // ==========================================================================
  // Candidate
  // ==========================================================================

  logic       luma_valid;
  logic       chroma_valid;
  logic [7:0] ring_base;
  logic [8:0] tile_count;

  assign luma_valid = fmt_size_y >= 4'd2;
  assign chroma_valid = fmt_size_c >= 4'd2;
  assign ring_base = fmt_ring_base;
  assign tile_count = 9'd4 << (3'(fmt_header[18:17]) + 3'(fmt_header[20:19]));

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  // Between packets every register here holds its value, so the unit clock
  // stops once the last beat has left and result_done has cleared.
  typedef enum logic [2:0] {
    IDLE,
    SUMMARY,
    MAP,
    FREE,
    PALETTE,
    CACHE,
    COST,
    FINISH
  } state_t;

  state_t state;
  logic   skid_valid;
  logic   unit_busy;
  logic   unit_clk;

  assign unit_busy = rst | fmt_valid | (state != IDLE) | idx_done_valid
                   | res_tvalid | skid_valid | result_done;

  madoc_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_busy),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  // ==========================================================================
  // Cost queue
  // ==========================================================================

  // The lanes can finish up to four candidates ahead of the packet in
  // progress, one for each palette queue entry.
  logic [2:0]  cost_write;
  logic [2:0]  cost_read;
  logic [30:0] cost_y [4];
  logic [30:0] cost_c [4];
  logic        cost_ready;

  for (genvar e = 0; e < 4; e++) begin : g_cost
    logic        cost_clk;
    logic [30:0] cost_y_q;
    logic [30:0] cost_c_q;

    madoc_clock_gate u_gate (
      .clk       (clk),
      .enable    (idx_done_valid && (cost_write[1:0] == 2'(e))),
      .test_mode (test_mode),
      .gated_clk (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
      cost_y_q <= idx_cost_y;
      cost_c_q <= idx_cost_c;
    end

    assign cost_y[e] = cost_y_q;
    assign cost_c[e] = cost_c_q;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cost_write <= '0;
    end else if (idx_done_valid) begin
      cost_write <= cost_write + 3'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cost_read <= '0;
    end else if (fmt_done) begin
      cost_read <= cost_read + 3'd1;
    end
  end

  assign cost_ready = cost_write != cost_read;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [1:0] palette_beat;
  logic       beat_valid;
  logic       beat_last;
  logic [63:0] beat_data;
  logic       beat_taken;
  logic       map_finished;
  logic [8:0] free_count;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (fmt_valid) begin
            state <= SUMMARY;
          end
        end
        SUMMARY: begin
          if (beat_taken) begin
            state <= state_t'((luma_valid || chroma_valid) ? MAP : FREE);
          end
        end
        MAP: begin
          if (map_finished) begin
            state <= PALETTE;
          end
        end
        FREE: begin
          if (free_count == tile_count - 9'd1) begin
            state <= PALETTE;
          end
        end
        PALETTE: begin
          if (beat_taken && (palette_beat == 2'd2)) begin
            state <= CACHE;
          end
        end
        CACHE: begin
          if (beat_taken) begin
            state <= COST;
          end
        end
        COST: begin
          if (beat_taken) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state != PALETTE) begin
      palette_beat <= '0;
    end else if (beat_taken) begin
      palette_beat <= palette_beat + 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state != FREE) begin
      free_count <= '0;
    end else begin
      free_count <= free_count + 9'd1;
    end
  end

  assign cc_start = (state == IDLE) && fmt_valid;
  assign cc_ack = state == FINISH;
  assign fmt_done = state == FINISH;

  // ==========================================================================
  // Map words
  // ==========================================================================

  // Reads run ahead of the output by up to four words, and a tile is read
  // only once the lanes have written it. Its ring slot is freed when its
  // last word is read.
  logic [8:0]  read_tile;
  logic        read_chroma;
  logic [8:0]  tiles_ready;
  logic        read_open;
  logic        read_last_word;
  logic [2:0]  words_ahead;
  logic [1:0]  read_return;
  logic [63:0] word_queue [4];
  logic [2:0]  word_write;
  logic [2:0]  word_read;
  logic        word_ready;
  logic        word_taken;

  assign tiles_ready = cost_ready ? tile_count : tiles_written;
  assign read_open = (state == MAP) && (read_tile < tile_count) && (read_tile < tiles_ready) && (words_ahead < 3'd4);
  assign read_last_word = read_chroma || !chroma_valid;

  assign fm_req = read_open;

  always_ff @(posedge unit_clk) begin
    if (state != MAP) begin
      read_tile <= '0;
      read_chroma <= !luma_valid;
    end else if (fm_req && fm_gnt) begin
      if (read_last_word) begin
        read_tile <= read_tile + 9'd1;
        read_chroma <= !luma_valid;
      end else begin
        read_chroma <= 1'b1;
      end
    end
  end

  assign fm_plane = read_chroma;
  assign fm_addr = ring_base + read_tile[7:0];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_return <= '0;
    end else begin
      read_return <= {read_return[0], fm_req && fm_gnt};
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_word
    logic        word_clk;
    logic [63:0] word_q;

    madoc_clock_gate u_gate (
      .clk       (clk),
      .enable    (fm_rvalid && read_return[1] && (word_write[1:0] == 2'(e))),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= fm_rdata;
    end

    assign word_queue[e] = word_q;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_write <= '0;
      word_read <= '0;
    end else begin
      if (fm_rvalid && read_return[1]) begin
        word_write <= word_write + 3'd1;
      end
      if (word_taken) begin
        word_read <= word_read + 3'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      words_ahead <= '0;
    end else begin
      words_ahead <= words_ahead + 3'(fm_req && fm_gnt) - 3'(word_taken);
    end
  end

  assign word_ready = word_write != word_read;
  assign word_taken = (state == MAP) && word_ready && beat_taken;
  assign map_finished = (read_tile == tile_count) && (words_ahead == 3'd0);
  assign ring_free = (fm_req && fm_gnt && read_last_word) || (state == FREE);

  // ==========================================================================
  // Beats
  // ==========================================================================

  // The cost sums are registered a cycle before the cost beat is offered.
  logic [31:0] cost_y_total;
  logic [31:0] cost_c_total;
  logic        cost_total_ready;

  always_ff @(posedge unit_clk) begin
    cost_y_total <= luma_valid ? 32'(cost_y[cost_read[1:0]]) + 32'(cc_y_weighted) : '0;
    cost_c_total <= chroma_valid ? 32'(cost_c[cost_read[1:0]]) + 32'(cc_c_weighted) : '0;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      cost_total_ready <= 1'b0;
    end else begin
      cost_total_ready <= (state == COST) && cc_done && cost_ready;
    end
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_data = '0;
    case (state)
      SUMMARY: begin
        beat_valid = 1'b1;
        beat_data = {33'd0, chroma_valid, luma_valid, fmt_size_c, fmt_size_y, fmt_header};
      end
      MAP: begin
        beat_valid = word_ready;
        beat_data = word_queue[word_read[1:0]];
      end
      PALETTE: begin
        beat_valid = 1'b1;
        if (palette_beat == 2'd0) begin
          beat_data = fmt_pal_y;
        end else if (palette_beat == 2'd1) begin
          beat_data = fmt_pal_u;
        end else begin
          beat_data = fmt_pal_v;
        end
      end
      CACHE: begin
        beat_valid = cc_done;
        beat_data = {cc_c_bits, 3'd0, cc_u_cache_size, cc_u_flags, cc_y_bits, 3'd0, cc_y_cache_size, cc_y_flags};
      end
      COST: begin
        beat_valid = cost_total_ready;
        beat_last = 1'b1;
        beat_data = {cost_c_total, cost_y_total};
      end
      default: begin
        beat_valid = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // res_tready reaches only the output register and the skid register, so
  // the rest of the formatter sees a registered ready.
  logic        skid_last;
  logic [63:0] skid_data;
  logic        output_free;

  assign output_free = !res_tvalid || res_tready;
  assign beat_taken = beat_valid && !skid_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      res_tvalid <= 1'b0;
    end else if (output_free) begin
      res_tvalid <= skid_valid || beat_taken;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (output_free) begin
      res_tdata <= skid_valid ? skid_data : beat_data;
      res_tlast <= skid_valid ? skid_last : beat_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (beat_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!output_free && beat_taken) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      result_done <= 1'b0;
    end else begin
      result_done <= res_tvalid && res_tready && res_tlast;
    end
  end

endmodule
