// ----------------------------------------------------------------------------
// save_pace_tb.sv  Save time by block code width, AXI4 always ready
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module save_pace_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and limits
  // --------------------------------------------------------------------------

  localparam real GPU_HIGH_NS      = 0.471;
  localparam real GPU_LOW_NS       = 0.472;
  localparam real GPU_DRIVE_NS     = 0.235;
  localparam real GPU_SAMPLE_NS    = 0.660;
  localparam real REG_PERIOD_NS    = 4.0;
  localparam real REG_OFFSET_NS    = 1.37;
  localparam int  GPU_RESET_CYCLES = 16;
  localparam int  REG_RESET_CYCLES = 8;

  // The specification's save limit, counted from the last retire
  localparam int  SAVE_LIMIT       = 1150;

  localparam int  HANDSHAKE_WAIT   = 64;
  localparam int  ACK_WAIT         = 20000;
  localparam int  REG_WAIT         = 200;
  localparam int  MAX_MESSAGES     = 20;

  // --------------------------------------------------------------------------
  // Save format (interface specification, section 6)
  // --------------------------------------------------------------------------

  localparam int  MAX_BEATS        = 1049;
  localparam int  MAP_BEATS        = 8;
  localparam int  RAW_LIMIT        = 124;
  localparam int  RAW_BEATS        = 65;

  localparam logic [4:0]  ADDR_STATUS       = 5'd1;
  localparam logic [4:0]  ADDR_SAVE_BASE_LO = 5'd2;
  localparam logic [4:0]  ADDR_SAVE_BASE_HI = 5'd3;
  localparam logic [4:0]  ADDR_SAVE_SIZE    = 5'd6;

  // --------------------------------------------------------------------------
  // Tile classes: the code width W of every block, 128 for raw blocks
  // --------------------------------------------------------------------------

  localparam int  CLASSES          = 11;

  int    class_width [CLASSES] = '{8, 16, 24, 32, 48, 64, 65, 80, 100, 124, 128};
  string class_name  [CLASSES] = '{"w8", "w16", "w24", "w32", "w48", "w64", "w65", "w80", "w100", "w124", "raw"};

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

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
  logic           bl_rsp_ready   = 1'b1;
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

  tilemem dut (.*);

  // Always ready, no response delay: the model's own defaults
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

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    forever begin
      #(GPU_LOW_NS);
      gpu_clk = 1'b1;
      #(GPU_HIGH_NS);
      gpu_clk = 1'b0;
    end
  end

  initial begin
    #(REG_OFFSET_NS);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Messages and random numbers
  // --------------------------------------------------------------------------

  // Every loop carries a hint against unrolling, which would make the
  // simulator too large to compile.

  int              error_count = 0;
  longint unsigned rng_state   = 64'h6A09_E667_F3BC_C908;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= MAX_MESSAGES) begin
      $display("PACE FAIL lanes=%0d %s", dut.LANES, text);
    end
  endfunction

  function automatic longint unsigned next_random();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  // --------------------------------------------------------------------------
  // gpu_clk stepping: drive after the edge, sample before the next
  // --------------------------------------------------------------------------

  // The cycle count is the memory model's, so that its logged cycles compare
  // directly with the bench's.
  task automatic to_drive();
    @(posedge gpu_clk);
    #(GPU_DRIVE_NS);
  endtask

  task automatic to_sample();
    #(GPU_SAMPLE_NS - GPU_DRIVE_NS);
  endtask

  // --------------------------------------------------------------------------
  // Register port, four-phase
  // --------------------------------------------------------------------------

  task automatic wait_reg_ack(input logic level);
    int waited;

    waited = 0;
    while (reg_ack !== level && waited < REG_WAIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== level) begin
      fail($sformatf("reg_ack not %b after %0d reg_clk cycles", level, REG_WAIT));
    end
  endtask

  task automatic reg_access(input logic write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    wait_reg_ack(1'b1);
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait_reg_ack(1'b0);
    to_drive();
  endtask

  // --------------------------------------------------------------------------
  // Tile data
  // --------------------------------------------------------------------------

  logic [511:0] tile [256];
  int           plane_width [16];

  // W spread over the 16 planes, the low planes one bit wider
  function automatic void set_plane_widths(input int total);
    /* verilator unroll_disable */
    for (int j = 0; j < 16; j++) begin
      plane_width[j] = total / 16 + ((j < total % 16) ? 1 : 0);
    end
  endfunction

  // Pixel 0 is the block base. Pixel 1 holds the most negative delta of each
  // plane's width, so that the plane width is reached exactly; the other
  // pixels take random deltas within it.
  function automatic void make_tile();
    logic [127:0] base;
    logic [7:0]   delta;
    logic [7:0]   span;
    int           quad;
    int           pixel;

    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      base = {next_random(), next_random()};
      /* verilator unroll_disable */
      for (int p = 0; p < 64; p++) begin
        quad  = 16 * b + p / 4;
        pixel = p % 4;
        /* verilator unroll_disable */
        for (int j = 0; j < 16; j++) begin
          if (plane_width[j] == 0 || p == 0) begin
            delta = 8'h00;
          end else if (p == 1) begin
            delta = 8'(-(1 << (plane_width[j] - 1)));
          end else begin
            span  = 8'((1 << plane_width[j]) - 1);
            delta = (8'(next_random()) & span) - 8'(1 << (plane_width[j] - 1));
          end
          tile[quad][128 * pixel + 8 * j +: 8] = base[8 * j +: 8] + delta;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Expected image (interface specification, section 6)
  // --------------------------------------------------------------------------

  logic [127:0] expect_image [MAX_BEATS];
  int           expect_beats = 0;
  int           block_width  [16];

  function automatic int delta_width(input logic [7:0] delta);
    int value;

    value = int'($signed(delta));
    if (value == 0) begin
      return 0;
    end
    /* verilator unroll_disable */
    for (int width = 1; width < 8; width++) begin
      if (value >= -(1 << (width - 1)) && value < (1 << (width - 1))) begin
        return width;
      end
    end
    return 8;
  endfunction

  function automatic int block_beats(input int total);
    return (total > RAW_LIMIT) ? RAW_BEATS : 2 + (total + 1) / 2;
  endfunction

  function automatic void build_image();
    logic [127:0] pixel [64];
    logic [7:0]   delta [64][16];
    logic [127:0] header;
    logic [127:0] code_beat;
    int           widths [16];
    int           total;
    int           beat;
    int           length;
    int           position;

    // map: every pixel retired in the current draw
    /* verilator unroll_disable */
    for (int m = 0; m < MAP_BEATS; m++) begin
      expect_image[1 + m] = '1;
    end
    expect_image[0] = '0;
    beat = 1 + MAP_BEATS;
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 64; p++) begin
        pixel[p] = tile[16 * b + p / 4][128 * (p % 4) +: 128];
      end

      // plane widths
      total = 0;
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++) begin
        widths[j] = 0;
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          delta[p][j] = pixel[p][8 * j +: 8] - pixel[0][8 * j +: 8];
          if (delta_width(delta[p][j]) > widths[j]) begin
            widths[j] = delta_width(delta[p][j]);
          end
        end
        total += widths[j];
      end
      block_width[b] = total;

      // header
      header = '0;
      /* verilator unroll_disable */
      for (int j = 0; j < 16; j++) begin
        header[4 * j +: 4] = 4'(widths[j]);
      end
      header[64]         = (total > RAW_LIMIT);
      header[71:68]      = 4'(b);
      expect_image[beat] = header;

      // raw pixels, or base and codes
      length = block_beats(total);
      if (total > RAW_LIMIT) begin
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          expect_image[beat + 1 + p] = pixel[p];
        end
      end else begin
        expect_image[beat + 1] = pixel[0];
        code_beat = '0;
        position  = 0;
        /* verilator unroll_disable */
        for (int p = 0; p < 64; p++) begin
          /* verilator unroll_disable */
          for (int j = 0; j < 16; j++) begin
            /* verilator unroll_disable */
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
      expect_image[0][7 * b +: 7] = 7'(length);
      beat += length;
    end
    expect_image[0][119:112] = 8'h01;
    expect_beats = beat;
  endfunction

  // --------------------------------------------------------------------------
  // Blend port: one quad at a time, read, response, retire with mask f
  // --------------------------------------------------------------------------

  longint last_retire_cycle = 0;

  task automatic read_quad(input int quad, input logic newdraw);
    logic accepted;
    int   waited;

    bl_rd_valid   = 1'b1;
    bl_rd_quad    = 8'(quad);
    bl_rd_newdraw = newdraw;
    waited        = 0;
    do begin
      to_sample();
      accepted = bl_rd_ready;
      to_drive();
      waited++;
    end while (!accepted && waited < HANDSHAKE_WAIT);
    bl_rd_valid   = 1'b0;
    bl_rd_newdraw = 1'b0;
    if (!accepted) begin
      fail($sformatf("read of quad %0d not accepted", quad));
    end
  endtask

  task automatic retire_quad(input int quad);
    logic seen;
    int   waited;

    waited = 0;
    do begin
      to_sample();
      seen = bl_rsp_valid;
      to_drive();
      waited++;
    end while (!seen && waited < HANDSHAKE_WAIT);
    if (!seen) begin
      fail($sformatf("no response for quad %0d", quad));
    end

    bl_wr_valid = 1'b1;
    bl_wr_quad  = 8'(quad);
    bl_wr_mask  = 4'hF;
    bl_wr_data  = tile[quad];
    waited      = 0;
    do begin
      to_sample();
      seen = bl_wr_ready;
      if (seen) begin
        last_retire_cycle = u_axi.cycle;
      end
      to_drive();
      waited++;
    end while (!seen && waited < HANDSHAKE_WAIT);
    bl_wr_valid = 1'b0;
    if (!seen) begin
      fail($sformatf("retire of quad %0d not accepted", quad));
    end
  endtask

  // --------------------------------------------------------------------------
  // One tile class: fill, save on preempt_req, time and check the image
  // --------------------------------------------------------------------------

  task automatic save_class(input int index);
    logic [39:0] base;
    logic [31:0] read_data;
    logic [35:0] beat_address;
    longint      preempt_cycle;
    longint      start_cycle;
    int          cycles;
    int          beats;
    int          expected;
    int          waited;
    int          bad;

    set_plane_widths(class_width[index]);
    make_tile();
    build_image();
    expected = 1 + MAP_BEATS + 16 * block_beats(class_width[index]);
    /* verilator unroll_disable */
    for (int b = 0; b < 16; b++) begin
      if (block_width[b] != class_width[index]) begin
        fail($sformatf("tile=%s block %0d has W %0d", class_name[index], b, block_width[b]));
      end
    end
    if (expect_beats != expected) begin
      fail($sformatf("tile=%s image model gives %0d beats, not %0d", class_name[index], expect_beats, expected));
    end

    // a save base of its own, so that every beat of the image is new
    base = 40'h5C_0000_0000 + (40'(index) << 20);
    reg_access(1'b1, ADDR_SAVE_BASE_LO, base[31:0], read_data);
    reg_access(1'b1, ADDR_SAVE_BASE_HI, {24'h0, base[39:32]}, read_data);
    u_axi.clear_logs();

    // the last fragment retires during the drain
    /* verilator unroll_disable */
    for (int q = 0; q < 256; q++) begin
      read_quad(q, q == 0);
      if (q == 255) begin
        preempt_req   = 1'b1;
        preempt_cycle = u_axi.cycle;
      end
      retire_quad(q);
    end
    start_cycle = (last_retire_cycle > preempt_cycle) ? last_retire_cycle : preempt_cycle;

    // acknowledge and release
    waited = 0;
    while (preempt_ack !== 1'b1 && waited < ACK_WAIT) begin
      to_sample();
      if (preempt_ack !== 1'b1) begin
        to_drive();
      end
      waited++;
    end
    if (preempt_ack !== 1'b1) begin
      fail($sformatf("tile=%s no preempt_ack within %0d cycles", class_name[index], ACK_WAIT));
    end
    if (u_axi.writes_outstanding() != 0) begin
      fail($sformatf("tile=%s preempt_ack with %0d writes outstanding", class_name[index],
                     u_axi.writes_outstanding()));
    end
    to_drive();
    preempt_req = 1'b0;
    waited = 0;
    while (preempt_ack !== 1'b0 && waited < HANDSHAKE_WAIT) begin
      to_drive();
      waited++;
    end

    // time and size
    beats  = u_axi.w_log.size();
    cycles = int'(u_axi.b_last_cycle - start_cycle);
    $display("PACE lanes=%0d tile=%s beats=%0d cycles=%0d", dut.LANES, class_name[index], beats, cycles);
    if (cycles > SAVE_LIMIT) begin
      fail($sformatf("tile=%s saved in %0d cycles, limit %0d", class_name[index], cycles, SAVE_LIMIT));
    end
    if (beats != expected) begin
      fail($sformatf("tile=%s wrote %0d beats, expected %0d", class_name[index], beats, expected));
    end
    reg_access(1'b0, ADDR_SAVE_SIZE, 32'h0, read_data);
    if (read_data != 32'(16 * expected)) begin
      fail($sformatf("tile=%s SAVE_SIZE %0d bytes, expected %0d", class_name[index], read_data, 16 * expected));
    end
    reg_access(1'b0, ADDR_STATUS, 32'h0, read_data);
    if (read_data[1:0] != 2'b10 || read_data[7:4] != 4'd0) begin
      fail($sformatf("tile=%s STATUS %h, not done without error", class_name[index], read_data));
    end

    // content, beat by beat
    bad = 0;
    /* verilator unroll_disable */
    for (int i = 0; i < expected; i++) begin
      beat_address = base[39:4] + 36'(i);
      if (!u_axi.mem.exists(beat_address)) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("tile=%s beat %0d not written", class_name[index], i));
        end
      end else if (u_axi.mem[beat_address] != expect_image[i]) begin
        bad++;
        if (bad <= 3) begin
          fail($sformatf("tile=%s beat %0d is %h, expected %h", class_name[index], i, u_axi.mem[beat_address],
                         expect_image[i]));
        end
      end
    end
    /* verilator unroll_disable */
    foreach (u_axi.w_log[i]) begin
      if (u_axi.w_log[i] < base[39:4] || u_axi.w_log[i] >= base[39:4] + 36'(expected)) begin
        fail($sformatf("tile=%s beat written at %h, outside the image", class_name[index], {u_axi.w_log[i], 4'h0}));
        break;
      end
    end
    if (u_axi.error_count != 0) begin
      fail($sformatf("tile=%s AXI4 model reported %0d errors", class_name[index], u_axi.error_count));
    end
    if (bad > 3) begin
      fail($sformatf("tile=%s %0d beats differ in all", class_name[index], bad));
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    fork
      begin
        repeat (GPU_RESET_CYCLES) @(posedge gpu_clk);
        #(GPU_DRIVE_NS);
        rst_gpu_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(1.0);
        rst_reg_n = 1'b1;
      end
    join
    repeat (8) to_drive();

    /* verilator unroll_disable */
    for (int index = 0; index < CLASSES; index++) begin
      save_class(index);
    end

    if (error_count == 0) begin
      $display("PACE PASS");
    end else begin
      $display("PACE FAIL lanes=%0d %0d errors", dut.LANES, error_count);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(2000000.0);
    $display("PACE FAIL lanes=%0d simulation did not finish", dut.LANES);
    $finish;
  end

endmodule
