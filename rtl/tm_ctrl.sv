// ----------------------------------------------------------------------------
// tm_ctrl.sv  Operation control, preemption handshake and clock enables
// ----------------------------------------------------------------------------

module tm_ctrl (
  input  logic         clk,
  input  logic         clk_gated,
  input  logic         rst,
  input  logic         preempt_req,
  output logic         preempt_ack,
  input  logic         bl_rd_valid,
  input  logic         bl_wr_valid,
  input  logic         render_idle,
  input  logic         render_drained,
  output logic         rd_hold,
  output logic         mode_render,
  output logic         mode_save,
  output logic         mode_restore,
  output logic         map_clear,
  output logic         en_render,
  output logic         en_save,
  output logic         en_restore,
  output logic         en_bank,
  output logic         en_ctrl,
  output logic         save_start,
  output logic [39:4]  save_base,
  input  logic         save_done,
  input  logic [1:0]   save_error,
  input  logic [10:0]  save_beats,
  output logic         restore_start,
  output logic [39:4]  restore_base,
  input  logic         restore_done,
  input  logic [1:0]   restore_error,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [2:0]   cmd_addr,
  input  logic [35:0]  cmd_data,
  output logic         cmd_taken,
  output logic [31:0]  cmd_rdata
);

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_DRAIN   = 3'd1;
  localparam logic [2:0] PHASE_SAVE    = 3'd2;
  localparam logic [2:0] PHASE_RESTORE = 3'd3;
  localparam logic [2:0] PHASE_ACK     = 3'd4;

  localparam logic [3:0] ERROR_NONE         = 4'd0;
  localparam logic [3:0] ERROR_BUSY         = 4'd1;
  localparam logic [3:0] ERROR_NO_BASE      = 4'd2;
  localparam logic [3:0] ERROR_BAD_CMD      = 4'd3;
  localparam logic [3:0] ERROR_WRITE_SLVERR = 4'd4;
  localparam logic [3:0] ERROR_WRITE_DECERR = 4'd5;
  localparam logic [3:0] ERROR_READ         = 4'd6;
  localparam logic [3:0] ERROR_FORMAT       = 4'd7;

  localparam logic [2:0] ADDR_CTRL            = 3'd0;
  localparam logic [2:0] ADDR_STATUS          = 3'd1;
  localparam logic [2:0] ADDR_SAVE_BASE_HI    = 3'd3;
  localparam logic [2:0] ADDR_RESTORE_BASE_HI = 3'd5;
  localparam logic [2:0] ADDR_SAVE_SIZE       = 3'd6;

  // Always-on state
  logic        cmd_pending;
  logic [1:0]  branch_history;
  logic [1:0]  ctrl_tail;

  // Gated state
  logic [2:0]  phase;
  logic        op_restore;
  logic        drain_seen;
  logic        start_pending;
  logic        ack_q;
  logic        status_done;
  logic [3:0]  status_error;
  logic [10:0] size_beats;
  logic        save_base_valid;
  logic [39:4] save_base_pending;
  logic        save_pending_valid;
  logic        restore_base_valid;
  logic [39:4] restore_base_pending;
  logic        restore_pending_valid;

  logic [2:0]  phase_next;
  logic        busy;
  logic        running;
  logic        cmd_accept;
  logic        ctrl_write;
  logic        save_base_write;
  logic        restore_base_write;
  logic [1:0]  command_bits;
  logic [3:0]  command_error;
  logic        command_start;
  logic        start_restore;
  logic        command_refused;
  logic        drain_done;
  logic        save_skip;
  logic        save_end;
  logic        restore_end;
  logic        operation_start;
  logic        operation_end;
  logic        launch_save;
  logic        launch_restore;
  logic [3:0]  save_error_code;
  logic [3:0]  restore_error_code;

  logic        render_next;
  logic        save_next;
  logic        restore_next;
  logic        branch_now;
  logic        ctrl_wake;

  // ==========================================================================
  // Always-on part (clk)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------

  // cmd_valid is a single pulse, and the gated part may not be clocked in
  // that cycle; the request is kept here until the gated part takes it.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pending <= 1'b0;
    end else if (cmd_valid) begin
      cmd_pending <= 1'b1;
    end else if (cmd_taken) begin
      cmd_pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Branch clock enables
  // --------------------------------------------------------------------------

  // The render branch stops only when idle, never with a registered ready
  // high that would come back live when the branch restarts.
  assign render_next = (phase == PHASE_DRAIN)
                     | (phase == PHASE_RESTORE)
                     | map_clear
                     | bl_rd_valid
                     | bl_wr_valid
                     | ~render_idle;
  assign save_next = mode_save & ~save_done;
  assign restore_next = mode_restore & ~restore_done;
  assign branch_now = en_render | en_save | en_restore;

  // A bank request needs three more bank clock edges after its branch stops
  always_ff @(posedge clk) begin
    if (rst) begin
      en_render <= 1'b0;
      en_save <= 1'b0;
      en_restore <= 1'b0;
      en_bank <= 1'b0;
      branch_history <= 2'b00;
    end else begin
      en_render <= render_next;
      en_save <= save_next;
      en_restore <= restore_next;
      en_bank <= render_next | save_next | restore_next | branch_now | (|branch_history);
      branch_history <= {branch_history[0], branch_now};
    end
  end

  // --------------------------------------------------------------------------
  // Control branch enable
  // --------------------------------------------------------------------------

  assign ctrl_wake = cmd_valid | cmd_pending | preempt_req | busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_tail <= 2'd0;
      en_ctrl <= 1'b0;
    end else begin
      if (ctrl_wake) begin
        ctrl_tail <= 2'd2;
      end else if (ctrl_tail != 2'd0) begin
        ctrl_tail <= ctrl_tail - 2'd1;
      end

      en_ctrl <= ctrl_wake | (ctrl_tail != 2'd0);
    end
  end

  // ==========================================================================
  // Gated part (clk_gated)
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  assign busy = (phase != PHASE_IDLE);
  assign running = (phase == PHASE_DRAIN) | (phase == PHASE_SAVE) | (phase == PHASE_RESTORE);

  assign cmd_accept = cmd_pending & ~cmd_taken;
  assign ctrl_write = cmd_accept & cmd_write & (cmd_addr == ADDR_CTRL);
  assign save_base_write = cmd_accept & cmd_write & (cmd_addr == ADDR_SAVE_BASE_HI);
  assign restore_base_write = cmd_accept & cmd_write & (cmd_addr == ADDR_RESTORE_BASE_HI);
  assign command_bits = cmd_data[1:0];

  // A preemption request that arrives with a command takes the block first
  always_comb begin
    if (command_bits == 2'b00) begin
      command_error = ERROR_NONE;
    end else if (busy | preempt_req) begin
      command_error = ERROR_BUSY;
    end else if (command_bits == 2'b11) begin
      command_error = ERROR_BAD_CMD;
    end else if (command_bits[1] & ~restore_base_valid) begin
      command_error = ERROR_NO_BASE;
    end else begin
      command_error = ERROR_NONE;
    end
  end

  assign command_start = ctrl_write & (command_bits != 2'b00) & (command_error == ERROR_NONE);
  assign start_restore = command_start & command_bits[1];
  assign command_refused = ctrl_write & (command_error != ERROR_NONE);

  // --------------------------------------------------------------------------
  // Operation sequence
  // --------------------------------------------------------------------------

  // The bank write register empties one cycle after the last render issue,
  // so the drain ends after two drained cycles in a row.
  assign drain_done = (phase == PHASE_DRAIN) & drain_seen & render_drained;
  assign save_skip = drain_done & ~op_restore & ~save_base_valid;
  assign save_end = (phase == PHASE_SAVE) & save_done;
  assign restore_end = (phase == PHASE_RESTORE) & restore_done;
  assign operation_end = save_skip | save_end | restore_end;

  always_comb begin
    phase_next = phase;
    case (phase)
      PHASE_IDLE: begin
        if (preempt_req | command_start) begin
          phase_next = PHASE_DRAIN;
        end
      end
      PHASE_DRAIN: begin
        if (drain_done & op_restore) begin
          phase_next = PHASE_RESTORE;
        end else if (drain_done & save_base_valid) begin
          phase_next = PHASE_SAVE;
        end else if (drain_done & preempt_req) begin
          phase_next = PHASE_ACK;
        end else if (drain_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_SAVE: begin
        if (save_done & preempt_req) begin
          phase_next = PHASE_ACK;
        end else if (save_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_RESTORE: begin
        if (restore_done & preempt_req) begin
          phase_next = PHASE_DRAIN;
        end else if (restore_done) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_ACK: begin
        if (!preempt_req) begin
          phase_next = PHASE_IDLE;
        end
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  assign operation_start = (phase_next == PHASE_DRAIN) & (phase != PHASE_DRAIN);

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      op_restore <= 1'b0;
      drain_seen <= 1'b0;
    end else begin
      phase <= phase_next;
      drain_seen <= (phase == PHASE_DRAIN) & render_drained;

      if (phase == PHASE_IDLE) begin
        op_restore <= start_restore;
      end else if (restore_end) begin
        op_restore <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Modes and start pulses
  // --------------------------------------------------------------------------

  // A start pulse waits for its branch enable, so the branch is clocked for
  // one cycle before the pulse.
  assign launch_save = mode_save & start_pending & en_save;
  assign launch_restore = mode_restore & start_pending & en_restore;

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      mode_render <= 1'b1;
      mode_save <= 1'b0;
      mode_restore <= 1'b0;
      start_pending <= 1'b0;
      save_start <= 1'b0;
      restore_start <= 1'b0;
    end else begin
      mode_render <= (phase_next != PHASE_SAVE) & (phase_next != PHASE_RESTORE);
      mode_save <= (phase_next == PHASE_SAVE);
      mode_restore <= (phase_next == PHASE_RESTORE);

      if ((phase == PHASE_DRAIN) & (phase_next != PHASE_DRAIN)) begin
        start_pending <= 1'b1;
      end else if (launch_save | launch_restore) begin
        start_pending <= 1'b0;
      end

      save_start <= launch_save;
      restore_start <= launch_restore;
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      ack_q <= 1'b0;
      map_clear <= 1'b0;
      cmd_taken <= 1'b0;
    end else begin
      ack_q <= (phase_next == PHASE_ACK);
      map_clear <= restore_end & (restore_error != 2'd0);
      cmd_taken <= cmd_accept;
    end
  end

  assign preempt_ack = ack_q & ~rst;
  // The skip mask clears at the end of the cycle after map_clear, so no read
  // is accepted until then: it would copy skip bits of the failed restore.
  assign rd_hold = busy | preempt_req | ack_q | map_clear;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  // Error codes of the units
  always_comb begin
    case (save_error)
      2'd0:    save_error_code = ERROR_NONE;
      2'd1:    save_error_code = ERROR_WRITE_SLVERR;
      default: save_error_code = ERROR_WRITE_DECERR;
    endcase
  end

  always_comb begin
    case (restore_error)
      2'd0:    restore_error_code = ERROR_NONE;
      2'd2:    restore_error_code = ERROR_FORMAT;
      default: restore_error_code = ERROR_READ;
    endcase
  end

  // An operation that ends in the cycle a command is refused sets the code
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      status_done <= 1'b0;
      status_error <= ERROR_NONE;
      size_beats <= 11'd0;
    end else begin
      if (operation_start) begin
        status_done <= 1'b0;
      end else if (operation_end) begin
        status_done <= 1'b1;
      end

      if (save_end) begin
        status_error <= save_error_code;
      end else if (save_skip) begin
        status_error <= ERROR_NO_BASE;
      end else if (restore_end) begin
        status_error <= restore_error_code;
      end else if (command_refused) begin
        status_error <= command_error;
      end

      if (save_end & (save_error == 2'd0)) begin
        size_beats <= save_beats;
      end
    end
  end

  // Register read data
  always_comb begin
    case (cmd_addr)
      ADDR_STATUS:    cmd_rdata = {21'd0, phase, status_error, 2'd0, status_done, busy};
      ADDR_SAVE_SIZE: cmd_rdata = {17'd0, size_beats, 4'd0};
      default:        cmd_rdata = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Base working copies
  // --------------------------------------------------------------------------

  // A base write that meets a running operation waits for its end, and is
  // applied at the same edge as the end, before a waiting save can start.

  // Save base
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      save_base <= '0;
      save_base_valid <= 1'b0;
      save_pending_valid <= 1'b0;
    end else if (save_base_write & (~running | operation_end)) begin
      save_base <= cmd_data;
      save_base_valid <= 1'b1;
      save_pending_valid <= 1'b0;
    end else if (save_base_write) begin
      save_pending_valid <= 1'b1;
    end else if (operation_end & save_pending_valid) begin
      save_base <= save_base_pending;
      save_base_valid <= 1'b1;
      save_pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (save_base_write) begin
      save_base_pending <= cmd_data;
    end
  end

  // Restore base
  always_ff @(posedge clk_gated) begin
    if (rst) begin
      restore_base <= '0;
      restore_base_valid <= 1'b0;
      restore_pending_valid <= 1'b0;
    end else if (restore_base_write & (~running | operation_end)) begin
      restore_base <= cmd_data;
      restore_base_valid <= 1'b1;
      restore_pending_valid <= 1'b0;
    end else if (restore_base_write) begin
      restore_pending_valid <= 1'b1;
    end else if (operation_end & restore_pending_valid) begin
      restore_base <= restore_base_pending;
      restore_base_valid <= 1'b1;
      restore_pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (restore_base_write) begin
      restore_base_pending <= cmd_data;
    end
  end

endmodule
