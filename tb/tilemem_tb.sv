// ----------------------------------------------------------------------------
// tilemem_tb.sv  Self-checking top-level testbench of the tile memory
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tilemem_tb;

  // Short loops carry a hint against unrolling: the simulator copies every task
  // and function into each caller, and unrolled copies make the bench too large
  // to compile.

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ID_VALUE          = 32'h544D_0001;

  localparam logic [4:0]  REG_CTRL          = 5'd0;
  localparam logic [4:0]  REG_STATUS        = 5'd1;
  localparam logic [4:0]  REG_SAVE_LO       = 5'd2;
  localparam logic [4:0]  REG_SAVE_HI       = 5'd3;
  localparam logic [4:0]  REG_RESTORE_LO    = 5'd4;
  localparam logic [4:0]  REG_RESTORE_HI    = 5'd5;
  localparam logic [4:0]  REG_SAVE_SIZE     = 5'd6;
  localparam logic [4:0]  REG_ID            = 5'd7;

  localparam int          CODE_NONE         = 0;
  localparam int          CODE_BUSY         = 1;
  localparam int          CODE_NO_BASE      = 2;
  localparam int          CODE_BAD_CMD      = 3;
  localparam int          CODE_WRITE_SLVERR = 4;
  localparam int          CODE_WRITE_DECERR = 5;
  localparam int          CODE_READ_ERR     = 6;
  localparam int          CODE_FORMAT       = 7;

  localparam int          PHASE_IDLE        = 0;
  localparam int          PHASE_DRAIN       = 1;
  localparam int          PHASE_SAVE        = 2;
  localparam int          PHASE_RESTORE     = 3;
  localparam int          PHASE_WAIT_REQ    = 4;

  localparam int          GPU_RESET_CYCLES  = 16;
  localparam int          REG_RESET_CYCLES  = 8;
  localparam int          MAX_BEATS         = 1049;
  localparam int          SCOREBOARD_SIZE   = 64;
  localparam int          READ_LIMIT        = 5;
  localparam int          DRAIN_LIMIT       = 1150;
  localparam int          PACK_RESET_TRIALS = 6;
  localparam int          PACK_RESET_FIRST  = 12;
  localparam int          PACK_RESET_STEP   = 61;
  localparam int          PACK_RESET_QUAD   = 240;
  localparam int          RESTORE_PACE_BASE = 1100;
  localparam int          RESTORE_PACE_RUNS = 4;
  localparam int          RESTORE_PACE_LATENCY [RESTORE_PACE_RUNS] = '{0, 8, 40, 100};

  localparam real         REG_PERIOD_NS     = 4.0;
  localparam real         REG_DRIVE_NS      = 1.0;
  localparam real         REG_CHECK_NS      = 3.0;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic           gpu_clk        = 1'b0;
  logic           reg_clk        = 1'b0;
  logic           rst_gpu_n      = 1'b0;
  logic           rst_reg_n      = 1'b0;

  logic           bl_wr_valid    = 1'b0;
  logic           bl_wr_ready;
  logic [7:0]     bl_wr_quad     = '0;
  logic [3:0]     bl_wr_mask     = '0;
  logic [511:0]   bl_wr_data     = '0;

  logic           bl_rd_valid    = 1'b0;
  logic           bl_rd_ready;
  logic [7:0]     bl_rd_quad     = '0;
  logic           bl_rd_newdraw  = 1'b0;

  logic           bl_rsp_valid;
  logic           bl_rsp_ready   = 1'b0;
  logic [511:0]   bl_rsp_data;

  logic [3:0]     axi_awid;
  logic [39:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic [3:0]     axi_awcache;
  logic [2:0]     axi_awprot;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [127:0]   axi_wdata;
  logic [15:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [3:0]     axi_bid;
  logic [1:0]     axi_bresp;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [3:0]     axi_arid;
  logic [39:0]    axi_araddr;
  logic [7:0]     axi_arlen;
  logic [2:0]     axi_arsize;
  logic [1:0]     axi_arburst;
  logic [3:0]     axi_arcache;
  logic [2:0]     axi_arprot;
  logic           axi_arvalid;
  logic           axi_arready;
  logic [3:0]     axi_rid;
  logic [127:0]   axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rlast;
  logic           axi_rvalid;
  logic           axi_rready;

  logic           reg_req        = 1'b0;
  logic           reg_ack;
  logic           reg_we         = 1'b0;
  logic [4:0]     reg_addr       = '0;
  logic [31:0]    reg_wdata      = '0;
  logic [31:0]    reg_rdata;

  logic           preempt_req    = 1'b0;
  logic           preempt_ack;

  logic           scan_en        = 1'b0;
  logic           test_mode      = 1'b0;
  logic [15:0]    scan_in        = '0;
  logic [15:0]    scan_out;

  tilemem dut (
    .gpu_clk       (gpu_clk),
    .reg_clk       (reg_clk),
    .rst_gpu_n     (rst_gpu_n),
    .rst_reg_n     (rst_reg_n),
    .bl_wr_valid   (bl_wr_valid),
    .bl_wr_ready   (bl_wr_ready),
    .bl_wr_quad    (bl_wr_quad),
    .bl_wr_mask    (bl_wr_mask),
    .bl_wr_data    (bl_wr_data),
    .bl_rd_valid   (bl_rd_valid),
    .bl_rd_ready   (bl_rd_ready),
    .bl_rd_quad    (bl_rd_quad),
    .bl_rd_newdraw (bl_rd_newdraw),
    .bl_rsp_valid  (bl_rsp_valid),
    .bl_rsp_ready  (bl_rsp_ready),
    .bl_rsp_data   (bl_rsp_data),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .preempt_req   (preempt_req),
    .preempt_ack   (preempt_ack),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The interconnect's reset for this port is rst_gpu_n
  axi_memory_model u_axi (
    .clk     (gpu_clk),
    .rst_n   (rst_gpu_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [7:0]   quad;
    logic         newdraw;
    logic [3:0]   mask;
    logic         data_given;
    logic [9:0]   data_index;
    logic [31:0]  latency;
  } fragment_t;

  typedef struct packed {
    longint       due;
    logic [7:0]   quad;
    logic [3:0]   mask;
    logic [511:0] data;
  } retire_t;

  typedef struct packed {
    logic [7:0]   quad;
    logic [511:0] expected;
    logic [3:0]   known;
    longint       accept_cycle;
    logic         qualified;
  } response_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real            period_ns      = 0.943;
  int             period_ps      = 943;
  real            gpu_high_ns    = 0.471;
  real            gpu_low_ns     = 0.472;
  real            t_prog_ns      = 0.094;
  real            t_drive_ns     = 0.235;
  real            t_sample_ns    = 0.660;
  real            reg_phase_ns   = 1.0;
  int             seed           = 1;
  string          test_name      = "render";
  string          case_dir       = "tests/cases/";
  longint         cycle          = 0;
  longint         watchdog_cycles = 200000;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int             error_count    = 0;
  int             max_errors     = 40;
  logic           monitors_on    = 1'b0;
  logic           reg_monitors_on = 1'b0;
  longint unsigned rng_state     = 64'h9E37_79B9_7F4A_7C15;

  // shadow of the tile, progress map and skip mask
  logic [511:0]   shadow_tile  [256];
  logic [3:0]     shadow_known [256];
  logic [1023:0]  shadow_map     = '0;
  logic [1023:0]  shadow_skip    = '0;
  logic           shadow_state_known = 1'b1;

  // fragments in flight, one per quad
  logic           flight_valid   [256];
  logic           flight_current [256];
  logic [3:0]     flight_skip    [256];
  fragment_t      flight_frag    [256];
  int             flight_count   = 0;

  // traffic queues
  fragment_t      frag_queue     [$];
  retire_t        retire_queue   [$];
  response_t      response_queue [$];

  // read request agent
  logic           rd_presenting  = 1'b0;
  fragment_t      rd_current     = '0;
  int             rd_gap         = 0;
  int             rd_gap_max     = 0;
  logic           rd_pause       = 1'b0;
  logic           rd_keep_on_ack = 1'b0;
  logic           d_rd_ready     = 1'b0;

  // response agent
  int             rsp_mode       = 0;
  int             rsp_stretch    = 0;
  logic           rsp_level      = 1'b1;
  logic           rsp_head_seen  = 1'b0;
  longint         rsp_low_cycle  = 0;

  // retire agent
  logic           wr_presenting  = 1'b0;
  retire_t        wr_current     = '0;
  logic           wr_pause       = 1'b0;
  int             wr_wait        = 0;

  // previous-cycle samples
  logic           prev_rd_valid  = 1'b0;
  logic           prev_rd_ready  = 1'b0;
  logic           prev_req       = 1'b0;
  logic           prev_ack       = 1'b0;
  logic           prev_rsp_valid = 1'b0;
  logic           prev_rsp_ready = 1'b0;
  logic [511:0]   prev_rsp_data  = '0;
  logic           prev_rready    = 1'b0;
  logic           s_ack          = 1'b0;

  // statistics and logs
  int             accept_count   = 0;
  int             retire_count   = 0;
  int             response_count = 0;
  longint         accept_log     [$];
  longint         last_accept_cycle = 0;
  longint         last_retire_cycle = 0;
  int             max_read_cycles = 0;
  int             qualified_reads = 0;
  int             held_by_skip_at_marker = 0;
  int             ready_in_request = 0;
  logic [511:0]   response_seen  [256];

  // preemption triggers and handshake times
  int             preempt_accept_target = -1;
  logic           preempt_after_retire  = 1'b0;
  logic           preempt_raise_next    = 1'b0;
  longint         preempt_rise_cycle    = 0;
  realtime        preempt_rise_ns       = 0;
  longint         ack_rise_cycle        = 0;
  realtime        ack_rise_ns           = 0;
  int             ack_rise_count        = 0;
  logic           accept_with_rise      = 1'b0;
  int             rise_flight_count     = 0;
  logic           rise_read_held        = 1'b0;
  longint         rise_last_retire      = 0;

  // save snapshot, taken at the first AW of an operation
  logic           snap_armed     = 1'b0;
  logic           snap_taken     = 1'b0;
  longint         snap_cycle     = 0;
  longint         snap_last_retire = 0;
  logic [511:0]   snap_tile  [256];
  logic [3:0]     snap_known [256];
  logic [1023:0]  snap_map       = '0;
  logic           save_window    = 1'b0;

  // restore expectation, applied at the first AR of the restore
  logic           restore_armed  = 1'b0;
  logic           restore_taken  = 1'b0;
  logic [511:0]   restore_tile [256];
  logic [1023:0]  restore_map    = '0;
  logic           restore_window = 1'b0;
  logic           restore_window_armed = 1'b0;
  int             restore_window_beats = 0;

  // expected image
  logic [127:0]   expect_image [MAX_BEATS];
  int             expect_beats   = 0;
  int             expect_block_start [16];
  int             expect_block_len   [16];

  // case data
  logic [511:0]   case_a     [256];
  logic [11:0]    case_bq    [512];
  logic [511:0]   case_bd    [512];
  logic [511:0]   case_tile  [256];
  logic [127:0]   case_map   [8];
  logic [127:0]   case_image [MAX_BEATS];
  logic [31:0]    case_info  [4];
  int             case_beats = 0;
  int             case_nb    = 0;

  // register port
  logic           reg_lock       = 1'b0;
  logic           reg_abort_on_reset = 1'b1;
  logic           prev_reg_req   = 1'b0;
  logic           prev_reg_ack   = 1'b0;
  int             last_reg_cycles = 0;

  // figures
  int             max_raw_drain  = 0;
  logic           run_started    = 1'b0;

  initial begin
    for (int q = 0; q < 256; q++) begin
      shadow_tile[q]    = '0;
      shadow_known[q]   = '0;
      flight_valid[q]   = 1'b0;
      flight_current[q] = 1'b0;
      flight_skip[q]    = '0;
      flight_frag[q]    = '0;
      snap_tile[q]      = '0;
      snap_known[q]     = '0;
      restore_tile[q]   = '0;
      response_seen[q]  = '0;
      case_a[q]         = '0;
      case_tile[q]      = '0;
    end
    for (int i = 0; i < 512; i++) begin
      case_bq[i] = '0;
      case_bd[i] = '0;
    end
    for (int i = 0; i < 1024; i++) begin
      fragment_data[i] = '0;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      expect_image[i] = '0;
      case_image[i]   = '0;
    end
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      expect_block_start[b] = 0;
      expect_block_len[b]   = 0;
    end
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      case_map[m] = '0;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      case_info[i] = '0;
    end
  end

  // ==========================================================================
  // Messages and random numbers
  // ==========================================================================

  function automatic void finish_run();
    if (error_count == 0 && u_axi.error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, AXI %0d", error_count, u_axi.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    $display("ERROR %0.3f ns cycle %0d: %s", $realtime, cycle, text);
    error_count++;
    if (error_count + u_axi.error_count >= max_errors) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic longint unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [127:0] random_128();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [511:0] random_512();
    return {random_128(), random_128(), random_128(), random_128()};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    period_ps   = $rtoi(period_ns * 1000.0 + 0.5);
    gpu_high_ns = real'(period_ps / 2) / 1000.0;
    gpu_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    t_prog_ns   = real'(period_ps / 10) / 1000.0;
    t_drive_ns  = real'(period_ps / 4) / 1000.0;
    t_sample_ns = real'((period_ps * 7) / 10) / 1000.0;
    reg_phase_ns = real'(137 + (seed * 1733) % 3600) / 1000.0;
    rng_state   = rng_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    fork
      forever begin
        #(gpu_low_ns);
        gpu_clk = 1'b1;
        #(gpu_high_ns);
        gpu_clk = 1'b0;
      end
      begin
        #(reg_phase_ns);
        forever begin
          reg_clk = 1'b1;
          #(REG_PERIOD_NS / 2.0);
          reg_clk = 1'b0;
          #(REG_PERIOD_NS / 2.0);
        end
      end
    join_none
  end

  // ==========================================================================
  // Blend unit agents: drive after the edge, sample before the next
  // ==========================================================================

  always @(posedge gpu_clk) begin
    cycle = cycle + 1;
    #(t_drive_ns);
    drive_blend();
    #(t_sample_ns - t_drive_ns);
    sample_blend();
  end

  task automatic drive_blend();
    logic withdraw;
    int   pick;

    // read requests are withdrawn while preempt_ack is high, unless a case
    // holds one until it drops preempt_req
    withdraw = s_ack && !rd_keep_on_ack;
    if (!rd_presenting && !rd_pause && frag_queue.size() > 0) begin
      if (rd_gap > 0) begin
        rd_gap--;
      end else begin
        rd_current    = frag_queue.pop_front();
        rd_presenting = 1'b1;
      end
    end
    if (rd_presenting && !withdraw) begin
      bl_rd_valid   = 1'b1;
      bl_rd_quad    = rd_current.quad;
      bl_rd_newdraw = rd_current.newdraw;
    end else begin
      bl_rd_valid   = 1'b0;
      bl_rd_quad    = 8'(next_random());
      bl_rd_newdraw = 1'(next_random());
    end
    d_rd_ready = bl_rd_ready;

    // preemption raised in the cycle of a chosen acceptance
    if (preempt_accept_target >= 0 && bl_rd_valid && bl_rd_ready && accept_count + 1 == preempt_accept_target) begin
      preempt_accept_target = -1;
      raise_preempt();
      accept_with_rise = 1'b1;
    end
    if (preempt_raise_next) begin
      preempt_raise_next = 1'b0;
      raise_preempt();
    end

    // response ready
    case (rsp_mode)
      0: bl_rsp_ready = 1'b1;
      1: bl_rsp_ready = (random_below(100) < 70);
      2: begin
        if (rsp_stretch <= 0) begin
          rsp_level   = !rsp_level;
          rsp_stretch = rsp_level ? random_range(5, 60) : random_range(30, 300);
        end
        rsp_stretch--;
        bl_rsp_ready = rsp_level;
      end
      default: bl_rsp_ready = 1'b0;
    endcase

    // retires, earliest due first
    if (!wr_presenting && !wr_pause && retire_queue.size() > 0) begin
      pick = -1;
      for (int i = 0; i < retire_queue.size(); i++) begin
        if (retire_queue[i].due <= cycle && (pick < 0 || retire_queue[i].due < retire_queue[pick].due)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        wr_current    = retire_queue[pick];
        retire_queue.delete(pick);
        wr_presenting = 1'b1;
        wr_wait       = 0;
      end
    end
    if (wr_presenting) begin
      bl_wr_valid = 1'b1;
      bl_wr_quad  = wr_current.quad;
      bl_wr_mask  = wr_current.mask;
      bl_wr_data  = wr_current.data;
    end else begin
      bl_wr_valid = 1'b0;
      bl_wr_quad  = 8'(next_random());
      bl_wr_mask  = 4'(next_random());
      bl_wr_data  = random_512();
    end
  endtask

  function automatic void raise_preempt();
    preempt_req        = 1'b1;
    preempt_rise_cycle = cycle;
    preempt_rise_ns    = $realtime;
    rise_flight_count  = flight_count;
    rise_last_retire   = last_retire_cycle;
    rise_read_held     = (rd_presenting && flight_valid[rd_current.quad]) ||
                         (frag_queue.size() > 0 && rd_presenting && frag_queue[0].quad == rd_current.quad);
  endfunction

  task automatic sample_blend();
    logic accept;
    logic respond;
    logic retire;

    accept  = bl_rd_valid && bl_rd_ready;
    respond = bl_rsp_valid && bl_rsp_ready;
    retire  = bl_wr_valid && bl_wr_ready;

    // nothing accepted or offered while the gpu_clk domain is in reset
    if (monitors_on && !rst_gpu_n) begin
      if (bl_rd_ready || bl_wr_ready || bl_rsp_valid || axi_awvalid || axi_wvalid || axi_bready ||
          axi_arvalid || axi_rready || preempt_ack) begin
        fail($sformatf("handshake output high in reset: rd_ready %0d wr_ready %0d rsp_valid %0d awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d preempt_ack %0d",
                       bl_rd_ready, bl_wr_ready, bl_rsp_valid, axi_awvalid, axi_wvalid, axi_bready,
                       axi_arvalid, axi_rready, preempt_ack));
      end
    end

    // read request rules
    if (monitors_on && rst_gpu_n) begin
      if (bl_rd_ready !== d_rd_ready) begin
        fail("bl_rd_ready changed within a cycle; it must be a registered output");
      end
      if (bl_rd_ready) begin
        if (prev_rd_ready) begin
          fail("bl_rd_ready high in two consecutive cycles");
        end
        if (!prev_rd_valid) begin
          fail("bl_rd_ready high although no request was held in the cycle before");
        end
        if (prev_req || prev_ack) begin
          fail("bl_rd_ready high during the preemption hold");
        end
        if (prev_req && preempt_req) begin
          ready_in_request++;
        end
      end
    end

    // snapshot at the first write address of a save
    if (axi_awvalid && axi_awready && rst_gpu_n) begin
      if (snap_armed && !snap_taken) begin
        take_snapshot();
      end
    end
    if (save_window && rst_gpu_n) begin
      if (accept || retire) begin
        fail("a read was accepted or a retire taken while a save ran");
      end
      // the save ends with the directory, one beat below the first written beat
      if (u_axi.w_log.size() > 1 && u_axi.w_log[u_axi.w_log.size() - 1] == u_axi.w_log[0] - 36'd1 &&
          u_axi.writes_outstanding() == 0 && !(axi_bvalid && axi_bready)) begin
        save_window = 1'b0;
      end
    end

    // restore expectation at the first read address
    if (axi_arvalid && axi_arready && rst_gpu_n) begin
      if (restore_armed && !restore_taken) begin
        apply_restore_expectation();
      end
    end
    if (restore_window && rst_gpu_n) begin
      if (accept || retire) begin
        fail("a read was accepted or a retire taken while a restore read the image");
      end
      if (!axi_rready) begin
        fail("axi_rready low while a restore reads the image");
      end
      if (u_axi.r_beat_total >= restore_window_beats) begin
        restore_window = 1'b0;
      end
    end

    // A restore raises axi_rready with its directory read address, and every
    // end of a restore lowers it, so it never rises on its own
    if (monitors_on && rst_gpu_n && axi_rready && !prev_rready && !axi_arvalid) begin
      fail("axi_rready rose without the directory read address of a restore");
    end

    if (accept) begin
      accept_read();
    end
    sample_response(respond);
    if (retire) begin
      retire_write(wr_current);
      wr_presenting = 1'b0;
    end else if (wr_presenting && rst_gpu_n) begin
      wr_wait++;
      if (wr_wait == 16) begin
        fail($sformatf("retire of quad %0d waited 16 cycles for bl_wr_ready", wr_current.quad));
      end
    end

    sample_preempt();

    prev_rd_valid  = bl_rd_valid;
    prev_rd_ready  = bl_rd_ready;
    prev_req       = preempt_req;
    prev_ack       = preempt_ack;
    prev_rsp_valid = bl_rsp_valid;
    prev_rsp_ready = bl_rsp_ready;
    prev_rsp_data  = bl_rsp_data;
    prev_rready    = axi_rready;
    s_ack          = preempt_ack;
  endtask

  function automatic void accept_read();
    fragment_t frag;
    response_t response;
    logic      qualified;
    int        skipped;

    frag = rd_current;
    if (accept_with_rise) begin
      note($sformatf("read of quad %0d accepted in the cycle preempt_req rose", frag.quad));
      accept_with_rise = 1'b0;
    end
    if (flight_valid[frag.quad]) begin
      fail($sformatf("read of quad %0d accepted while a fragment of that quad is in flight", frag.quad));
    end
    if (flight_count >= SCOREBOARD_SIZE) begin
      fail("read accepted with 64 fragments already in flight");
    end
    if (frag.newdraw) begin
      skipped = 0;
      for (int q = 0; q < 256; q++) begin
        if (flight_valid[q] && flight_skip[q] != 4'h0) begin
          skipped++;
        end
        flight_current[q] = 1'b0;
      end
      if (skipped > held_by_skip_at_marker) begin
        held_by_skip_at_marker = skipped;
      end
      shadow_map         = '0;
      shadow_skip        = '0;
      shadow_state_known = 1'b1;
    end else if (!shadow_state_known) begin
      fail("bench sequence error: fragment without marker while the skip mask is not defined");
    end
    flight_valid[frag.quad]   = 1'b1;
    flight_current[frag.quad] = 1'b1;
    flight_skip[frag.quad]    = frag.newdraw ? 4'h0 : shadow_skip[4 * frag.quad +: 4];
    flight_frag[frag.quad]    = frag;
    flight_count++;

    // a response late only because of an earlier late one is not counted
    qualified = 1'b1;
    foreach (response_queue[i]) begin
      if (response_queue[i].accept_cycle + READ_LIMIT < cycle) begin
        qualified = 1'b0;
      end
    end
    response.quad         = frag.quad;
    response.expected     = shadow_tile[frag.quad];
    response.known        = shadow_known[frag.quad];
    response.accept_cycle = cycle;
    response.qualified    = qualified;
    response_queue.push_back(response);

    accept_count++;
    accept_log.push_back(cycle);
    last_accept_cycle = cycle;
    rd_presenting     = 1'b0;
    rd_gap            = random_range(0, rd_gap_max);
  endfunction

  function automatic void sample_response(logic respond);
    response_t head;
    retire_t   retire;
    fragment_t frag;
    int        latency;
    int        bad;

    if (!bl_rsp_ready) begin
      rsp_low_cycle = cycle;
    end
    if (monitors_on && rst_gpu_n && prev_rsp_valid && !prev_rsp_ready) begin
      if (!bl_rsp_valid) begin
        fail("bl_rsp_valid fell before bl_rsp_ready");
      end else if (bl_rsp_data != prev_rsp_data) begin
        fail("bl_rsp_data changed while waiting for bl_rsp_ready");
      end
    end
    if (!bl_rsp_valid || !rst_gpu_n) begin
      return;
    end
    if (response_queue.size() == 0) begin
      fail("bl_rsp_valid with no accepted read outstanding");
      return;
    end

    head = response_queue[0];
    if (!rsp_head_seen) begin
      rsp_head_seen = 1'b1;
      latency = int'(cycle - head.accept_cycle);
      if (head.qualified && rsp_low_cycle < head.accept_cycle) begin
        qualified_reads++;
        if (latency > max_read_cycles) begin
          max_read_cycles = latency;
        end
        if (latency > READ_LIMIT) begin
          fail($sformatf("read of quad %0d answered %0d cycles after acceptance with bl_rsp_ready high",
                         head.quad, latency));
        end
      end
    end
    if (!respond) begin
      return;
    end

    // compare the known pixels, take the unknown ones as read
    bad = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      if (head.known[k]) begin
        if (bl_rsp_data[128 * k +: 128] != head.expected[128 * k +: 128]) begin
          bad++;
          fail($sformatf("read of quad %0d pixel %0d: got %h expected %h", head.quad, k,
                         bl_rsp_data[128 * k +: 128], head.expected[128 * k +: 128]));
        end
      end else if (!shadow_known[head.quad][k]) begin
        shadow_tile[head.quad][128 * k +: 128] = bl_rsp_data[128 * k +: 128];
        shadow_known[head.quad][k]             = 1'b1;
      end
    end
    response_seen[head.quad] = bl_rsp_data;
    void'(response_queue.pop_front());
    rsp_head_seen = 1'b0;
    response_count++;

    // the fragment retires after its latency
    frag = flight_frag[head.quad];
    if (!flight_valid[head.quad]) begin
      fail($sformatf("bench: response for quad %0d with no fragment in flight", head.quad));
      return;
    end
    retire.due  = cycle + longint'(frag.latency);
    retire.quad = head.quad;
    retire.mask = frag.mask;
    retire.data = frag.data_given ? fragment_data[frag.data_index] : random_512();
    retire_queue.push_back(retire);
  endfunction

  function automatic void retire_write(retire_t retire);
    int quad;

    quad = int'(retire.quad);
    if (!flight_valid[quad]) begin
      fail($sformatf("bench: retire of quad %0d with no fragment in flight", quad));
      return;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      if (retire.mask[k] && !flight_skip[quad][k]) begin
        shadow_tile[quad][128 * k +: 128] = retire.data[128 * k +: 128];
        shadow_known[quad][k]             = 1'b1;
      end
      if (retire.mask[k] && flight_current[quad]) begin
        shadow_map[4 * quad + k] = 1'b1;
      end
    end
    flight_valid[quad] = 1'b0;
    flight_count--;
    retire_count++;
    last_retire_cycle = cycle;
    if (preempt_after_retire) begin
      preempt_after_retire = 1'b0;
      preempt_raise_next   = 1'b1;
    end
  endfunction

  function automatic void sample_preempt();
    if (!monitors_on || !rst_gpu_n) begin
      return;
    end
    if (preempt_ack && !prev_ack) begin
      if (!prev_req) begin
        fail("preempt_ack rose without preempt_req");
      end
      ack_rise_cycle = cycle;
      ack_rise_ns    = $realtime;
      ack_rise_count++;
    end
    if (!preempt_ack && prev_ack && prev_req) begin
      fail("preempt_ack fell while preempt_req was high");
    end
    if (preempt_ack && prev_ack && !prev_req) begin
      fail("preempt_ack did not fall in the cycle after preempt_req was seen low");
    end
  endfunction

  function automatic void take_snapshot();
    snap_taken       = 1'b1;
    snap_cycle       = cycle;
    snap_last_retire = last_retire_cycle;
    for (int q = 0; q < 256; q++) begin
      snap_tile[q]  = shadow_tile[q];
      snap_known[q] = shadow_known[q];
    end
    snap_map = shadow_map;
    if (flight_count != 0 || response_queue.size() != 0 || wr_presenting) begin
      fail($sformatf("save began with %0d fragments in flight and %0d responses due (drain ended early)",
                     flight_count, response_queue.size()));
    end
    save_window = 1'b1;
  endfunction

  function automatic void apply_restore_expectation();
    restore_taken  = 1'b1;
    restore_window = restore_window_armed;
    restore_window_armed = 1'b0;
    if (flight_count != 0 || response_queue.size() != 0 || wr_presenting) begin
      fail($sformatf("restore began with %0d fragments in flight (drain ended early)", flight_count));
    end
    for (int q = 0; q < 256; q++) begin
      shadow_tile[q]  = restore_tile[q];
      shadow_known[q] = 4'hF;
    end
    shadow_map         = restore_map;
    shadow_skip        = restore_map;
    shadow_state_known = 1'b1;
  endfunction

  // ==========================================================================
  // Register port agent and monitor (reg_clk)
  // ==========================================================================

  always @(posedge reg_clk) begin
    #(REG_CHECK_NS);
    if (reg_monitors_on) begin
      if (!rst_reg_n) begin
        if (reg_ack) begin
          fail("reg_ack high while rst_reg_n is asserted");
        end
      end else begin
        if (reg_ack && !prev_reg_ack && !prev_reg_req) begin
          fail("reg_ack rose without reg_req");
        end
        if (!reg_ack && prev_reg_ack && prev_reg_req) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
    end
    prev_reg_req = reg_req;
    prev_reg_ack = reg_ack;
  end

  // One process performs every access, so that each call site stays small
  logic           reg_command      = 1'b0;
  logic           reg_command_write = 1'b0;
  logic [4:0]     reg_command_address = '0;
  logic [31:0]    reg_command_data = '0;
  logic [31:0]    reg_result_data  = '0;
  logic           reg_result_completed = 1'b0;

  task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic completed);
    while (reg_lock) begin
      @(posedge reg_clk);
    end
    reg_lock            = 1'b1;
    reg_command_write   = write;
    reg_command_address = address;
    reg_command_data    = data;
    reg_command         = 1'b1;
    wait (!reg_command);
    read_data = reg_result_data;
    completed = reg_result_completed;
    reg_lock  = 1'b0;
  endtask

  initial begin
    forever begin
      wait (reg_command);
      reg_master_access();
      reg_command = 1'b0;
    end
  end

  task automatic reg_master_access();
    int waited;

    reg_result_data      = '0;
    reg_result_completed = 1'b0;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    if (!rst_reg_n && reg_abort_on_reset) begin
      return;
    end
    reg_we    = reg_command_write;
    reg_addr  = reg_command_address;
    reg_wdata = reg_command_data;
    reg_req   = 1'b1;

    // acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      waited++;
      if (!rst_reg_n && reg_abort_on_reset) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack && rst_reg_n) begin
        break;
      end
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for access to address %0d", reg_command_address));
        reg_req = 1'b0;
        return;
      end
    end
    last_reg_cycles = waited;
    reg_result_data = reg_rdata;
    reg_req         = 1'b0;
    reg_we          = 1'(next_random());
    reg_addr        = 5'(next_random());
    reg_wdata       = 32'(next_random());

    // release
    waited = 0;
    while (reg_ack) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("reg_ack stuck high after access to address %0d", reg_command_address));
        break;
      end
    end
    reg_result_completed = 1'b1;
  endtask

  function automatic logic is_crossing(logic write, logic [4:0] address);
    if (write) begin
      return address == REG_SAVE_HI || address == REG_RESTORE_HI || address == REG_CTRL;
    end
    return address == REG_STATUS || address == REG_SAVE_SIZE;
  endfunction

  task automatic reg_write(input logic [4:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        completed;

    reg_access(1'b1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("register write to address %0d did not complete", address));
    end else if (!is_crossing(1'b1, address) && last_reg_cycles > 2) begin
      fail($sformatf("write to address %0d acknowledged after %0d reg_clk cycles (at most 2)",
                     address, last_reg_cycles));
    end
  endtask

  task automatic reg_read(input logic [4:0] address, output logic [31:0] data);
    logic completed;

    reg_access(1'b0, address, '0, data, completed);
    if (!completed) begin
      fail($sformatf("register read of address %0d did not complete", address));
    end else if (!is_crossing(1'b0, address) && last_reg_cycles > 2) begin
      fail($sformatf("read of address %0d acknowledged after %0d reg_clk cycles (at most 2)",
                     address, last_reg_cycles));
    end
  endtask

  task automatic reg_expect(input logic [4:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;

    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: register %0d reads %h, expected %h", label, address, data, expected));
    end
  endtask

  task automatic set_save_base(input logic [39:0] base);
    reg_write(REG_SAVE_LO, base[31:0]);
    reg_write(REG_SAVE_HI, {24'h0, base[39:32]});
  endtask

  task automatic set_restore_base(input logic [39:0] base);
    reg_write(REG_RESTORE_LO, base[31:0]);
    reg_write(REG_RESTORE_HI, {24'h0, base[39:32]});
  endtask

  function automatic int status_code(logic [31:0] status);
    return int'(status[7:4]);
  endfunction

  function automatic int status_phase(logic [31:0] status);
    return int'(status[10:8]);
  endfunction

  // Polls STATUS until the operation has ended; phases seen while busy must be in allowed_phases.
  // A command refused with refusal_code may end without setting done.
  task automatic wait_status_done(output logic [31:0] status, input logic [7:0] allowed_phases,
                                  input string label, input int refusal_code = -1);
    int   polls;
    logic seen_busy;

    polls     = 0;
    seen_busy = 1'b0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] && status[1]) begin
        fail($sformatf("%s: STATUS busy and done both set (%h)", label, status));
      end
      if (status[0]) begin
        seen_busy = 1'b1;
        if (!allowed_phases[status_phase(status)]) begin
          fail($sformatf("%s: STATUS phase %0d while busy", label, status_phase(status)));
        end
      end
      if (!status[0] && (status[1] || status_code(status) == refusal_code)) begin
        break;
      end
      polls++;
      if (polls > 3000) begin
        fail($sformatf("%s: operation did not end (STATUS %h)", label, status));
        break;
      end
    end
    if (status[31:11] != '0 || status[3:2] != '0) begin
      fail($sformatf("%s: STATUS unused bits set (%h)", label, status));
    end
  endtask

  task automatic expect_status(input int code, input string label);
    logic [31:0] status;

    reg_read(REG_STATUS, status);
    if (status_code(status) != code) begin
      fail($sformatf("%s: STATUS error code %0d, expected %0d (STATUS %h)", label, status_code(status), code, status));
    end
  endtask

  // ==========================================================================
  // gpu_clk stepping for the test program
  // ==========================================================================

  task automatic step(input int count = 1);
    repeat (count) begin
      @(posedge gpu_clk);
      #(t_prog_ns);
    end
  endtask

  function automatic logic render_idle();
    return frag_queue.size() == 0 && !rd_presenting && flight_count == 0 && retire_queue.size() == 0 &&
           !wr_presenting && response_queue.size() == 0;
  endfunction

  task automatic wait_render_idle(input int limit, input string label);
    int waited;

    waited = 0;
    while (!render_idle()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not finish (queued %0d, in flight %0d, responses due %0d, retires due %0d)",
                       label, frag_queue.size(), flight_count, response_queue.size(), retire_queue.size()));
        flush_render();
        return;
      end
    end
  endtask

  // Drops every fragment of the bench's core, as a reset of the core does.
  function automatic void flush_render();
    frag_queue.delete();
    retire_queue.delete();
    response_queue.delete();
    rd_presenting = 1'b0;
    wr_presenting = 1'b0;
    rsp_head_seen = 1'b0;
    for (int q = 0; q < 256; q++) begin
      flight_valid[q]   = 1'b0;
      flight_current[q] = 1'b0;
    end
    flight_count = 0;
  endfunction

  // ==========================================================================
  // Fragments and tile data
  // ==========================================================================

  // Retire data given by the test, in a ring indexed by the fragment
  logic [511:0]   fragment_data [1024];
  int             fragment_data_next = 0;

  function automatic int store_data(logic [511:0] data);
    int index;

    index = fragment_data_next;
    fragment_data[index] = data;
    fragment_data_next   = (fragment_data_next + 1) % 1024;
    return index;
  endfunction

  // A data index below zero gives random retire data
  function automatic fragment_t make_fragment(int quad, logic newdraw, logic [3:0] mask, int data_index,
                                              int latency);
    fragment_t frag;

    frag.quad       = 8'(quad);
    frag.newdraw    = newdraw;
    frag.mask       = mask;
    frag.data_given = (data_index >= 0);
    frag.data_index = 10'(data_index);
    frag.latency    = 32'(latency);
    return frag;
  endfunction

  // Pixel data: 0 random, 1 flat, 2 gradient, 3 a mix by block
  function automatic logic [127:0] pattern_pixel(int style, int quad, int pixel, logic [127:0] start);
    logic [127:0] value;
    int           index;
    int           block;

    block = quad / 16;
    index = 4 * (quad % 16) + pixel;
    if (style == 3) begin
      style = (block % 3 == 0) ? 0 : ((block % 3 == 1) ? 1 : 2);
      start = start ^ {16{8'(block * 37)}};
    end
    case (style)
      0: value = random_128();
      1: value = start;
      default: begin
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++) begin
          value[8 * j +: 8] = start[8 * j +: 8] + 8'((index * (j % 4)) / 2);
        end
      end
    endcase
    return value;
  endfunction

  function automatic logic [511:0] pattern_quad(int style, int quad, logic [127:0] start);
    logic [511:0] value;

    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      value[128 * k +: 128] = pattern_pixel(style, quad, k, start);
    end
    return value;
  endfunction

  // One primitive over the whole tile, quads in order, mask f
  task automatic queue_full_tile(input int style, input int latency_low, input int latency_high);
    logic [127:0] start;

    start = random_128();
    for (int q = 0; q < 256; q++) begin
      frag_queue.push_back(make_fragment(q, q == 0, 4'hF, store_data(pattern_quad(style, q, start)),
                                         random_range(latency_low, latency_high)));
    end
  endtask

  // Random traffic with same-quad overdraw, killed fragments and new primitives
  task automatic queue_overdraw(input int count, input int latency_high, input int marker_percent);
    int recent [3];
    int quad;

    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      recent[i] = random_below(256);
    end
    for (int i = 0; i < count; i++) begin
      if (random_below(100) < 40) begin
        quad = recent[random_below(3)];
      end else begin
        quad = random_below(256);
      end
      recent[i % 3] = quad;
      frag_queue.push_back(make_fragment(quad, i == 0 || random_below(100) < marker_percent,
                                         (random_below(100) < 12) ? 4'h0 : 4'(random_range(1, 15)),
                                         -1, random_range(1, latency_high)));
    end
  endtask

  // Reads the whole tile back with mask 0 retires and no marker
  task automatic queue_readback();
    for (int q = 0; q < 256; q++) begin
      frag_queue.push_back(make_fragment(q, 1'b0, 4'h0, -1, random_range(1, 4)));
    end
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic load_case(input string name);
    $readmemh({case_dir, name, "_a.hex"}, case_a);
    $readmemh({case_dir, name, "_bq.hex"}, case_bq);
    $readmemh({case_dir, name, "_bd.hex"}, case_bd);
    $readmemh({case_dir, name, "_tile.hex"}, case_tile);
    $readmemh({case_dir, name, "_map.hex"}, case_map);
    $readmemh({case_dir, name, "_image.hex"}, case_image);
    $readmemh({case_dir, name, "_info.hex"}, case_info);
    case_beats = int'(case_info[0]);
    case_nb    = int'(case_info[1]);
    if (case_beats < 41 || case_beats > MAX_BEATS || case_nb > 512) begin
      fail($sformatf("case %s: bad info (%0d beats, %0d fragments)", name, case_beats, case_nb));
      case_beats = 41;
      case_nb    = 0;
    end
  endtask

  task automatic load_bad_case(input string name);
    $readmemh({case_dir, name, "_image.hex"}, case_image);
    $readmemh({case_dir, name, "_info.hex"}, case_info);
    case_beats = int'(case_info[0]);
    if (case_beats < 1 || case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: bad info (%0d beats)", name, case_beats));
      case_beats = 1;
    end
  endtask

  task automatic queue_case_a(input int latency_high);
    for (int q = 0; q < 256; q++) begin
      frag_queue.push_back(make_fragment(q, q == 0, 4'hF, store_data(case_a[q]), random_range(1, latency_high)));
    end
  endtask

  task automatic queue_case_b(input logic newdraw, input logic new_data, input int latency_low,
                              input int latency_high);
    for (int i = 0; i < case_nb; i++) begin
      frag_queue.push_back(make_fragment(int'(case_bq[i][11:4]), newdraw && i == 0, case_bq[i][3:0],
                                         new_data ? -1 : store_data(case_bd[i]), random_range(latency_low, latency_high)));
    end
  endtask

  function automatic logic [1023:0] case_map_bits();
    logic [1023:0] bits;

    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      bits[128 * m +: 128] = case_map[m];
    end
    return bits;
  endfunction

  // The bench's tile must match the generator's after primitives A and B
  task automatic check_shadow_against_case(input string label);
    int bad;

    bad = 0;
    for (int q = 0; q < 256; q++) begin
      if (shadow_known[q] != 4'hF || shadow_tile[q] != case_tile[q]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("%s: bench tile differs from the case tile in %0d quads", label, bad));
    end
    if (shadow_map != case_map_bits()) begin
      fail($sformatf("%s: bench progress map differs from the case map", label));
    end
  endtask

  function automatic void set_restore_expectation_from_case();
    for (int q = 0; q < 256; q++) begin
      restore_tile[q] = case_tile[q];
    end
    restore_map   = case_map_bits();
    restore_armed = 1'b1;
    restore_taken = 1'b0;
  endfunction

  function automatic void set_restore_expectation_from_snapshot();
    for (int q = 0; q < 256; q++) begin
      restore_tile[q] = snap_tile[q];
    end
    restore_map   = snap_map;
    restore_armed = 1'b1;
    restore_taken = 1'b0;
  endfunction

  // ==========================================================================
  // Save image model (interface specification, section 6)
  // ==========================================================================

  function automatic int delta_width(logic [7:0] delta);
    int value;

    value = int'($signed(delta));
    if (value == 0) begin
      return 0;
    end
    /* verilator unroll_disable */
    for (int width = 1; width < 8; width++) begin
      if (value >= -(1 <<< (width - 1)) && value < (1 <<< (width - 1))) begin
        return width;
      end
    end
    return 8;
  endfunction

  // Builds expect_image from the snapshot tile and map
  task automatic build_image();
    logic [127:0] pixel [64];
    logic [7:0]   delta [64][16];
    logic [127:0] header;
    logic [127:0] directory;
    logic [127:0] code_beat;
    int           widths [16];
    int           total;
    int           beat;
    int           length;
    int           position;
    int           width;

    for (int q = 0; q < 256; q++) begin
      if (snap_known[q] != 4'hF) begin
        fail($sformatf("bench: quad %0d of the saved tile is not known", q));
        break;
      end
    end
    directory = '0;
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      expect_image[1 + m] = snap_map[128 * m +: 128];
    end
    beat = 9;
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 64; p++) begin
        pixel[p] = snap_tile[16 * b + p / 4][128 * (p % 4) +: 128];
      end

      // deltas and plane widths
      total = 0;
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++) begin
        widths[j] = 0;
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          delta[p][j] = pixel[p][8 * j +: 8] - pixel[0][8 * j +: 8];
          width       = delta_width(delta[p][j]);
          if (width > widths[j]) begin
            widths[j] = width;
          end
        end
        total += widths[j];
      end

      // header
      header = '0;
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++) begin
        header[4 * j +: 4] = 4'(widths[j]);
      end
      header[64]    = (total > 124);
      header[71:68] = 4'(b);
      expect_block_start[b] = beat;
      expect_image[beat]    = header;

      // raw or compressed body
      if (total > 124) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          expect_image[beat + 1 + p] = pixel[p];
        end
        length = 65;
      end else begin
        expect_image[beat + 1] = pixel[0];
        length    = 2 + (total + 1) / 2;
        code_beat = '0;
        position  = 0;
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          /* verilator unroll_disable */
          for (int j = 0; j < 16; j++) begin
            for (int i = 0; i < widths[j]; i++) begin
              code_beat[position % 128] = delta[p][j][i];
              position++;
              if (position % 128 == 0) begin
                expect_image[beat + 1 + position / 128] = code_beat;
                code_beat = '0;
              end
            end
          end
        end
        if (position % 128 != 0) begin
          expect_image[beat + 2 + position / 128] = code_beat;
        end
      end
      expect_block_len[b]   = length;
      directory[7 * b +: 7] = 7'(length);
      beat += length;
    end
    directory[119:112] = 8'h01;
    expect_image[0]    = directory;
    expect_beats       = beat;
  endtask

  // The bench's image model must agree with the generator's image
  task automatic check_model_against_case(input string label);
    int bad;

    if (expect_beats != case_beats) begin
      fail($sformatf("%s: bench image model gives %0d beats, case file %0d", label, expect_beats, case_beats));
      return;
    end
    bad = 0;
    for (int i = 0; i < expect_beats; i++) begin
      if (expect_image[i] != case_image[i]) begin
        if (bad < 3) begin
          fail($sformatf("%s: bench image model beat %0d %h, case file %h", label, i, expect_image[i], case_image[i]));
        end
        bad++;
      end
    end
  endtask

  function automatic int segment_of(int beat);
    if (beat == 0) begin
      return 0;
    end
    if (beat <= 8) begin
      return 1;
    end
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      if (beat >= expect_block_start[b] && beat < expect_block_start[b] + expect_block_len[b]) begin
        return 2 + b;
      end
    end
    return -1;
  endfunction

  function automatic int segment_first(int segment);
    return (segment == 0) ? 0 : ((segment == 1) ? 1 : expect_block_start[segment - 2]);
  endfunction

  function automatic int segment_last(int segment);
    return (segment == 0) ? 0 : ((segment == 1) ? 8 : expect_block_start[segment - 2] + expect_block_len[segment - 2] - 1);
  endfunction

  // Checks the written image at base against expect_image: order, content, bursts, completion
  task automatic check_save_image(input logic [39:0] base, input string label);
    logic [35:0] base_beat;
    logic [35:0] address;
    logic [39:0] next_address;
    int          bad;
    int          first;
    int          last;
    int          segment;

    base_beat = base[39:4];

    // beats in image order: map, blocks, directory last
    if (u_axi.w_log.size() != expect_beats) begin
      fail($sformatf("%s: %0d beats written, expected %0d", label, u_axi.w_log.size(), expect_beats));
    end
    for (int i = 0; i < u_axi.w_log.size() && i < expect_beats; i++) begin
      address = (i == expect_beats - 1) ? base_beat : base_beat + 36'(i + 1);
      if (u_axi.w_log[i] != address) begin
        fail($sformatf("%s: write %0d at %h, expected %h (image order: map, blocks, directory)",
                       label, i, {u_axi.w_log[i], 4'h0}, {address, 4'h0}));
        break;
      end
    end

    // content
    bad = 0;
    for (int i = 0; i < expect_beats; i++) begin
      address = base_beat + 36'(i);
      if (!u_axi.mem.exists(address) || u_axi.mem[address] != expect_image[i]) begin
        if (bad < 4) begin
          fail($sformatf("%s: image beat %0d is %h, expected %h", label, i,
                         u_axi.mem.exists(address) ? u_axi.mem[address] : 128'h0, expect_image[i]));
        end
        bad++;
      end
    end
    if (bad > 0) begin
      fail($sformatf("%s: %0d of %0d image beats differ", label, bad, expect_beats));
    end

    // each burst within the map, one block or the directory, split only at 4 KB
    foreach (u_axi.aw_log[i]) begin
      first        = int'(u_axi.aw_log[i].addr[39:4] - base_beat);
      last         = first + int'(u_axi.aw_log[i].len);
      next_address = u_axi.aw_log[i].addr + 40'((int'(u_axi.aw_log[i].len) + 1) * 16);
      segment      = segment_of(first);
      if (first < 0 || last >= expect_beats || segment < 0 || segment_of(last) != segment) begin
        fail($sformatf("%s: burst at %h, %0d beats, does not lie within one part of the image",
                       label, u_axi.aw_log[i].addr, u_axi.aw_log[i].len + 1));
      end else if ((first != segment_first(segment) && u_axi.aw_log[i].addr[11:0] != 12'h0) ||
                   (last != segment_last(segment) && next_address[11:0] != 12'h0)) begin
        fail($sformatf("%s: burst at %h, %0d beats, split other than at a 4 KB boundary",
                       label, u_axi.aw_log[i].addr, u_axi.aw_log[i].len + 1));
      end
    end

    // completion
    if (u_axi.writes_outstanding() != 0) begin
      fail($sformatf("%s: write bursts or responses outstanding at the end of the save", label));
    end
    if (u_axi.b_log.size() != u_axi.aw_log.size()) begin
      fail($sformatf("%s: %0d B responses for %0d bursts", label, u_axi.b_log.size(), u_axi.aw_log.size()));
    end
  endtask

  // Checks the reads of a restore: directory alone first, then beats in order
  task automatic check_restore_reads(input logic [39:0] base, input int beats, input logic complete,
                                     input string label);
    logic [35:0] base_beat;
    int          next;
    int          first;

    base_beat = base[39:4];
    if (u_axi.ar_log.size() == 0) begin
      fail($sformatf("%s: no read issued", label));
      return;
    end
    if (u_axi.ar_log[0].addr != {base_beat, 4'h0} || u_axi.ar_log[0].len != 8'd0) begin
      fail($sformatf("%s: first read at %h, %0d beats; expected the directory alone at %h", label,
                     u_axi.ar_log[0].addr, u_axi.ar_log[0].len + 1, {base_beat, 4'h0}));
    end
    next = 1;
    for (int i = 1; i < u_axi.ar_log.size(); i++) begin
      first = int'(u_axi.ar_log[i].addr[39:4] - base_beat);
      if (first != next) begin
        fail($sformatf("%s: read burst %0d starts at beat %0d, expected %0d", label, i, first, next));
        break;
      end
      next = first + int'(u_axi.ar_log[i].len) + 1;
    end
    if (next > beats) begin
      fail($sformatf("%s: reads go to beat %0d, past the image (%0d beats)", label, next - 1, beats));
    end
    if (complete && next != beats) begin
      fail($sformatf("%s: reads end at beat %0d, image has %0d beats", label, next, beats));
    end
    if (u_axi.reads_outstanding() != 0) begin
      fail($sformatf("%s: %0d read bursts outstanding at the end of the restore", label,
                     u_axi.reads_outstanding()));
    end
  endtask

  task automatic load_memory_from_case(input logic [39:0] base);
    for (int i = 0; i < case_beats; i++) begin
      u_axi.mem[base[39:4] + 36'(i)] = case_image[i];
    end
  endtask

  // Replaces the progress map of the image at base
  task automatic load_memory_map(input logic [39:0] base, input logic [1023:0] bits);
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      u_axi.mem[base[39:4] + 36'(1 + m)] = bits[128 * m +: 128];
    end
  endtask

  task automatic load_memory_from_expect(input logic [39:0] base);
    for (int i = 0; i < expect_beats; i++) begin
      u_axi.mem[base[39:4] + 36'(i)] = expect_image[i];
    end
  endtask

  function automatic void axi_quiet();
    u_axi.awready_pct   = 100;
    u_axi.wready_pct    = 100;
    u_axi.arready_pct   = 100;
    u_axi.rvalid_pct    = 100;
    u_axi.bdelay_min    = 0;
    u_axi.bdelay_max    = 0;
    u_axi.rdelay_min    = 0;
    u_axi.rdelay_max    = 0;
    u_axi.berror_burst0 = -1;
    u_axi.berror_burst1 = -1;
    u_axi.rerror_beat   = -1;
    u_axi.bhold         = 1'b0;
  endfunction

  // ==========================================================================
  // Operations
  // ==========================================================================

  task automatic start_run();
    monitors_on     = 1'b0;
    reg_monitors_on = 1'b0;
    axi_quiet();
    fork
      begin
        repeat (GPU_RESET_CYCLES) @(posedge gpu_clk);
        #(t_prog_ns);
        rst_gpu_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_DRIVE_NS);
        rst_reg_n = 1'b1;
      end
      begin
        repeat (2) @(posedge gpu_clk);
        monitors_on = 1'b1;
      end
      begin
        repeat (2) @(posedge reg_clk);
        reg_monitors_on = 1'b1;
      end
    join
    step(2);
  endtask

  function automatic void arm_save(input logic [39:0] base);
    u_axi.clear_logs();
    snap_armed       = 1'b1;
    snap_taken       = 1'b0;
    save_window      = 1'b0;
  endfunction

  // Builds the expected image from the snapshot and checks the save
  task automatic finish_save_check(input logic [39:0] base, input string label);
    snap_armed = 1'b0;
    if (!snap_taken) begin
      fail($sformatf("%s: no write address seen", label));
      return;
    end
    image_check(base, label);
  endtask

  // One process builds and checks images, so that each call site stays small
  logic           image_command = 1'b0;
  logic [39:0]    image_command_base = '0;
  string          image_command_label = "";

  task automatic image_check(input logic [39:0] base, input string label);
    image_command_base  = base;
    image_command_label = label;
    image_command       = 1'b1;
    wait (!image_command);
  endtask

  initial begin
    forever begin
      wait (image_command);
      build_image();
      check_save_image(image_command_base, image_command_label);
      image_command = 1'b0;
    end
  end

  task automatic wait_ack(input int limit, input string label);
    int waited;

    waited = 0;
    while (!s_ack) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no preempt_ack", label));
        return;
      end
    end
  endtask

  task automatic release_preempt(input string label);
    int waited;

    preempt_req = 1'b0;
    waited      = 0;
    while (s_ack) begin
      step();
      waited++;
      if (waited > 100) begin
        fail($sformatf("%s: preempt_ack did not fall", label));
        return;
      end
    end
  endtask

  // ack follows the last B response within four cycles
  task automatic check_ack_after_writes(input string label);
    if (u_axi.b_log.size() == 0) begin
      return;
    end
    if (ack_rise_cycle <= u_axi.b_last_cycle || ack_rise_cycle > u_axi.b_last_cycle + 4) begin
      fail($sformatf("%s: preempt_ack rose in cycle %0d, last B response in cycle %0d", label,
                     ack_rise_cycle, u_axi.b_last_cycle));
    end
    if (u_axi.writes_outstanding() != 0) begin
      fail($sformatf("%s: preempt_ack with writes outstanding", label));
    end
  endtask

  // A save started by preempt_req with the given image check
  task automatic preempt_save(input logic [39:0] base, input int hold, input string label);
    arm_save(base);
    if (!preempt_req) begin
      raise_preempt();
    end
    wait_ack(60000, label);
    check_ack_after_writes(label);
    step(hold);
    release_preempt(label);
    finish_save_check(base, label);
  endtask

  task automatic ctrl_save(input logic [39:0] base, input string label);
    logic [31:0] status;

    arm_save(base);
    reg_write(REG_CTRL, 32'h1);
    wait_status_done(status, 8'b0000_0110, label);
    if (status_code(status) != CODE_NONE) begin
      fail($sformatf("%s: save ended with error code %0d", label, status_code(status)));
    end
    finish_save_check(base, label);
  endtask

  task automatic expect_save_size(input int beats, input string label);
    reg_expect(REG_SAVE_SIZE, 32'(beats * 16), label);
  endtask

  // A restore by CTRL; expectation already armed
  task automatic ctrl_restore(input logic [39:0] base, input int beats, input int code, input string label);
    logic [31:0] status;

    u_axi.clear_logs();
    restore_window       = 1'b0;
    restore_window_beats = beats;
    restore_window_armed = (code == CODE_NONE);
    reg_write(REG_CTRL, 32'h2);
    wait_status_done(status, 8'b0000_1010, label);
    if (status_code(status) != code) begin
      fail($sformatf("%s: restore ended with error code %0d, expected %0d", label, status_code(status), code));
    end
    if (u_axi.reads_outstanding() != 0) begin
      fail($sformatf("%s: %0d read bursts still outstanding when STATUS showed the end", label,
                     u_axi.reads_outstanding()));
    end
    restore_armed = 1'b0;
    if (code != CODE_NONE) begin
      // the tile is not defined after an error; the map and skip mask are clear
      for (int q = 0; q < 256; q++) begin
        shadow_known[q] = 4'h0;
      end
      shadow_map         = '0;
      shadow_skip        = '0;
      shadow_state_known = 1'b1;
    end else if (!restore_taken) begin
      fail($sformatf("%s: restore ended without reading", label));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Render traffic against the shadow tile
  task automatic run_render();
    int     first;
    longint span;
    logic [39:0] base;

    start_run();
    base = 40'h5A_1234_5000;
    set_save_base(base);

    // a known tile
    queue_full_tile(3, 1, 6);
    wait_render_idle(5000, "full tile");

    // full rate: one acceptance every two cycles with retires at the same rate
    first = accept_log.size();
    for (int q = 0; q < 256; q++) begin
      frag_queue.push_back(make_fragment(q, q == 0, 4'(random_range(1, 15)), -1, 4));
    end
    wait_render_idle(5000, "full rate");
    span = accept_log[accept_log.size() - 1] - accept_log[first];
    note($sformatf("256 distinct reads accepted in %0d cycles", span));
    if (span > 2 * 255 + 8) begin
      fail($sformatf("256 distinct reads took %0d cycles to accept, more than one every two cycles", span));
    end

    // same-quad overdraw, killed fragments, new primitives
    rsp_mode = 0;
    queue_overdraw(700, 12, 3);
    wait_render_idle(20000, "overdraw");
    rsp_mode = 1;
    queue_overdraw(500, 8, 3);
    wait_render_idle(20000, "overdraw, random response ready");
    rsp_mode = 0;

    // first fragment after an idle stretch
    step(300);
    frag_queue.push_back(make_fragment(77, 1'b0, 4'h5, -1, 2));
    wait_render_idle(200, "after idle");
    step(150);
    queue_overdraw(20, 4, 0);
    wait_render_idle(2000, "after idle");

    // response back-pressure with long low stretches
    rsp_mode = 2;
    queue_overdraw(600, 10, 2);
    wait_render_idle(200000, "response back-pressure");
    rsp_mode = 0;

    // scoreboard full: 64 in flight, the 65th held
    wr_pause = 1'b1;
    for (int i = 0; i < 70; i++) begin
      frag_queue.push_back(make_fragment((i * 37 + 11) % 256, i == 0, 4'hF, -1, 1));
    end
    step(400);
    if (flight_count != SCOREBOARD_SIZE) begin
      fail($sformatf("scoreboard full: %0d fragments in flight, expected 64", flight_count));
    end
    if (frag_queue.size() + int'(rd_presenting) != 6) begin
      fail($sformatf("scoreboard full: %0d requests accepted beyond 64", 6 - frag_queue.size() - int'(rd_presenting)));
    end
    wr_pause = 1'b0;
    wait_render_idle(5000, "scoreboard full");
    ctrl_save(base, "scoreboard full, save");

    // same acceptances, every quad bit inverted
    wr_pause = 1'b1;
    for (int i = 0; i < SCOREBOARD_SIZE; i++) begin
      frag_queue.push_back(make_fragment(((i * 37 + 11) % 256) ^ 255, i == 0, 4'hF, -1, 1));
    end
    step(400);
    if (flight_count != SCOREBOARD_SIZE) begin
      fail($sformatf("inverted quads: %0d fragments in flight, expected 64", flight_count));
    end
    wr_pause = 1'b0;
    wait_render_idle(5000, "inverted quads");
    ctrl_save(base, "inverted quads, save");

    // scoreboard and response buffer full together
    wr_pause = 1'b1;
    rsp_mode = 3;
    for (int i = 0; i < 70; i++) begin
      frag_queue.push_back(make_fragment((i * 53 + 5) % 256, 1'b0, 4'(random_below(16)), -1, 1));
    end
    step(300);
    if (flight_count > SCOREBOARD_SIZE || response_queue.size() != flight_count) begin
      fail("response buffer full: responses lost or too many reads accepted");
    end
    note($sformatf("response buffer full with %0d reads accepted", flight_count));
    rsp_mode = 0;
    step(100);
    wr_pause = 1'b0;
    wait_render_idle(5000, "response buffer full");

    // the map and tile after all this traffic
    ctrl_save(base, "render save");
  endtask

  // A case saved on preempt_req raised at the last acceptance; returns the
  // cycles from the last retire to the last W beat accepted
  task automatic paced_save(input string name, input logic [39:0] base, output int drain);
    set_save_base(base);
    load_case(name);
    queue_case_a(6);
    queue_case_b(1'b1, 1'b0, 2, 10);

    // a read waits on the port during the drain and the save
    frag_queue.push_back(make_fragment(7, 1'b0, 4'h0, -1, 2));
    arm_save(base);
    preempt_accept_target = accept_count + 256 + case_nb;
    wait_ack(20000, name);
    check_ack_after_writes(name);
    if (frag_queue.size() == 0 && !rd_presenting) begin
      fail("bench: no read request waited during the drain");
    end
    release_preempt(name);
    wait_render_idle(2000, name);
    finish_save_check(base, name);
    check_model_against_case(name);
    check_shadow_against_case(name);
    drain = int'(u_axi.w_last_cycle - snap_last_retire);
    expect_save_size(case_beats, name);
    expect_status(CODE_NONE, name);
  endtask

  // Save pace: the uncompressed tile and the slowest compressed tile
  task automatic run_save_raw();
    int drain;
    int length;

    start_run();
    paced_save("raw", 40'h3A_7654_0000, drain);
    $display("FIGURE raw_drain_cycles %0d", drain);
    if (drain > DRAIN_LIMIT) begin
      fail($sformatf("raw tile drained in %0d cycles after the last retire, limit %0d", drain, DRAIN_LIMIT));
    end

    // every block compressed with one code a beat: W from 65 to 124 gives
    // 35 to 64 beats a block
    paced_save("slow", 40'h3B_0000_1230, drain);
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      length = int'(case_image[0][7 * b +: 7]);
      if (length < 35 || length > 64) begin
        fail($sformatf("slow case: block %0d is %0d beats, not a compressed block of W 65 to 124", b, length));
      end
    end
    $display("FIGURE slow_drain_cycles %0d", drain);
    if (drain > DRAIN_LIMIT) begin
      fail($sformatf("slowest compressed tile drained in %0d cycles after the last retire, limit %0d", drain,
                     DRAIN_LIMIT));
    end
  endtask

  // flat, grad and mixed saved through CTRL
  task automatic run_save_cases();
    string       names [3];
    logic [39:0] base;
    logic [31:0] status;
    int          target;

    start_run();
    names = '{"flat", "grad", "mixed"};
    /* verilator unroll_disable */
    for (int c = 0; c < 3; c++) begin
      base = 40'h11_0000_0000 + 40'(c) * 40'h0_0100_0000 + 40'h7E0;
      set_save_base(base);
      load_case(names[c]);
      target = accept_count + 256 + case_nb / 2;
      queue_case_a(5);
      queue_case_b(1'b1, 1'b0, 1, 8);
      if (c == 2) begin
        // a save command while B is still arriving; the rest of B follows the save
        while (accept_count < target && frag_queue.size() > 0) begin
          step();
        end
        ctrl_save(base, "mixed, save during traffic");
        wait_render_idle(5000, names[c]);
        base = base + 40'h0_0001_0000;
        set_save_base(base);
      end
      wait_render_idle(5000, names[c]);
      check_shadow_against_case(names[c]);
      ctrl_save(base, names[c]);
      check_model_against_case(names[c]);
      expect_save_size(case_beats, names[c]);
      reg_read(REG_STATUS, status);
      if (status[0] || !status[1] || status_code(status) != CODE_NONE || status_phase(status) != PHASE_IDLE) begin
        fail($sformatf("%s: STATUS %h after the save", names[c], status));
      end
    end
  endtask

  // Restores of every valid case, read back, resumed primitive and second save
  task automatic run_restore();
    string         names [5];
    logic [39:0]   base;
    logic [39:0]   save_base;
    logic [1023:0] extra_bits;
    logic [1023:0] map_bits;
    int            quad;
    logic [3:0]    free;

    start_run();
    names     = '{"raw", "flat", "grad", "mixed", "slow"};
    save_base = 40'h7F_FFF0_0100;
    set_save_base(save_base);
    /* verilator unroll_disable */
    for (int c = 0; c < 5; c++) begin
      load_case(names[c]);
      base = 40'h20_0000_0000 + 40'(c) * 40'h0_0010_0000 + 40'h0_0000_0C40;
      set_restore_base(base);
      load_memory_from_case(base);
      set_restore_expectation_from_case();
      ctrl_restore(base, case_beats, CODE_NONE, names[c]);
      check_restore_reads(base, case_beats, 1'b1, names[c]);

      // a save straight after the restore gives the image back
      preempt_save(save_base, 0, {names[c], ", save after restore"});
      check_model_against_case({names[c], ", save after restore"});

      // the whole tile through the read port
      queue_readback();
      wait_render_idle(5000, {names[c], ", read back"});

      // resumed primitive: B again, no marker, new data, plus pixels it had not reached
      if (c == 0 || c == 2) begin
        map_bits   = case_map_bits();
        extra_bits = '0;
        queue_case_b(1'b0, 1'b1, 1, 12);
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
          quad = random_below(256);
          free = ~map_bits[4 * quad +: 4] & ~extra_bits[4 * quad +: 4];
          if (free != 4'h0) begin
            frag_queue.push_back(make_fragment(quad, 1'b0, free, -1, random_range(1, 10)));
            extra_bits[4 * quad +: 4] = free;
            if (i == 3) begin
              // the resumed draw's own overdraw on a pixel it wrote
              frag_queue.push_back(make_fragment(quad, 1'b0, free, -1, 3));
            end
          end
        end
        wait_render_idle(5000, {names[c], ", resumed"});
        if (shadow_map != (map_bits | extra_bits)) begin
          fail($sformatf("%s: bench map is not the union", names[c]));
        end
        preempt_save(save_base, 0, {names[c], ", second save"});
        if (snap_map != (map_bits | extra_bits)) begin
          fail($sformatf("%s: second save's map is not the union", names[c]));
        end
      end
    end

    // whole-tile resumed primitive over a random map, then its complement
    load_case("flat");
    map_bits = {random_512(), random_512()};
    /* verilator unroll_disable */
    for (int pass = 0; pass < 2; pass++) begin
      base = 40'h24_0000_0000 + 40'(pass) * 40'h0_0010_0000 + 40'h0_0000_0F60;
      set_restore_base(base);
      load_memory_from_case(base);
      load_memory_map(base, map_bits);
      for (int q = 0; q < 256; q++) begin
        restore_tile[q] = case_tile[q];
      end
      restore_map   = map_bits;
      restore_armed = 1'b1;
      restore_taken = 1'b0;
      ctrl_restore(base, case_beats, CODE_NONE, "whole-tile resume");
      check_restore_reads(base, case_beats, 1'b1, "whole-tile resume");
      for (int q = 0; q < 256; q++) begin
        frag_queue.push_back(make_fragment(q, 1'b0, 4'hF, -1, random_range(1, 8)));
      end
      wait_render_idle(5000, "whole-tile resume");
      queue_readback();
      wait_render_idle(5000, "whole-tile resume, read back");
      preempt_save(save_base, 0, "whole-tile resume, save");
      if (snap_map != '1) begin
        fail("whole-tile resume: bench map is not full");
      end
      map_bits = ~map_bits;
    end

    restore_pace();
  endtask

  // Restore time of an uncompressed image with no AXI4 back-pressure, each
  // read burst's first beat L cycles after its address is taken: the last R
  // beat at most 1,100 + 2L cycles after the directory's read address, for L
  // of 100 cycles or less (interface specification, sections 4.3 and 5.1).
  // A read address that waits for the R beats of earlier bursts to stop
  // shows here.
  task automatic restore_pace();
    logic [39:0] base;
    int          latency;
    int          cycles;
    int          limit;

    load_case("raw");
    /* verilator unroll_disable */
    for (int i = 0; i < RESTORE_PACE_RUNS; i++) begin
      latency = RESTORE_PACE_LATENCY[i];
      base    = 40'h26_0000_0000 + 40'(i) * 40'h0_0010_0000 + 40'h0_0000_0A80;
      set_restore_base(base);
      load_memory_from_case(base);
      set_restore_expectation_from_case();
      u_axi.rdelay_min = latency;
      u_axi.rdelay_max = latency;
      ctrl_restore(base, case_beats, CODE_NONE, $sformatf("restore pace, L = %0d", latency));
      check_restore_reads(base, case_beats, 1'b1, $sformatf("restore pace, L = %0d", latency));
      if (u_axi.ar_log.size() == 0) begin
        continue;
      end
      cycles = int'(u_axi.r_last_cycle - u_axi.ar_log[0].cycle);
      limit  = RESTORE_PACE_BASE + 2 * latency;
      note($sformatf("restore pace, L = %0d: %0d beats in %0d cycles from the first read address to the last R beat, limit %0d",
                     latency, case_beats, cycles, limit));
      if (cycles > limit) begin
        fail($sformatf("restore pace, L = %0d: %0d cycles, over the limit of %0d", latency, cycles, limit));
      end
    end
    axi_quiet();
  endtask

  // Random back-pressure and latency on every channel
  task automatic run_axi_stress();
    logic [39:0] base;
    logic [31:0] status;

    start_run();
    /* verilator unroll_disable */
    for (int iteration = 0; iteration < 8; iteration++) begin
      u_axi.awready_pct = random_range(15, 100);
      u_axi.wready_pct  = random_range(15, 100);
      u_axi.arready_pct = random_range(15, 100);
      u_axi.rvalid_pct  = random_range(15, 100);
      u_axi.bdelay_min  = 0;
      u_axi.bdelay_max  = random_range(0, 40);
      u_axi.rdelay_min  = random_range(0, 5);
      u_axi.rdelay_max  = random_range(5, 60);
      base = {8'(random_below(256)), 20'(next_random()), 8'(random_below(256)), 4'h0};
      note($sformatf("stress %0d: aw %0d%% w %0d%% ar %0d%% r %0d%% b delay <= %0d r delay <= %0d base %h",
                     iteration, u_axi.awready_pct, u_axi.wready_pct, u_axi.arready_pct, u_axi.rvalid_pct,
                     u_axi.bdelay_max, u_axi.rdelay_max, base));
      set_save_base(base);
      set_restore_base(base);

      // a tile with raw and compressed blocks
      queue_full_tile(3, 1, 6);
      queue_overdraw(100, 8, 0);
      wait_render_idle(5000, "stress tile");
      if (iteration % 2 == 0) begin
        preempt_save(base, random_range(0, 20), "stress save");
      end else begin
        ctrl_save(base, "stress save");
      end

      // overwrite the tile, then restore the saved one
      queue_full_tile(0, 1, 4);
      wait_render_idle(5000, "stress overwrite");
      set_restore_expectation_from_snapshot();
      ctrl_restore(base, expect_beats, CODE_NONE, "stress restore");
      check_restore_reads(base, expect_beats, 1'b1, "stress restore");
      queue_readback();
      wait_render_idle(5000, "stress read back");
    end

    // a case image under stress
    load_case("mixed");
    base = 40'h00_0000_0FD0;
    set_restore_base(base);
    load_memory_from_case(base);
    set_restore_expectation_from_case();
    ctrl_restore(base, case_beats, CODE_NONE, "stress mixed restore");
    check_restore_reads(base, case_beats, 1'b1, "stress mixed restore");
    queue_readback();
    wait_render_idle(5000, "stress mixed read back");
    reg_read(REG_STATUS, status);
    axi_quiet();
  endtask

  // Write errors, read errors and format errors
  task automatic run_errors();
    string       bad_names [9];
    logic [39:0] base;
    logic [39:0] restore_base;
    int          good_beats;

    start_run();
    base = 40'h44_0000_1000;
    set_save_base(base);
    load_case("mixed");
    queue_case_a(5);
    queue_case_b(1'b1, 1'b0, 1, 8);
    wait_render_idle(5000, "errors setup");
    ctrl_save(base, "errors, good save");
    good_beats = expect_beats;
    expect_save_size(good_beats, "errors, good save");

    // SLVERR on one B response of a CTRL save
    u_axi.berror_burst0 = 3;
    u_axi.berror_resp0  = 2'b10;
    arm_save(base);
    reg_write(REG_CTRL, 32'h1);
    begin
      logic [31:0] status;
      wait_status_done(status, 8'b0000_0110, "SLVERR save");
      if (status_code(status) != CODE_WRITE_SLVERR) begin
        fail($sformatf("SLVERR save: error code %0d, expected 4", status_code(status)));
      end
    end
    finish_save_check(base, "SLVERR save");
    expect_save_size(good_beats, "SLVERR save");

    // DECERR first, then SLVERR, on a preemption save
    u_axi.berror_burst0 = 0;
    u_axi.berror_resp0  = 2'b11;
    u_axi.berror_burst1 = 6;
    u_axi.berror_resp1  = 2'b10;
    preempt_save(base, 0, "DECERR save");
    expect_status(CODE_WRITE_DECERR, "DECERR save");
    expect_save_size(good_beats, "DECERR save");
    axi_quiet();

    // SLVERR on an R beat with many reads outstanding, then a clean restore
    load_case("raw");
    restore_base = 40'h45_0000_0000;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    u_axi.rdelay_min  = 30;
    u_axi.rdelay_max  = 50;
    u_axi.rerror_beat = 120;
    u_axi.rerror_resp = 2'b10;
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_READ_ERR, "R SLVERR restore");
    check_restore_reads(restore_base, case_beats, 1'b0, "R SLVERR restore");
    axi_quiet();

    load_case("mixed");
    restore_base = 40'h46_0000_0000;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_NONE, "restore after R error");
    check_restore_reads(restore_base, case_beats, 1'b1, "restore after R error");
    queue_readback();
    wait_render_idle(5000, "read back after R error");
    preempt_save(base, 0, "save after R error");
    check_model_against_case("save after R error");

    // DECERR on a map beat
    load_case("grad");
    restore_base = 40'h47_0000_0000;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    u_axi.rdelay_min  = 10;
    u_axi.rdelay_max  = 30;
    u_axi.rerror_beat = 4;
    u_axi.rerror_resp = 2'b11;
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_READ_ERR, "R DECERR restore");
    check_restore_reads(restore_base, case_beats, 1'b0, "R DECERR restore");
    axi_quiet();

    load_case("flat");
    restore_base = 40'h48_0000_0000;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_NONE, "restore after R DECERR");
    queue_readback();
    wait_render_idle(5000, "read back after R DECERR");

    // format errors, the first four in the directory
    bad_names = '{"bad_version", "bad_dir_reserved", "bad_dir_short", "bad_dir_long", "bad_width", "bad_index",
                  "bad_length", "bad_reserved", "bad_mode"};
    /* verilator unroll_disable */
    for (int i = 0; i < 9; i++) begin
      load_bad_case(bad_names[i]);
      restore_base = 40'h50_0000_0000 + 40'(i) * 40'h0_0100_0000;
      set_restore_base(restore_base);
      load_memory_from_case(restore_base);
      u_axi.rdelay_max = 12;
      set_restore_expectation_from_case();
      ctrl_restore(restore_base, MAX_BEATS, CODE_FORMAT, bad_names[i]);
      check_restore_reads(restore_base, MAX_BEATS, 1'b0, bad_names[i]);
      if (i < 4 && u_axi.ar_log.size() != 1) begin
        fail($sformatf("%s: %0d read bursts issued; a directory error allows only the directory read",
                       bad_names[i], u_axi.ar_log.size()));
      end
      axi_quiet();
    end

    // after an error the map and skip mask are clear: retires write and mark normally
    queue_readback();
    wait_render_idle(5000, "read back after format error");
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      frag_queue.push_back(make_fragment(i * 41 + 3, 1'b0, 4'hF, -1, 2));
    end
    wait_render_idle(2000, "retires after format error");
    queue_readback();
    wait_render_idle(5000, "read back after retires");
    preempt_save(base, 0, "save after format error");
  endtask

  // Register file, refused commands and base handling
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] status_before;
    logic [39:0] base_one;
    logic [39:0] base_two;
    logic [39:0] base_three;
    logic [39:0] restore_base;
    int          beats_before;

    start_run();

    // reset values and unused addresses
    /* verilator unroll_disable */
    for (int address = 0; address < 32; address++) begin
      reg_expect(5'(address), (address == REG_ID) ? ID_VALUE : 32'h0, "reset value");
    end

    // no valid base: restore refused, preemption acknowledged without writes
    u_axi.clear_logs();
    reg_write(REG_CTRL, 32'h2);
    wait_status_done(status, 8'b0000_1010, "restore with no base", CODE_NO_BASE);
    if (status_code(status) != CODE_NO_BASE) begin
      fail($sformatf("restore with no base: error code %0d, expected 2", status_code(status)));
    end
    if (u_axi.ar_log.size() != 0) begin
      fail("restore with no base issued reads");
    end
    reg_write(REG_SAVE_LO, 32'h0012_3450);
    queue_full_tile(1, 1, 3);
    wait_render_idle(3000, "regs tile");
    u_axi.clear_logs();
    raise_preempt();
    wait_ack(5000, "preempt with no base");
    step(3);
    release_preempt("preempt with no base");
    if (u_axi.aw_log.size() != 0 || u_axi.w_log.size() != 0) begin
      fail("preemption with no base wrote on AXI");
    end
    expect_status(CODE_NO_BASE, "preempt with no base");

    // both command bits
    reg_write(REG_CTRL, 32'h3);
    step(50);
    reg_read(REG_STATUS, status);
    if (status_code(status) != CODE_BAD_CMD || status[0]) begin
      fail($sformatf("CTRL with both bits: STATUS %h, expected code 3 and not busy", status));
    end
    if (u_axi.aw_log.size() != 0 || u_axi.ar_log.size() != 0) begin
      fail("CTRL with both bits started an operation");
    end

    // read back, low bits, high bits, read-only and unused addresses
    reg_read(REG_STATUS, status_before);
    reg_write(REG_SAVE_LO, 32'hFFFF_FFFF);
    reg_expect(REG_SAVE_LO, 32'hFFFF_FFF0, "SAVE_BASE_LO");
    reg_write(REG_SAVE_HI, 32'hFFFF_FFFF);
    reg_expect(REG_SAVE_HI, 32'h0000_00FF, "SAVE_BASE_HI");
    reg_write(REG_RESTORE_LO, 32'hA5A5_A5A7);
    reg_expect(REG_RESTORE_LO, 32'hA5A5_A5A0, "RESTORE_BASE_LO");
    reg_write(REG_RESTORE_HI, 32'h1234_5678);
    reg_expect(REG_RESTORE_HI, 32'h0000_0078, "RESTORE_BASE_HI");
    /* verilator unroll_disable */
    for (int address = 8; address < 32; address++) begin
      reg_write(5'(address), 32'(next_random()));
    end
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SAVE_SIZE, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CTRL, 32'h0);
    /* verilator unroll_disable */
    for (int address = 8; address < 32; address++) begin
      reg_expect(5'(address), 32'h0, "unused address");
    end
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_expect(REG_ID, ID_VALUE, "ID after write");
    reg_expect(REG_SAVE_SIZE, 32'h0, "SAVE_SIZE after write");
    reg_expect(REG_SAVE_LO, 32'hFFFF_FFF0, "SAVE_BASE_LO after other writes");
    reg_expect(REG_RESTORE_HI, 32'h0000_0078, "RESTORE_BASE_HI after other writes");
    reg_read(REG_STATUS, status);
    if (status != status_before) begin
      fail($sformatf("STATUS %h changed to %h by writes that start nothing", status_before, status));
    end

    // commands refused while a slow save runs
    base_one = 40'h01_2345_6780;
    set_save_base(base_one);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "regs random tile");
    u_axi.wready_pct = 25;
    arm_save(base_one);
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS %h right after a save command on a raw tile, expected busy", status));
    end
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (!status[0] || status_code(status) != CODE_BUSY) begin
      fail($sformatf("save command during a save: STATUS %h, expected busy with code 1", status));
    end
    reg_write(REG_CTRL, 32'h2);
    reg_read(REG_STATUS, status);
    if (!status[0] || status_code(status) != CODE_BUSY) begin
      fail($sformatf("restore command during a save: STATUS %h, expected busy with code 1", status));
    end
    wait_status_done(status, 8'b0000_0110, "save with refused commands");
    if (status_code(status) != CODE_NONE) begin
      fail($sformatf("save with refused commands: STATUS %h at the end, expected the save's code 0", status));
    end
    finish_save_check(base_one, "save with refused commands");
    expect_save_size(expect_beats, "save with refused commands");
    axi_quiet();

    // a command while preempt_ack is high
    arm_save(base_one);
    raise_preempt();
    wait_ack(5000, "command during acknowledge");
    beats_before = u_axi.w_log.size();
    reg_write(REG_CTRL, 32'h1);
    reg_read(REG_STATUS, status);
    if (status_code(status) != CODE_BUSY || status_phase(status) != PHASE_WAIT_REQ) begin
      fail($sformatf("command while preempt_ack is high: STATUS %h, expected code 1 and phase 4", status));
    end
    step(20);
    release_preempt("command during acknowledge");
    step(50);
    if (u_axi.w_log.size() != beats_before) begin
      fail("a command refused during the acknowledge started a save");
    end
    finish_save_check(base_one, "preempt for command during acknowledge");

    // LO written, preempt_req, then HI: the earlier complete base
    base_two = 40'h02_0BAD_0F00;
    reg_write(REG_SAVE_LO, base_two[31:0]);
    arm_save(base_one);
    raise_preempt();
    step(4);
    fork
      reg_write(REG_SAVE_HI, {24'h0, base_two[39:32]});
    join_none
    wait_ack(20000, "LO, preempt, HI");
    check_ack_after_writes("LO, preempt, HI");
    release_preempt("LO, preempt, HI");
    finish_save_check(base_one, "LO, preempt, HI");
    while (reg_lock) begin
      step();
    end
    preempt_save(base_two, 0, "after HI");

    // a base write during a restore with preempt_req waiting
    restore_base = base_two;
    set_restore_base(restore_base);
    queue_full_tile(1, 1, 3);
    wait_render_idle(3000, "regs overwrite");
    set_restore_expectation_from_snapshot();
    u_axi.rdelay_min = 20;
    u_axi.rdelay_max = 40;
    u_axi.rvalid_pct = 40;
    u_axi.clear_logs();
    reg_write(REG_CTRL, 32'h2);
    while (u_axi.ar_log.size() == 0) begin
      step();
    end
    reg_read(REG_STATUS, status);
    if (!status[0] || status_phase(status) != PHASE_RESTORE) begin
      fail($sformatf("STATUS %h during a restore, expected busy in phase 3", status));
    end
    raise_preempt();
    base_three = 40'h03_3333_3330;
    set_save_base(base_three);
    snap_armed = 1'b1;
    snap_taken = 1'b0;
    wait_ack(60000, "base write during restore");
    if (u_axi.aw_log.size() > 0 && u_axi.aw_log[0].cycle <= u_axi.r_last_cycle) begin
      fail("the waiting save started before the restore's last read beat");
    end
    restore_armed = 1'b0;
    check_ack_after_writes("base write during restore");
    release_preempt("base write during restore");
    begin
      logic [35:0] dir_beat;
      if (u_axi.w_log.size() > 0) begin
        dir_beat = u_axi.w_log[u_axi.w_log.size() - 1];
        if (dir_beat != base_three[39:4]) begin
          fail($sformatf("save waiting behind a restore went to %h, expected the new base %h",
                         {dir_beat, 4'h0}, base_three));
        end
      end
    end
    image_check(base_three, "base write during restore");
    axi_quiet();
    expect_save_size(expect_beats, "base write during restore");

    // a RESTORE_BASE write during a save is held and applied when the save ends
    restore_base = 40'h04_4444_4400;
    load_case("flat");
    load_memory_from_case(restore_base);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "restore base during save");
    u_axi.wready_pct = 25;
    arm_save(base_three);
    reg_write(REG_CTRL, 32'h1);
    set_restore_base(restore_base);
    reg_read(REG_STATUS, status);
    if (!status[0]) begin
      fail($sformatf("STATUS %h after RESTORE_BASE was written during a save, expected busy", status));
    end
    wait_status_done(status, 8'b0000_0110, "restore base during save");
    finish_save_check(base_three, "restore base during save");
    axi_quiet();
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_NONE, "restore base written during a save");
    check_restore_reads(restore_base, case_beats, 1'b1, "restore base written during a save");
  endtask

  // Preemption in each state, and the design review's cases
  task automatic run_preempt();
    logic [39:0] base;
    logic [39:0] restore_base;
    logic [31:0] status;
    int          target;
    int          first;
    longint      marker_c_cycle;

    start_run();
    base = 40'h66_0000_0040;
    set_save_base(base);

    // idle
    load_case("grad");
    queue_case_a(5);
    queue_case_b(1'b1, 1'b0, 1, 8);
    wait_render_idle(5000, "preempt idle setup");
    preempt_save(base, 5, "preempt while idle");
    check_model_against_case("preempt while idle");

    // during traffic: acceptance in the rise cycle, a same-quad read held, retires in flight
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      target = accept_count + 30 + trial * 7;
      for (int i = 0; i < 60; i++) begin
        int quad;
        quad = random_below(256);
        frag_queue.push_back(make_fragment(quad, i == 0, 4'(random_range(0, 15)), -1, random_range(2, 16)));
        if (i % 5 == 2 || accept_count + frag_queue.size() == target) begin
          // the read after the one accepted at the rise is for the same quad, so it is held
          frag_queue.push_back(make_fragment(quad, 1'b0, 4'(random_range(0, 15)), -1, random_range(2, 16)));
        end
      end
      arm_save(base);
      if (trial < 3) begin
        preempt_accept_target = target;
      end else begin
        while (accept_count < target) begin
          step();
        end
        preempt_after_retire = 1'b1;
      end
      while (!preempt_req) begin
        step();
      end
      note($sformatf("trial %0d: preempt_req rose with %0d fragments in flight, same-quad read held %0d, last retire %0d cycles before",
                     trial, rise_flight_count, rise_read_held, preempt_rise_cycle - rise_last_retire));
      wait_ack(20000, "preempt during traffic");
      check_ack_after_writes("preempt during traffic");
      release_preempt("preempt during traffic");
      finish_save_check(base, "preempt during traffic");
      wait_render_idle(5000, "traffic after preemption");
    end

    // during a CTRL save: joins it
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "raw tile");
    u_axi.wready_pct = 30;
    arm_save(base);
    reg_write(REG_CTRL, 32'h1);
    while (u_axi.aw_log.size() == 0) begin
      step();
    end
    raise_preempt();
    wait_ack(60000, "preempt during CTRL save");
    check_ack_after_writes("preempt during CTRL save");
    release_preempt("preempt during CTRL save");
    step(200);
    finish_save_check(base, "preempt during CTRL save");
    expect_status(CODE_NONE, "preempt during CTRL save");
    axi_quiet();

    // during a restore: waits, then saves the restored tile
    load_case("mixed");
    restore_base = 40'h67_0000_0F00;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    set_restore_expectation_from_case();
    u_axi.rdelay_min = 10;
    u_axi.rdelay_max = 30;
    u_axi.rvalid_pct = 50;
    u_axi.clear_logs();
    reg_write(REG_CTRL, 32'h2);
    while (u_axi.ar_log.size() == 0) begin
      step();
    end
    raise_preempt();
    snap_armed = 1'b1;
    snap_taken = 1'b0;
    wait_ack(60000, "preempt during restore");
    restore_armed = 1'b0;
    if (u_axi.aw_log.size() == 0 || u_axi.aw_log[0].cycle <= u_axi.r_last_cycle) begin
      fail("the save began before the restore's last read beat");
    end
    check_ack_after_writes("preempt during restore");
    release_preempt("preempt during restore");
    if (!snap_taken) begin
      fail("preempt during restore: no save");
    end else begin
      image_check(base, "preempt during restore");
      check_model_against_case("preempt during restore");
    end
    axi_quiet();

    // a held read is withdrawn and matched afresh after preempt_req falls
    frag_queue.push_back(make_fragment(200, 1'b0, 4'hF, -1, 2));
    raise_preempt();
    arm_save(base);
    wait_ack(20000, "held read");
    release_preempt("held read");
    finish_save_check(base, "held read");
    wait_render_idle(2000, "held read");

    // a fragment of draw A retires after draws B and C began
    first = accept_count;
    frag_queue.push_back(make_fragment(40, 1'b1, 4'hF, -1, 600));
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      frag_queue.push_back(make_fragment(41 + i, 1'b0, 4'hF, -1, 3));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      frag_queue.push_back(make_fragment(100 + i, i == 0, 4'hF, -1, 3));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      frag_queue.push_back(make_fragment(140 + i, i == 0, 4'h3, -1, 3));
    end
    wait_render_idle(5000, "late retire");
    marker_c_cycle = accept_log[first + 31];
    if (last_retire_cycle <= marker_c_cycle) begin
      fail("late retire: the long fragment retired before draw C began");
    end
    preempt_save(base, 0, "late retire");
    if (snap_map[160 +: 4] != 4'h0) begin
      fail("late retire: bench map marks quad 40");
    end

    // earlier primitive retiring beside the current one, quads one bit apart
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      logic [255:0]  used;
      logic [7:0]    quad_one [24];
      logic [7:0]    quad_two [24];
      logic [1023:0] expected_map;
      int            quad;

      used = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++) begin
        do begin
          quad = random_below(256);
        end while (used[quad] || used[quad ^ (1 << (i % 8))]);
        quad_one[i] = 8'(quad);
        quad_two[i] = 8'(quad ^ (1 << (i % 8)));
        used[quad_one[i]] = 1'b1;
        used[quad_two[i]] = 1'b1;
      end
      expected_map = '0;
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++) begin
        frag_queue.push_back(make_fragment(round == 0 ? quad_one[i] : quad_two[i], i == 0, 4'hF, -1, 40));
      end
      /* verilator unroll_disable */
      for (int i = 0; i < 24; i++) begin
        quad = round == 0 ? quad_two[i] : quad_one[i];
        frag_queue.push_back(make_fragment(quad, i == 0, 4'hF, -1, 160));
        expected_map[4 * quad +: 4] = 4'hF;
      end
      wait_render_idle(5000, "neighbour retires");
      preempt_save(base, 0, "neighbour retires");
      if (snap_map != expected_map) begin
        fail("neighbour retires: bench map is not the current primitive's quads");
      end
    end

    // a marker accepted while resumed fragments are in flight, then overlapping primitives
    load_case("grad");
    restore_base = 40'h68_0000_0000;
    set_restore_base(restore_base);
    load_memory_from_case(restore_base);
    set_restore_expectation_from_case();
    ctrl_restore(restore_base, case_beats, CODE_NONE, "resume restore");
    held_by_skip_at_marker = 0;
    queue_case_b(1'b0, 1'b1, 60, 120);
    for (int i = 0; i < case_nb; i += 3) begin
      frag_queue.push_back(make_fragment(int'(case_bq[i][11:4]), i == 0, 4'hF, -1, 3));
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 12; i++) begin
      frag_queue.push_back(make_fragment(int'(case_bq[i][11:4]), i == 0, 4'hF, -1, 3));
    end
    wait_render_idle(10000, "marker during resume");
    if (held_by_skip_at_marker == 0) begin
      fail("marker during resume: no resumed fragment with skip bits was in flight when the marker was accepted");
    end
    preempt_save(base, 0, "marker during resume");
    reg_read(REG_STATUS, status);
  endtask

  // rst_gpu_n alone at its minimum length from several states
  task automatic run_reset_gpu();
    logic [39:0] save_base;
    logic [39:0] new_base;
    logic [39:0] restore_base;
    logic [31:0] status;
    realtime     reset_ns;
    realtime     write_done_ns;
    int          offset;
    int          scenario;

    start_run();
    load_case("mixed");
    /* verilator unroll_disable */
    for (int iteration = 0; iteration < 10; iteration++) begin
      scenario  = (iteration + seed) % 5;
      save_base = 40'h70_0000_0000 + 40'(iteration) * 40'h100_0000;
      new_base  = save_base + 40'h0_0010_0000;
      restore_base = 40'h78_0000_0000 + 40'(iteration) * 40'h100_0000;
      set_save_base(save_base);
      set_restore_base(restore_base);
      load_memory_from_case(restore_base);
      queue_full_tile(3, 1, 5);
      wait_render_idle(3000, "reset setup");

      // start state
      case (scenario)
        0: begin
          note("gpu reset during render traffic");
          queue_overdraw(300, 10, 3);
          step(random_range(20, 300));
        end
        1: begin
          note("gpu reset during a save burst");
          queue_full_tile(0, 1, 3);
          wait_render_idle(3000, "reset raw tile");
          u_axi.wready_pct = 70;
          u_axi.clear_logs();
          reg_write(REG_CTRL, 32'h1);
          offset = random_range(20, 600);
          while ((u_axi.w_log.size() < offset || u_axi.w_beat == 0) && u_axi.w_log.size() < MAX_BEATS - 1) begin
            step();
          end
        end
        2: begin
          note("gpu reset during a restore");
          u_axi.rdelay_max = 10;
          u_axi.clear_logs();
          reg_write(REG_CTRL, 32'h2);
          offset = random_range(10, 400);
          while (u_axi.r_beat_total < offset) begin
            step();
          end
        end
        3: begin
          note("gpu reset while preempt_ack is high");
          raise_preempt();
          wait_ack(5000, "reset during acknowledge");
        end
        default: begin
          note("gpu reset while idle with a CTRL save crossing");
          fork
            reg_write(REG_CTRL, 32'h1);
          join_none
          step(random_range(0, 12));
        end
      endcase

      // a base write that meets the reset
      offset = random_range(0, 30);
      write_done_ns = 0;
      fork
        begin
          #(real'(offset) * period_ns);
          reg_write(REG_SAVE_LO, new_base[31:0]);
          reg_write(REG_SAVE_HI, {24'h0, new_base[39:32]});
          write_done_ns = $realtime;
        end
      join_none

      // the reset, with a marker read held on the port through it
      step();
      rst_gpu_n = 1'b0;
      reset_ns  = $realtime;
      preempt_req = 1'b0;
      flush_render();
      restore_armed = 1'b0;
      snap_armed    = 1'b0;
      save_window   = 1'b0;
      restore_window = 1'b0;
      for (int q = 0; q < 256; q++) begin
        shadow_known[q] = 4'h0;
      end
      shadow_state_known = 1'b0;
      rd_current    = make_fragment(random_below(256), 1'b1, 4'hF, -1, 2);
      rd_presenting = 1'b1;
      step(GPU_RESET_CYCLES);
      rst_gpu_n = 1'b1;
      axi_quiet();
      wait_render_idle(500, "first access after gpu reset");

      // STATUS cleared, bases invalid unless written after the reset began
      while (write_done_ns == 0) begin
        step();
      end
      reg_read(REG_STATUS, status);
      if (scenario != 4 && status[10:0] != 11'h0) begin
        fail($sformatf("STATUS %h after rst_gpu_n, expected cleared", status));
      end
      if (scenario == 2) begin
        u_axi.clear_logs();
        reg_write(REG_CTRL, 32'h2);
        wait_status_done(status, 8'b0000_1010, "restore after gpu reset", CODE_NO_BASE);
        if (status_code(status) != CODE_NO_BASE || u_axi.ar_log.size() != 0) begin
          fail($sformatf("restore after rst_gpu_n: code %0d with %0d reads, expected NO_BASE and none",
                         status_code(status), u_axi.ar_log.size()));
        end
      end
      queue_full_tile(3, 1, 4);
      wait_render_idle(3000, "tile after gpu reset");
      preempt_save(new_base, 0, "save after gpu reset");
    end
    reset_gpu_crossing_sweep();
    reset_gpu_packing_sweep();
  endtask

  // rst_gpu_n while a save packs compressed blocks: a gradient tile (code
  // groups that often end part-way through a 128-bit beat, so the packer
  // holds part of a beat) is saved by CTRL with AXI4 always ready, and the reset
  // stops the save after a set number of W beats. The next save, of a new
  // tile, must write its image exactly: anything the reset left in the
  // packer would be merged into that image.
  task automatic reset_gpu_packing_sweep();
    logic [39:0] base;
    string       label;
    int          offset;
    int          waited;

    /* verilator unroll_disable */
    for (int trial = 0; trial < PACK_RESET_TRIALS; trial++) begin
      offset = PACK_RESET_FIRST + trial * PACK_RESET_STEP;
      label  = $sformatf("packing reset, trial %0d", trial);
      base   = 40'h7C_0000_0000 + 40'(trial) * 40'h100_0000;
      set_save_base(base);
      queue_full_tile(2, 1, 4);
      wait_render_idle(3000, {label, ", tile"});
      axi_quiet();
      u_axi.clear_logs();
      reg_write(REG_CTRL, 32'h1);
      waited = 0;
      while (u_axi.w_log.size() < offset && waited < 5000) begin
        step();
        waited++;
      end
      if (u_axi.w_log.size() < offset) begin
        fail($sformatf("%s: %0d W beats of the save, the reset was planned after %0d", label,
                       u_axi.w_log.size(), offset));
      end
      step();
      pulse_gpu_reset();
      axi_quiet();
      step(4);

      // The bases were cleared by the reset. A new draw then covers one quad
      // of the last map beat, so map beats 1 to 7 are zero: the first beats
      // through each half of the packer, which would show what it kept.
      set_save_base(base + 40'h0_0010_0000);
      queue_full_tile(3, 1, 4);
      frag_queue.push_back(make_fragment(PACK_RESET_QUAD, 1'b1, 4'hF, -1, 2));
      wait_render_idle(3000, {label, ", tile after the reset"});
      if (shadow_map != (1024'hF << (4 * PACK_RESET_QUAD))) begin
        fail($sformatf("%s: the bench's map marks more than quad %0d", label, PACK_RESET_QUAD));
      end
      preempt_save(base + 40'h0_0010_0000, 0, {label, ", save after the reset"});
    end
    note($sformatf("packing reset: rst_gpu_n after %0d to %0d W beats of a gradient tile's save, each followed by a checked save",
                   PACK_RESET_FIRST, PACK_RESET_FIRST + (PACK_RESET_TRIALS - 1) * PACK_RESET_STEP));
  endtask

  // rst_gpu_n asserted alone, at its minimum length, with no traffic
  task automatic pulse_gpu_reset();
    rst_gpu_n      = 1'b0;
    preempt_req    = 1'b0;
    flush_render();
    restore_armed  = 1'b0;
    snap_armed     = 1'b0;
    save_window    = 1'b0;
    restore_window = 1'b0;
    for (int q = 0; q < 256; q++) begin
      shadow_known[q] = 4'h0;
    end
    shadow_state_known = 1'b0;
    step(GPU_RESET_CYCLES);
    rst_gpu_n = 1'b1;
  endtask

  // A reset asserted at a rising reg_clk edge would meet the acknowledge in
  // the same instant, so the sweep keeps 50 ps away from those edges
  function automatic logic near_reg_edge();
    realtime since;

    since = $realtime - reg_phase_ns;
    since = since - REG_PERIOD_NS * $floor(since / REG_PERIOD_NS);
    return since < 0.05 || since > REG_PERIOD_NS - 0.05;
  endfunction

  // One crossing access of the given kind: 0 SAVE_BASE_HI write (after the
  // full old base and the new LO), 1 CTRL save (with a valid save base),
  // 2 STATUS read (with BAD_CMD in STATUS). With offset 0 or more, rst_gpu_n
  // is asserted that many gpu_clk cycles after reg_req rises. The access is
  // then checked: one not yet acknowledged when the reset is asserted is
  // performed again after it, and one acknowledged before it was undone by it.
  task automatic crossing_under_gpu_reset(input int kind, input int offset, input logic [39:0] base_old,
                                          input logic [39:0] base_new, output int span, output logic acked);
    logic [31:0] status_before;
    logic [31:0] status;
    logic [31:0] data;
    logic        completed;
    logic        access_done;
    longint      request_cycle;
    string       label;

    label = (kind == 0) ? "SAVE_BASE_HI write" : ((kind == 1) ? "CTRL save" : "STATUS read");
    label = (offset < 0) ? {label, " without reset"} :
            $sformatf("%s, rst_gpu_n %0d cycles after reg_req", label, offset);
    status_before = '0;
    case (kind)
      0: begin
        set_save_base(base_old);
        reg_write(REG_SAVE_LO, base_new[31:0]);
      end
      1: begin
        set_save_base(base_old);
      end
      default: begin
        reg_write(REG_CTRL, 32'h3);
        reg_read(REG_STATUS, status_before);
        if (status_code(status_before) != CODE_BAD_CMD) begin
          fail($sformatf("%s: STATUS %h before the read, expected BAD_CMD", label, status_before));
        end
      end
    endcase

    u_axi.clear_logs();
    acked         = 1'b0;
    access_done   = 1'b0;
    span          = 0;
    request_cycle = 0;
    fork
      begin
        case (kind)
          0:       reg_access(1'b1, REG_SAVE_HI, {24'h0, base_new[39:32]}, data, completed);
          1:       reg_access(1'b1, REG_CTRL, 32'h1, data, completed);
          default: reg_access(1'b0, REG_STATUS, 32'h0, data, completed);
        endcase
        access_done = 1'b1;
      end
      begin
        @(posedge reg_req);
        request_cycle = cycle;
        if (offset >= 0) begin
          if (offset > 0) begin
            step(offset);
          end
          if (near_reg_edge()) begin
            #(0.1);
          end
          acked = reg_ack;
          pulse_gpu_reset();
          u_axi.clear_logs();
        end
      end
      begin
        @(posedge reg_req);
        wait (reg_ack || access_done);
        span = int'(cycle - request_cycle);
      end
    join
    if (!completed) begin
      fail($sformatf("%s: the access did not complete", label));
      return;
    end

    // outcome
    case (kind)
      0: begin
        u_axi.clear_logs();
        reg_write(REG_CTRL, 32'h1);
        wait_status_done(status, 8'b0000_0110, label);
        if (offset >= 0 && acked) begin
          if (status_code(status) != CODE_NO_BASE || u_axi.aw_log.size() != 0) begin
            fail($sformatf("%s, acknowledged before the reset: save code %0d with %0d bursts, expected NO_BASE and none",
                           label, status_code(status), u_axi.aw_log.size()));
          end
        end else if (status_code(status) != CODE_NONE || u_axi.aw_log.size() == 0) begin
          fail($sformatf("%s: save code %0d with %0d bursts, expected code 0 at base %h",
                         label, status_code(status), u_axi.aw_log.size(), base_new));
        end else if (u_axi.aw_log[0].addr != base_new + 40'h10 ||
                     u_axi.w_log[u_axi.w_log.size() - 1] != base_new[39:4]) begin
          fail($sformatf("%s: save with its map at %h and directory at %h, expected base %h", label,
                         u_axi.aw_log[0].addr, {u_axi.w_log[u_axi.w_log.size() - 1], 4'h0}, base_new));
        end
      end
      1: begin
        if (offset < 0) begin
          wait_status_done(status, 8'b0000_0110, label);
          if (status_code(status) != CODE_NONE) begin
            fail($sformatf("%s: STATUS %h, expected done with code 0", label, status));
          end
          return;
        end
        step(64);
        reg_read(REG_STATUS, status);
        if (acked && status != 32'h0) begin
          fail($sformatf("%s, acknowledged before the reset: STATUS %h, expected cleared", label, status));
        end else if (!acked && status != {21'h0, 3'(PHASE_IDLE), 4'(CODE_NO_BASE), 2'b00, 2'b10}) begin
          fail($sformatf("%s: STATUS %h, expected done with NO_BASE from the save performed after the reset",
                         label, status));
        end
        if (u_axi.aw_log.size() != 0) begin
          fail($sformatf("%s: %0d write bursts after the reset, which left no valid base", label,
                         u_axi.aw_log.size()));
        end
      end
      default: begin
        if (offset >= 0 && !acked && data != 32'h0) begin
          fail($sformatf("%s: read %h, expected 0, the STATUS after the reset", label, data));
        end else if ((offset < 0 || acked) && data != status_before) begin
          fail($sformatf("%s: read %h, expected %h from before the reset", label, data, status_before));
        end
      end
    endcase
  endtask

  // rst_gpu_n at its minimum length in each gpu_clk cycle of a crossing, from
  // reg_req rising until two offsets find reg_ack already high, for each kind
  // of access
  task automatic reset_gpu_crossing_sweep();
    logic [39:0] base_old;
    logic [39:0] base_new;
    logic        acked;
    int          span;
    int          longest;
    int          again;
    int          done_before;

    base_old = 40'hA1_0000_4000;
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      // a flat tile keeps each save short
      queue_full_tile(1, 1, 3);
      wait_render_idle(3000, "crossing sweep, tile");

      longest = 0;
      /* verilator unroll_disable */
      for (int trial = 0; trial < 3; trial++) begin
        crossing_under_gpu_reset(kind, -1, base_old, 40'hB0_0000_0000, span, acked);
        if (span > longest) begin
          longest = span;
        end
      end

      again       = 0;
      done_before = 0;
      /* verilator unroll_disable */
      for (int offset = 0; offset < 60 && done_before < 2; offset++) begin
        base_new = 40'hB0_0000_0000 + 40'(offset) * 40'h1_0010_0000 + 40'(kind) * 40'h0_0001_0000;
        crossing_under_gpu_reset(kind, offset, base_old, base_new, span, acked);
        if (acked) begin
          done_before++;
        end else begin
          again++;
        end
      end
      note($sformatf("crossing kind %0d: up to %0d gpu_clk cycles from reg_req to reg_ack; rst_gpu_n at %0d offsets before reg_ack and %0d after",
                     kind, longest, again, done_before));
      if (done_before < 2 || again < longest - 2) begin
        fail($sformatf("crossing kind %0d: the sweep did not cover the crossing (%0d offsets before reg_ack, %0d after)",
                       kind, again, done_before));
      end
    end
  endtask

  // rst_reg_n alone at its minimum length in each cycle of a crossing
  task automatic run_reset_reg();
    logic [39:0] base_old;
    logic [39:0] base_new;
    logic [39:0] base_held;
    logic [39:0] restore_base;
    logic [35:0] written;
    logic [31:0] data;
    logic [31:0] status;
    logic        completed;
    logic        req_at_reset;
    int          transfer;
    int          variant;

    start_run();
    base_old     = 40'h90_0000_0000;
    restore_base = 40'h91_0000_0000;
    set_save_base(base_old);
    set_restore_base(restore_base);
    queue_full_tile(1, 1, 3);
    wait_render_idle(3000, "reg reset tile");

    // length of a crossing write in reg_clk cycles
    reg_write(REG_SAVE_HI, {24'h0, base_old[39:32]});
    transfer = last_reg_cycles + 3;
    note($sformatf("base HI write acknowledged after %0d reg_clk cycles", last_reg_cycles));

    for (int k = 0; k <= transfer; k++) begin
      variant  = k % 2;
      base_new = 40'h92_0000_0000 + 40'(k) * 40'h0_0100_0000 + 40'h0_0000_0120;
      reg_write(REG_SAVE_LO, base_new[31:0]);
      reg_abort_on_reset = (variant == 0);
      fork
        begin
          reg_access(1'b1, REG_SAVE_HI, {24'h0, base_new[39:32]}, data, completed);
        end
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(REG_DRIVE_NS + 0.4);
          rst_reg_n    = 1'b0;
          req_at_reset = reg_req;
          repeat (REG_RESET_CYCLES) @(posedge reg_clk);
          #(REG_DRIVE_NS);
          rst_reg_n = 1'b1;
        end
      join
      reg_abort_on_reset = 1'b1;

      // an access in the first cycle after the reset
      if (variant == 0) begin
        reg_read(REG_ID, data);
        if (data != ID_VALUE) begin
          fail($sformatf("ID read right after rst_reg_n: %h", data));
        end
        reg_expect(REG_SAVE_LO, 32'h0, "SAVE_BASE_LO after rst_reg_n");
        reg_expect(REG_SAVE_HI, 32'h0, "SAVE_BASE_HI after rst_reg_n");
      end else begin
        if (!completed) begin
          fail("a write held across rst_reg_n did not complete after it");
        end
        reg_expect(REG_SAVE_LO, 32'h0, "SAVE_BASE_LO after rst_reg_n");
        reg_expect(REG_SAVE_HI, req_at_reset ? {24'h0, base_new[39:32]} : 32'h0, "SAVE_BASE_HI after rst_reg_n");
      end
      reg_read(REG_STATUS, status);

      // a held write is performed again with the cleared LO; an interrupted one whole or not at all
      base_held = req_at_reset ? {base_new[39:32], 32'h0} : base_new;
      arm_save(base_old);
      raise_preempt();
      wait_ack(20000, "save after rst_reg_n");
      release_preempt("save after rst_reg_n");
      snap_armed = 1'b0;
      if (u_axi.w_log.size() == 0) begin
        fail("save after rst_reg_n wrote nothing");
      end else begin
        written = u_axi.w_log[u_axi.w_log.size() - 1];
        // a held request may also be completed from the interrupted transfer
        if (variant == 1 && written != base_held[39:4] && written != base_new[39:4]) begin
          fail($sformatf("write held across rst_reg_n: save at %h, expected %h or %h", {written, 4'h0},
                         base_held, base_new));
        end else if (variant == 0 && !req_at_reset && written != base_new[39:4]) begin
          fail($sformatf("base write completed before rst_reg_n: save at %h, expected %h", {written, 4'h0}, base_new));
        end else if (variant == 0 && written != base_old[39:4] && written != base_new[39:4]) begin
          fail($sformatf("interrupted base write: save at %h, neither %h nor %h", {written, 4'h0},
                         base_old, base_new));
        end
        image_check({written, 4'h0}, "save after rst_reg_n");
        base_old = {written, 4'h0};
      end
      set_save_base(base_old);
    end

    // gpu_clk side untouched: restore base kept through rst_reg_n
    step(2);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b1;
    load_memory_from_expect(restore_base);
    set_restore_expectation_from_snapshot();
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "overwrite before restore");
    ctrl_restore(restore_base, expect_beats, CODE_NONE, "restore after rst_reg_n");
    queue_readback();
    wait_render_idle(3000, "read back after rst_reg_n");

    // both resets together
    step();
    rst_gpu_n = 1'b0;
    rst_reg_n = 1'b0;
    flush_render();
    fork
      begin
        step(GPU_RESET_CYCLES);
        rst_gpu_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_DRIVE_NS);
        rst_reg_n = 1'b1;
      end
    join
    for (int q = 0; q < 256; q++) begin
      shadow_known[q] = 4'h0;
    end
    /* verilator unroll_disable */
    for (int address = 0; address < 8; address++) begin
      reg_expect(5'(address), (address == REG_ID) ? ID_VALUE : 32'h0, "after both resets");
    end
    u_axi.clear_logs();
    raise_preempt();
    wait_ack(5000, "preempt after both resets");
    release_preempt("preempt after both resets");
    if (u_axi.w_log.size() != 0) begin
      fail("preemption after both resets wrote with no valid base");
    end
    expect_status(CODE_NO_BASE, "preempt after both resets");
    set_save_base(base_old);
    queue_full_tile(2, 1, 3);
    wait_render_idle(3000, "tile after both resets");
    preempt_save(base_old, 0, "save after both resets");
  endtask

  // Sustained workload: render, back-to-back raw saves, idle
  task automatic run_workload();
    logic [39:0] base;
    longint      start_cycle;
    realtime     save_start_ns;
    realtime     save_end_ns;
    realtime     idle_start_ns;
    int          drain;

    start_run();
    base = 40'hC0_0000_0000;
    set_save_base(base);

    // render: four passes over the tile at full rate
    start_cycle = cycle;
    /* verilator unroll_disable */
    for (int pass = 0; pass < 4; pass++) begin
      for (int q = 0; q < 256; q++) begin
        frag_queue.push_back(make_fragment(q, q == 0, 4'hF, -1, 4));
      end
    end
    wait_render_idle(10000, "workload render");
    $display("FIGURE cycles %0d", cycle - start_cycle);

    // back-to-back saves of a raw tile, each after a few retires
    save_start_ns = 0;
    /* verilator unroll_disable */
    for (int save = 0; save < 3; save++) begin
      /* verilator unroll_disable */
      for (int i = 0; i < 4; i++) begin
        frag_queue.push_back(make_fragment(random_below(256), 1'b0, 4'hF, -1, 3));
      end
      arm_save(base);
      preempt_accept_target = accept_count + 4;
      while (!preempt_req) begin
        step();
      end
      if (save == 0) begin
        save_start_ns = preempt_rise_ns;
      end
      wait_ack(5000, "workload save");
      check_ack_after_writes("workload save");
      save_end_ns = ack_rise_ns;
      release_preempt("workload save");
      wait_render_idle(1000, "workload save");
      finish_save_check(base, "workload save");
      drain = int'(u_axi.w_last_cycle - snap_last_retire);
      if (drain > max_raw_drain) begin
        max_raw_drain = drain;
      end
      if (expect_beats != MAX_BEATS) begin
        fail($sformatf("workload tile is not raw (%0d beats)", expect_beats));
      end
      if (drain > DRAIN_LIMIT) begin
        fail($sformatf("raw tile drained in %0d cycles after the last retire, limit %0d", drain, DRAIN_LIMIT));
      end
      $display("FIGURE raw_drain_cycles %0d", drain);
    end
    $display("FIGURE raw_drain_cycles %0d", max_raw_drain);

    // idle with the clock running
    step(2);
    idle_start_ns = $realtime;
    step(2200);
    $display("FIGURE save_start_ns %0d", $rtoi(save_start_ns));
    $display("FIGURE save_end_ns %0d", $rtoi(save_end_ns));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  // Register handshake rises, in the gpu_clk cycle count at which they occur
  longint         reg_req_rise_cycle = 0;
  longint         reg_ack_rise_cycle = 0;
  logic           reg_ack_rise_preempt = 1'b0;

  always @(posedge reg_req) begin
    reg_req_rise_cycle = cycle;
  end

  always @(posedge reg_ack) begin
    reg_ack_rise_cycle   = cycle;
    reg_ack_rise_preempt = preempt_req;
  end

  // CTRL write against the end of a preemption save. The directory's B
  // response is held, the write is posted on a reg_clk edge, and the B
  // response is released one cycle later in each trial, so that reg_req
  // rises after the last B response, reg_req and reg_ack lie on each side of
  // it, or reg_ack rises before it. The second sweep answers the map burst
  // with SLVERR, so that the save's own code is WRITE_SLVERR there.
  // Interface specification, section 7: a write whose reg_req rises after
  // the last B response ends with BUSY, one acknowledged before it with the
  // save's code, and one that spans it with either.
  task automatic directed_ctrl_near_ack();
    logic [39:0] base;
    logic [39:0] restore_base;
    logic [31:0] command;
    logic [31:0] status_ack;
    logic [31:0] status_end;
    longint      b_edge;
    longint      write_req_cycle;
    longint      write_ack_cycle;
    int          waited;
    int          expected;
    int          save_code;
    int          window_count [2];
    int          late_count   [2];
    int          across_count [2];
    int          early_count  [2];
    string       label;
    string       kind;

    // the flat case, whose 41-beat image the reference model gives
    load_case("flat");
    set_save_base(40'h3C_0000_0100);
    queue_case_a(4);
    queue_case_b(1'b1, 1'b0, 1, 6);
    wait_render_idle(5000, "ctrl near ack, tile");
    check_shadow_against_case("ctrl near ack, tile");

    // a valid restore base, so that a restore command could only be refused as BUSY
    restore_base = 40'h3D_0000_0000;
    set_restore_base(restore_base);

    /* verilator unroll_disable */
    for (int sweep = 0; sweep < 2; sweep++) begin
      window_count[sweep] = 0;
      late_count[sweep]   = 0;
      across_count[sweep] = 0;
      early_count[sweep]  = 0;
      save_code           = (sweep == 0) ? CODE_NONE : CODE_WRITE_SLVERR;

      /* verilator unroll_disable */
      for (int trial = 0; trial < 34; trial++) begin
        label   = $sformatf("ctrl near ack, sweep %0d, trial %0d", sweep, trial);
        base    = 40'h3C_0000_0100 + 40'(34 * sweep + trial + 1) * 40'h0_0000_1000;
        command = (trial % 2 == 0) ? 32'h1 : 32'h2;
        set_save_base(base);
        step();

        // save with the directory's B response held
        arm_save(base);
        if (sweep == 1) begin
          u_axi.berror_burst0 = 0;
          u_axi.berror_resp0  = 2'b10;
        end
        u_axi.bhold_addr = base;
        u_axi.bhold      = 1'b1;
        raise_preempt();
        waited = 0;
        while (!u_axi.b_held() && waited <= 5000) begin
          step();
          waited++;
        end
        if (!u_axi.b_held()) begin
          fail($sformatf("%s: the directory's B response was never held", label));
        end

        // reg_req rises on the next reg_clk edge; B follows after trial cycles
        @(posedge reg_clk);
        fork
          reg_write(REG_CTRL, command);
        join_none
        step(trial);
        u_axi.bhold = 1'b0;
        wait_ack(200, label);
        check_ack_after_writes(label);
        while (reg_lock) begin
          step();
        end
        write_req_cycle = reg_req_rise_cycle;
        write_ack_cycle = reg_ack_rise_cycle;
        if (!reg_ack_rise_preempt) begin
          fail($sformatf("%s: preempt_req was low when reg_ack rose", label));
        end

        // STATUS while preempt_ack is still high, then after it falls
        reg_read(REG_STATUS, status_ack);
        step();
        if (!s_ack) begin
          fail($sformatf("%s: preempt_ack fell while preempt_req was held", label));
        end
        release_preempt(label);
        step(100);
        reg_read(REG_STATUS, status_end);
        step();

        // expected code from the order of reg_req, reg_ack and the last B response
        b_edge = u_axi.b_last_cycle + 1;
        if (write_req_cycle >= b_edge) begin
          kind     = "after the last B response";
          expected = CODE_BUSY;
          late_count[sweep]++;
          if (write_req_cycle < ack_rise_cycle) begin
            kind = "between the last B response and preempt_ack";
            window_count[sweep]++;
          end
        end else if (write_ack_cycle >= b_edge) begin
          kind     = "across the last B response";
          expected = -1;
          across_count[sweep]++;
        end else begin
          kind     = "before the last B response";
          expected = save_code;
          early_count[sweep]++;
        end
        note($sformatf("%s: CTRL %0d, reg_req %0d and reg_ack %0d cycles from the last B response (%s), preempt_ack %0d; STATUS %h, then %h",
                       label, command, write_req_cycle - b_edge, write_ack_cycle - b_edge, kind,
                       ack_rise_cycle - b_edge, status_ack, status_end));

        // STATUS: busy in phase 4 with done while preempt_ack is high, then idle
        if (status_ack[31:11] != '0 || status_ack[3:2] != '0 || status_end[31:11] != '0 || status_end[3:2] != '0) begin
          fail($sformatf("%s: STATUS unused bits set (%h, %h)", label, status_ack, status_end));
        end
        if (!status_ack[0] || !status_ack[1] || status_phase(status_ack) != PHASE_WAIT_REQ) begin
          fail($sformatf("%s: STATUS %h while preempt_ack is high, expected busy and done in phase 4", label,
                         status_ack));
        end
        if (status_end[0] || !status_end[1] || status_phase(status_end) != PHASE_IDLE) begin
          fail($sformatf("%s: STATUS %h after preempt_ack fell, expected done and idle", label, status_end));
        end
        if (status_code(status_ack) != status_code(status_end)) begin
          fail($sformatf("%s: error code changed from %0d to %0d with no command", label,
                         status_code(status_ack), status_code(status_end)));
        end
        if (expected >= 0 && status_code(status_end) != expected) begin
          fail($sformatf("%s: error code %0d for a CTRL write %s, expected %0d", label, status_code(status_end),
                         kind, expected));
        end
        if (expected < 0 && status_code(status_end) != save_code && status_code(status_end) != CODE_BUSY) begin
          fail($sformatf("%s: error code %0d for a CTRL write %s, expected %0d or %0d", label,
                         status_code(status_end), kind, save_code, CODE_BUSY));
        end

        // the command is dropped: no restore, and no write beyond the one image
        if (u_axi.ar_log.size() != 0) begin
          fail($sformatf("%s: the refused CTRL %0d issued %0d reads", label, command, u_axi.ar_log.size()));
        end
        finish_save_check(base, label);
        check_model_against_case(label);
        expect_save_size(case_beats, label);
        axi_quiet();
      end

      // each sweep must place writes on each side of the last B response
      note($sformatf("ctrl near ack, sweep %0d: %0d writes after the last B response (%0d before preempt_ack), %0d across it, %0d before it",
                     sweep, late_count[sweep], window_count[sweep], across_count[sweep], early_count[sweep]));
      if (window_count[sweep] == 0 || across_count[sweep] == 0 || early_count[sweep] == 0) begin
        fail($sformatf("ctrl near ack, sweep %0d: the sweep missed a placement of the CTRL write", sweep));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases from the protocol models
  // --------------------------------------------------------------------------

  // Primitive A is F0 (quad 0, mask 0011, marker), F1 (quad 1, mask 0001)
  // and F2 (quad 2, mask 0011); primitive B is F3 (quad 1, mask 0011,
  // marker) and F4 (quad 0, mask 0010). A replay leaves F0's marker off.
  localparam int  RETIRE_HELD = 1000000;

  function automatic fragment_t model_fragment(int index, logic marker, logic [511:0] data, int latency);
    int         quad;
    logic [3:0] mask;

    case (index)
      0: begin
        quad = 0;
        mask = 4'b0011;
      end
      1: begin
        quad = 1;
        mask = 4'b0001;
      end
      2: begin
        quad = 2;
        mask = 4'b0011;
      end
      3: begin
        quad = 1;
        mask = 4'b0011;
      end
      default: begin
        quad = 0;
        mask = 4'b0010;
      end
    endcase
    return make_fragment(quad, marker, mask, store_data(data), latency);
  endfunction

  task automatic wait_accepts(input int count, input string label);
    int waited;

    waited = 0;
    while (accept_count < count) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: %0d reads accepted, expected %0d", label, accept_count, count));
        return;
      end
    end
  endtask

  task automatic wait_retires(input int count, input string label);
    int waited;

    waited = 0;
    while (retire_count < count) begin
      step();
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: %0d retires taken, expected %0d", label, retire_count, count));
        return;
      end
    end
  endtask

  // A held retire is presented from this cycle on, once its response is in
  task automatic release_retire(input int quad, input string label);
    int found;
    int waited;

    waited = 0;
    forever begin
      found = -1;
      foreach (retire_queue[i]) begin
        if (retire_queue[i].quad == 8'(quad)) begin
          found = i;
        end
      end
      if (found >= 0) begin
        break;
      end
      step();
      waited++;
      if (waited > 200) begin
        fail($sformatf("%s: no held retire of quad %0d", label, quad));
        return;
      end
    end
    retire_queue[found].due = cycle;
  endtask

  function automatic logic [1023:0] saved_map(input logic [39:0] base);
    logic [1023:0] bits;
    logic [35:0]   address;

    bits = '0;
    /* verilator unroll_disable */
    for (int m = 0; m < 8; m++) begin
      address = base[39:4] + 36'(1 + m);
      if (u_axi.mem.exists(address)) begin
        bits[128 * m +: 128] = u_axi.mem[address];
      end
    end
    return bits;
  endfunction

  task automatic expect_saved_map(input logic [39:0] base, input logic [11:0] expected, input string label);
    logic [1023:0] bits;

    bits = saved_map(base);
    if (bits != {1012'h0, expected}) begin
      fail($sformatf("%s: saved map bits [11:0] %b, expected %b%s", label, bits[11:0], expected,
                     (bits[1023:12] != '0) ? ", and higher bits set" : ""));
    end
  endtask

  // Reads a quad back with a mask-0 fragment and compares the chosen pixels
  task automatic expect_quad(input int quad, input logic [3:0] pixels, input logic [511:0] expected,
                             input string label);
    int count;

    count = response_count;
    frag_queue.push_back(make_fragment(quad, 1'b0, 4'h0, -1, 1));
    wait_render_idle(500, label);
    if (response_count != count + 1) begin
      fail($sformatf("%s: no read-back response for quad %0d", label, quad));
      return;
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      if (pixels[k] && response_seen[quad][128 * k +: 128] != expected[128 * k +: 128]) begin
        fail($sformatf("%s: quad %0d pixel %0d reads %h, expected %h", label, quad, k,
                       response_seen[quad][128 * k +: 128], expected[128 * k +: 128]));
      end
    end
  endtask

  // A defined tile to start from: the flat case restored from its own base
  task automatic directed_tile(input logic [39:0] base, input string label);
    load_case("flat");
    set_restore_base(base);
    load_memory_from_case(base);
    set_restore_expectation_from_case();
    ctrl_restore(base, case_beats, CODE_NONE, label);
  endtask

  // Context 0 draws F0 to F0 + count - 1 and is saved at base_a on
  // preempt_req. The restore expectation is kept from that save, and its
  // length is returned.
  task automatic directed_first_context(input logic [39:0] base_a, input logic [39:0] tile_base,
                                        input logic [511:0] data [5], input int count, input string label,
                                        output int beats);
    directed_tile(tile_base, {label, ", tile"});
    set_save_base(base_a);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      frag_queue.push_back(model_fragment(i, i == 0, data[i], 2));
    end
    wait_render_idle(500, {label, ", context 0"});
    preempt_save(base_a, 2, {label, ", save of context 0"});
    set_restore_expectation_from_snapshot();
    beats = expect_beats;
  endtask

  // Context 1, not started before, draws quads 0 to 2 and is saved at base_b
  task automatic directed_other_context(input logic [39:0] base_b, input string label);
    set_save_base(base_b);
    /* verilator unroll_disable */
    for (int q = 0; q < 3; q++) begin
      frag_queue.push_back(make_fragment(q, q == 0, 4'hF, store_data(random_512()), 2));
    end
    wait_render_idle(500, {label, ", context 1"});
    preempt_save(base_b, 2, {label, ", save of context 1"});
  endtask

  // S1 (pipe and msgs models, s1_skip_copy): a marker accepted while a
  // replayed fragment is in flight leaves that fragment's skip copy in force
  task automatic directed_skip_copy();
    logic [39:0]  base_a;
    logic [39:0]  base_b;
    logic [511:0] data [5];
    int           beats;
    int           accepts;
    int           retires;
    longint       marker_cycle;
    longint       release_cycle;

    base_a = 40'h50_0000_0000;
    base_b = 40'h50_0001_0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      data[i] = random_512();
    end
    directed_first_context(base_a, 40'h50_0002_0000, data, 2, "skip copy", beats);
    expect_saved_map(base_a, 12'b0000_0001_0011, "skip copy, save of context 0");
    directed_other_context(base_b, "skip copy");
    set_save_base(base_a);
    set_restore_base(base_a);
    ctrl_restore(base_a, beats, CODE_NONE, "skip copy, restore of context 0");

    // replay of A without its marker, with F0's retire held
    held_by_skip_at_marker = 0;
    accepts = accept_count;
    retires = retire_count;
    frag_queue.push_back(model_fragment(0, 1'b0, random_512(), RETIRE_HELD));
    frag_queue.push_back(model_fragment(1, 1'b0, random_512(), 2));
    frag_queue.push_back(model_fragment(2, 1'b0, data[2], 2));
    wait_retires(retires + 2, "skip copy, F1 and F2");
    frag_queue.push_back(model_fragment(3, 1'b1, data[3], 2));
    wait_accepts(accepts + 4, "skip copy, F3");
    marker_cycle = last_accept_cycle;
    step(3);
    release_retire(0, "skip copy, F0");
    while (flight_valid[0] && cycle < marker_cycle + 200) begin
      step();
    end
    release_cycle = last_retire_cycle;
    wait_render_idle(500, "skip copy, replay");
    if (held_by_skip_at_marker == 0) begin
      fail("skip copy: F0 was not in flight with its skip bits when F3's marker was accepted");
    end
    if (release_cycle < marker_cycle + 2) begin
      fail($sformatf("skip copy: F0 retired %0d cycles after F3's marker, at least 2 expected",
                     release_cycle - marker_cycle));
    end
    note($sformatf("skip copy: F0 retired %0d cycles after F3's marker was accepted", release_cycle - marker_cycle));

    // F0's pixels keep the data saved before the preemption
    expect_quad(0, 4'b0011, data[0], "skip copy, quad 0");
    expect_quad(1, 4'b0011, data[3], "skip copy, quad 1");
    expect_quad(2, 4'b0011, data[2], "skip copy, quad 2");
    preempt_save(base_a, 2, "skip copy, second save");
    expect_saved_map(base_a, 12'b0000_0011_0000, "skip copy, second save");
  endtask

  // S2 (pipe and msgs models, s2_skip_not_cleared): the marker of a later
  // primitive clears the skip mask, so its fragment on a resumed pixel is blended
  task automatic directed_skip_clear();
    logic [39:0]  base_a;
    logic [39:0]  base_b;
    logic [511:0] data [5];
    logic [511:0] expected;
    logic [1023:0] saved;
    int           beats;

    base_a = 40'h51_0000_0000;
    base_b = 40'h51_0001_0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      data[i] = random_512();
    end
    directed_first_context(base_a, 40'h51_0002_0000, data, 2, "skip clear", beats);
    expect_saved_map(base_a, 12'b0000_0001_0011, "skip clear, save of context 0");
    directed_other_context(base_b, "skip clear");
    set_save_base(base_a);
    set_restore_base(base_a);
    ctrl_restore(base_a, beats, CODE_NONE, "skip clear, restore of context 0");

    // replay of A without its marker, then B
    frag_queue.push_back(model_fragment(0, 1'b0, random_512(), 2));
    frag_queue.push_back(model_fragment(1, 1'b0, random_512(), 2));
    frag_queue.push_back(model_fragment(2, 1'b0, data[2], 2));
    frag_queue.push_back(model_fragment(3, 1'b1, data[3], 2));
    frag_queue.push_back(model_fragment(4, 1'b0, data[4], 2));
    wait_render_idle(500, "skip clear, replay");

    // quad 0: pixel 0 as saved, pixel 1 from F4
    expected = data[0];
    expected[128 +: 128] = data[4][128 +: 128];
    expect_quad(0, 4'b0011, expected, "skip clear, quad 0");
    preempt_save(base_a, 2, "skip clear, second save");
    expect_saved_map(base_a, 12'b0000_0011_0010, "skip clear, second save");
    saved = saved_map(base_a);
    note($sformatf("skip clear: F4's pixel blended, saved map bits [11:0] %b", saved[11:0]));
  endtask

  // S3 (pipe and msgs models, s3_ready_during_ack): a read request held
  // through the save and preempt_ack is not accepted before preempt_req falls
  task automatic directed_held_request();
    logic [39:0]  base_a;
    logic [511:0] data [5];
    int           accepts;
    int           ack_cycles;

    base_a = 40'h52_0000_0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      data[i] = random_512();
    end
    directed_tile(40'h52_0002_0000, "held request, tile");
    set_save_base(base_a);
    frag_queue.push_back(model_fragment(0, 1'b1, data[0], 2));
    wait_render_idle(500, "held request, F0");

    // preempt_req in the cycle after F1's acceptance, F2 held on the port
    accepts = accept_count;
    rd_keep_on_ack = 1'b1;
    frag_queue.push_back(model_fragment(1, 1'b0, data[1], 6));
    frag_queue.push_back(model_fragment(2, 1'b0, data[2], 2));
    arm_save(base_a);
    wait_accepts(accepts + 1, "held request, F1");
    raise_preempt();
    ready_in_request = 0;
    wait_ack(5000, "held request");
    check_ack_after_writes("held request");
    ack_cycles = 0;
    while (ack_cycles < 3) begin
      if (!bl_rd_valid || bl_rd_quad != 8'd2) begin
        fail("held request: F2 is not held on the port while preempt_ack is high");
      end
      step();
      ack_cycles++;
    end

    // withdrawn in the cycle preempt_req falls
    rd_keep_on_ack = 1'b0;
    release_preempt("held request");
    if (ready_in_request != 0 || accept_count != accepts + 1) begin
      fail($sformatf("held request: bl_rd_ready high in %0d cycles and %0d reads accepted before preempt_req fell",
                     ready_in_request, accept_count - accepts - 1));
    end
    note($sformatf("held request: F2 held for %0d cycles of preempt_ack, then withdrawn as preempt_req fell",
                   ack_cycles));
    finish_save_check(base_a, "held request");
    expect_saved_map(base_a, 12'b0000_0001_0011, "held request");

    // presented again and matched afresh
    wait_render_idle(500, "held request, F2");
    if (accept_count != accepts + 2) begin
      fail("held request: F2 was not accepted after preempt_req fell");
    end
  endtask

  // SAVE_BASE written after the CTRL restore (msgs model,
  // save_base_after_restore): a preemption during the restore saves at the
  // base in effect, and the write, held until that save ends, applies after
  task automatic directed_save_base_after_restore();
    logic [39:0]  base_a;
    logic [39:0]  base_b;
    logic [511:0] data [5];
    logic [31:0]  status;
    int           beats;
    int           waited;

    base_a = 40'h53_0000_0000;
    base_b = 40'h53_0001_0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      data[i] = random_512();
    end
    directed_first_context(base_a, 40'h53_0002_0000, data, 3, "base after restore", beats);
    directed_other_context(base_b, "base after restore");

    // RESTORE_BASE and CTRL restore, preempt_req during the restore
    set_restore_base(base_a);
    u_axi.clear_logs();
    restore_window       = 1'b0;
    restore_window_beats = beats;
    restore_window_armed = 1'b1;
    u_axi.bhold_addr     = base_b;
    u_axi.bhold          = 1'b1;
    reg_write(REG_CTRL, 32'h2);
    waited = 0;
    while (u_axi.ar_log.size() == 0 && waited < 2000) begin
      step();
      waited++;
    end
    raise_preempt();
    snap_armed  = 1'b1;
    snap_taken  = 1'b0;
    save_window = 1'b0;
    waited = 0;
    while (!snap_taken && waited < 5000) begin
      step();
      waited++;
    end
    if (!snap_taken || u_axi.aw_log[0].cycle <= u_axi.r_last_cycle) begin
      fail("base after restore: no save after the restore's last read beat");
    end

    // SAVE_BASE = A once the restore has ended, while the save runs
    set_save_base(base_a);
    reg_read(REG_STATUS, status);
    if (!status[0] || status_phase(status) != PHASE_SAVE || s_ack) begin
      fail($sformatf("base after restore: STATUS %h after the base write, expected the save running", status));
    end
    u_axi.bhold = 1'b0;
    wait_ack(5000, "base after restore");
    restore_armed = 1'b0;
    check_ack_after_writes("base after restore");
    release_preempt("base after restore");
    if (!snap_taken) begin
      fail("base after restore: no save");
    end else begin
      image_check(base_b, "base after restore, save at the base in effect");
      note($sformatf("base after restore: save at %h, SAVE_BASE written during it (STATUS %h)", base_b, status));
    end

    // the held base is in effect for the next save
    preempt_save(base_a, 2, "base after restore, next save");
  endtask

  // preempt_req between two contexts (msgs model, preempt_between_contexts):
  // the previous tile is drained and saved at the base written for the next
  task automatic directed_preempt_between_contexts();
    logic [39:0]  base_a;
    logic [39:0]  base_c;
    logic [511:0] data [5];
    logic [35:0]  address_a;
    logic [35:0]  address_c;
    int           beats;
    int           bad;

    base_a = 40'h54_0000_0000;
    base_c = 40'h54_0001_0000;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) begin
      data[i] = random_512();
    end
    directed_first_context(base_a, 40'h54_0002_0000, data, 3, "between contexts", beats);

    // switch writes of a context saved before, up to the CTRL restore
    set_save_base(base_c);
    set_restore_base(40'h54_0003_0000);
    preempt_save(base_c, 2, "between contexts, save at the new base");
    if (u_axi.ar_log.size() != 0) begin
      fail("between contexts: a read was issued");
    end

    // the image of the previous tile, beat for beat
    if (expect_beats != beats) begin
      fail($sformatf("between contexts: %0d beats saved, %0d in the previous image", expect_beats, beats));
    end
    bad = 0;
    for (int i = 0; i < beats; i++) begin
      address_a = base_a[39:4] + 36'(i);
      address_c = base_c[39:4] + 36'(i);
      if (!u_axi.mem.exists(address_c) || u_axi.mem[address_c] != u_axi.mem[address_a]) begin
        bad++;
      end
    end
    if (bad != 0) begin
      fail($sformatf("between contexts: %0d of %0d beats at the new base differ from the previous image", bad, beats));
    end
    note($sformatf("between contexts: %0d-beat image of the previous tile saved again at %h", beats, base_c));
  endtask

  // --------------------------------------------------------------------------
  // Requests that meet (interface specification, section 7)
  // --------------------------------------------------------------------------

  // Time of the last gpu_clk rising edge, to keep a crossing away from it
  realtime        gpu_edge_ns = 0;

  always @(posedge gpu_clk) begin
    gpu_edge_ns = $realtime;
  end

  // Posts a CTRL write and returns the gpu_clk cycle count at the second
  // reg_clk edge after reg_req rises, where the crossing launches its flag.
  // The gpu_clk side takes the command a fixed number of gpu_clk edges after
  // that edge. A launch within 20 ps of a gpu_clk edge is reported as not
  // clean, since the order of the two edges is then not defined.
  task automatic ctrl_write_launch(input logic [31:0] command, output longint launch_cycle, output logic clean);
    realtime since_edge;

    fork
      reg_write(REG_CTRL, command);
    join_none
    @(posedge reg_req);
    @(posedge reg_clk);
    @(posedge reg_clk);
    since_edge   = $realtime - gpu_edge_ns;
    launch_cycle = cycle;
    clean        = (since_edge > 0.02) && (since_edge < period_ns - 0.02);
  endtask

  task automatic wait_reg_idle();
    while (reg_lock) begin
      step();
    end
  endtask

  // Read requests for 40 quads from first_quad, each retired two cycles after its response
  task automatic queue_read_stream(input int first_quad);
    /* verilator unroll_disable */
    for (int i = 0; i < 40; i++) begin
      frag_queue.push_back(make_fragment((first_quad + i) % 256, i == 0, 4'hF, -1, 2));
    end
  endtask

  // CTRL save with no valid save base: the block drains, writes nothing,
  // ends with NO_BASE and raises no preempt_ack
  task automatic directed_ctrl_save_no_base();
    logic [31:0] status;
    int          acks_before;
    int          accepts_before;
    int          in_flight;
    int          waited;
    logic        drained;

    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) begin
      frag_queue.push_back(make_fragment(i * 5 + 2, i == 0, 4'hF, -1, random_range(150, 300)));
    end
    waited = 0;
    while (flight_count < 16 && waited < 2000) begin
      step();
      waited++;
    end
    u_axi.clear_logs();
    acks_before = ack_rise_count;
    reg_write(REG_CTRL, 32'h1);

    // from reg_ack on, reads wait until every fragment in flight has retired
    in_flight      = flight_count;
    accepts_before = accept_count;
    drained        = 1'b0;
    waited         = 0;
    if (in_flight == 0) begin
      fail("save with no base: no fragment in flight when the command was acknowledged");
    end
    while (!render_idle() && waited < 5000) begin
      if (flight_count == 0 && response_queue.size() == 0 && !wr_presenting) begin
        drained = 1'b1;
      end
      if (accept_count != accepts_before && !drained) begin
        fail("save with no base: a read was accepted before the drain ended");
        accepts_before = accept_count;
      end
      step();
      waited++;
    end
    if (!render_idle()) begin
      fail("save with no base: traffic did not finish after the drain");
    end
    reg_read(REG_STATUS, status);
    if (status[0] || !status[1] || status_code(status) != CODE_NO_BASE) begin
      fail($sformatf("save with no base: STATUS %h, expected done, idle and code 2", status));
    end
    if (u_axi.aw_log.size() != 0 || u_axi.w_log.size() != 0) begin
      fail("save with no base: written on AXI");
    end
    if (ack_rise_count != acks_before || preempt_ack) begin
      fail("save with no base: preempt_ack rose for a CTRL save");
    end
    note($sformatf("save with no base: %0d fragments in flight at reg_ack, NO_BASE, nothing written", in_flight));
  endtask

  // preempt_req and a CTRL restore taken at the same gpu_clk edge. The edge
  // T at which the command is taken is found from the read port: the drain
  // holds bl_rd_ready low from the cycle after edge T, so a read stream
  // accepted every second cycle ends in the cycle that edge T or edge T - 1
  // begins, and launches of both parities give T. preempt_req raised in the
  // cycle before edge T meets the command at that edge. With no save base
  // each preemption ends at once with NO_BASE, so only the AXI reads tell
  // whether the restore ran.
  task automatic directed_preempt_meets_ctrl();
    logic [39:0] restore_base;
    logic [31:0] status;
    longint      launch;
    longint      last_accept;
    logic        clean;
    logic [1:0]  parity_seen;
    int          offset [2];
    int          taken;
    int          trial;
    int          first_accept;
    int          offset_now;
    int          rise;
    logic        restored;
    string       label;

    // launch to last read before the drain, in both parities
    parity_seen = 2'b00;
    offset[0]   = -1;
    offset[1]   = -1;
    trial       = 0;
    while (parity_seen != 2'b11 && trial < 12) begin
      queue_read_stream(trial * 40);
      first_accept = accept_count;
      while (accept_count < first_accept + 4) begin
        step();
      end
      step(trial % 3);
      u_axi.clear_logs();
      ctrl_write_launch(32'h1, launch, clean);
      wait_reg_idle();
      wait_render_idle(3000, "command cycle, stream");
      reg_read(REG_STATUS, status);
      if (status_code(status) != CODE_NO_BASE || u_axi.aw_log.size() != 0) begin
        fail($sformatf("command cycle: STATUS %h with %0d writes; the case needs no valid save base", status,
                       u_axi.aw_log.size()));
        return;
      end
      last_accept = 0;
      for (int i = first_accept; i < accept_log.size(); i++) begin
        if (accept_log[i] > launch && (i + 1 == accept_log.size() || accept_log[i + 1] > accept_log[i] + 2)) begin
          last_accept = accept_log[i];
          break;
        end
      end
      offset_now = int'(last_accept - launch);
      if (clean && last_accept != 0) begin
        parity_seen[offset_now % 2] = 1'b1;
        if (offset_now > offset[offset_now % 2]) begin
          offset[offset_now % 2] = offset_now;
        end
      end
      if (clean) begin
        note($sformatf("command cycle, trial %0d: last read before the drain %0d cycles after the launch", trial,
                       offset_now));
      end else begin
        note($sformatf("command cycle, trial %0d: launch near a gpu_clk edge, not used", trial));
      end
      trial++;
    end
    if (parity_seen != 2'b11 || offset[0] - offset[1] > 1 || offset[1] - offset[0] > 1) begin
      fail($sformatf("command cycle: last reads at %0d and %0d cycles after the launch; expected one of each parity, one apart",
                     offset[0], offset[1]));
      return;
    end
    taken = (offset[0] > offset[1]) ? offset[0] : offset[1];
    note($sformatf("command cycle: a CTRL write is taken at gpu_clk edge %0d after the launch", taken));

    // preempt_req first seen at the edges before, at and after the command's
    restore_base = 40'h5A_0000_0000;
    load_case("flat");
    load_memory_from_case(restore_base);
    set_restore_base(restore_base);
    /* verilator unroll_disable */
    for (int delta = -2; delta <= 1; delta++) begin
      label = $sformatf("preempt_req with a CTRL restore, seen %0d edges from the command's", delta);
      clean = 1'b0;
      while (!clean) begin
        u_axi.clear_logs();
        set_restore_expectation_from_case();
        ctrl_write_launch(32'h2, launch, clean);
        if (!clean) begin
          note($sformatf("%s: launch near a gpu_clk edge, written again", label));
          wait_reg_idle();
          wait_status_done(status, 8'b0000_1010, label);
          restore_armed = 1'b0;
          step(20);
        end
      end
      rise = int'(launch) + taken - 1 + delta;
      if (cycle >= longint'(rise)) begin
        fail($sformatf("%s: the bench reached cycle %0d after the rise cycle %0d", label, cycle, rise));
      end
      while (cycle < longint'(rise)) begin
        step();
      end
      raise_preempt();
      wait_ack(5000, label);
      wait_reg_idle();
      reg_read(REG_STATUS, status);
      step();
      release_preempt(label);
      restored = restore_taken;
      restore_armed = 1'b0;
      if (status_phase(status) != PHASE_WAIT_REQ || status_code(status) != CODE_NO_BASE) begin
        fail($sformatf("%s: STATUS %h while preempt_ack is high, expected phase 4 and NO_BASE", label, status));
      end
      if (u_axi.aw_log.size() != 0) begin
        fail($sformatf("%s: written on AXI with no save base", label));
      end
      if (delta <= 0 && restored) begin
        fail($sformatf("%s: the restore ran; preempt_req seen at or before the command's edge must refuse it with BUSY", label));
      end
      if (delta > 0 && !restored) begin
        fail($sformatf("%s: the restore did not run; a command taken before preempt_req is seen starts it", label));
      end
      if (restored) begin
        check_restore_reads(restore_base, case_beats, 1'b1, label);
        if (u_axi.r_last_cycle >= ack_rise_cycle) begin
          fail($sformatf("%s: preempt_ack rose before the restore's last read beat", label));
        end
      end
      if (restored) begin
        note($sformatf("%s: restore, then the preemption", label));
      end else begin
        note($sformatf("%s: command refused, preemption only", label));
      end
    end
    queue_readback();
    wait_render_idle(5000, "preempt_req with a CTRL restore, read back");
  endtask

  // CTRL with both bits while a save runs: BUSY, not BAD_CMD
  task automatic directed_ctrl_both_bits_busy();
    logic [39:0] base;
    logic [31:0] status;

    base = 40'h5B_0000_0200;
    set_save_base(base);
    set_restore_base(40'h5B_0010_0000);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "both bits while busy, tile");
    u_axi.wready_pct = 25;
    arm_save(base);
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CTRL, 32'h3);
    reg_read(REG_STATUS, status);
    if (!status[0] || status_code(status) != CODE_BUSY) begin
      fail($sformatf("both bits while busy: STATUS %h, expected busy with code 1 (BUSY), not 3", status));
    end
    wait_status_done(status, 8'b0000_0110, "both bits while busy");
    if (status_code(status) != CODE_NONE) begin
      fail($sformatf("both bits while busy: STATUS %h at the end, expected the save's code 0", status));
    end
    if (u_axi.ar_log.size() != 0) begin
      fail("both bits while busy: a read was issued");
    end
    finish_save_check(base, "both bits while busy");
    axi_quiet();
  endtask

  // A preemption waiting behind a restore that ends in READ_ERR or FORMAT:
  // the map and skip mask are cleared, the save follows, and its own code
  // replaces the restore's error. The saved tile content is not defined, so
  // only the image's form and its map are checked.
  task automatic directed_preempt_after_restore_error();
    logic [39:0]  base;
    logic [39:0]  restore_base;
    logic [127:0] directory;
    logic [31:0]  status;
    int           beats;
    int           waited;
    string        label;

    base = 40'h5C_0000_0000;
    set_save_base(base);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      label        = (trial == 0) ? "preempt behind a READ_ERR restore" : "preempt behind a FORMAT restore";
      restore_base = 40'h5C_0100_0000 + 40'(trial) * 40'h0_0100_0000;
      if (trial == 0) begin
        // SLVERR on map beat 3, after two map beats are loaded
        load_case("grad");
        u_axi.rerror_beat = 3;
        u_axi.rerror_resp = 2'b10;
      end else begin
        load_bad_case("bad_width");
      end
      load_memory_from_case(restore_base);
      set_restore_base(restore_base);
      u_axi.rdelay_min = 10;
      u_axi.rdelay_max = 30;
      u_axi.clear_logs();
      reg_write(REG_CTRL, 32'h2);
      waited = 0;
      while (u_axi.ar_log.size() == 0 && waited < 1000) begin
        step();
        waited++;
      end
      raise_preempt();
      wait_ack(20000, label);
      if (preempt_rise_cycle >= u_axi.r_last_cycle) begin
        fail($sformatf("%s: preempt_req rose after the restore's last read beat", label));
      end
      if (u_axi.aw_log.size() == 0 || u_axi.aw_log[0].cycle <= u_axi.r_last_cycle) begin
        fail($sformatf("%s: no save after the restore's last read beat", label));
      end
      check_ack_after_writes(label);
      reg_read(REG_STATUS, status);
      if (!status[1] || status_phase(status) != PHASE_WAIT_REQ || status_code(status) != CODE_NONE) begin
        fail($sformatf("%s: STATUS %h while preempt_ack is high, expected done in phase 4 with the save's code 0",
                       label, status));
      end
      step();
      release_preempt(label);

      // the image: a well-formed directory, every block written once, a clear map
      directory = u_axi.mem.exists(base[39:4]) ? u_axi.mem[base[39:4]] : 128'h0;
      beats     = 9;
      /* verilator unroll_disable */
      for (int b = 0; b < 16; b++) begin
        beats += int'(directory[7 * b +: 7]);
      end
      if (directory[127:112] != 16'h0001) begin
        fail($sformatf("%s: directory %h has no version 1", label, directory));
      end
      if (u_axi.w_log.size() != beats) begin
        fail($sformatf("%s: %0d beats written, the directory gives %0d", label, u_axi.w_log.size(), beats));
      end
      /* verilator unroll_disable */
      for (int m = 0; m < 8; m++) begin
        if (u_axi.mem[base[39:4] + 36'(1 + m)] != 128'h0) begin
          fail($sformatf("%s: saved map beat %0d is %h, expected clear", label, m, u_axi.mem[base[39:4] + 36'(1 + m)]));
        end
      end
      note($sformatf("%s: %0d-beat image with a clear map, STATUS %h", label, beats, status));

      // the tile is not defined; the map and skip mask are clear
      for (int q = 0; q < 256; q++) begin
        shadow_known[q] = 4'h0;
      end
      shadow_map         = '0;
      shadow_skip        = '0;
      shadow_state_known = 1'b1;
      axi_quiet();
    end

    // with the skip mask clear, fragments without a marker write every pixel
    /* verilator unroll_disable */
    for (int i = 0; i < 16; i++) begin
      frag_queue.push_back(make_fragment(i * 16 + 5, 1'b0, 4'hF, -1, 2));
    end
    wait_render_idle(2000, "writes after the restore errors");
    queue_readback();
    wait_render_idle(5000, "read back after the restore errors");
  endtask

  // Restore with both a read error and a format error: the first is kept.
  // On the directory beat both come from one beat and READ_ERR is given.
  // Against a bad block header, SLVERR is put on each beat from two before
  // the header to 24 after it: up to some beat READ_ERR is given, and from
  // the next on FORMAT, which a later error response no longer changes.
  task automatic restore_code(input logic [39:0] base, input string label, output int code);
    logic [31:0] status;

    u_axi.clear_logs();
    reg_write(REG_CTRL, 32'h2);
    wait_status_done(status, 8'b0000_1010, label);
    code = status_code(status);
    if (u_axi.reads_outstanding() != 0) begin
      fail($sformatf("%s: read bursts outstanding at the end of the restore", label));
    end
    check_restore_reads(base, MAX_BEATS, 1'b0, label);
    for (int q = 0; q < 256; q++) begin
      shadow_known[q] = 4'h0;
    end
    shadow_map         = '0;
    shadow_skip        = '0;
    shadow_state_known = 1'b1;
  endtask

  task automatic directed_read_and_format_errors();
    logic [39:0] restore_base;
    int          code;
    int          header_beat;
    int          last_read_error;
    int          format_kept;
    logic        format_seen;
    string       label;

    // the directory beat malformed and answered with SLVERR
    load_bad_case("bad_version");
    restore_base = 40'h5D_0000_0000;
    load_memory_from_case(restore_base);
    set_restore_base(restore_base);
    u_axi.rerror_beat = 0;
    u_axi.rerror_resp = 2'b10;
    restore_code(restore_base, "bad directory with SLVERR", code);
    if (code != CODE_READ_ERR || u_axi.ar_log.size() != 1) begin
      fail($sformatf("bad directory with SLVERR: code %0d after %0d reads, expected 6 (READ_ERR) after one",
                     code, u_axi.ar_log.size()));
    end
    axi_quiet();

    // a bad block header at beat header_beat, with no read latency
    load_bad_case("bad_width");
    header_beat  = int'(case_info[1]);
    restore_base = 40'h5D_0100_0000;
    load_memory_from_case(restore_base);
    set_restore_base(restore_base);
    last_read_error = -100;
    format_kept     = 0;
    format_seen     = 1'b0;
    /* verilator unroll_disable */
    for (int offset = -2; offset <= 24; offset++) begin
      label = $sformatf("bad header with SLVERR %0d beats after it", offset);
      u_axi.rerror_beat = header_beat + offset;
      u_axi.rerror_resp = 2'b10;
      restore_code(restore_base, label, code);
      if (code == CODE_READ_ERR) begin
        last_read_error = offset;
        if (format_seen) begin
          fail($sformatf("%s: READ_ERR after an earlier error beat gave FORMAT", label));
        end
      end else if (code == CODE_FORMAT) begin
        format_seen = 1'b1;
        if (u_axi.r_beat_total > header_beat + offset) begin
          format_kept++;
        end
        if (offset <= 0) begin
          fail($sformatf("%s: FORMAT, although the error response came no later than the bad header", label));
        end
      end else begin
        fail($sformatf("%s: code %0d, expected 6 (READ_ERR) or 7 (FORMAT)", label, code));
      end
    end
    axi_quiet();
    note($sformatf("bad header at beat %0d: READ_ERR up to an error beat %0d after it, FORMAT beyond; %0d FORMAT restores took the error beat",
                   header_beat, last_read_error, format_kept));
    if (last_read_error < 0 || !format_seen || format_kept == 0) begin
      fail("read and format errors: the sweep did not give READ_ERR after the header, FORMAT, and FORMAT with the error beat taken");
    end
  endtask

  // A read request held on the port through a restore whose map beats are
  // all ones and which ends in FORMAT (plane width 12 in block 7's header) or
  // READ_ERR (SLVERR on that header beat). The error clears the skip mask, so
  // the read, accepted as soon as the restore has ended, copies no skip bit
  // and its retire with mask 1111 writes all four pixels.
  localparam int  HELD_QUAD = 200;

  task automatic directed_read_after_failed_restore();
    logic [39:0]   save_base;
    logic [39:0]   restore_base;
    logic [35:0]   header_address;
    logic [511:0]  data;
    logic [1023:0] expected_map;
    logic [1023:0] saved;
    longint        present_cycle;
    longint        end_cycle;
    int            header_beat;
    int            code;
    int            accepts;
    int            waited;
    string         label;

    save_base = 40'h62_0000_0000;
    set_save_base(save_base);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      label        = (trial == 0) ? "read after a FORMAT restore" : "read after a READ_ERR restore";
      code         = (trial == 0) ? CODE_FORMAT : CODE_READ_ERR;
      restore_base = 40'h62_0100_0000 + 40'(trial) * 40'h0_0100_0000;
      load_case("mixed");
      load_memory_from_case(restore_base);
      load_memory_map(restore_base, '1);
      header_beat = 9;
      /* verilator unroll_disable */
      for (int b = 0; b < 7; b++) begin
        header_beat += int'(case_image[0][7 * b +: 7]);
      end
      header_address = restore_base[39:4] + 36'(header_beat);
      if (trial == 0) begin
        u_axi.mem[header_address][3:0] = 4'd12;
      end else begin
        u_axi.rerror_beat = header_beat;
        u_axi.rerror_resp = 2'b10;
      end
      set_restore_base(restore_base);

      // The read can only be accepted after the error has cleared the map and
      // skip mask, and the tile is not defined after it
      for (int q = 0; q < 256; q++) begin
        shadow_known[q] = 4'h0;
      end
      shadow_map         = '0;
      shadow_skip        = '0;
      shadow_state_known = 1'b1;

      // presented in the cycle after the CTRL write is acknowledged, retire held
      data          = random_512();
      accepts       = accept_count;
      present_cycle = 0;
      end_cycle     = 0;
      fork
        ctrl_restore(restore_base, MAX_BEATS, code, label);
        begin
          @(posedge reg_ack);
          frag_queue.push_back(make_fragment(HELD_QUAD, 1'b0, 4'hF, store_data(data), RETIRE_HELD));
          step();
          present_cycle = cycle;
          waited = 0;
          while (!axi_rready && waited < 5000) begin
            step();
            waited++;
          end
          while (axi_rready && waited < 20000) begin
            step();
            waited++;
          end
          end_cycle = cycle;
        end
      join
      check_restore_reads(restore_base, MAX_BEATS, 1'b0, label);
      axi_quiet();
      if (accept_count != accepts + 1) begin
        fail($sformatf("%s: %0d reads accepted by the end of the restore, expected 1", label,
                       accept_count - accepts));
      end else if (last_accept_cycle < end_cycle || present_cycle >= end_cycle) begin
        fail($sformatf("%s: read presented in cycle %0d and accepted in cycle %0d, restore ended in cycle %0d",
                       label, present_cycle, last_accept_cycle, end_cycle));
      end
      note($sformatf("%s: held read accepted %0d cycles after axi_rready fell", label,
                     last_accept_cycle - end_cycle));

      // all four pixels written, the error code kept
      release_retire(HELD_QUAD, label);
      wait_render_idle(500, label);
      expect_status(code, label);
      expect_quad(HELD_QUAD, 4'hF, data, label);

      // the saved map holds only the held fragment's pixels
      queue_readback();
      wait_render_idle(5000, {label, ", read back"});
      ctrl_save(save_base, {label, ", save"});
      expected_map = '0;
      expected_map[4 * HELD_QUAD +: 4] = 4'hF;
      saved = saved_map(save_base);
      if (saved != expected_map) begin
        fail($sformatf("%s: saved map has %0d bits set, bits [%0d:%0d] %b; expected only those four",
                       label, $countones(saved), 4 * HELD_QUAD + 3, 4 * HELD_QUAD,
                       saved[4 * HELD_QUAD +: 4]));
      end
    end
  endtask

  // Write bursts outstanding on ID 0: every B response is held until the
  // directory's write address has been taken, which does not wait for them
  task automatic directed_outstanding_bursts();
    logic [39:0] base;
    int          waited;
    int          bursts;
    logic        directory_seen;

    base = 40'h5E_0000_0100;
    set_save_base(base);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "outstanding bursts, tile");
    arm_save(base);
    u_axi.bhold_addr = base + 40'h10;
    u_axi.bhold      = 1'b1;
    raise_preempt();
    directory_seen = 1'b0;
    waited         = 0;
    while (!directory_seen && waited < 5000) begin
      step();
      waited++;
      foreach (u_axi.aw_log[i]) begin
        if (u_axi.aw_log[i].addr == base) begin
          directory_seen = 1'b1;
        end
      end
    end
    bursts = u_axi.aw_log.size();
    if (!directory_seen) begin
      fail("outstanding bursts: the directory's write address was not issued while B responses were held");
    end
    if (u_axi.b_log.size() != 0 || bursts < 18) begin
      fail($sformatf("outstanding bursts: %0d B responses taken with %0d bursts issued, expected none and 18 or more",
                     u_axi.b_log.size(), bursts));
    end
    step(50);
    if (s_ack) begin
      fail("outstanding bursts: preempt_ack rose with B responses held");
    end
    u_axi.bhold = 1'b0;
    wait_ack(5000, "outstanding bursts");
    check_ack_after_writes("outstanding bursts");
    release_preempt("outstanding bursts");
    finish_save_check(base, "outstanding bursts");
    note($sformatf("outstanding bursts: directory address taken with %0d bursts and no B response", bursts));
  endtask

  // Two writes of each base while a save runs: the last of each is used
  task automatic directed_base_written_twice();
    logic [39:0] base_first;
    logic [39:0] base_second;
    logic [39:0] base_third;
    logic [39:0] restore_first;
    logic [39:0] restore_second;
    logic [31:0] status;

    base_first     = 40'h5F_0000_0000;
    base_second    = 40'h5F_0001_0000;
    base_third     = 40'h5F_0002_0000;
    restore_first  = 40'h5F_0100_0000;
    restore_second = 40'h5F_0200_0000;
    load_case("flat");
    load_memory_from_case(restore_second);
    set_save_base(base_first);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "base written twice, tile");
    u_axi.wready_pct = 25;
    arm_save(base_first);
    reg_write(REG_CTRL, 32'h1);
    set_save_base(base_second);
    set_save_base(base_third);
    set_restore_base(restore_first);
    set_restore_base(restore_second);
    reg_read(REG_STATUS, status);
    if (!status[0] || status_phase(status) != PHASE_SAVE) begin
      fail($sformatf("base written twice: STATUS %h after the base writes, expected the save still running", status));
    end
    wait_status_done(status, 8'b0000_0110, "base written twice");
    finish_save_check(base_first, "base written twice, running save");
    axi_quiet();
    set_restore_expectation_from_case();
    ctrl_restore(restore_second, case_beats, CODE_NONE, "base written twice, restore");
    check_restore_reads(restore_second, case_beats, 1'b1, "base written twice, restore");
    preempt_save(base_third, 0, "base written twice, next save");
  endtask

  // preempt_req dropped before preempt_ack, once in the drain and once
  // during the save's writes: the save completes and no acknowledge rises
  task automatic directed_preempt_dropped();
    logic [39:0] base;
    logic [31:0] status;
    int          acks_before;
    int          waited;
    string       label;

    base = 40'h60_0000_0000;
    set_save_base(base);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      label = (trial == 0) ? "preempt_req dropped in the drain" : "preempt_req dropped during the save";
      queue_full_tile(3, 1, 4);
      if (trial == 0) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 12; i++) begin
          frag_queue.push_back(make_fragment(i * 20 + 1, 1'b0, 4'hF, -1, 200));
        end
        while (frag_queue.size() > 0) begin
          step();
        end
      end else begin
        wait_render_idle(3000, label);
      end
      acks_before = ack_rise_count;
      arm_save(base);
      raise_preempt();
      waited = 0;
      if (trial == 0) begin
        step(3);
        if (flight_count == 0) begin
          fail($sformatf("%s: no fragment in flight when preempt_req fell", label));
        end
      end else begin
        while (u_axi.w_log.size() < 100 && waited < 5000) begin
          step();
          waited++;
        end
      end
      preempt_req = 1'b0;
      wait_status_done(status, 8'b0000_0110, label);
      if (status_code(status) != CODE_NONE) begin
        fail($sformatf("%s: STATUS %h at the end, expected code 0", label, status));
      end
      step(20);
      if (ack_rise_count != acks_before || preempt_ack) begin
        fail($sformatf("%s: preempt_ack rose", label));
      end
      finish_save_check(base, label);
      expect_save_size(expect_beats, label);
      wait_render_idle(3000, label);
    end
  endtask

  // preempt_req held high through rst_gpu_n: after the reset the block
  // drains and acknowledges with NO_BASE, since the reset cleared the bases
  task automatic directed_preempt_through_reset();
    logic [39:0] base;
    logic [31:0] status;
    longint      release_cycle;
    int          waited;

    base = 40'h61_0000_0000;
    set_save_base(base);
    queue_full_tile(0, 1, 3);
    wait_render_idle(3000, "preempt_req through reset, tile");
    u_axi.clear_logs();
    snap_armed = 1'b0;
    raise_preempt();
    waited = 0;
    while (u_axi.w_log.size() < 200 && waited < 5000) begin
      step();
      waited++;
    end

    rst_gpu_n = 1'b0;
    flush_render();
    restore_armed  = 1'b0;
    save_window    = 1'b0;
    restore_window = 1'b0;
    for (int q = 0; q < 256; q++) begin
      shadow_known[q] = 4'h0;
    end
    shadow_state_known = 1'b0;
    step(GPU_RESET_CYCLES);
    rst_gpu_n = 1'b1;
    release_cycle = cycle;
    u_axi.clear_logs();

    wait_ack(64, "preempt_req through reset");
    note($sformatf("preempt_req through reset: preempt_ack %0d cycles after rst_gpu_n rose", ack_rise_cycle - release_cycle));
    reg_read(REG_STATUS, status);
    if (!status[0] || !status[1] || status_phase(status) != PHASE_WAIT_REQ || status_code(status) != CODE_NO_BASE) begin
      fail($sformatf("preempt_req through reset: STATUS %h, expected busy and done in phase 4 with NO_BASE", status));
    end
    step();
    release_preempt("preempt_req through reset");
    if (u_axi.aw_log.size() != 0 || u_axi.w_log.size() != 0) begin
      fail("preempt_req through reset: written on AXI after the reset");
    end
    expect_status(CODE_NO_BASE, "preempt_req through reset, after preempt_ack");
  endtask

  // Test mode with scan_en at 0 and both clocks running: each synchronized
  // reset follows its port, so an access presented in the first cycle after
  // a release has its usual latency (ID read acknowledged within two reg_clk
  // cycles, read request accepted within two gpu_clk cycles)
  task automatic directed_test_mode_reset();
    logic [39:0] base;
    longint      present_cycle;
    int          accepts;
    int          latency;
    int          waited;

    base = 40'h62_0001_2340;
    set_save_base(base);
    queue_full_tile(1, 1, 3);
    wait_render_idle(3000, "test mode reset, tile");
    test_mode = 1'b1;
    step(4);

    // rst_reg_n, then an ID read with the release
    while (reg_lock) begin
      @(posedge reg_clk);
    end
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    rst_reg_n = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = REG_ID;
    reg_req   = 1'b1;
    waited    = 0;
    while (!reg_ack && waited < 8) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      waited++;
    end
    if (!reg_ack) begin
      fail("test mode reset: no reg_ack for an ID read presented with the release of rst_reg_n");
    end else if (waited > 2) begin
      fail($sformatf("test mode reset: ID read presented with the release of rst_reg_n acknowledged after %0d reg_clk cycles (at most 2)",
                     waited));
    end else if (reg_rdata != ID_VALUE) begin
      fail($sformatf("test mode reset: ID read right after rst_reg_n returned %h", reg_rdata));
    end
    note($sformatf("test mode reset: ID read acknowledged %0d reg_clk cycles after the release of rst_reg_n", waited));
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack && waited < 8) begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      waited++;
    end
    reg_lock = 1'b0;
    reg_expect(REG_SAVE_LO, 32'h0, "test mode reset: SAVE_BASE_LO after rst_reg_n");
    reg_expect(REG_SAVE_HI, 32'h0, "test mode reset: SAVE_BASE_HI after rst_reg_n");

    // rst_gpu_n, then a marker read presented with the release
    step();
    pulse_gpu_reset();
    present_cycle = cycle;
    accepts       = accept_count;
    rd_gap        = 0;
    rd_pause      = 1'b0;
    frag_queue.push_back(make_fragment(random_below(256), 1'b1, 4'hF, -1, 2));
    wait_accepts(accepts + 1, "test mode reset, read after rst_gpu_n");
    latency = int'(last_accept_cycle - present_cycle);
    if (latency > 2) begin
      fail($sformatf("test mode reset: read presented with the release of rst_gpu_n accepted after %0d cycles (at most 2)",
                     latency));
    end
    note($sformatf("test mode reset: read accepted %0d cycles after the release of rst_gpu_n", latency));
    wait_render_idle(500, "test mode reset, read after rst_gpu_n");
    expect_status(CODE_NONE, "test mode reset: STATUS after rst_gpu_n");

    // back to functional mode, both domains reset through their synchronizers
    step(4);
    test_mode = 1'b0;
    step(4);
    rst_reg_n = 1'b0;
    fork
      pulse_gpu_reset();
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_DRIVE_NS);
        rst_reg_n = 1'b1;
      end
    join
    /* verilator unroll_disable */
    for (int address = 0; address < 8; address++) begin
      reg_expect(5'(address), (address == REG_ID) ? ID_VALUE : 32'h0, "test mode reset: after the functional resets");
    end
    queue_full_tile(2, 1, 3);
    wait_render_idle(3000, "test mode reset, tile after the functional resets");
  endtask

  // The directed cases in order; +case=NAME runs one of them
  task automatic run_directed();
    string selected;

    selected = "";
    void'($value$plusargs("case=%s", selected));
    if (!(selected inside {"", "ctrl_near_ack", "skip_copy", "skip_clear", "held_request",
                           "save_base_after_restore", "preempt_between_contexts", "ctrl_save_no_base",
                           "preempt_meets_ctrl", "ctrl_both_bits_busy", "preempt_after_restore_error",
                           "read_and_format_errors", "read_after_failed_restore", "outstanding_bursts",
                           "base_written_twice", "preempt_dropped", "test_mode_reset",
                           "preempt_through_reset"})) begin
      fail($sformatf("unknown directed case %s", selected));
      return;
    end
    start_run();

    // with no valid base, before any case writes one
    if (selected == "" || selected == "ctrl_save_no_base") begin
      directed_ctrl_save_no_base();
    end
    if (selected == "" || selected == "preempt_meets_ctrl") begin
      directed_preempt_meets_ctrl();
    end
    if (selected == "" || selected == "ctrl_near_ack") begin
      directed_ctrl_near_ack();
    end
    if (selected == "" || selected == "skip_copy") begin
      directed_skip_copy();
    end
    if (selected == "" || selected == "skip_clear") begin
      directed_skip_clear();
    end
    if (selected == "" || selected == "held_request") begin
      directed_held_request();
    end
    if (selected == "" || selected == "save_base_after_restore") begin
      directed_save_base_after_restore();
    end
    if (selected == "" || selected == "preempt_between_contexts") begin
      directed_preempt_between_contexts();
    end
    if (selected == "" || selected == "ctrl_both_bits_busy") begin
      directed_ctrl_both_bits_busy();
    end
    if (selected == "" || selected == "preempt_after_restore_error") begin
      directed_preempt_after_restore_error();
    end
    if (selected == "" || selected == "read_and_format_errors") begin
      directed_read_and_format_errors();
    end
    if (selected == "" || selected == "read_after_failed_restore") begin
      directed_read_after_failed_restore();
    end
    if (selected == "" || selected == "outstanding_bursts") begin
      directed_outstanding_bursts();
    end
    if (selected == "" || selected == "base_written_twice") begin
      directed_base_written_twice();
    end
    if (selected == "" || selected == "preempt_dropped") begin
      directed_preempt_dropped();
    end
    if (selected == "" || selected == "test_mode_reset") begin
      directed_test_mode_reset();
    end

    // last, since it leaves the tile and the bases undefined
    if (selected == "" || selected == "preempt_through_reset") begin
      directed_preempt_through_reset();
    end
  endtask

  // ==========================================================================
  // Main program and watchdog
  // ==========================================================================

  initial begin
    #1;
    case (test_name)
      "render":      watchdog_cycles = 100000;
      "save_raw":    watchdog_cycles = 20000;
      "save_cases":  watchdog_cycles = 20000;
      "restore":     watchdog_cycles = 40000;
      "axi_stress":  watchdog_cycles = 200000;
      "errors":      watchdog_cycles = 40000;
      "regs":        watchdog_cycles = 60000;
      "preempt":     watchdog_cycles = 60000;
      "reset_gpu":   watchdog_cycles = 160000;
      "reset_reg":   watchdog_cycles = 40000;
      "workload":    watchdog_cycles = 25000;
      "directed":    watchdog_cycles = 160000;
      default:       watchdog_cycles = 1000;
    endcase
    fork
      begin
        #(real'(watchdog_cycles) * period_ns);
        fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none
    note($sformatf("run %s, seed %0d, gpu_clk %0d ps, reg_clk phase %0.3f ns", test_name, seed, period_ps,
                   reg_phase_ns));
    if (!(test_name inside {"render", "save_raw", "save_cases", "restore", "axi_stress", "errors", "regs",
                            "preempt", "reset_gpu", "reset_reg", "workload", "directed"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    run_started = 1'b1;
  end

  // Each run is its own process, which keeps the compiled program in pieces
  initial begin
    wait (run_started);
    if (test_name == "render") begin
      run_render();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "save_raw") begin
      run_save_raw();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "save_cases") begin
      run_save_cases();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "restore") begin
      run_restore();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "axi_stress") begin
      run_axi_stress();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "errors") begin
      run_errors();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "regs") begin
      run_regs();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "preempt") begin
      run_preempt();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_gpu") begin
      run_reset_gpu();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_reg") begin
      run_reset_reg();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "directed") begin
      run_directed();
      end_run();
    end
  end

  task automatic end_run();
    step(20);
    if (!render_idle()) begin
      fail("traffic left at the end of the run");
    end
    if (qualified_reads > 0) begin
      $display("FIGURE quad_read_cycles %0d", max_read_cycles);
    end
    note($sformatf("%0d reads accepted, %0d responses, %0d retires, %0d cycles", accept_count,
                   response_count, retire_count, cycle));
    finish_run();
  endtask

endmodule
