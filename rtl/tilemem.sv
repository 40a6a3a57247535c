// ----------------------------------------------------------------------------
// tilemem.sv  Tile memory and preemption save/restore engine, top level
// ----------------------------------------------------------------------------

`ifndef TM_LANES
`define TM_LANES 2
`endif

module tilemem #(
  parameter int LANES = `TM_LANES
) (
  // clocks and resets
  input  logic           gpu_clk,
  input  logic           reg_clk,
  input  logic           rst_gpu_n,
  input  logic           rst_reg_n,

  // blend write (fragment retire)
  input  logic           bl_wr_valid,
  output logic           bl_wr_ready,
  input  logic [7:0]     bl_wr_quad,
  input  logic [3:0]     bl_wr_mask,
  input  logic [511:0]   bl_wr_data,

  // blend read request (fragment arrival)
  input  logic           bl_rd_valid,
  output logic           bl_rd_ready,
  input  logic [7:0]     bl_rd_quad,
  input  logic           bl_rd_newdraw,

  // blend read response
  output logic           bl_rsp_valid,
  input  logic           bl_rsp_ready,
  output logic [511:0]   bl_rsp_data,

  // AXI4 write address
  output logic [3:0]     axi_awid,
  output logic [39:0]    axi_awaddr,
  output logic [7:0]     axi_awlen,
  output logic [2:0]     axi_awsize,
  output logic [1:0]     axi_awburst,
  output logic [3:0]     axi_awcache,
  output logic [2:0]     axi_awprot,
  output logic           axi_awvalid,
  input  logic           axi_awready,

  // AXI4 write data
  output logic [127:0]   axi_wdata,
  output logic [15:0]    axi_wstrb,
  output logic           axi_wlast,
  output logic           axi_wvalid,
  input  logic           axi_wready,

  // AXI4 write response
  input  logic [3:0]     axi_bid,
  input  logic [1:0]     axi_bresp,
  input  logic           axi_bvalid,
  output logic           axi_bready,

  // AXI4 read address
  output logic [3:0]     axi_arid,
  output logic [39:0]    axi_araddr,
  output logic [7:0]     axi_arlen,
  output logic [2:0]     axi_arsize,
  output logic [1:0]     axi_arburst,
  output logic [3:0]     axi_arcache,
  output logic [2:0]     axi_arprot,
  output logic           axi_arvalid,
  input  logic           axi_arready,

  // AXI4 read data
  input  logic [3:0]     axi_rid,
  input  logic [127:0]   axi_rdata,
  input  logic [1:0]     axi_rresp,
  input  logic           axi_rlast,
  input  logic           axi_rvalid,
  output logic           axi_rready,

  // register port (reg_clk)
  input  logic           reg_req,
  output logic           reg_ack,
  input  logic           reg_we,
  input  logic [4:0]     reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,

  // preemption handshake
  input  logic           preempt_req,
  output logic           preempt_ack,

  // test
  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_gpu;
  logic rst_reg;
  logic rst_gpu_on_reg;

  tm_rst_sync u_rst_sync_gpu (
    .clk       (gpu_clk),
    .rst_n     (rst_gpu_n),
    .test_mode (test_mode),
    .rst       (rst_gpu)
  );

  tm_rst_sync u_rst_sync_reg (
    .clk       (reg_clk),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst       (rst_reg)
  );

  // rst_gpu_n on reg_clk, for the register crossing's acknowledge
  tm_rst_sync u_rst_sync_gpu_reg (
    .clk       (reg_clk),
    .rst_n     (rst_gpu_n),
    .test_mode (test_mode),
    .rst       (rst_gpu_on_reg)
  );

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  logic en_render;
  logic en_save;
  logic en_restore;
  logic en_bank;
  logic en_ctrl;
  logic clk_render;
  logic clk_save;
  logic clk_restore;
  logic clk_bank;
  logic clk_ctrl;

  // Gates are held open during reset so that gated flops see the edges their
  // synchronous reset needs.
  tm_clk_gate u_cg_render (
    .clk         (gpu_clk),
    .enable      (en_render | rst_gpu),
    .test_enable (scan_en),
    .gclk        (clk_render)
  );

  tm_clk_gate u_cg_save (
    .clk         (gpu_clk),
    .enable      (en_save | rst_gpu),
    .test_enable (scan_en),
    .gclk        (clk_save)
  );

  tm_clk_gate u_cg_restore (
    .clk         (gpu_clk),
    .enable      (en_restore | rst_gpu),
    .test_enable (scan_en),
    .gclk        (clk_restore)
  );

  tm_clk_gate u_cg_bank (
    .clk         (gpu_clk),
    .enable      (en_bank | rst_gpu),
    .test_enable (scan_en),
    .gclk        (clk_bank)
  );

  tm_clk_gate u_cg_ctrl (
    .clk         (gpu_clk),
    .enable      (en_ctrl | rst_gpu),
    .test_enable (scan_en),
    .gclk        (clk_ctrl)
  );

  // --------------------------------------------------------------------------
  // Control and register crossing
  // --------------------------------------------------------------------------

  logic           mode_render;
  logic           mode_save;
  logic           mode_restore;
  logic           rd_hold;
  logic           render_idle;
  logic           render_drained;
  logic           map_clear;

  logic           save_start;
  logic [39:4]    save_base;
  logic           save_done;
  logic [1:0]     save_error;
  logic [10:0]    save_beats;

  logic           restore_start;
  logic [39:4]    restore_base;
  logic           restore_done;
  logic [1:0]     restore_error;

  logic           cmd_valid;
  logic           cmd_write;
  logic [2:0]     cmd_addr;
  logic [35:0]    cmd_data;
  logic           cmd_taken;
  logic [31:0]    cmd_rdata;

  logic           regs_req_valid;
  logic           regs_req_write;
  logic [2:0]     regs_req_addr;
  logic [35:0]    regs_req_data;
  logic           regs_req_done;
  logic [31:0]    regs_rsp_data;

  tm_ctrl u_ctrl (
    .clk            (gpu_clk),
    .clk_gated      (clk_ctrl),
    .rst            (rst_gpu),
    .preempt_req    (preempt_req),
    .preempt_ack    (preempt_ack),
    .bl_rd_valid    (bl_rd_valid),
    .bl_wr_valid    (bl_wr_valid),
    .render_idle    (render_idle),
    .render_drained (render_drained),
    .rd_hold        (rd_hold),
    .mode_render    (mode_render),
    .mode_save      (mode_save),
    .mode_restore   (mode_restore),
    .map_clear      (map_clear),
    .en_render      (en_render),
    .en_save        (en_save),
    .en_restore     (en_restore),
    .en_bank        (en_bank),
    .en_ctrl        (en_ctrl),
    .save_start     (save_start),
    .save_base      (save_base),
    .save_done      (save_done),
    .save_error     (save_error),
    .save_beats     (save_beats),
    .restore_start  (restore_start),
    .restore_base   (restore_base),
    .restore_done   (restore_done),
    .restore_error  (restore_error),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_taken      (cmd_taken),
    .cmd_rdata      (cmd_rdata)
  );

  tm_reg_cdc u_reg_cdc (
    .reg_clk        (reg_clk),
    .reg_rst        (rst_reg),
    .reg_gpu_rst    (rst_gpu_on_reg),
    .req_valid      (regs_req_valid),
    .req_write      (regs_req_write),
    .req_addr       (regs_req_addr),
    .req_data       (regs_req_data),
    .req_done       (regs_req_done),
    .rsp_data       (regs_rsp_data),
    .gpu_clk        (gpu_clk),
    .gpu_rst        (rst_gpu),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_data       (cmd_data),
    .cmd_taken      (cmd_taken),
    .cmd_rdata      (cmd_rdata)
  );

  tm_regs u_regs (
    .clk            (reg_clk),
    .rst            (rst_reg),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .req_valid      (regs_req_valid),
    .req_write      (regs_req_write),
    .req_addr       (regs_req_addr),
    .req_data       (regs_req_data),
    .req_done       (regs_req_done),
    .rsp_data       (regs_rsp_data)
  );

  // --------------------------------------------------------------------------
  // Render path
  // --------------------------------------------------------------------------

  logic           rd_ready_branch;
  logic           wr_ready_branch;
  logic           rsp_valid_branch;
  logic           rd_busy;
  logic           wr_busy;
  logic           newdraw_accept;

  logic           sb_hit;
  logic           sb_full;
  logic           sb_empty;
  logic           sb_alloc_valid;
  logic [7:0]     sb_alloc_quad;
  logic [3:0]     sb_alloc_skip;
  logic [7:0]     sb_retire_quad;
  logic           sb_retire_current;
  logic [3:0]     sb_retire_skip;
  logic           sb_free_valid;
  logic [7:0]     sb_free_quad;

  logic [7:0]     skip_quad;
  logic           mark_valid;
  logic [7:0]     mark_quad;
  logic [3:0]     mark_bits;
  logic           map_load_valid;
  logic [2:0]     map_load_index;
  logic [127:0]   map_load_data;
  logic [1023:0]  progress_map;

  logic           render_rd_valid;
  logic [7:0]     render_rd_addr;
  logic           render_wr_valid;
  logic [7:0]     render_wr_addr;
  logic [3:0]     render_wr_enable;
  logic [511:0]   render_wr_data;

  logic [511:0]   bank_rdata;
  logic [3:0]     bank_rdata_valid;

  tm_blend_rd u_blend_rd (
    .clk            (clk_render),
    .rst            (rst_gpu),
    .rd_valid       (bl_rd_valid),
    .rd_ready       (rd_ready_branch),
    .rd_quad        (bl_rd_quad),
    .rd_newdraw     (bl_rd_newdraw),
    .rd_hold        (rd_hold),
    .sb_hit         (sb_hit),
    .sb_full        (sb_full),
    .sb_alloc_valid (sb_alloc_valid),
    .sb_alloc_quad  (sb_alloc_quad),
    .newdraw_accept (newdraw_accept),
    .skip_quad      (skip_quad),
    .bank_rd_valid  (render_rd_valid),
    .bank_rd_addr   (render_rd_addr),
    .bank_rdata     (bank_rdata),
    .rsp_valid      (rsp_valid_branch),
    .rsp_ready      (bl_rsp_ready),
    .rsp_data       (bl_rsp_data),
    .busy           (rd_busy)
  );

  tm_scoreboard u_scoreboard (
    .clk             (clk_render),
    .rst             (rst_gpu),
    .lookup_quad     (bl_rd_quad),
    .lookup_hit      (sb_hit),
    .full            (sb_full),
    .empty           (sb_empty),
    .newdraw         (newdraw_accept),
    .alloc_valid     (sb_alloc_valid),
    .alloc_quad      (sb_alloc_quad),
    .alloc_skip      (sb_alloc_skip),
    .retire_quad     (sb_retire_quad),
    .retire_current  (sb_retire_current),
    .retire_skip     (sb_retire_skip),
    .free_valid      (sb_free_valid),
    .free_quad       (sb_free_quad)
  );

  tm_blend_wr u_blend_wr (
    .clk             (clk_render),
    .rst             (rst_gpu),
    .wr_valid        (bl_wr_valid),
    .wr_ready        (wr_ready_branch),
    .wr_quad         (bl_wr_quad),
    .wr_mask         (bl_wr_mask),
    .wr_data         (bl_wr_data),
    .sb_retire_quad  (sb_retire_quad),
    .sb_retire_current (sb_retire_current),
    .sb_retire_skip  (sb_retire_skip),
    .sb_free_valid   (sb_free_valid),
    .sb_free_quad    (sb_free_quad),
    .mark_valid      (mark_valid),
    .mark_quad       (mark_quad),
    .mark_bits       (mark_bits),
    .bank_rd_valid   (render_rd_valid),
    .bank_wr_valid   (render_wr_valid),
    .bank_wr_addr    (render_wr_addr),
    .bank_wr_enable  (render_wr_enable),
    .bank_wr_data    (render_wr_data),
    .busy            (wr_busy)
  );

  tm_progress u_progress (
    .clk          (clk_render),
    .rst          (rst_gpu),
    .clear        (newdraw_accept | map_clear),
    .mark_valid   (mark_valid),
    .mark_quad    (mark_quad),
    .mark_bits    (mark_bits),
    .skip_quad    (skip_quad),
    .skip_bits    (sb_alloc_skip),
    .load_valid   (map_load_valid),
    .load_index   (map_load_index),
    .load_data    (map_load_data),
    .map          (progress_map)
  );

  assign render_idle = ~rd_busy & ~wr_busy & ~rd_ready_branch & ~bl_rd_valid & ~bl_wr_valid;
  assign render_drained = sb_empty & ~rd_busy & ~wr_busy;

  // Handshake outputs pass only while their branch runs and is out of reset.
  assign bl_rd_ready = rd_ready_branch & en_render & ~rst_gpu;
  assign bl_wr_ready = wr_ready_branch & en_render & ~rst_gpu;
  assign bl_rsp_valid = rsp_valid_branch & ~rst_gpu;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic           save_rd_valid;
  logic [7:0]     save_rd_addr;
  logic           restore_wr_valid;
  logic [7:0]     restore_wr_addr;
  logic [511:0]   restore_wr_data;
  logic [511:0]   bank_wdata;

  logic [3:0]     bank_ce;
  logic [3:0]     bank_we;
  logic [7:0]     bank_addr [4];
  logic [127:0]   bank_sram_wdata [4];
  logic [127:0]   bank_sram_rdata [4];

  // Restore and render write data are selected before the bank channel.
  assign bank_wdata = mode_restore ? restore_wr_data : render_wr_data;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    tm_bank_if u_bank_if (
      .clk              (clk_bank),
      .rst              (rst_gpu),
      .mode_save        (mode_save),
      .mode_restore     (mode_restore),
      .render_rd_valid  (render_rd_valid),
      .render_rd_addr   (render_rd_addr),
      .render_wr_valid  (render_wr_valid),
      .render_wr_addr   (render_wr_addr),
      .render_wr_enable (render_wr_enable[k]),
      .save_rd_valid    (save_rd_valid),
      .save_rd_addr     (save_rd_addr),
      .restore_wr_valid (restore_wr_valid),
      .restore_wr_addr  (restore_wr_addr),
      .wdata            (bank_wdata[128*k +: 128]),
      .rdata            (bank_rdata[128*k +: 128]),
      .rdata_valid      (bank_rdata_valid[k]),
      .sram_ce          (bank_ce[k]),
      .sram_we          (bank_we[k]),
      .sram_addr        (bank_addr[k]),
      .sram_wdata       (bank_sram_wdata[k]),
      .sram_rdata       (bank_sram_rdata[k])
    );
  end

  tm_sram_256x128 u_bank0 (
    .clk   (clk_bank),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_sram_wdata[0]),
    .rdata (bank_sram_rdata[0])
  );

  tm_sram_256x128 u_bank1 (
    .clk   (clk_bank),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_sram_wdata[1]),
    .rdata (bank_sram_rdata[1])
  );

  tm_sram_256x128 u_bank2 (
    .clk   (clk_bank),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_sram_wdata[2]),
    .rdata (bank_sram_rdata[2])
  );

  tm_sram_256x128 u_bank3 (
    .clk   (clk_bank),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_sram_wdata[3]),
    .rdata (bank_sram_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Save path
  // --------------------------------------------------------------------------

  logic           wstage_ce;
  logic           wstage_we;
  logic [7:0]     wstage_addr;
  logic [127:0]   wstage_wdata;
  logic [127:0]   wstage_rdata;
  logic           awvalid_branch;
  logic           wvalid_branch;
  logic           bready_branch;

  logic                   lane_config;
  logic [LANES*128-1:0]   lane_pixel;
  logic [127:0]           code_base;
  logic [63:0]            code_widths;
  logic [LANES*128-1:0]   lane_code;

  logic                   token_valid;
  logic [2:0]             token_kind;
  logic [3:0]             token_index;
  logic [2:0]             token_count;
  logic                   token_pad;
  logic [63:0]            header_widths;
  logic                   header_raw;
  logic [7:0]             header_code_width;
  logic [127:0]           block_base;
  logic [111:0]           dir_lengths;
  logic                   stage_space;

  logic                   seg_valid;
  logic [6:0]             seg_len;
  logic                   seg_directory;
  logic                   seg_space;

  logic                   pack_valid;
  logic [127:0]           pack_data;
  logic                   stage_valid;
  logic [127:0]           stage_data;
  logic                   stage_ready;

  tm_save_ctrl #(
    .LANES (LANES)
  ) u_save_ctrl (
    .clk               (clk_save),
    .rst               (rst_gpu),
    .start             (save_start),
    .rd_valid          (save_rd_valid),
    .rd_addr           (save_rd_addr),
    .bank_rdata        (bank_rdata),
    .lane_config       (lane_config),
    .lane_pixel        (lane_pixel),
    .code_base         (code_base),
    .code_widths       (code_widths),
    .token_valid       (token_valid),
    .token_kind        (token_kind),
    .token_index       (token_index),
    .token_count       (token_count),
    .token_pad         (token_pad),
    .header_widths     (header_widths),
    .header_raw        (header_raw),
    .header_code_width (header_code_width),
    .block_base        (block_base),
    .dir_lengths       (dir_lengths),
    .stage_space       (stage_space),
    .seg_valid         (seg_valid),
    .seg_len           (seg_len),
    .seg_directory     (seg_directory),
    .seg_space         (seg_space)
  );

  // Lane i carries codes only when i+1 codes fit a beat, so it is built
  // 128/(i+1) bits wide.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int CODE_BITS = 128 / (i + 1);

    tm_lane #(
      .CODE_BITS (CODE_BITS)
    ) u_lane (
      .clk       (clk_save),
      .in_config (lane_config),
      .in_pixel  (lane_pixel[128*i +: 128]),
      .base      (code_base),
      .widths    (code_widths),
      .code      (lane_code[128*i +: CODE_BITS])
    );

    if (CODE_BITS < 128) begin : g_pad
      assign lane_code[128*i+CODE_BITS +: 128-CODE_BITS] = '0;
    end
  end

  tm_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk               (clk_save),
    .rst               (rst_gpu),
    .start             (save_start),
    .token_valid       (token_valid),
    .token_kind        (token_kind),
    .token_index       (token_index),
    .token_count       (token_count),
    .token_pad         (token_pad),
    .header_widths     (header_widths),
    .header_raw        (header_raw),
    .header_code_width (header_code_width),
    .block_base        (block_base),
    .dir_lengths       (dir_lengths),
    .progress_map      (progress_map),
    .lane_code         (lane_code),
    .beat_valid        (pack_valid),
    .beat_data         (pack_data)
  );

  tm_wstage u_wstage_fifo (
    .clk        (clk_save),
    .rst        (rst_gpu),
    .start      (save_start),
    .in_valid   (pack_valid),
    .in_data    (pack_data),
    .out_valid  (stage_valid),
    .out_data   (stage_data),
    .out_ready  (stage_ready),
    .space      (stage_space),
    .sram_ce    (wstage_ce),
    .sram_we    (wstage_we),
    .sram_addr  (wstage_addr),
    .sram_wdata (wstage_wdata),
    .sram_rdata (wstage_rdata)
  );

  tm_axi_wr u_axi_wr (
    .clk           (clk_save),
    .rst           (rst_gpu),
    .start         (save_start),
    .base          (save_base),
    .seg_valid     (seg_valid),
    .seg_len       (seg_len),
    .seg_directory (seg_directory),
    .seg_space     (seg_space),
    .beat_valid    (stage_valid),
    .beat_data     (stage_data),
    .beat_ready    (stage_ready),
    .awid          (axi_awid),
    .awaddr        (axi_awaddr),
    .awlen         (axi_awlen),
    .awsize        (axi_awsize),
    .awburst       (axi_awburst),
    .awcache       (axi_awcache),
    .awprot        (axi_awprot),
    .awvalid       (awvalid_branch),
    .awready       (axi_awready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .wlast         (axi_wlast),
    .wvalid        (wvalid_branch),
    .wready        (axi_wready),
    .bresp         (axi_bresp),
    .bvalid        (axi_bvalid),
    .bready        (bready_branch),
    .done          (save_done),
    .error         (save_error),
    .beats         (save_beats)
  );

  tm_sram_256x64 u_wstage_lo (
    .clk   (clk_save),
    .ce    (wstage_ce),
    .we    (wstage_we),
    .addr  (wstage_addr),
    .wdata (wstage_wdata[63:0]),
    .rdata (wstage_rdata[63:0])
  );

  tm_sram_256x64 u_wstage_hi (
    .clk   (clk_save),
    .ce    (wstage_ce),
    .we    (wstage_we),
    .addr  (wstage_addr),
    .wdata (wstage_wdata[127:64]),
    .rdata (wstage_rdata[127:64])
  );

  assign axi_awvalid = awvalid_branch & ~rst_gpu;
  assign axi_wvalid = wvalid_branch & ~rst_gpu;
  assign axi_bready = bready_branch & en_save & ~rst_gpu;

  // --------------------------------------------------------------------------
  // Restore path
  // --------------------------------------------------------------------------

  logic           rstage_ce;
  logic           rstage_we;
  logic [7:0]     rstage_addr;
  logic [127:0]   rstage_wdata;
  logic [127:0]   rstage_rdata;
  logic           arvalid_branch;
  logic           rready_branch;

  logic           directory_valid;
  logic [111:0]   directory_lengths;
  logic           unpack_cancel;
  logic           unpack_done;
  logic           unpack_error;
  logic           rd_stage_valid;
  logic [127:0]   rd_stage_data;
  logic           rd_stage_spill;
  logic           unpack_valid;
  logic [127:0]   unpack_data;
  logic           unpack_ready;

  tm_axi_rd u_axi_rd (
    .clk               (clk_restore),
    .rst               (rst_gpu),
    .restore_start     (restore_start),
    .restore_base      (restore_base),
    .restore_done      (restore_done),
    .restore_error     (restore_error),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .arvalid           (arvalid_branch),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .rready            (rready_branch),
    .stage_valid       (rd_stage_valid),
    .stage_data        (rd_stage_data),
    .stage_spill       (rd_stage_spill),
    .directory_valid   (directory_valid),
    .directory_lengths (directory_lengths),
    .unpack_cancel     (unpack_cancel),
    .unpack_done       (unpack_done),
    .unpack_error      (unpack_error)
  );

  tm_rstage u_rstage (
    .clk        (clk_restore),
    .rst        (rst_gpu),
    .clear      (restore_start),
    .in_valid   (rd_stage_valid),
    .in_data    (rd_stage_data),
    .out_valid  (unpack_valid),
    .out_data   (unpack_data),
    .out_ready  (unpack_ready),
    .spill      (rd_stage_spill),
    .sram_ce    (rstage_ce),
    .sram_we    (rstage_we),
    .sram_addr  (rstage_addr),
    .sram_wdata (rstage_wdata),
    .sram_rdata (rstage_rdata)
  );

  tm_unpacker #(
    .LANES (LANES)
  ) u_unpacker (
    .clk               (clk_restore),
    .rst               (rst_gpu),
    .start             (restore_start),
    .cancel            (unpack_cancel),
    .directory_valid   (directory_valid),
    .directory_lengths (directory_lengths),
    .in_valid          (unpack_valid),
    .in_data           (unpack_data),
    .in_ready          (unpack_ready),
    .done              (unpack_done),
    .format_error      (unpack_error),
    .wr_valid          (restore_wr_valid),
    .wr_addr           (restore_wr_addr),
    .wr_data           (restore_wr_data),
    .map_valid         (map_load_valid),
    .map_index         (map_load_index),
    .map_data          (map_load_data)
  );

  tm_sram_256x64 u_rstage_lo (
    .clk   (clk_restore),
    .ce    (rstage_ce),
    .we    (rstage_we),
    .addr  (rstage_addr),
    .wdata (rstage_wdata[63:0]),
    .rdata (rstage_rdata[63:0])
  );

  tm_sram_256x64 u_rstage_hi (
    .clk   (clk_restore),
    .ce    (rstage_ce),
    .we    (rstage_we),
    .addr  (rstage_addr),
    .wdata (rstage_wdata[127:64]),
    .rdata (rstage_rdata[127:64])
  );

  assign axi_arvalid = arvalid_branch & ~rst_gpu;
  assign axi_rready = rready_branch & en_restore & ~rst_gpu;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow after placement.
  assign scan_out = '0;

endmodule
