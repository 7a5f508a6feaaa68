// ----------------------------------------------------------------------------
// madoc_pal_tb.sv
// Self-checking top-level testbench of madoc_pal
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module madoc_pal_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int  BEATS_PER_SUPERBLOCK = 768;
  localparam int  PIXELS_PER_SUPERBLOCK = 2 * 64 * 64;
  localparam int  CREDITS              = 8;
  localparam int  NEIGHBOR_LATENCY     = 40;
  localparam int  SUPERBLOCK_BUDGET    = 14700;
  localparam int  RANK_ENTRIES         = 350;
  localparam int  CONFIG_WORDS         = RANK_ENTRIES + 1;

  localparam int  MAX_SAMPLES          = 16 * BEATS_PER_SUPERBLOCK;
  localparam int  MAX_CANDIDATES       = 4096;
  localparam int  MAX_RESULTS          = 65536;
  localparam int  MAX_SUPERBLOCKS      = 16;
  localparam int  MAX_ERRORS           = 8;
  localparam int  STALL_LIMIT          = 40000;
  localparam int  AHB_QUEUE            = 2 * CONFIG_WORDS + 8;
  localparam int  WAKE_GAPS            = 25;
  localparam int  WAKE_STALL_STRIDE    = 11;
  localparam int  TRANSFER_TIMEOUT     = 2000;
  localparam int  CORE_RESET_SEEN      = 3;
  localparam int  SERVE_POLLS          = 16;

  localparam real SHORT_RESET_CORE_NS  = 1.111;
  localparam real SHORT_RESET_HCLK_NS [2] = '{10.0, 4.0};
  localparam real SHORT_RESET_MIN_NS   = 0.2;
  localparam real SHORT_RESET_MAX_NS   = 2.0;
  localparam real SHORT_RESET_EARLY_NS = 0.5;

  localparam real HCLK_OFFSET          = 0.37;

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_ERRORS  = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA  = 12'h010;
  localparam logic [11:0] ADDR_RESULTS = 12'h014;
  localparam logic [11:0] ADDR_RANK    = 12'h800;
  localparam logic [31:0] ID_VALUE     = 32'h4D500001;

  localparam logic [31:0] STATUS_DRAINED = 32'h001;
  localparam logic [31:0] STATUS_BUSY    = 32'h002;
  localparam logic [31:0] STATUS_BANKS   = 32'h300;
  localparam logic [31:0] STATUS_MASK    = 32'h33F;

  localparam logic [31:0] ERROR_FRAMING  = 32'h1;
  localparam logic [31:0] ERROR_TYPE     = 32'h2;
  localparam logic [31:0] ERROR_OVERFLOW = 32'h4;
  localparam logic [31:0] ERROR_ORPHAN   = 32'h8;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;

  localparam int  KIND_NONE     = 0;
  localparam int  KIND_HEADER   = 1;
  localparam int  KIND_NEIGHBOR = 2;
  localparam int  KIND_INJECT   = 3;
  localparam int  KIND_FILLER   = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic [127:0] smp_tdata;
  logic         smp_tvalid;
  logic         smp_tready;
  logic         smp_tlast;
  logic [127:0] cmd_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tready;
  logic         res_tlast;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  // One slave on the bus, so its own hreadyout closes the ready loop
  assign hready = hreadyout;

  madoc_pal dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .smp_tlast  (smp_tlast),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .res_tdata  (res_tdata),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  string  case_dir;
  int     seed;
  int     superblock_request;
  int     superblock_pace;
  int     trials;
  int     pulse_trials;
  bit     random_ready;
  bit     random_valid;
  bit     quarter_pace;
  bit     wake_pace;
  bit     print_figure;
  int     error_count;
  bit     run_over;

  // ==========================================================================
  // Case vectors
  // ==========================================================================

  logic [127:0] sample_mem    [0:MAX_SAMPLES-1];
  logic [127:0] header_mem    [0:MAX_CANDIDATES-1];
  logic [127:0] neighbor_mem  [0:3*MAX_CANDIDATES-1];
  logic [15:0]  deps_mem      [0:MAX_CANDIDATES-1];
  logic [67:0]  result_mem    [0:MAX_RESULTS-1];
  logic [15:0]  config_mem    [0:2*CONFIG_WORDS-1];
  logic [31:0]  meta_mem      [0:2];
  logic [31:0]  split_mem     [0:0];

  int case_superblocks;
  int case_candidates;
  int case_results;
  int split_candidate;

  int candidate_superblock [MAX_CANDIDATES];
  bit candidate_closes     [MAX_CANDIDATES];
  int candidate_pace       [MAX_CANDIDATES];

  int superblock_limit;
  int candidate_limit;
  int result_limit;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real     core_period;
  real     core_high;
  real     core_low;
  real     core_stretch;
  realtime last_core_edge;
  real     hclk_period;
  realtime last_hclk_rise;
  realtime last_hclk_fall;
  longint  hclk_edges;

  // Inputs are driven and outputs read at the falling edge of their clock,
  // because outputs change only on rising edges and every extra time step
  // costs a full evaluation of the design.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    core_high      = $rtoi(core_period * 500.0) / 1000.0;
    core_low       = core_period - core_high;
    core_stretch   = 0.0;
    core_clk       = 1'b0;
    last_core_edge = 0.0;
    forever begin
      #(core_low + core_stretch);
      core_stretch   = 0.0;
      core_clk       = 1'b1;
      last_core_edge = $realtime;
      #(core_high);
      core_clk       = 1'b0;
      last_core_edge = $realtime;
    end
  end

  // The AHB clock starts at an odd offset to keep its edges off the core grid
  initial begin
    if (!$value$plusargs("hclk_ns=%f", hclk_period))
      hclk_period = 2.5;
    hclk           = 1'b0;
    hclk_edges     = 0;
    last_hclk_rise = 0.0;
    last_hclk_fall = 0.0;
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      hclk_edges++;
      last_hclk_rise = $realtime;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      last_hclk_fall = $realtime;
      #(hclk_period / 2.0);
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void finish_run();
    if (run_over)
      return;
    run_over = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endfunction

  // ==========================================================================
  // Traffic state
  // ==========================================================================

  int  core_cycle;
  bit  traffic_on;
  bit  sample_filler;
  bit  command_filler;
  int  traffic_start_cycle;
  int  cycles_since_release;
  int  last_progress_cycle;

  int  sample_index;
  int  sample_limit;
  bit  sample_pending;
  int  frame_length;
  int  frame_sent;

  int  header_index;
  int  header_limit;
  int  neighbor_index;
  int  neighbor_beat;
  int  credits;
  bit  command_pending;
  int  command_kind;

  logic [127:0] inject_mem [0:15];
  int  inject_count;
  int  inject_index;

  int  result_index;
  int  result_candidate;
  int  result_beat;
  int  results_since_reset;
  bit  result_hold;
  logic [63:0] result_hold_data;
  logic        result_hold_last;
  int  candidate_end_cycle [MAX_CANDIDATES];
  bit  candidate_ended     [MAX_CANDIDATES];
  int  superblock_end_cycle [MAX_SUPERBLOCKS];
  int  superblock_load_cycle [MAX_SUPERBLOCKS];

  int  ready_stall;
  int  result_stall;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void traffic_restart();
    sample_index        = 0;
    sample_pending      = 1'b0;
    frame_length        = 0;
    frame_sent          = 0;
    header_index        = 0;
    neighbor_index      = 0;
    neighbor_beat       = 0;
    credits             = CREDITS;
    command_pending     = 1'b0;
    command_kind        = KIND_NONE;
    inject_count        = 0;
    inject_index        = 0;
    result_index        = 0;
    result_candidate    = 0;
    result_beat         = 0;
    results_since_reset = 0;
    result_hold         = 1'b0;
    ready_stall         = 0;
    result_stall        = 0;
    traffic_start_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    for (int k = 0; k < MAX_CANDIDATES; k++)
      candidate_ended[k] = 1'b0;
    for (int s = 0; s < MAX_SUPERBLOCKS; s++) begin
      superblock_end_cycle[s]  = 0;
      superblock_load_cycle[s] = 0;
    end
  endfunction

  // ==========================================================================
  // Core interfaces: the handshakes of the coming rising edge
  // ==========================================================================

  function automatic void check_result_beat();
    logic [67:0] expected;
    if (result_index >= result_limit) begin
      fail($sformatf("unexpected result beat %h last %0d", res_tdata, res_tlast));
      return;
    end
    expected = result_mem[result_index];
    if (res_tdata !== expected[63:0] || res_tlast !== expected[64])
      fail($sformatf("result mismatch: candidate %0d beat %0d expected %h last %0d got %h last %0d",
                     result_candidate, result_beat, expected[63:0], expected[64], res_tdata, res_tlast));
    result_index++;
    result_beat++;
    if (res_tlast) begin
      candidate_end_cycle[result_candidate] = core_cycle;
      candidate_ended[result_candidate]     = 1'b1;
      if (candidate_closes[result_candidate])
        superblock_end_cycle[candidate_superblock[result_candidate]] = core_cycle;
      result_candidate++;
      result_beat = 0;
      results_since_reset++;
      credits++;
      if (credits > CREDITS)
        fail("res_tlast without an outstanding header");
    end
  endfunction

  function automatic void core_evaluate();
    if (!core_rst_n) begin
      if (smp_tready || cmd_ready || res_tvalid)
        fail($sformatf("handshake output high in core reset: smp_tready %0d cmd_ready %0d res_tvalid %0d",
                       smp_tready, cmd_ready, res_tvalid));
      cycles_since_release = 0;
      result_hold          = 1'b0;
      return;
    end
    cycles_since_release++;
    if (cycles_since_release > 16 && !cmd_ready)
      fail("cmd_ready low out of reset");
    if (!traffic_on) begin
      if (res_tvalid)
        fail($sformatf("result beat %h with no candidate sent", res_tdata));
      return;
    end

    // Result stream stability
    if (result_hold && (!res_tvalid || res_tdata !== result_hold_data || res_tlast !== result_hold_last))
      fail($sformatf("result beat changed while stalled: held %h last %0d, now valid %0d %h last %0d",
                     result_hold_data, result_hold_last, res_tvalid, res_tdata, res_tlast));
    result_hold      = res_tvalid && !res_tready;
    result_hold_data = res_tdata;
    result_hold_last = res_tlast;

    // Samples
    if (wake_pace && smp_tvalid && !smp_tready)
      fail($sformatf("sample beat %0d refused with its bank free", sample_index));
    if (smp_tvalid && smp_tready) begin
      if (frame_length > 0)
        frame_sent++;
      else begin
        if (sample_index % BEATS_PER_SUPERBLOCK == 0 && sample_index < MAX_SUPERBLOCKS * BEATS_PER_SUPERBLOCK)
          superblock_load_cycle[sample_index / BEATS_PER_SUPERBLOCK] = core_cycle;
        sample_index++;
      end
      sample_pending      = 1'b0;
      last_progress_cycle = core_cycle;
    end

    // Commands
    if (cmd_valid && cmd_ready) begin
      case (command_kind)
        KIND_HEADER: begin
          result_stall = WAKE_STALL_STRIDE * header_index % WAKE_GAPS;
          header_index++;
          credits--;
        end
        KIND_NEIGHBOR: begin
          neighbor_beat++;
          if (neighbor_beat == 3) begin
            neighbor_beat = 0;
            neighbor_index++;
          end
        end
        KIND_INJECT:
          inject_index++;
        default: ;
      endcase
      command_pending     = 1'b0;
      last_progress_cycle = core_cycle;
    end

    // Results
    if (res_tvalid && res_tready) begin
      check_result_beat();
      last_progress_cycle = core_cycle;
    end

    if (result_candidate < header_index && core_cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d results of %0d headers", STALL_LIMIT,
                     result_candidate, header_index));
      last_progress_cycle = core_cycle;
    end
  endfunction

  // ==========================================================================
  // Core interfaces: inputs for the coming rising edge
  // ==========================================================================

  // Gaps of the back-pressure run: about a quarter of the cycles
  function automatic bit source_gap();
    return random_valid && (next_random() % 4 == 0);
  endfunction

  function automatic bit next_ready();
    if (ready_stall > 0) begin
      ready_stall--;
      return 1'b0;
    end
    if (next_random() % 16 == 0) begin
      ready_stall = 1 + next_random() % 24;
      return 1'b0;
    end
    return next_random() % 4 != 0;
  endfunction

  // Idle gaps of the wake run, counted from the last beat that moved
  function automatic bit wake_due(input int index);
    return !wake_pace || core_cycle - last_progress_cycle > index % WAKE_GAPS;
  endfunction

  function automatic bit wake_ready();
    if (res_tvalid && res_tlast && result_stall > 0) begin
      result_stall--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit neighbor_due();
    int dependency;
    if (neighbor_index >= header_index || neighbor_index >= candidate_limit)
      return 1'b0;
    dependency = int'(deps_mem[neighbor_index]);
    if (dependency == 32'hFFFF)
      return 1'b1;
    return candidate_ended[dependency] && core_cycle - candidate_end_cycle[dependency] >= NEIGHBOR_LATENCY;
  endfunction

  // Quarter load offers superblock s from cycle s x superblock_pace on
  function automatic bit sample_due(input int index);
    return !quarter_pace ||
           longint'(core_cycle - traffic_start_cycle) >= longint'(index / BEATS_PER_SUPERBLOCK) * superblock_pace;
  endfunction

  function automatic bit header_due();
    if (header_index >= header_limit || credits == 0)
      return 1'b0;
    if (wake_pace && (result_candidate < header_index || !wake_due(header_index)))
      return 1'b0;
    return !quarter_pace || core_cycle - traffic_start_cycle >= candidate_pace[header_index];
  endfunction

  function automatic void send_command(input int kind, input logic [127:0] data);
    command_kind    = kind;
    cmd_data        = data;
    cmd_valid       = 1'b1;
    command_pending = 1'b1;
  endfunction

  function automatic void core_drive();
    res_tready = random_ready ? next_ready() : wake_pace ? wake_ready() : 1'b1;
    if (!traffic_on || !core_rst_n) begin
      smp_tvalid      = 1'b0;
      cmd_valid       = 1'b0;
      sample_pending  = 1'b0;
      command_pending = 1'b0;
      return;
    end

    // Samples
    if (!sample_pending && frame_length > 0) begin
      if (frame_sent < frame_length && !source_gap()) begin
        smp_tdata      = sample_mem[frame_sent];
        smp_tlast      = frame_sent == frame_length - 1;
        smp_tvalid     = 1'b1;
        sample_pending = 1'b1;
      end else begin
        smp_tvalid = 1'b0;
      end
    end else if (!sample_pending) begin
      if (sample_index < sample_limit + (sample_filler ? BEATS_PER_SUPERBLOCK : 0) && !source_gap() &&
          wake_due(sample_index) && sample_due(sample_index)) begin
        smp_tdata      = sample_mem[sample_index % (case_superblocks * BEATS_PER_SUPERBLOCK)];
        smp_tlast      = sample_index % BEATS_PER_SUPERBLOCK == BEATS_PER_SUPERBLOCK - 1;
        smp_tvalid     = 1'b1;
        sample_pending = 1'b1;
      end else begin
        smp_tvalid = 1'b0;
      end
    end

    // Commands by priority, a neighbor packet never split by another beat
    if (!command_pending) begin
      cmd_valid = 1'b0;
      if (source_gap())
        ;
      else if (neighbor_beat != 0)
        send_command(KIND_NEIGHBOR, neighbor_mem[3 * neighbor_index + neighbor_beat]);
      else if (inject_index < inject_count)
        send_command(KIND_INJECT, inject_mem[inject_index]);
      else if (neighbor_due())
        send_command(KIND_NEIGHBOR, neighbor_mem[3 * neighbor_index]);
      else if (header_due())
        send_command(KIND_HEADER, header_mem[header_index]);
      else if (command_filler)
        send_command(KIND_FILLER, 128'h0);
    end
  endfunction

  initial begin
    core_cycle           = 0;
    traffic_on           = 1'b0;
    cycles_since_release = 0;
    forever begin
      @(negedge core_clk);
      core_cycle++;
      core_drive();
      core_evaluate();
    end
  end

  // A core reset shorter than a core cycle can fall between two samples of
  // the monitor, so its release restarts the count on its own edge
  always @(posedge core_rst_n)
    cycles_since_release = 0;

  // ==========================================================================
  // AHB response checks
  // ==========================================================================

  bit ahb_data_phase;
  bit ahb_error_first;
  bit ahb_reset_edge;

  initial begin
    ahb_data_phase  = 1'b0;
    ahb_error_first = 1'b0;
    ahb_reset_edge  = 1'b1;
    forever begin
      logic ready;
      logic response;
      @(negedge hclk);
      ready    = hreadyout;
      response = hresp;
      if (!ahb_reset_edge) begin
        if (ahb_error_first && !(ready && response))
          fail("ERROR response shorter than two cycles");
        if (!ahb_error_first && ready && response)
          fail("ERROR response without its first cycle");
        if (!ahb_data_phase && (!ready || response))
          fail("no transfer pending, yet hreadyout low or hresp high");
      end
      @(posedge hclk);
      ahb_reset_edge = !hresetn;
      if (!hresetn) begin
        ahb_data_phase  = 1'b0;
        ahb_error_first = 1'b0;
      end else begin
        ahb_error_first = ahb_data_phase && !ready && response;
        if (ready)
          ahb_data_phase = hsel && htrans[1];
      end
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        queue_write [AHB_QUEUE];
  logic [11:0] queue_addr  [AHB_QUEUE];
  logic [31:0] queue_wdata [AHB_QUEUE];
  logic [2:0]  queue_size  [AHB_QUEUE];
  logic [31:0] queue_rdata [AHB_QUEUE];
  logic        queue_error [AHB_QUEUE];
  int          queue_waits [AHB_QUEUE];
  longint      queue_edge  [AHB_QUEUE];
  int          queue_count;
  bit          ahb_waiting;
  bit          ahb_hung;
  int          accesses_since_ahb_reset;

  function automatic void ahb_push(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [2:0] size);
    queue_write[queue_count] = write;
    queue_addr[queue_count]  = addr;
    queue_wdata[queue_count] = wdata;
    queue_size[queue_count]  = size;
    queue_count++;
  endfunction

  task automatic ahb_align();
    if ($realtime - last_hclk_fall > 0.0005 || $realtime - last_hclk_fall < -0.0005)
      @(negedge hclk);
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // Runs the queue with pipelined address and data phases: the next address
  // phase is driven while the previous transfer waits. Each transfer records
  // its wait states and the hclk edge that samples its address phase.
  task automatic ahb_run();
    int   issued;
    int   in_data;
    int   done;
    int   low_cycles;
    int   timeout_cycles;
    logic ready;
    issued         = 0;
    in_data        = -1;
    done           = 0;
    low_cycles     = 0;
    timeout_cycles = $rtoi(TRANSFER_TIMEOUT * core_period / hclk_period) + 1;
    ahb_align();
    while (done < queue_count) begin
      if (issued < queue_count) begin
        hsel   = 1'b1;
        htrans = HTRANS_NONSEQ;
        haddr  = queue_addr[issued];
        hwrite = queue_write[issued];
        hsize  = queue_size[issued];
      end else begin
        ahb_idle();
      end
      if (in_data >= 0)
        hwdata = queue_write[in_data] ? queue_wdata[in_data] : 32'h0;
      ahb_waiting = in_data >= 0;
      ready = hreadyout;

      // Transfer timeout
      low_cycles = ready ? 0 : low_cycles + 1;
      if (low_cycles > timeout_cycles) begin
        int    stuck;
        string kind;
        stuck = in_data >= 0 ? in_data : issued;
        kind  = "read";
        if (queue_write[stuck])
          kind = "write";
        fail($sformatf("%s of 0x%03h did not end: hreadyout low for %0d hclk cycles (%0d core cycles)", kind,
                       queue_addr[stuck], low_cycles, TRANSFER_TIMEOUT));
        ahb_hung = 1'b1;
        for (int q = stuck; q < queue_count; q++)
          queue_error[q] = 1'b1;
        break;
      end
      if (in_data >= 0 && !ready)
        queue_waits[in_data]++;

      if (in_data >= 0 && ready) begin
        ahb_waiting          = 1'b0;
        queue_rdata[in_data] = hrdata;
        queue_error[in_data] = hresp;
        if (!hresp)
          accesses_since_ahb_reset++;
        done++;
        in_data = -1;
      end
      if (ready && issued < queue_count) begin
        queue_waits[issued] = 0;
        queue_edge[issued]  = hclk_edges + 1;
        in_data = issued;
        issued++;
      end
      @(negedge hclk);
    end
    ahb_idle();
    ahb_waiting = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, input bit expect_error, output logic [31:0] rdata);
    queue_count = 0;
    ahb_push(write, addr, wdata, size);
    ahb_run();
    rdata = queue_rdata[0];
    if (queue_error[0] !== expect_error)
      fail($sformatf("%s of 0x%03h with hsize %0d got hresp %0d, expected %0d", write ? "write" : "read", addr,
                     size, queue_error[0], expect_error));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, 3'd2, 1'b0, unused);
  endtask

  task automatic reg_write_error(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, size, 1'b1, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, 3'd2, 1'b0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h read %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  task automatic wait_drained();
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & STATUS_DRAINED) != 0)
        return;
    end
    fail("STATUS.DRAINED never set after PAUSE");
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [31:0] config_word(input int set, input int index);
    return {16'h0, config_mem[set * CONFIG_WORDS + index]};
  endfunction

  task automatic write_configuration(input int set);
    queue_count = 0;
    ahb_push(1'b1, ADDR_LAMBDA, config_word(set, 0), 3'd2);
    for (int i = 0; i < RANK_ENTRIES; i++)
      ahb_push(1'b1, ADDR_RANK + 12'(4 * i), config_word(set, i + 1), 3'd2);
    ahb_run();
    for (int i = 0; i < CONFIG_WORDS; i++)
      if (queue_error[i])
        fail($sformatf("configuration write %0d got ERROR while drained", i));
  endtask

  task automatic check_configuration(input int set, input bit every_entry);
    queue_count = 0;
    ahb_push(1'b0, ADDR_LAMBDA, 32'h0, 3'd2);
    for (int i = 0; i < RANK_ENTRIES; i++)
      if (every_entry || i % 58 == 0 || i == RANK_ENTRIES - 1)
        ahb_push(1'b0, ADDR_RANK + 12'(4 * i), 32'h0, 3'd2);
    ahb_run();
    for (int q = 0; q < queue_count; q++) begin
      int index;
      index = q == 0 ? 0 : int'(queue_addr[q] - ADDR_RANK) / 4 + 1;
      if (queue_error[q])
        fail($sformatf("read of 0x%03h got ERROR", queue_addr[q]));
      else if (queue_rdata[q] !== config_word(set, index))
        fail($sformatf("read of 0x%03h gave %h, expected %h", queue_addr[q], queue_rdata[q], config_word(set, index)));
    end
  endtask

  // Every entry gets a different value, so that a read of the wrong entry shows
  function automatic logic [31:0] decode_word(input int index);
    return {20'h0, 12'(index * 12'h9E5 + 12'h35A)};
  endfunction

  task automatic check_entry_decode();
    queue_count = 0;
    for (int i = 0; i < RANK_ENTRIES; i++)
      ahb_push(1'b1, ADDR_RANK + 12'(4 * i), decode_word(i), 3'd2);
    for (int i = 0; i < RANK_ENTRIES; i++)
      ahb_push(1'b0, ADDR_RANK + 12'(4 * i), 32'h0, 3'd2);
    ahb_run();
    for (int q = 0; q < queue_count; q++) begin
      int index;
      index = q % RANK_ENTRIES;
      if (queue_error[q])
        fail($sformatf("%s of 0x%03h got ERROR while drained", queue_write[q] ? "write" : "read", queue_addr[q]));
      else if (!queue_write[q] && queue_rdata[q] !== decode_word(index))
        fail($sformatf("read of 0x%03h gave %h, expected %h", queue_addr[q], queue_rdata[q], decode_word(index)));
    end
  endtask

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit open_check(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int candidate_pixels(input int k);
    return (8 << header_mem[k][26:25]) * (8 << header_mem[k][28:27]);
  endfunction

  task automatic load_case(input string name, input bit second_set);
    int superblock;
    int pixels;
    int last_count;
    case_dir = {"tests/cases/", name};
    if (!open_check({case_dir, "/meta.hex"}) || !open_check({case_dir, "/samples.hex"}) ||
        !open_check({case_dir, "/headers.hex"}) || !open_check({case_dir, "/neighbors.hex"}) ||
        !open_check({case_dir, "/deps.hex"}) || !open_check({case_dir, "/results.hex"}) ||
        !open_check({case_dir, "/config.hex"}) || (second_set && !open_check({case_dir, "/split.hex"}))) begin
      finish_run();
      return;
    end
    $readmemh({case_dir, "/meta.hex"}, meta_mem);
    $readmemh({case_dir, "/samples.hex"}, sample_mem);
    $readmemh({case_dir, "/headers.hex"}, header_mem);
    $readmemh({case_dir, "/neighbors.hex"}, neighbor_mem);
    $readmemh({case_dir, "/deps.hex"}, deps_mem);
    $readmemh({case_dir, "/results.hex"}, result_mem);
    $readmemh({case_dir, "/config.hex"}, config_mem);
    if (second_set) begin
      $readmemh({case_dir, "/split.hex"}, split_mem);
      split_candidate = split_mem[0];
    end
    case_superblocks = meta_mem[0];
    case_candidates  = meta_mem[1];
    case_results     = meta_mem[2];
    if (case_superblocks < 1 || case_superblocks > MAX_SUPERBLOCKS || case_candidates > MAX_CANDIDATES ||
        case_results > MAX_RESULTS) begin
      fail($sformatf("case %s too large: %0d superblocks, %0d candidates, %0d result beats", name,
                     case_superblocks, case_candidates, case_results));
      finish_run();
      return;
    end

    // Candidates by superblock, and quarter-load pacing by pixel count
    // within each superblock
    superblock = 0;
    pixels     = 0;
    for (int k = 0; k < case_candidates; k++) begin
      candidate_superblock[k] = superblock;
      candidate_closes[k]     = header_mem[k][18];
      candidate_pace[k]       = int'(longint'(superblock_pace) * superblock +
                                     longint'(superblock_pace) * pixels / PIXELS_PER_SUPERBLOCK);
      pixels += candidate_pixels(k);
      if (header_mem[k][3:0] != 4'd1)
        fail($sformatf("header %0d of the case has type %0d", k, header_mem[k][3:0]));
      if (header_mem[k][18]) begin
        superblock++;
        pixels = 0;
      end
    end
    if (superblock != case_superblocks)
      fail($sformatf("case has %0d superblocks but %0d LAST headers", case_superblocks, superblock));

    superblock_limit = superblock_request > 0 && superblock_request < case_superblocks ?
                       superblock_request : case_superblocks;
    candidate_limit  = 0;
    while (candidate_limit < case_candidates && candidate_superblock[candidate_limit] < superblock_limit)
      candidate_limit++;
    result_limit = 0;
    last_count   = 0;
    for (int i = 0; i < case_results; i++)
      if (result_mem[i][64]) begin
        last_count++;
        if (last_count == candidate_limit)
          result_limit = i + 1;
      end
    if (last_count != case_candidates)
      fail($sformatf("case has %0d candidates but %0d result packets", case_candidates, last_count));
    sample_limit = superblock_limit * BEATS_PER_SUPERBLOCK;
    header_limit = candidate_limit;
    $display("case %s: %0d of %0d superblocks, %0d candidates, %0d result beats", name, superblock_limit,
             case_superblocks, candidate_limit, result_limit);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Both resets asserted at a real edge, so that asynchronous resets act
  task automatic power_on_reset();
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    smp_tvalid = 1'b0;
    smp_tdata  = '0;
    smp_tlast  = 1'b0;
    cmd_valid  = 1'b0;
    cmd_data   = '0;
    res_tready = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    hwdata     = '0;
    haddr      = '0;
    hsize      = 3'd2;
    ahb_idle();
    #0.2;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    wait_core(16);
    @(negedge hclk);
    hresetn = 1'b1;
    accesses_since_ahb_reset = 0;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(24);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_RESULTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
  endtask

  // Traffic starts under PAUSE, so that no candidate runs on an unwritten table
  task automatic start_programmed(input bit with_traffic);
    reg_write(ADDR_CTRL, 32'h1);
    traffic_restart();
    traffic_on = with_traffic;
    wait_drained();
    write_configuration(0);
    check_configuration(0, 1'b0);
    check_paused(0);
    reg_write(ADDR_CTRL, 32'h0);
    traffic_start_cycle = core_cycle;
  endtask

  task automatic wait_results(input int count);
    while (result_candidate < count && !run_over)
      @(posedge core_clk);
  endtask

  task automatic end_checks(input logic [31:0] banks);
    wait_core(32);
    reg_expect(ADDR_STATUS, banks, STATUS_MASK);
    reg_expect(ADDR_RESULTS, results_since_reset, 32'hFFFFFFFF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
  endtask

  task automatic send_injected(input int count);
    inject_index = 0;
    inject_count = count;
    while (inject_index < inject_count && !run_over)
      @(posedge core_clk);
    wait_core(16);
  endtask

  // Superblock 0 carries the fill, so the figure is the distance from its
  // last result to that of the last superblock, over the superblocks between
  function automatic int superblock_cycles();
    int last;
    last = superblock_limit - 1;
    if (last < 1)
      return 0;
    return (superblock_end_cycle[last] - superblock_end_cycle[0] + last / 2) / last;
  endfunction

  // A candidate that starts under PAUSE would show as a result beat
  task automatic check_paused(input int beats_before);
    if (result_index != beats_before)
      fail($sformatf("%0d result beats arrived while paused and drained", result_index - beats_before));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_traffic();
    start_programmed(1'b1);
    wait_results(candidate_limit);
    if (quarter_pace)
      for (int s = 0; s < superblock_limit; s++)
        $display("superblock %0d: first sample beat at cycle %0d, last result at cycle %0d", s,
                 superblock_load_cycle[s] - traffic_start_cycle, superblock_end_cycle[s] - traffic_start_cycle);
    if (print_figure) begin
      for (int s = 0; s < superblock_limit; s++)
        $display("superblock %0d: last result at cycle %0d", s, superblock_end_cycle[s] - traffic_start_cycle);
      $display("FIGURE superblock_cycles %0d", superblock_cycles());
      if (superblock_cycles() > SUPERBLOCK_BUDGET)
        $display("superblock_cycles %0d is over the budget of %0d", superblock_cycles(), SUPERBLOCK_BUDGET);
    end
    end_checks(32'h0);
    if (random_valid)
      check_framing();
  endtask

  // Sample framing after the traffic: a superblock two beats too long, then
  // a short one, which leave both banks full
  task automatic check_framing();
    int bank;
    bank = superblock_limit % 2;
    frame_sent   = 0;
    frame_length = BEATS_PER_SUPERBLOCK + 2;
    while (frame_sent != frame_length && !run_over)
      @(posedge core_clk);
    wait_core(16);
    reg_expect(ADDR_ERRORS, ERROR_FRAMING, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h100 << bank, STATUS_MASK);
    reg_write(ADDR_ERRORS, ERROR_FRAMING);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);

    while (sample_pending && !run_over)
      @(posedge core_clk);
    frame_sent   = 0;
    frame_length = 16;
    while (frame_sent != frame_length && !run_over)
      @(posedge core_clk);
    wait_core(16);
    reg_expect(ADDR_ERRORS, ERROR_FRAMING, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, STATUS_BANKS, STATUS_MASK);
    reg_write(ADDR_ERRORS, 32'hF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
  endtask

  task automatic run_idle();
    start_programmed(1'b0);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
    wait_core(4000);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
    reg_expect(ADDR_RESULTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
  endtask

  task automatic run_config();
    logic [31:0] status;
    logic [31:0] data;
    bit          refused;
    int          paused_beats;
    start_programmed(1'b1);
    header_limit = split_candidate;

    // Pause at once, so that started candidates are still running
    reg_write(ADDR_CTRL, 32'h1);
    queue_count = 0;
    ahb_push(1'b1, ADDR_LAMBDA, config_word(1, 0), 3'd2);
    ahb_push(1'b1, ADDR_RANK, config_word(1, 1), 3'd2);
    ahb_push(1'b1, ADDR_RANK + 12'd4 * 12'd349, config_word(1, 350), 3'd2);
    ahb_push(1'b0, ADDR_STATUS, 32'h0, 3'd2);
    ahb_run();
    refused = queue_error[0] && queue_error[1] && queue_error[2];
    if ((queue_rdata[3] & STATUS_DRAINED) != 0) begin
      $display("note: drained before the writes under PAUSE could be checked");
      if (!refused)
        write_configuration(0);
    end else if (!refused) begin
      fail("configuration write under PAUSE before DRAINED was not refused");
    end
    check_configuration(0, 1'b0);

    // Drained with candidates held
    wait_drained();
    paused_beats = result_index;
    while ((header_index != header_limit && credits != 0 || command_pending && command_kind == KIND_HEADER) &&
           !run_over)
      @(posedge core_clk);
    wait_core(48);
    reg_read(ADDR_STATUS, status);
    if (status[5:2] !== 4'(header_index - result_candidate))
      fail($sformatf("STATUS.OUTSTANDING %0d, expected %0d", status[5:2], header_index - result_candidate));
    if (header_index > result_candidate && !status[1])
      fail("STATUS.BUSY low with candidates held");
    write_configuration(0);

    // Bad accesses while drained change nothing
    reg_write_error(ADDR_LAMBDA, config_word(1, 0), 3'd1);
    reg_write_error(ADDR_LAMBDA + 12'd2, config_word(1, 0), 3'd2);
    reg_write_error(ADDR_RANK + 12'd4 * 12'd350, 32'h0, 3'd2);
    reg_write_error(ADDR_ID, 32'h0, 3'd2);
    reg_write_error(ADDR_STATUS, 32'hFFFF, 3'd2);
    reg_write_error(ADDR_RESULTS, 32'h55, 3'd2);
    reg_access(1'b0, 12'h018, 32'h0, 3'd2, 1'b1, data);
    reg_access(1'b0, 12'h7FC, 32'h0, 3'd2, 1'b1, data);
    reg_access(1'b0, ADDR_ID, 32'h0, 3'd0, 1'b1, data);
    reg_access(1'b0, ADDR_ID + 12'd1, 32'h0, 3'd2, 1'b1, data);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
    reg_expect(ADDR_RESULTS, results_since_reset, 32'hFFFFFFFF);
    check_configuration(0, 1'b0);

    // Resume, then a pause cleared before it drains
    check_paused(paused_beats);
    reg_write(ADDR_CTRL, 32'h0);
    wait_core(200);
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_CTRL, 32'h0);

    // Busy and unpaused: refused
    wait_results(1);
    reg_write_error(ADDR_LAMBDA, config_word(1, 0), 3'd2);
    reg_write_error(ADDR_RANK + 12'd4 * 12'd175, config_word(1, 176), 3'd2);
    wait_results(split_candidate);

    // Idle but not paused: refused
    wait_core(32);
    reg_write_error(ADDR_LAMBDA, config_word(1, 0), 3'd2);
    check_configuration(0, 1'b0);

    // Second set
    reg_write(ADDR_CTRL, 32'h1);
    wait_drained();
    paused_beats = result_index;
    check_entry_decode();
    write_configuration(1);
    check_configuration(1, 1'b1);
    check_paused(paused_beats);
    reg_write(ADDR_CTRL, 32'h0);
    header_limit = candidate_limit;
    wait_results(candidate_limit);
    end_checks(32'h0);
    check_command_errors();
  endtask

  // Orphan neighbor packet, unknown type and ninth header, after the traffic
  task automatic check_command_errors();
    logic [127:0] header;
    inject_mem[0] = {124'h0, 4'd2};
    inject_mem[1] = '0;
    inject_mem[2] = '0;
    send_injected(3);
    reg_expect(ADDR_ERRORS, ERROR_ORPHAN, ~ERROR_TYPE);
    reg_write(ADDR_ERRORS, ERROR_TYPE);
    reg_expect(ADDR_ERRORS, ERROR_ORPHAN, 32'hFFFFFFFF);
    reg_write(ADDR_ERRORS, ERROR_ORPHAN);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);

    inject_mem[0] = {124'h0, 4'd7};
    send_injected(1);
    reg_expect(ADDR_ERRORS, ERROR_TYPE, 32'hFFFFFFFF);
    reg_write(ADDR_ERRORS, ERROR_TYPE);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);

    // Headers for a superblock that never arrives
    header = {99'h0, 2'd0, 2'd0, 3'd0, 3'd0, 1'b0, 2'd0, 8'(superblock_limit), 4'd0, 4'd1};
    for (int i = 0; i <= CREDITS; i++)
      inject_mem[i] = header;
    send_injected(CREDITS + 1);
    reg_expect(ADDR_ERRORS, ERROR_OVERFLOW, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'(CREDITS) << 2 | STATUS_BUSY, STATUS_MASK);
    reg_write(ADDR_ERRORS, 32'hF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_RESULTS, results_since_reset, 32'hFFFFFFFF);
  endtask

  // Result beats left in the packet being received
  function automatic int beats_left();
    int index;
    index = result_index;
    while (index < result_limit && !result_mem[index][64])
      index++;
    return index - result_index + 1;
  endfunction

  // Core reset with valid and ready high on every core interface and a
  // register write waiting, then the whole case again
  task automatic run_reset_core();
    bit   asserted;
    logic [31:0] data;
    start_programmed(1'b1);
    while (result_candidate < 1 && !run_over)
      @(posedge core_clk);

    asserted = 1'b0;
    for (int attempt = 0; attempt < 40 && !asserted && !run_over; attempt++) begin
      while ((result_beat < 1 || beats_left() < 24) && !run_over)
        @(posedge core_clk);
      sample_filler  = 1'b1;
      command_filler = 1'b1;
      fork
        begin
          queue_count = 0;
          ahb_push(1'b1, ADDR_CTRL, 32'h1, 3'd2);
          ahb_run();
        end
        begin
          while (!ahb_waiting && !run_over)
            @(posedge core_clk);
          while (ahb_waiting && !asserted) begin
            @(posedge core_clk);
            #(0.25 * core_period);
            if (ahb_waiting && !hreadyout && smp_tvalid && smp_tready && cmd_valid && cmd_ready &&
                res_tvalid && res_tready && !res_tlast) begin
              core_rst_n = 1'b0;
              traffic_on = 1'b0;
              asserted   = 1'b1;
              #0.02;
              if (smp_tready || cmd_ready || res_tvalid)
                fail($sformatf("handshake outputs not low at core reset: smp_tready %0d cmd_ready %0d res_tvalid %0d",
                               smp_tready, cmd_ready, res_tvalid));
            end
          end
        end
      join
      if (asserted && !queue_error[0])
        fail("register write waiting at core reset completed OKAY");
      if (!asserted && !queue_error[0])
        reg_write(ADDR_CTRL, 32'h0);
    end
    if (!asserted) begin
      fail("no cycle found with every core handshake high during a register write");
      return;
    end
    $display("core reset asserted at cycle %0d in candidate %0d, beat %0d", core_cycle, result_candidate,
             result_beat);

    // In reset: every transfer gets ERROR
    wait_core(8);
    reg_access(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b1, data);
    wait_core(16);

    // Release with a transfer in the first hclk cycle after it
    sample_filler  = 1'b0;
    command_filler = 1'b0;
    ahb_align();
    fork
      reg_access(1'b0, ADDR_ID, 32'h0, 3'd2, 1'b1, data);
      begin
        #0.1;
        core_rst_n = 1'b1;
        traffic_restart();
        traffic_on = 1'b1;
      end
    join
    for (int poll = 0; poll < 8; poll++) begin
      queue_count = 0;
      ahb_push(1'b0, ADDR_ID, 32'h0, 3'd2);
      ahb_run();
      if (!queue_error[0])
        break;
    end
    if (queue_error[0] || queue_rdata[0] !== ID_VALUE)
      fail("registers not served after the core reset");
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_RESULTS, 32'h0, 32'hFFFFFFFF);
    check_configuration(0, 1'b1);

    wait_results(candidate_limit);
    end_checks(32'h0);
  endtask

  // Accesses after the release, the first in the first cycle
  task automatic ahb_release(input bit write_first);
    repeat (3) @(negedge hclk);
    if (!hreadyout || hresp)
      fail("hreadyout low or hresp high in the first cycle after the hresetn release");
    hresetn = 1'b1;
    accesses_since_ahb_reset = 0;
    if (write_first) begin
      reg_write(ADDR_CTRL, 32'h1);
      reg_expect(ADDR_CTRL, 32'h1, 32'hFFFFFFFF);
    end else begin
      reg_expect(ADDR_LAMBDA, config_word(0, 0), 32'hFFFFFFFF);
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
  endtask

  // Starts a transfer and asserts hresetn after the given number of its data
  // phase edges. The transfer may complete first, which clears interrupted.
  task automatic ahb_interrupted(input bit write, input int wait_index, output bit interrupted);
    logic ready;
    ahb_align();
    hsel   = 1'b1;
    htrans = HTRANS_NONSEQ;
    haddr  = write ? ADDR_CTRL : ADDR_LAMBDA;
    hwrite = write;
    hsize  = 3'd2;
    do begin
      ready = hreadyout;
      @(negedge hclk);
    end while (!ready);
    ahb_idle();
    hwdata      = 32'h1;
    interrupted = 1'b0;
    for (int edge_index = 0; ; edge_index++) begin
      if (edge_index == wait_index) begin
        hresetn     = 1'b0;
        interrupted = 1'b1;
        break;
      end
      ready = hreadyout;
      if (ready && hresp)
        fail("interrupted transfer got ERROR before the reset");
      @(negedge hclk);
      if (ready)
        break;
    end
    if (!interrupted)
      accesses_since_ahb_reset++;
  endtask

  task automatic run_reset_ahb();
    bit interrupted;
    int resets;
    start_programmed(1'b1);
    while (result_candidate < 1 && !run_over)
      @(posedge core_clk);
    resets = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int parity = 1; parity >= 0; parity--) begin
        for (int wait_index = 0; wait_index < 16; wait_index++) begin
          while (accesses_since_ahb_reset % 2 != parity || accesses_since_ahb_reset == 0)
            reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
          ahb_interrupted(kind == 1, wait_index, interrupted);
          if (!interrupted) begin
            ahb_align();
            hresetn = 1'b0;
          end
          resets++;
          ahb_release(resets % 2 == 1);
          if (!interrupted) begin
            $display("hresetn in %0s: wait states 0 to %0d covered after %0s accesses", kind == 1 ? "write" : "read",
                     wait_index - 1, parity == 1 ? "odd" : "even");
            break;
          end
        end
      end
    end
    wait_core(64);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    check_configuration(0, 1'b0);
    if (result_candidate >= candidate_limit)
      $display("note: the traffic ended before the last AHB reset");
    wait_results(candidate_limit);
    end_checks(32'h0);
  endtask

  // ==========================================================================
  // Access in the first cycle after each reset
  // ==========================================================================

  // Between trials the core clock is stretched once by a random part of its
  // period, so that the reset edges meet every phase of the other clock and
  // not only the few that the ratio of the two periods gives.
  task automatic shift_core_phase();
    core_stretch = core_period * (next_random() % 1000) / 1000.0;
    while (core_stretch != 0.0)
      @(negedge hclk);
  endtask

  // A reset edge in the same time step as a clock edge races the bench's own
  // checks and edge counts, so it is moved 10 ps at a time until it is clear
  // of both clocks
  function automatic bit near_clock_edge();
    realtime next_core_edge;
    next_core_edge = last_core_edge + (core_clk ? core_high : core_low);
    return $realtime - last_hclk_rise < 0.02 || last_hclk_rise + hclk_period - $realtime < 0.02 ||
           $realtime - last_core_edge < 0.02 || next_core_edge - $realtime < 0.02;
  endfunction

  task automatic off_clock_edges();
    while (near_clock_edge())
      #0.01;
  endtask

  // hresetn alone, with the core idle, then a read of RESULTS in the first
  // cycle after the release
  task automatic ahb_reset_trials(input int count);
    int fewest;
    int most;
    fewest = TRANSFER_TIMEOUT;
    most   = 0;
    for (int trial = 0; trial < count && !ahb_hung && !run_over; trial++) begin
      int length;
      int waits;

      // Old read data left in hrdata, so that a read that returns it shows
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
      shift_core_phase();
      repeat (next_random() % 4)
        @(negedge hclk);

      length  = 1 + next_random() % 16;
      hresetn = 1'b0;
      repeat (length)
        @(negedge hclk);
      hresetn = 1'b1;
      accesses_since_ahb_reset = 0;

      queue_count = 0;
      ahb_push(1'b0, ADDR_RESULTS, 32'h0, 3'd2);
      ahb_push(1'b0, ADDR_ID, 32'h0, 3'd2);
      ahb_run();
      if (ahb_hung) begin
        fail($sformatf("AHB reset trial %0d hangs (hresetn low %0d hclk cycles)", trial, length));
        break;
      end
      if (queue_error[0] || queue_rdata[0] !== 32'(results_since_reset))
        fail($sformatf("AHB reset trial %0d: first read of RESULTS got hresp %0d data %h, expected OKAY %h", trial,
                       queue_error[0], queue_rdata[0], 32'(results_since_reset)));
      if (queue_error[1] || queue_rdata[1] !== ID_VALUE)
        fail($sformatf("AHB reset trial %0d: second read of ID got hresp %0d data %h", trial, queue_error[1],
                       queue_rdata[1]));
      waits  = queue_waits[0];
      fewest = waits < fewest ? waits : fewest;
      most   = waits > most ? waits : most;
    end
    if (!ahb_hung)
      $display("AHB reset at core %0.3f ns, hclk %0.3f ns: %0d trials, first transfer %0d to %0d wait states",
               core_period, hclk_period, count, fewest, most);
  endtask

  // core_rst_n alone for 1 to 4 core cycles at a random phase, under reads of
  // RESULTS back to back. A read whose address phase is sampled from the
  // second hclk edge after core_rst_n falls to the first edge after it rises
  // must get ERROR. The AHB side sees the release through the core domain's
  // reset synchronizer, its own and one register, so ERROR is allowed up to
  // the CORE_RESET_SEEN hclk edge after the core domain releases, on the
  // second core_clk edge after core_rst_n rises, and never after an OKAY.
  task automatic core_reset_trials(input int count);
    int reads;
    int fewest;
    int most;
    int latest_error;
    int earliest_okay;
    reads         = 8 + $rtoi(2.0 * core_period / hclk_period);
    fewest        = TRANSFER_TIMEOUT;
    most          = 0;
    latest_error  = 0;
    earliest_okay = TRANSFER_TIMEOUT;
    for (int trial = 0; trial < count && !ahb_hung && !run_over; trial++) begin
      real    length;
      longint asserted_edge;
      longint released_edge;
      longint synced_edge;
      int     served;
      bit     okay_seen;

      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
      shift_core_phase();
      length = core_period * (1.0 + 3.0 * (next_random() % 1000) / 1000.0);

      queue_count = 0;
      for (int q = 0; q < reads; q++)
        ahb_push(1'b0, ADDR_RESULTS, 32'h0, 3'd2);
      fork
        ahb_run();
        begin
          #(hclk_period * (next_random() % 2000) / 1000.0);
          off_clock_edges();
          core_rst_n    = 1'b0;
          asserted_edge = hclk_edges;
          #(length);
          off_clock_edges();
          core_rst_n    = 1'b1;
          released_edge = hclk_edges;
          results_since_reset = 0;
          repeat (2) @(posedge core_clk);
          synced_edge = hclk_edges;
        end
      join
      if (ahb_hung) begin
        fail($sformatf("core reset trial %0d hangs (core_rst_n low %0.3f ns)", trial, length));
        break;
      end

      served    = 0;
      okay_seen = 1'b0;
      for (int q = 0; q < reads; q++) begin
        longint edge_index;
        edge_index = queue_edge[q];
        if (queue_error[q] && edge_index > released_edge && edge_index - released_edge > latest_error)
          latest_error = int'(edge_index - released_edge);
        if (!queue_error[q] && edge_index > released_edge && edge_index - released_edge < earliest_okay)
          earliest_okay = int'(edge_index - released_edge);
        if (queue_error[q]) begin
          if (okay_seen || edge_index > synced_edge + CORE_RESET_SEEN)
            fail($sformatf("core reset trial %0d: read %0d at hclk edge %0d after the release got ERROR", trial, q,
                           edge_index - released_edge));
        end else begin
          if (edge_index > asserted_edge + 1 && edge_index <= released_edge + 1)
            fail($sformatf("core reset trial %0d: read %0d at hclk edge %0d after the release got OKAY", trial, q,
                           edge_index - released_edge));
          else if (queue_rdata[q] !== 32'h0)
            fail($sformatf("core reset trial %0d: read %0d of RESULTS gave %h", trial, q, queue_rdata[q]));
          if (!okay_seen && edge_index > released_edge)
            served = int'(edge_index - released_edge);
          okay_seen = okay_seen || edge_index > released_edge;
        end
      end
      if (served == 0)
        fail($sformatf("core reset trial %0d: none of %0d reads served after the release", trial, reads));
      fewest = served < fewest ? served : fewest;
      most   = served > most ? served : most;
    end
    if (!ahb_hung)
      $display("core reset at core %0.3f ns, hclk %0.3f ns: %0d trials, first transfer served at hclk edge %0d to %0d after core_rst_n rises, latest ERROR at edge %0d, earliest OKAY at edge %0d",
               core_period, hclk_period, count, fewest, most, latest_error, earliest_okay);
  endtask

  // Clock pair of a trial set, changed at an hclk falling edge
  task automatic set_clocks(input real core, input real ahb);
    @(negedge hclk);
    core_period = core;
    core_high   = $rtoi(core * 500.0) / 1000.0;
    core_low    = core - core_high;
    hclk_period = ahb;
    repeat (4)
      @(negedge hclk);
  endtask

  // Reads CTRL until the registers are served again after a core reset
  task automatic read_ctrl_served(output int polls, output logic [31:0] value, output bit served);
    polls = 0;
    do begin
      queue_count = 0;
      ahb_push(1'b0, ADDR_CTRL, 32'h0, 3'd2);
      ahb_run();
      polls++;
    end while (queue_error[0] && polls < SERVE_POLLS && !ahb_hung);
    value  = queue_rdata[0];
    served = !queue_error[0] && !ahb_hung;
  endtask

  // core_rst_n pulses of 0.2 to 2 ns during a write of CTRL.PAUSE, starting
  // from one hclk cycle before the edge that samples its address phase to two
  // cycles after it. Such a pulse can end before the front end samples its
  // own copy of the reset, so the front end may still see the core end armed.
  // The write must get ERROR and CTRL must read 0 once the registers are
  // served again, because the reset clears CTRL and a cancelled write is
  // never carried out later, neither alone nor a second time.
  //
  // Half of the pulses start within 0.5 ns after the address edge and last at
  // most 0.5 ns, because only such pulses release the core end in time to take
  // a request sent at the check edge of a 4 ns hclk.
  task automatic short_reset_trials(input int count);
    int          accesses;
    int          polls;
    int          fewest;
    int          most;
    int          in_check;
    logic [31:0] value;
    bit          served;

    // Handshake from a known reset
    @(negedge core_clk);
    off_clock_edges();
    core_rst_n = 1'b0;
    wait_core(4);
    @(negedge core_clk);
    off_clock_edges();
    core_rst_n = 1'b1;
    read_ctrl_served(polls, value, served);
    if (!served) begin
      fail($sformatf("registers not served after %0d reads following a core reset", polls));
      return;
    end
    accesses = 1;
    fewest   = TRANSFER_TIMEOUT;
    most     = 0;
    in_check = 0;

    for (int trial = 0; trial < count && !ahb_hung && !run_over; trial++) begin
      bit      odd;
      real     offset;
      real     length;
      realtime address_edge;
      realtime asserted;
      string   pulse;

      shift_core_phase();

      // Two completed writes, with the request toggle left at 0 in three
      // trials of four and at 1 in the others
      odd         = next_random() % 4 == 0;
      queue_count = 0;
      if (accesses % 2 != int'(odd))
        ahb_push(1'b0, ADDR_ID, 32'h0, 3'd2);
      ahb_push(1'b1, ADDR_CTRL, 32'h0, 3'd2);
      ahb_push(1'b1, ADDR_CTRL, 32'h0, 3'd2);
      ahb_run();
      if (ahb_hung)
        break;
      for (int q = 0; q < queue_count; q++)
        if (queue_error[q])
          fail($sformatf("short core reset trial %0d: access %0d before the pulse got ERROR", trial, q));
      accesses += queue_count;

      // Write of PAUSE with the pulse
      if (next_random() % 2 == 0) begin
        offset = SHORT_RESET_EARLY_NS * (next_random() % 1000) / 1000.0;
        length = SHORT_RESET_MIN_NS + (SHORT_RESET_EARLY_NS - SHORT_RESET_MIN_NS) * (next_random() % 1001) / 1000.0;
      end else begin
        offset = hclk_period * ((next_random() % 3000) / 1000.0 - 1.0);
        length = SHORT_RESET_MIN_NS + (SHORT_RESET_MAX_NS - SHORT_RESET_MIN_NS) * (next_random() % 1001) / 1000.0;
      end
      ahb_align();
      address_edge = $realtime + 1.5 * hclk_period;
      queue_count  = 0;
      ahb_push(1'b1, ADDR_CTRL, 32'h1, 3'd2);
      fork
        begin
          @(negedge hclk);
          ahb_run();
        end
        begin
          #(address_edge + offset - $realtime);
          off_clock_edges();
          core_rst_n = 1'b0;
          asserted   = $realtime;
          #(length);
          off_clock_edges();
          core_rst_n = 1'b1;
          length     = $realtime - asserted;
        end
      join
      pulse = $sformatf("core_rst_n low %0.3f ns from %0.3f hclk cycles after the address edge", length,
                        (asserted - address_edge) / hclk_period);
      if (asserted > address_edge && asserted < address_edge + hclk_period)
        in_check++;
      if (ahb_hung) begin
        fail($sformatf("short core reset trial %0d hangs (%s)", trial, pulse));
        break;
      end
      if (!queue_error[0])
        fail($sformatf("short core reset trial %0d: write of CTRL got OKAY (%s)", trial, pulse));

      // Served again, PAUSE clear, handshake in step
      read_ctrl_served(polls, value, served);
      if (ahb_hung)
        break;
      if (!served) begin
        fail($sformatf("short core reset trial %0d: registers not served after %0d reads (%s)", trial, polls, pulse));
        break;
      end
      if (value !== 32'h0)
        fail($sformatf("short core reset trial %0d: CTRL reads %h after its write got ERROR (%s)", trial, value,
                       pulse));
      fewest   = queue_waits[0] < fewest ? queue_waits[0] : fewest;
      most     = queue_waits[0] > most ? queue_waits[0] : most;
      reg_expect(ADDR_ID, ID_VALUE, 32'hFFFFFFFF);
      accesses = 2;
    end
    if (!ahb_hung)
      $display("short core reset at core %0.3f ns, hclk %0.3f ns: %0d trials, %0d pulses from the address edge to the check edge, first read served with %0d to %0d wait states",
               core_period, hclk_period, count, in_check, fewest, most);
  endtask

  task automatic run_ahb_first();
    start_programmed(1'b0);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
    ahb_reset_trials(trials);
    if (ahb_hung)
      return;
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
    reg_expect(ADDR_RESULTS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
    check_configuration(0, 1'b0);
  endtask

  task automatic run_core_first();
    core_reset_trials(trials);
    if (ahb_hung)
      return;
    foreach (SHORT_RESET_HCLK_NS[i]) begin
      set_clocks(SHORT_RESET_CORE_NS, SHORT_RESET_HCLK_NS[i]);
      short_reset_trials(pulse_trials);
      if (ahb_hung)
        return;
    end
    wait_core(24);
    reg_expect(ADDR_STATUS, 32'h0, STATUS_MASK);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_CTRL, 32'h0, 32'hFFFFFFFF);
  endtask

  // Both resets alone in mid-traffic, with a core reset between so that the
  // case starts again at superblock 0, then the first-cycle trials
  task automatic run_resets();
    run_reset_ahb();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    traffic_on = 1'b0;
    wait_core(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(24);
    run_reset_core();
    ahb_reset_trials(trials);
    core_reset_trials(trials);
  endtask

  // Every sample beat and header comes after an idle gap of 0 to 24 cycles,
  // across the block gate's hold of 15, so that some land on the edge at
  // which the gate would close and others on a closed gate. Each candidate
  // runs alone, its last result beat stalled for 0 to 24 cycles.
  task automatic run_wake();
    int samples_cycles;
    int headers_cycles;
    start_programmed(1'b0);
    traffic_restart();
    header_limit = 0;
    traffic_on   = 1'b1;

    // Sample beats alone
    while (sample_index < sample_limit && !run_over)
      @(posedge core_clk);
    samples_cycles = core_cycle - traffic_start_cycle;
    wait_core(2 * WAKE_GAPS);
    reg_expect(ADDR_ERRORS, 32'h0, 32'hFFFFFFFF);
    reg_expect(ADDR_STATUS, 32'h100, STATUS_MASK);
    if (error_count > 0)
      return;

    // Headers, one candidate in flight
    wait_core(2 * WAKE_GAPS);
    headers_cycles = core_cycle;
    header_limit   = candidate_limit;
    while (result_candidate < candidate_limit && error_count == 0 && !run_over)
      @(posedge core_clk);
    if (error_count > 0)
      return;
    headers_cycles = core_cycle - headers_cycles;
    $display("wake: %0d sample beats in %0d cycles, %0d candidates in %0d cycles", sample_limit, samples_cycles,
             candidate_limit, headers_cycles);
    end_checks(32'h0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;
    string case_name;
    error_count = 0;
    run_over    = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("superblocks=%d", superblock_request))
      superblock_request = test_name == "wake" ? 1 : 0;
    if (!$value$plusargs("superblock_pace=%d", superblock_pace))
      superblock_pace = 4 * SUPERBLOCK_BUDGET;
    if (!$value$plusargs("trials=%d", trials))
      trials = 100;
    if (!$value$plusargs("pulse_trials=%d", pulse_trials))
      pulse_trials = 100;
    random_state   = 32'h9E3779B9 ^ seed;
    random_ready   = test_name == "backpressure";
    random_valid   = test_name == "backpressure";
    quarter_pace   = test_name == "quarter";
    wake_pace      = test_name == "wake";
    print_figure   = test_name == "workload" || test_name == "all8" || test_name == "all64" ||
                     test_name == "big_then_small";
    sample_filler  = 1'b0;
    command_filler = 1'b0;
    queue_count    = 0;
    ahb_waiting    = 1'b0;
    ahb_hung       = 1'b0;

    if (test_name == "backpressure" || test_name == "reset_core" || test_name == "reset_ahb" ||
        test_name == "resets" || test_name == "idle" || test_name == "ahb_first" || test_name == "core_first")
      case_name = "short";
    else if (test_name == "quarter")
      case_name = "workload";
    else if (test_name == "wake")
      case_name = "all8";
    else
      case_name = test_name;
    load_case(case_name, test_name == "config");
    if (!run_over) begin
      watchdog_ns = (60000.0 + superblock_limit * (60000.0 + (quarter_pace ? 2.0 * superblock_pace : 0.0))) *
                    core_period;
      if (test_name == "resets" || test_name == "ahb_first" || test_name == "core_first")
        watchdog_ns += 2.0 * trials * TRANSFER_TIMEOUT * core_period;
      if (test_name == "core_first")
        watchdog_ns += 2.0 * $size(SHORT_RESET_HCLK_NS) * pulse_trials * TRANSFER_TIMEOUT * core_period;
      fork
        begin
          #(watchdog_ns);
          fail($sformatf("watchdog after %0.0f ns: %0d of %0d results", watchdog_ns, result_candidate,
                         candidate_limit));
          finish_run();
        end
      join_none

      power_on_reset();
      if (test_name == "workload" || test_name == "all8" || test_name == "all64" ||
          test_name == "big_then_small" || test_name == "degenerate" || test_name == "backpressure" ||
          test_name == "quarter")
        run_traffic();
      else if (test_name == "config")
        run_config();
      else if (test_name == "reset_core")
        run_reset_core();
      else if (test_name == "reset_ahb")
        run_reset_ahb();
      else if (test_name == "resets")
        run_resets();
      else if (test_name == "ahb_first")
        run_ahb_first();
      else if (test_name == "core_first")
        run_core_first();
      else if (test_name == "idle")
        run_idle();
      else if (test_name == "wake")
        run_wake();
      else
        fail($sformatf("unknown test %s", test_name));
      wait_core(16);
      finish_run();
    end
  end

endmodule
