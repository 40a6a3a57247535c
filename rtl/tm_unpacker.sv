// ----------------------------------------------------------------------------
// tm_unpacker.sv  Restore image decode into bank writes and map loads
// ----------------------------------------------------------------------------

module tm_unpacker #(
  parameter int LANES = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          cancel,

  // directory from the read master
  input  logic          directory_valid,
  input  logic [111:0]  directory_lengths,

  // beats from read staging
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  output logic          in_ready,

  // status
  output logic          done,
  output logic          format_error,

  // bank writes
  output logic          wr_valid,
  output logic [7:0]    wr_addr,
  output logic [511:0]  wr_data,

  // progress map load
  output logic          map_valid,
  output logic [2:0]    map_index,
  output logic [127:0]  map_data
);

  // Code ring of four beats
  localparam int RING_BITS = 512;

  // Widest group taken in one cycle
  localparam int GROUP_BITS = 256;

  // Fill at which a whole beat still fits without touching unread bits
  localparam logic [9:0] ROOM_LIMIT = 10'(RING_BITS - 128);

  // Compressed limit on the sum of plane widths
  localparam logic [7:0] WIDTH_LIMIT = 8'd124;

  // Raw blocks decode as eight-bit planes on a zero base
  localparam logic [63:0] RAW_WIDTHS = {16{4'd8}};

  logic          flush;
  logic          header_bad;

  // --------------------------------------------------------------------------
  // Parser
  // --------------------------------------------------------------------------

  logic          running;
  logic [3:0]    map_count;
  logic [4:0]    parse_block;
  logic [6:0]    parse_pos;
  logic [6:0]    parse_end;
  logic          parse_raw;
  logic [3:0]    following_block;
  logic [6:0]    following_end;

  logic          head_map;
  logic          head_header;
  logic          head_base;
  logic          head_code;
  logic          head_last;
  logic          take;
  logic          header_take;
  logic          base_take;
  logic          code_take;
  logic          ring_room;

  // --------------------------------------------------------------------------
  // Header pipeline and parameter slot
  // --------------------------------------------------------------------------

  logic          header_fields_ok;
  logic          header_widths_ok;

  logic          h1_valid;
  logic [63:0]   h1_widths;
  logic          h1_raw;
  logic          h1_fields_ok;
  logic [6:0]    h1_end;
  logic [3:0]    h1_block;
  logic [5:0]    h1_group_sum [4];
  logic [5:0]    h1_prefix [16];

  logic          h2_valid;
  logic [63:0]   h2_widths;
  logic          h2_raw;
  logic          h2_fields_ok;
  logic [6:0]    h2_end;
  logic [3:0]    h2_block;
  logic [7:0]    h2_total;
  logic [6:0]    h2_group_offset [4];
  logic [5:0]    h2_prefix [16];

  logic          mode_bad;
  logic [6:0]    expected_end;
  logic [7:0]    width_effective;
  logic          width_odd;

  logic          slot_busy;
  logic          next_valid;
  logic          next_based;
  logic          next_taken;
  logic          slot_release;
  logic [3:0]    next_block;
  logic          next_odd;
  logic [9:0]    next_mult [1:LANES];
  logic          next_mult_ok [2:LANES];
  logic [6:0]    next_group_offset [4];
  logic [4:0]    next_prefix [16];
  logic [63:0]   next_widths;
  logic [127:0]  next_base;

  // --------------------------------------------------------------------------
  // Control stage
  // --------------------------------------------------------------------------

  logic [RING_BITS-1:0] ring;
  logic [1:0]    write_slot;
  logic [8:0]    read_bit;
  logic [9:0]    fill;
  logic [9:0]    intake;

  logic          block_active;
  logic [6:0]    block_left;
  logic [3:0]    block_index;
  logic          block_odd;
  logic [9:0]    block_mult [1:LANES];
  logic          block_mult_ok [2:LANES];
  logic [1:0]    block_phase;
  logic          block_first;
  logic [5:0]    first_pixel;

  logic [LANES:0] take_ok;
  logic [LANES:0] size_is;
  logic [2:0]    group_size;
  logic          finishing;
  logic          switch_block;
  logic [9:0]    consumed [LANES+1];
  logic [9:0]    fill_next;
  logic [8:0]    read_next;
  logic [1:0]    phase_next;
  logic [1:0]    distance [LANES];
  logic [8:0]    lane_offset [LANES];

  // --------------------------------------------------------------------------
  // Lane pipeline tokens
  // --------------------------------------------------------------------------

  logic          group_valid;
  logic [LANES-1:0] group_lanes;
  logic [8:0]    group_amount [LANES];
  logic [5:0]    group_pixel [LANES];
  logic          group_first;
  logic          group_last;
  logic [3:0]    group_block;

  logic          coarse_valid;
  logic [LANES-1:0] coarse_lanes;
  logic [142:0]  coarse_window [LANES];
  logic [6:0]    coarse_offset [LANES][4];
  logic [5:0]    coarse_pixel [LANES];
  logic          coarse_first;
  logic          coarse_last;
  logic [3:0]    coarse_block;

  logic          code_valid;
  logic [LANES-1:0] code_lanes;
  logic [31:0]   code_group [LANES][4];
  logic [5:0]    code_pixel [LANES];
  logic          code_first;
  logic          code_last;
  logic [3:0]    code_block;

  logic          field_valid;
  logic [LANES-1:0] field_lanes;
  logic [127:0]  field_value [LANES];
  logic [5:0]    field_pixel [LANES];
  logic          field_last;
  logic [3:0]    field_block;

  // per-block constants of the coarse, field and pixel stages
  logic [6:0]    coarse_group_offset [4];
  logic [4:0]    field_prefix [16];
  logic [63:0]   pixel_widths;
  logic [127:0]  pixel_base;
  logic [7:0]    pass_mask [16];
  logic [7:0]    invert_mask [16];

  // --------------------------------------------------------------------------
  // Quad assembly
  // --------------------------------------------------------------------------

  logic [127:0]  pixel_sum [LANES];
  logic [1:0]    pixel_slot [LANES];
  logic [127:0]  quad_store [2][4];
  logic          quad_done;
  logic [3:0]    quad_number;
  logic          wr_parity;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Weight of the sign bit of a field of the given width
  function automatic logic [7:0] sign_weight(logic [3:0] width);
    logic [7:0] weight;
    weight = 8'd0;
    for (int t = 0; t < 8; t++) begin
      if (width == 4'(t + 1)) begin
        weight[t] = 1'b1;
      end
    end
    return weight;
  endfunction

  // Rotate the ring right by a multiple of 16 bits, keeping 143 bits
  function automatic logic [142:0] coarse_select(logic [RING_BITS-1:0] value, logic [4:0] chunk);
    logic [RING_BITS-1:0] rotated;
    rotated = value;
    for (int s = 4; s >= 0; s--) begin
      if (chunk[s]) begin
        rotated = RING_BITS'({rotated, rotated} >> (16 << s));
      end
    end
    return rotated[142:0];
  endfunction

  // Logarithmic right shift, largest step first so unused bits are pruned
  function automatic logic [142:0] shift_down(logic [142:0] value, logic [6:0] amount);
    logic [142:0] shifted;
    shifted = value;
    for (int s = 6; s >= 0; s--) begin
      if (amount[s]) begin
        shifted = shifted >> (1 << s);
      end
    end
    return shifted;
  endfunction

  // Bank slot of a lane's pixel; fixed when LANES divides four
  function automatic logic [1:0] lane_slot(logic [1:0] lane, logic [1:0] pixel);
    if (LANES == 4) begin
      return lane;
    end else if (LANES == 2) begin
      return {pixel[1], lane[0]};
    end else begin
      return pixel;
    end
  endfunction

  assign flush = start | cancel | header_bad;

  // ==========================================================================
  // Parser
  // ==========================================================================

  assign head_map = running & ~map_count[3];
  assign head_header = running & map_count[3] & ~parse_block[4] & (parse_pos == 7'd0);
  assign head_base = running & map_count[3] & ~parse_block[4] & (parse_pos == 7'd1) & ~parse_raw;
  assign head_code = running & map_count[3] & ~parse_block[4] & (parse_pos != 7'd0)
                   & ~((parse_pos == 7'd1) & ~parse_raw);
  assign head_last = (parse_pos == parse_end);

  assign ring_room = (fill <= ROOM_LIMIT);
  assign in_ready = head_map | (head_header & ~slot_busy) | head_base | (head_code & ring_room);

  assign take = in_valid & in_ready;
  assign header_take = take & head_header;
  assign base_take = take & head_base;
  assign code_take = take & head_code;

  // Directory length of the block after the one being parsed
  assign following_block = parse_block[3:0] + 4'd1;

  always_comb begin
    following_end = 7'd0;
    for (int b = 0; b < 16; b++) begin
      if (following_block == 4'(b)) begin
        following_end = directory_lengths[7*b +: 7] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running <= 1'b0;
      map_count <= '0;
      parse_block <= '0;
      parse_pos <= '0;
      parse_end <= '0;
      parse_raw <= 1'b0;
    end else if (directory_valid) begin
      running <= 1'b1;
      map_count <= '0;
      parse_block <= '0;
      parse_pos <= '0;
      parse_end <= directory_lengths[6:0] - 7'd1;
    end else begin
      if (done) begin
        running <= 1'b0;
      end

      if (take && head_map) begin
        map_count <= map_count + 4'd1;
      end

      if (header_take) begin
        parse_raw <= in_data[64];
      end

      if (take && !head_map) begin
        if (head_last) begin
          parse_block <= parse_block + 5'd1;
          parse_pos <= '0;
          parse_end <= following_end;
        end else begin
          parse_pos <= parse_pos + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map load
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      map_valid <= 1'b0;
    end else begin
      map_valid <= take & head_map;
    end
  end

  always_ff @(posedge clk) begin
    if (take && head_map) begin
      map_index <= map_count[2:0];
      map_data <= in_data;
    end
  end

  // ==========================================================================
  // Header pipeline
  // ==========================================================================

  always_comb begin
    header_widths_ok = 1'b1;
    for (int j = 0; j < 16; j++) begin
      if (in_data[4*j+3] && in_data[4*j +: 3] != 3'd0) begin
        header_widths_ok = 1'b0;
      end
    end
  end

  assign header_fields_ok = (in_data[127:72] == '0) & (in_data[67:65] == 3'd0)
                          & (in_data[71:68] == parse_block[3:0]) & header_widths_ok;

  // --------------------------------------------------------------------------
  // Group sums and in-group prefixes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= header_take;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      h1_widths <= in_data[63:0];
      h1_raw <= in_data[64];
      h1_fields_ok <= header_fields_ok;
      h1_end <= parse_end;
      h1_block <= parse_block[3:0];
      for (int g = 0; g < 4; g++) begin
        h1_group_sum[g] <= 6'(in_data[16*g +: 4]) + 6'(in_data[16*g+4 +: 4])
                         + 6'(in_data[16*g+8 +: 4]) + 6'(in_data[16*g+12 +: 4]);
        h1_prefix[4*g] <= 6'd0;
        h1_prefix[4*g+1] <= 6'(in_data[16*g +: 4]);
        h1_prefix[4*g+2] <= 6'(in_data[16*g +: 4]) + 6'(in_data[16*g+4 +: 4]);
        h1_prefix[4*g+3] <= 6'(in_data[16*g +: 4]) + 6'(in_data[16*g+4 +: 4])
                          + 6'(in_data[16*g+8 +: 4]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Group offsets and total width
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (h1_valid) begin
      h2_widths <= h1_widths;
      h2_raw <= h1_raw;
      h2_fields_ok <= h1_fields_ok;
      h2_end <= h1_end;
      h2_block <= h1_block;
      h2_total <= 8'(h1_group_sum[0]) + 8'(h1_group_sum[1])
                + 8'(h1_group_sum[2]) + 8'(h1_group_sum[3]);
      h2_group_offset[0] <= 7'd0;
      h2_group_offset[1] <= 7'(h1_group_sum[0]);
      h2_group_offset[2] <= 7'(h1_group_sum[0]) + 7'(h1_group_sum[1]);
      h2_group_offset[3] <= 7'(h1_group_sum[0]) + 7'(h1_group_sum[1]) + 7'(h1_group_sum[2]);
      for (int j = 0; j < 16; j++) begin
        h2_prefix[j] <= h1_prefix[j];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  assign mode_bad = h2_raw ? (h2_total <= WIDTH_LIMIT) : (h2_total > WIDTH_LIMIT);
  assign expected_end = h2_raw ? 7'd64 : 7'd1 + 7'((h2_total + 8'd1) >> 1);
  assign header_bad = h2_valid & (~h2_fields_ok | mode_bad | (expected_end != h2_end));
  assign width_effective = h2_raw ? 8'd128 : h2_total;

  // An odd-width block's last code beat carries 64 bits of padding
  assign width_odd = ~h2_raw & h2_total[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      format_error <= 1'b0;
    end else begin
      format_error <= header_bad;
    end
  end

  // --------------------------------------------------------------------------
  // Parameter slot
  // --------------------------------------------------------------------------

  // The slot is released when the block's first group leaves the field stage
  assign slot_release = code_valid & code_first;

  // A block with no code beats could otherwise start before its base beat
  // has arrived
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      slot_busy <= 1'b0;
      next_valid <= 1'b0;
      next_based <= 1'b0;
      next_taken <= 1'b0;
    end else if (slot_release) begin
      slot_busy <= 1'b0;
      next_valid <= 1'b0;
      next_based <= 1'b0;
      next_taken <= 1'b0;
    end else begin
      if (header_take) begin
        slot_busy <= 1'b1;
        next_based <= in_data[64];
      end
      if (base_take) begin
        next_based <= 1'b1;
      end
      if (h2_valid) begin
        next_valid <= 1'b1;
      end
      if (switch_block) begin
        next_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (h2_valid) begin
      next_block <= h2_block;
      next_odd <= width_odd;
      for (int m = 1; m <= LANES; m++) begin
        next_mult[m] <= 10'(m) * 10'(width_effective);
      end
      for (int m = 2; m <= LANES; m++) begin
        next_mult_ok[m] <= (10'(m) * 10'(width_effective) <= 10'(GROUP_BITS));
      end
      for (int g = 0; g < 4; g++) begin
        next_group_offset[g] <= h2_raw ? 7'(32 * g) : h2_group_offset[g];
      end
      for (int j = 0; j < 16; j++) begin
        next_prefix[j] <= h2_raw ? 5'(8 * (j % 4)) : 5'(h2_prefix[j]);
      end
      next_widths <= h2_raw ? RAW_WIDTHS : h2_widths;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take && in_data[64]) begin
      next_base <= '0;
    end else if (base_take) begin
      next_base <= in_data;
    end
  end

  // ==========================================================================
  // Control stage: group size, ring pointers
  // ==========================================================================

  // A group never spans two blocks and never exceeds GROUP_BITS
  always_comb begin
    take_ok[0] = 1'b1;
    // One pixel's field is at most 255 bits (width_effective has 8 bits),
    // under GROUP_BITS, so a group of one needs no size flag
    take_ok[1] = block_active & (fill >= block_mult[1]) & (block_left >= 7'd1);
    for (int m = 2; m <= LANES; m++) begin
      take_ok[m] = block_active & (fill >= block_mult[m]) & block_mult_ok[m]
                 & (block_left >= 7'(m));
    end
  end

  always_comb begin
    group_size = 3'd0;
    finishing = 1'b0;
    for (int m = 0; m <= LANES; m++) begin
      if (m == LANES) begin
        size_is[m] = take_ok[m];
      end else begin
        size_is[m] = take_ok[m] & ~take_ok[m+1];
      end
      if (size_is[m]) begin
        group_size = 3'(m);
      end
      if (m > 0 && size_is[m] && block_left == 7'(m)) begin
        finishing = 1'b1;
      end
    end
  end

  // The block's last group also skips the padding half beat. An empty group
  // consumes nothing, and is kept off the block constants because they are
  // not loaded before the first block starts.
  always_comb begin
    consumed[0] = '0;
    for (int m = 1; m <= LANES; m++) begin
      if (block_odd && block_left == 7'(m)) begin
        consumed[m] = block_mult[m] + 10'd64;
      end else begin
        consumed[m] = block_mult[m];
      end
    end
  end

  assign intake = code_take ? 10'd128 : 10'd0;

  // Every group size's next fill and read position are formed in parallel
  always_comb begin
    fill_next = '0;
    read_next = '0;
    for (int m = 0; m <= LANES; m++) begin
      if (size_is[m]) begin
        fill_next = fill - consumed[m] + intake;
        read_next = read_bit + consumed[m][8:0];
      end
    end
  end

  always_comb begin
    if (3'(block_phase) + group_size >= 3'(LANES)) begin
      phase_next = 2'(3'(block_phase) + group_size - 3'(LANES));
    end else begin
      phase_next = 2'(3'(block_phase) + group_size);
    end
  end

  assign switch_block = next_valid & next_based & ~next_taken & (~block_active | finishing);
  assign first_pixel = 6'(7'd64 - block_left);

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (code_take && write_slot == 2'(s)) begin
        ring[128*s +: 128] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fill <= '0;
      read_bit <= '0;
      write_slot <= '0;
    end else begin
      fill <= fill_next;
      read_bit <= read_next;
      if (code_take) begin
        write_slot <= write_slot + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Block in progress
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      block_active <= 1'b0;
      block_left <= '0;
      block_phase <= '0;
      block_first <= 1'b0;
    end else if (switch_block) begin
      block_active <= 1'b1;
      block_left <= 7'd64;
      block_phase <= '0;
      block_first <= 1'b1;
    end else if (finishing) begin
      block_active <= 1'b0;
    end else if (take_ok[1]) begin
      block_left <= block_left - 7'(group_size);
      block_phase <= phase_next;
      block_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_block) begin
      block_index <= next_block;
      block_odd <= next_odd;
      for (int m = 1; m <= LANES; m++) begin
        block_mult[m] <= next_mult[m];
      end
      for (int m = 2; m <= LANES; m++) begin
        block_mult_ok[m] <= next_mult_ok[m];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane assignment: pixel p is decoded by lane p mod LANES
  // --------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (2'(l) >= block_phase) begin
        distance[l] = 2'(l) - block_phase;
      end else begin
        distance[l] = 2'(l + LANES) - block_phase;
      end
      lane_offset[l] = '0;
      for (int m = 1; m < LANES; m++) begin
        if (distance[l] == 2'(m)) begin
          lane_offset[l] = block_mult[m][8:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= take_ok[1];
    end
  end

  always_ff @(posedge clk) begin
    if (take_ok[1]) begin
      for (int l = 0; l < LANES; l++) begin
        group_lanes[l] <= (3'(distance[l]) < group_size);
        group_amount[l] <= read_bit + lane_offset[l];
        group_pixel[l] <= first_pixel + 6'(distance[l]);
      end
      group_first <= block_first;
      group_last <= finishing;
      group_block <= block_index;
    end
  end

  // ==========================================================================
  // Coarse stage: 16-bit aligned window and group offsets per lane
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (take_ok[1] && block_first) begin
      for (int g = 0; g < 4; g++) begin
        coarse_group_offset[g] <= next_group_offset[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid) begin
      for (int l = 0; l < LANES; l++) begin
        coarse_window[l] <= coarse_select(ring, group_amount[l][8:4]);
        coarse_offset[l][0] <= 7'(group_amount[l][3:0]);
        for (int g = 1; g < 4; g++) begin
          coarse_offset[l][g] <= 7'(group_amount[l][3:0]) + coarse_group_offset[g];
        end
        coarse_pixel[l] <= group_pixel[l];
      end
      coarse_lanes <= group_lanes;
      coarse_first <= group_first;
      coarse_last <= group_last;
      coarse_block <= group_block;
    end
  end

  // ==========================================================================
  // Code stage: 32-bit window per group of four planes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= coarse_valid;
    end
  end

  // Group g of a valid code starts at most 15 + 32g bits into the window
  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      for (int l = 0; l < LANES; l++) begin
        code_group[l][0] <= 32'(shift_down(coarse_window[l], 7'(coarse_offset[l][0][3:0])));
        code_group[l][1] <= 32'(shift_down(coarse_window[l], 7'(coarse_offset[l][1][5:0])));
        code_group[l][2] <= 32'(shift_down(coarse_window[l], coarse_offset[l][2]));
        code_group[l][3] <= 32'(shift_down(coarse_window[l], coarse_offset[l][3]));
        code_pixel[l] <= coarse_pixel[l];
      end
      code_lanes <= coarse_lanes;
      code_first <= coarse_first;
      code_last <= coarse_last;
      code_block <= coarse_block;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid && coarse_first) begin
      for (int j = 0; j < 16; j++) begin
        field_prefix[j] <= next_prefix[j];
      end
    end
  end

  // ==========================================================================
  // Field stage: plane fields at their offsets within the group
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= code_valid;
    end
  end

  // Plane 4g+i lies at most 8i bits into its group's window
  always_ff @(posedge clk) begin
    if (code_valid) begin
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < 4; g++) begin
          field_value[l][32*g +: 8] <= code_group[l][g][7:0];
          field_value[l][32*g+8 +: 8] <= 8'(shift_down(143'(code_group[l][g]),
                                                       7'(field_prefix[4*g+1][3:0])));
          field_value[l][32*g+16 +: 8] <= 8'(shift_down(143'(code_group[l][g]),
                                                        7'(field_prefix[4*g+2])));
          field_value[l][32*g+24 +: 8] <= 8'(shift_down(143'(code_group[l][g]),
                                                        7'(field_prefix[4*g+3])));
        end
        field_pixel[l] <= code_pixel[l];
      end
      field_lanes <= code_lanes;
      field_last <= code_last;
      field_block <= code_block;
    end
  end

  // The base is stored less the sign weight of its plane, so sign extension
  // reduces to inverting the field's top bit
  always_ff @(posedge clk) begin
    if (code_valid && code_first) begin
      pixel_widths <= next_widths;
      for (int j = 0; j < 16; j++) begin
        pixel_base[8*j +: 8] <= next_base[8*j +: 8] - sign_weight(next_widths[4*j +: 4]);
      end
    end
  end

  // ==========================================================================
  // Pixel stage: sign extension and base add into the quad stores
  // ==========================================================================

  // Bits below the sign pass, the sign bit inverts, bits above are zero
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      pass_mask[j] = '0;
      for (int t = 0; t < 8; t++) begin
        pass_mask[j][t] = (pixel_widths[4*j +: 4] > 4'(t + 1));
      end
      invert_mask[j] = sign_weight(pixel_widths[4*j +: 4]);
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < 16; j++) begin
        pixel_sum[l][8*j +: 8] = ((field_value[l][8*j +: 8] & pass_mask[j])
                               | (~field_value[l][8*j +: 8] & invert_mask[j]))
                               + pixel_base[8*j +: 8];
      end
      pixel_slot[l] = lane_slot(2'(l), field_pixel[l][1:0]);
    end
  end

  // Quads alternate between two stores, so a group that completes one quad
  // and starts the next never overwrites the quad being written to the banks
  always_ff @(posedge clk) begin
    if (field_valid) begin
      for (int l = 0; l < LANES; l++) begin
        for (int s = 0; s < 4; s++) begin
          if (field_lanes[l] && pixel_slot[l] == 2'(s)) begin
            quad_store[field_pixel[l][2]][s] <= pixel_sum[l];
          end
        end
      end
    end
  end

  // Slot 3 of a group always closes a quad
  always_comb begin
    quad_done = 1'b0;
    quad_number = field_pixel[0][5:2];
    for (int l = 0; l < LANES; l++) begin
      if (field_lanes[l] && pixel_slot[l] == 2'd3) begin
        quad_done = 1'b1;
        quad_number = field_pixel[l][5:2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank write
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      wr_valid <= 1'b0;
      wr_addr <= '0;
      wr_parity <= 1'b0;
      done <= 1'b0;
    end else begin
      wr_valid <= field_valid & quad_done;
      done <= field_valid & quad_done & field_last & (field_block == 4'd15);
      if (field_valid && quad_done) begin
        wr_addr <= {field_block, quad_number};
        wr_parity <= quad_number[0];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      wr_data[128*s +: 128] = quad_store[wr_parity][s];
    end
  end

endmodule
