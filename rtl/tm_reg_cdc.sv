// ----------------------------------------------------------------------------
// tm_reg_cdc.sv  Register request crossing between reg_clk and gpu_clk
// ----------------------------------------------------------------------------

module tm_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_gpu_rst,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [2:0]  req_addr,
  input  logic [35:0] req_data,
  output logic        req_done,
  output logic [31:0] rsp_data,
  input  logic        gpu_clk,
  input  logic        gpu_rst,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [2:0]  cmd_addr,
  output logic [35:0] cmd_data,
  input  logic        cmd_taken,
  input  logic [31:0] cmd_rdata
);

  // Crossing paths start at req_flag and cross_* on reg_clk and at ack_flag
  // and cross_rdata on gpu_clk. Each word is static while its flag is up and
  // is taken only under the synchronized flag.

  logic        req_flag;
  logic        ack_rst;
  logic        ack_seen;
  logic        ack_valid;
  logic        launch;
  logic        cross_write;
  logic [2:0]  cross_addr;
  logic [35:0] cross_data;

  logic        req_seen;
  logic        cmd_wait;
  logic        ack_flag;
  logic        cmd_load;
  logic        cmd_end;
  logic [31:0] cross_rdata;

  // --------------------------------------------------------------------------
  // reg_clk side
  // --------------------------------------------------------------------------

  // A new request waits until the acknowledge of the last one has fallen.
  // After a reg_clk reset ack_seen reads 0 at once, so the minimum reset
  // length (8 reg_clk cycles) must outlast the gpu_clk side finishing a
  // request already seen (about 10 gpu_clk cycles).
  assign launch = req_valid & ~req_flag & ~ack_seen;

  // A gpu_clk reset undoes a command taken but not yet acknowledged here.
  // reg_gpu_rst (rst_gpu_n synchronized to reg_clk, asserted at once) ignores
  // and clears an acknowledge in flight, so the request stays up and the
  // gpu_clk side takes it again after the reset.
  assign ack_valid = ack_seen & ~reg_gpu_rst;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_flag <= 1'b0;
    end else if (launch) begin
      req_flag <= 1'b1;
    end else if (ack_valid) begin
      req_flag <= 1'b0;
    end
  end

  // No reset: a request seen by gpu_clk completes with this word
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      cross_write <= req_write;
      cross_addr <= req_addr;
      cross_data <= req_data;
    end
  end

  assign ack_rst = reg_rst | reg_gpu_rst;

  tm_sync u_ack_sync (
    .clk (reg_clk),
    .rst (ack_rst),
    .d   (ack_flag),
    .q   (ack_seen)
  );

  assign req_done = req_flag & ack_valid;
  assign rsp_data = cross_rdata;

  // --------------------------------------------------------------------------
  // gpu_clk side
  // --------------------------------------------------------------------------

  tm_sync u_req_sync (
    .clk (gpu_clk),
    .rst (gpu_rst),
    .d   (req_flag),
    .q   (req_seen)
  );

  // After a gpu_clk reset a request still raised is taken as a new one
  assign cmd_load = req_seen & ~cmd_valid & ~cmd_wait & ~ack_flag;
  assign cmd_end = (cmd_valid | cmd_wait) & cmd_taken;

  always_ff @(posedge gpu_clk) begin
    if (gpu_rst) begin
      cmd_valid <= 1'b0;
      cmd_wait <= 1'b0;
      ack_flag <= 1'b0;
    end else begin
      cmd_valid <= cmd_load;

      if (cmd_end) begin
        cmd_wait <= 1'b0;
      end else if (cmd_valid) begin
        cmd_wait <= 1'b1;
      end

      if (cmd_end) begin
        ack_flag <= 1'b1;
      end else if (!req_seen) begin
        ack_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge gpu_clk) begin
    if (gpu_rst) begin
      cmd_write <= 1'b0;
      cmd_addr <= 3'd0;
      cmd_data <= 36'd0;
    end else if (cmd_load) begin
      cmd_write <= cross_write;
      cmd_addr <= cross_addr;
      cmd_data <= cross_data;
    end
  end

  // No reset: the register side may be taking this word as ack_flag falls
  always_ff @(posedge gpu_clk) begin
    if (cmd_end) begin
      cross_rdata <= cmd_rdata;
    end
  end

endmodule
