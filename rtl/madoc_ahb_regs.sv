// ----------------------------------------------------------------------------
// madoc_ahb_regs.sv
// AHB-Lite front end, register handshake and register file
// ----------------------------------------------------------------------------

module madoc_ahb_regs (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hclk_core_rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  // core domain
  input  logic        core_clk,
  input  logic        core_work_clk,
  input  logic        core_rst,
  input  logic        test_mode,
  output logic        access_pending,
  output logic        ctrl_pause,
  output logic [15:0] lambda,
  output logic        tbl_we,
  output logic [8:0]  tbl_waddr,
  output logic [11:0] tbl_wdata,
  output logic [8:0]  tbl_raddr,
  input  logic [11:0] tbl_rdata,

  // status and events
  input  logic        drained,
  input  logic        busy,
  input  logic [3:0]  outstanding,
  input  logic [1:0]  bank_full,
  input  logic        sample_framing,
  input  logic        cmd_type,
  input  logic        cmd_overflow,
  input  logic        cmd_orphan,
  input  logic        result_done
);

  localparam logic [31:0] BLOCK_ID      = 32'h4D50_0001;
  localparam logic [8:0]  RANK_ENTRIES  = 9'd350;

  localparam logic [2:0]  WORD_ID       = 3'd0;
  localparam logic [2:0]  WORD_CTRL     = 3'd1;
  localparam logic [2:0]  WORD_STATUS   = 3'd2;
  localparam logic [2:0]  WORD_ERRORS   = 3'd3;
  localparam logic [2:0]  WORD_LAMBDA   = 3'd4;
  localparam logic [2:0]  WORD_RESULTS  = 3'd5;

  // ==========================================================================
  // AHB front end (hclk)
  // ==========================================================================

  typedef enum logic [2:0] {
    FRONT_IDLE,
    FRONT_CHECK,
    FRONT_WAIT,
    FRONT_ERROR,
    FRONT_ERROR_END
  } front_state_t;

  front_state_t front_q;
  logic         ready_q;
  logic [31:0]  hrdata_q;
  logic [11:0]  addr_q;
  logic         write_q;
  logic [2:0]   size_q;
  logic         down_q;
  logic [15:0]  wdata_q;
  logic         req_q;
  logic         ack_seen;
  logic         armed_seen;
  logic         hold_taken_seen;
  logic         reset_hold_q;
  logic         core_down_q;
  logic         front_handshake_rst;
  logic         front_open;
  logic         take;
  logic         low_word;
  logic         table_word;
  logic         read_only;
  logic         refuse;
  logic         core_error_q;
  logic [31:0]  core_rdata_q;

  // The core reset synchronizer asserts asynchronously, so its output is
  // taken into one register before any decision of the front end uses it.
  always_ff @(posedge hclk) begin
    core_down_q <= ~hclk_core_rst_n;
  end

  // hresetn is released synchronously to hclk, so it resets the front end
  // directly and a transfer in the first cycle after it is taken.
  assign front_handshake_rst = ~hresetn | core_down_q;
  assign front_open          = (front_q == FRONT_IDLE) | (front_q == FRONT_ERROR_END);
  assign take                = front_open & hsel & htrans[1] & hready;

  // Address phase
  always_ff @(posedge hclk) begin
    if (take) begin
      addr_q  <= haddr;
      write_q <= hwrite;
      size_q  <= hsize;
      down_q  <= core_down_q;
    end
  end

  // Decode
  assign low_word   = (addr_q[11:5] == 7'd0) & (addr_q[4:2] <= WORD_RESULTS);
  assign table_word = addr_q[11] & (addr_q[10:2] < RANK_ENTRIES);
  assign read_only  = low_word & ((addr_q[4:2] == WORD_ID) | (addr_q[4:2] == WORD_STATUS) | (addr_q[4:2] == WORD_RESULTS));
  assign refuse     = (size_q != 3'd2)
                    | (addr_q[1:0] != 2'd0)
                    | ~(low_word | table_word)
                    | (write_q & read_only)
                    | down_q
                    | core_down_q;

  // Data phase, keeping only the bits that some register holds
  always_ff @(posedge hclk) begin
    if (front_q == FRONT_CHECK) begin
      wdata_q <= hwdata[15:0];
    end
  end

  // A request is sent only once the core end is seen armed after the last
  // reset of either side. Until then the transfer is held with wait states.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      front_q <= FRONT_IDLE;
      ready_q <= 1'b1;
    end else begin
      case (front_q)
        FRONT_IDLE, FRONT_ERROR_END: begin
          ready_q <= ~take;
          if (take) begin
            front_q <= FRONT_CHECK;
          end else begin
            front_q <= FRONT_IDLE;
          end
        end
        FRONT_CHECK: begin
          if (refuse) begin
            front_q <= FRONT_ERROR;
          end else if (armed_seen) begin
            front_q <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          if (core_down_q) begin
            front_q <= FRONT_ERROR;
          end else if (ack_seen == req_q) begin
            if (core_error_q) begin
              front_q <= FRONT_ERROR;
            end else begin
              front_q <= FRONT_IDLE;
              ready_q <= 1'b1;
            end
          end
        end
        default: begin
          front_q <= FRONT_ERROR_END;
          ready_q <= 1'b1;
        end
      endcase
    end
  end

  // Read data, held by the core until its acknowledge is seen here
  always_ff @(posedge hclk) begin
    if ((front_q == FRONT_WAIT) & (ack_seen == req_q) & ~write_q) begin
      hrdata_q <= core_rdata_q;
    end
  end

  // Request toggle
  always_ff @(posedge hclk) begin
    if (front_handshake_rst) begin
      req_q <= 1'b0;
    end else if ((front_q == FRONT_CHECK) & ~refuse & armed_seen) begin
      req_q <= ~req_q;
    end
  end

  // Reset hold for the core end, raised by a reset of either side and
  // dropped once the core end is seen to have taken it. The core end arms
  // only after it has seen the hold rise and fall, so it never arms before
  // the front end has cancelled a request sent on a stale armed flag.
  always_ff @(posedge hclk) begin
    if (front_handshake_rst) begin
      reset_hold_q <= 1'b1;
    end else if (hold_taken_seen) begin
      reset_hold_q <= 1'b0;
    end
  end

  assign hreadyout = ready_q;
  assign hresp     = (front_q == FRONT_ERROR) | (front_q == FRONT_ERROR_END);
  assign hrdata    = hrdata_q;

  // ==========================================================================
  // Handshake (core_clk)
  // ==========================================================================

  logic        hreset_core_n;
  logic        armed_clear_n;
  logic        handshake_rst_q;
  logic        req_seen;
  logic        reset_hold_seen;
  logic        ack_q;
  logic        hold_taken_q;
  logic        armed_q;
  logic        execute_q;
  logic        reply_q;
  logic        capture;
  logic        start;
  logic        capture_clk;
  logic [9:0]  word_q;
  logic        access_write_q;
  logic [15:0] access_wdata_q;

  madoc_reset_sync u_hreset_sync (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_n_out (hreset_core_n)
  );

  // Both reset synchronizers assert asynchronously, so they enter the
  // handshake and the register writes through one register only
  always_ff @(posedge core_clk) begin
    handshake_rst_q <= core_rst | ~hreset_core_n;
  end

  madoc_sync #(.STAGES(2)) u_req_sync (
    .clk      (core_clk),
    .rst      (handshake_rst_q),
    .data_in  (req_q),
    .data_out (req_seen)
  );

  madoc_sync #(.STAGES(2)) u_ack_sync (
    .clk      (hclk),
    .rst      (front_handshake_rst),
    .data_in  (ack_q),
    .data_out (ack_seen)
  );

  madoc_sync #(.STAGES(2)) u_reset_hold_sync (
    .clk      (core_clk),
    .rst      (handshake_rst_q),
    .data_in  (reset_hold_q),
    .data_out (reset_hold_seen)
  );

  // A short reset of one side can leave the other side's toggle at 1 for a
  // while, so the core end arms only after the front end's reset hold has
  // risen and fallen and its chain shows the toggle at its reset value. Both
  // flags fall at once with either reset, so that the front end, which waits
  // for them, sees them fall within their bounded delay.
  assign armed_clear_n = ~core_rst & hreset_core_n;

  always_ff @(posedge core_clk or negedge armed_clear_n) begin
    if (!armed_clear_n) begin
      hold_taken_q <= 1'b0;
      armed_q      <= 1'b0;
    end else begin
      hold_taken_q <= hold_taken_q | reset_hold_seen;
      armed_q      <= armed_q | (hold_taken_q & ~reset_hold_seen & ~req_seen);
    end
  end

  madoc_sync #(.STAGES(2)) u_hold_taken_sync (
    .clk      (hclk),
    .rst      (front_handshake_rst),
    .data_in  (hold_taken_q),
    .data_out (hold_taken_seen)
  );

  madoc_sync #(.STAGES(2)) u_armed_sync (
    .clk      (hclk),
    .rst      (front_handshake_rst),
    .data_in  (armed_q),
    .data_out (armed_seen)
  );

  // The armed flag clears asynchronously, so only execute_q samples it. The
  // capture gate opens without it, and an access never starts uncaptured.
  assign capture = (req_seen ^ ack_q) & ~execute_q & ~reply_q;
  assign start   = capture & armed_q;

  always_ff @(posedge core_clk) begin
    if (handshake_rst_q) begin
      execute_q <= 1'b0;
      reply_q   <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      execute_q <= start;
      reply_q   <= execute_q;
      if (reply_q) begin
        ack_q <= ~ack_q;
      end
    end
  end

  // The block clock gate opens while the core side has an access to carry out
  assign access_pending = (req_seen ^ ack_q) | execute_q | reply_q;

  // Held transfer, stable while the request toggle differs from the acknowledge
  madoc_clock_gate u_capture_gate (
    .clk       (core_work_clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_q         <= addr_q[11:2];
    access_write_q <= write_q;
    access_wdata_q <= wdata_q;
  end

  // ==========================================================================
  // Register file (core_clk)
  // ==========================================================================

  logic        pause_q;
  logic [3:0]  errors_q;
  logic [31:0] results_q;
  logic [15:0] lambda_q;
  logic        table_access;
  logic        config_access;
  logic        config_write;
  logic        write_now;
  logic [2:0]  low_index;
  logic [3:0]  error_clear;
  logic [31:0] read_value;
  logic        register_event;
  logic        register_clk;

  assign low_index     = word_q[2:0];
  assign table_access  = word_q[9];
  assign config_access = table_access | (low_index == WORD_LAMBDA);
  // An access that starts as either reset asserts is carried out at most
  // once, and never writes once the reset is registered
  assign write_now     = execute_q & access_write_q & ~handshake_rst_q;
  assign config_write  = write_now & config_access & drained;
  assign error_clear   = (write_now & ~table_access & (low_index == WORD_ERRORS)) ? access_wdata_q[3:0] : 4'd0;

  // Register clock
  assign register_event = core_rst | execute_q | reply_q | result_done
                        | cmd_orphan | cmd_overflow | cmd_type | sample_framing;

  madoc_clock_gate u_register_gate (
    .clk       (core_work_clk),
    .enable    (register_event),
    .test_mode (test_mode),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (core_rst) begin
      pause_q   <= 1'b0;
      errors_q  <= '0;
      results_q <= '0;
    end else begin
      if (write_now & ~table_access & (low_index == WORD_CTRL)) begin
        pause_q <= access_wdata_q[0];
      end
      errors_q  <= (errors_q & ~error_clear) | {cmd_orphan, cmd_overflow, cmd_type, sample_framing};
      results_q <= results_q + {31'd0, result_done};
    end
  end

  // Configuration keeps its contents over either reset
  always_ff @(posedge register_clk) begin
    if (config_write & ~table_access) begin
      lambda_q <= access_wdata_q[15:0];
    end
  end

  assign tbl_we     = config_write & table_access;
  assign tbl_waddr  = word_q[8:0];
  assign tbl_wdata  = access_wdata_q[11:0];
  assign tbl_raddr  = word_q[8:0];
  assign ctrl_pause = pause_q;
  assign lambda     = lambda_q;

  // Reply
  always_comb begin
    if (table_access) begin
      read_value = {20'd0, tbl_rdata};
    end else begin
      case (low_index)
        WORD_ID:      read_value = BLOCK_ID;
        WORD_CTRL:    read_value = {31'd0, pause_q};
        WORD_STATUS:  read_value = {22'd0, bank_full, 2'd0, outstanding, busy, drained};
        WORD_ERRORS:  read_value = {28'd0, errors_q};
        WORD_LAMBDA:  read_value = {16'd0, lambda_q};
        default:      read_value = results_q;
      endcase
    end
  end

  always_ff @(posedge register_clk) begin
    if (execute_q) begin
      core_error_q <= access_write_q & config_access & ~drained;
    end
    if (reply_q & ~access_write_q) begin
      core_rdata_q <= read_value;
    end
  end

endmodule
