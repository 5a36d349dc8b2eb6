// Hierarchical Z
module vrast_hiz
  import vrast_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        reset_requested,

  // From the walker
  input  logic        group_valid,
  input  group_t      group,
  output logic        group_stall,

  // To the tile queue
  output logic        tiles_valid,
  output tile_group_t tiles,
  input  logic        queue_room,

  // Control
  input  logic        depth_greater,
  input  logic        clear,
  output logic        clearing,
  input  logic        stop,
  output logic        idle,
  output logic [2:0]  tiles_rejected
);

  // Saturate an edge value to whole pixels
  // Offsets within a group stay below 2^24 pixel units, so 26 bits keep every corner sign.
  function automatic logic [25:0] pixel_units(input logic [EDGE_W-1:0] value);
    if (value[EDGE_W-1:33] == {(EDGE_W-33){value[EDGE_W-1]}}) begin
      return value[33:8];
    end else if (value[EDGE_W-1]) begin
      return {1'b1, 25'd0};
    end else begin
      return {1'b0, {25{1'b1}}};
    end
  endfunction

  // Clamp a depth to 16 bits, rounding down or up
  function automatic logic [15:0] depth_clamp(input logic [ZQ_W-1:0] value, input logic round_up);
    logic [ZQ_W-17:0] whole;
    logic             fraction;
    whole = value[ZQ_W-1:16];
    fraction = |value[15:0];
    if (whole[ZQ_W-17]) begin
      return 16'd0;
    end else if (|whole[ZQ_W-18:16]) begin
      return 16'hffff;
    end else if (round_up && fraction && whole[15:0] != 16'hffff) begin
      return whole[15:0] + 16'd1;
    end else begin
      return whole[15:0];
    end
  endfunction

  // Evaluate the edges at the 3 x 3 tile corners of the group
  logic [2:0][2:0][2:0] corner_inside;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic [25:0] pixels;
      logic [26:0] base;
      logic [26:0] step_x;
      logic [26:0] step_y;
      pixels = pixel_units(group.edge_value[e]);
      base = {pixels[25], pixels};
      step_x = {{4{group.edge_a[e][STEP_W-1]}}, group.edge_a[e], 3'd0};
      step_y = {{4{group.edge_b[e][STEP_W-1]}}, group.edge_b[e], 3'd0};
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          logic [26:0] value;
          value = base + (i[1] ? {step_x[25:0], 1'b0} : (i[0] ? step_x : 27'd0))
                       + (j[1] ? {step_y[25:0], 1'b0} : (j[0] ? step_y : 27'd0));
          corner_inside[e][i][j] = !value[26];
        end
      end
    end
  end

  // Classify the tiles
  logic [3:0] tile_outside;
  logic [3:0] tile_full;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      int tx;
      int ty;
      tx = t % 2;
      ty = t / 2;
      tile_outside[t] = 1'b0;
      tile_full[t] = 1'b1;
      for (int e = 0; e < 3; e++) begin
        logic [3:0] corner_in;
        corner_in = {corner_inside[e][tx+1][ty+1], corner_inside[e][tx][ty+1],
                  corner_inside[e][tx+1][ty], corner_inside[e][tx][ty]};
        if (corner_in == 4'b0000) begin
          tile_outside[t] = 1'b1;
        end
        if (corner_in != 4'b1111) begin
          tile_full[t] = 1'b0;
        end
      end
    end
  end

  // Find the block columns and rows of the group inside the box
  // Columns are 4 pixels wide and rows BLOCK_ROWS pixels tall. Only a group on
  // an edge of the box can hold blocks outside it. A block outside the box holds
  // no covered sample. Its tile is still tested and updated.
  localparam int BLOCK_ROWS = PIXELS_PER_CYCLE / 4;
  localparam int TILE_BLOCK_ROWS = BLOCKS_PER_TILE / 2;
  localparam int GROUP_BLOCK_ROWS = 2 * TILE_BLOCK_ROWS;
  localparam int ROW_PAIRS = BLOCK_ROWS / 2;

  logic                        box_west;
  logic                        box_east;
  logic                        box_north;
  logic                        box_south;
  logic [3:0]                  column_in_box;
  logic [GROUP_BLOCK_ROWS-1:0] row_in_box;
  logic [3:0]                  tile_in_box;

  assign box_west = group.group_x == group.box_x0;
  assign box_east = group.group_x == group.box_x1;
  assign box_north = group.group_y == group.box_y0;
  assign box_south = group.group_y == group.box_y1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_in_box[c] = (!box_west || BOX_COLUMN_W'(c) >= group.box_column0)
                      && (!box_east || BOX_COLUMN_W'(c) <= group.box_column1);
    end
    for (int r = 0; r < GROUP_BLOCK_ROWS; r++) begin
      row_in_box[r] = (!box_north || BOX_ROW_W'(ROW_PAIRS * r + ROW_PAIRS - 1) >= group.box_row0)
                   && (!box_south || BOX_ROW_W'(ROW_PAIRS * r) <= group.box_row1);
    end
    for (int t = 0; t < 4; t++) begin
      tile_in_box[t] = |column_in_box[2 * (t % 2) +: 2]
                    && |row_in_box[(t / 2) * TILE_BLOCK_ROWS +: TILE_BLOCK_ROWS];
    end
  end

  // Evaluate the depth plane at the tile corners
  logic [2:0][2:0][ZQ_W-1:0] corner_depth;

  always_comb begin
    logic [ZQ_W-1:0] step_x;
    logic [ZQ_W-1:0] step_y;
    step_x = {{(ZQ_W-ZSLOPE_W-3){group.z_dx[ZSLOPE_W-1]}}, group.z_dx, 3'd0};
    step_y = {{(ZQ_W-ZSLOPE_W-3){group.z_dy[ZSLOPE_W-1]}}, group.z_dy, 3'd0};
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        corner_depth[i][j] = group.z_value
                           + (i[1] ? {step_x[ZQ_W-2:0], 1'b0} : (i[0] ? step_x : '0))
                           + (j[1] ? {step_y[ZQ_W-2:0], 1'b0} : (j[0] ? step_y : '0));
      end
    end
  end

  // Take each tile's depth range from its nearest and farthest corner
  logic [3:0][15:0] tile_zmin;
  logic [3:0][15:0] tile_zmax;

  always_comb begin
    logic x_falls;
    logic y_falls;
    x_falls = group.z_dx[ZSLOPE_W-1];
    y_falls = group.z_dy[ZSLOPE_W-1];
    for (int t = 0; t < 4; t++) begin
      int tx;
      int ty;
      tx = t % 2;
      ty = t / 2;
      tile_zmin[t] = depth_clamp(corner_depth[tx + int'(x_falls)][ty + int'(y_falls)], 1'b0);
      tile_zmax[t] = depth_clamp(corner_depth[tx + int'(!x_falls)][ty + int'(!y_falls)], 1'b1);
    end
  end

  // Stage 7 state
  logic                       s7_valid;
  logic [3:0]                 s7_test;
  logic [3:0]                 s7_test_in_box;
  logic [3:0]                 s7_pass;
  logic [3:0]                 s7_full;
  logic [3:0]                 s7_forward;
  logic [3:0][15:0]           s7_zmin;
  logic [3:0][15:0]           s7_zmax;
  logic                       s7_macro;
  logic [7:0]                 s7_address;
  logic                       s7_upper;
  logic [3:0]                 s7_resume_tile;
  logic [BLOCK_INDEX_W-1:0]   s7_resume_block;
  logic [3:0]                 s7_column_in_box;
  logic [GROUP_BLOCK_ROWS-1:0] s7_row_in_box;
  tile_group_t                s7_group;

  // Locate the group's words
  logic       group_macro;
  logic [7:0] group_address;
  logic [3:0] read_need;
  logic       same_macro;
  logic       same_word;
  logic       conflict;
  logic       room;
  logic [3:0] forward;
  logic [3:0] read_enable;
  logic       take;

  assign group_macro = group.group_x[0] ^ group.group_y[0];
  assign group_address = {group.group_y, group.group_x[4:2]};
  assign read_need = ~group.tile_skip & ~group.tile_no_test;
  assign same_macro = s7_macro == group_macro;
  assign same_word = s7_address == group_address;

  // Stall a read that meets a write to another word of its macro
  // The word being written is taken from the write instead of the macro.
  assign conflict = group_valid && same_macro && !same_word && |(s7_test & read_need);
  assign group_stall = clearing || !room || conflict;
  assign forward = {4{same_macro && same_word}} & s7_test & read_need;
  assign take = group_valid && !group_stall && !stop;
  assign read_enable = {4{take}} & read_need & ~forward;

  // Register the queue room from the fine rasterizer
  always_ff @(posedge clk) begin
    if (reset) begin
      room <= 1'b0;
    end else begin
      room <= queue_room;
    end
  end

  // Register stage 7
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      s7_valid <= 1'b0;
      s7_test <= 4'b0000;
      s7_test_in_box <= 4'b0000;
    end else begin
      s7_valid <= take;
      s7_test <= {4{take}} & read_need & ~tile_outside;
      s7_test_in_box <= {4{take}} & read_need & ~tile_outside & tile_in_box;
    end
  end

  // Clock the stage 7 values only when a group is taken
  logic s7_clk;

  vrast_clock_gate u_s7_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_pass <= group.tile_no_test & ~tile_outside & tile_in_box;
    s7_full <= tile_full;
    s7_forward <= forward;
    s7_zmin <= tile_zmin;
    s7_zmax <= tile_zmax;
    s7_macro <= group_macro;
    s7_address <= group_address;
    s7_upper <= group.group_x[1];
    s7_resume_tile <= group.tile_no_test;
    s7_resume_block <= group.resume_block;
    s7_column_in_box <= column_in_box;
    s7_row_in_box <= row_in_box;
    s7_group.slot <= group.slot;
    s7_group.tag <= group.tag;
    s7_group.last <= group.last;
    s7_group.group_x <= group.group_x;
    s7_group.group_y <= group.group_y;
    s7_group.accept <= 4'b0000;
    s7_group.full <= 4'b0000;
    s7_group.block_mask <= '0;
    s7_group.edge_a <= group.edge_a;
    s7_group.edge_b <= group.edge_b;
    s7_group.edge_value <= group.edge_value;
  end

  // Clear every word of the eight macros
  logic [7:0] clear_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b0;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
      end
    end else if (clear) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end
  end

  // Test and update in the four banks
  logic [3:0] rejected;

  vrast_hiz_bank u_bank0 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (read_enable[0]),
    .read_macro    (group_macro),
    .read_address  (group_address),
    .test          (s7_test[0]),
    .test_full     (s7_full[0]),
    .test_forward  (s7_forward[0]),
    .test_macro    (s7_macro),
    .test_address  (s7_address),
    .test_upper    (s7_upper),
    .tile_zmin     (s7_zmin[0]),
    .tile_zmax     (s7_zmax[0]),
    .depth_greater (depth_greater),
    .rejected      (rejected[0]),
    .clear_write   (clearing),
    .clear_address (clear_address)
  );

  vrast_hiz_bank u_bank1 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (read_enable[1]),
    .read_macro    (group_macro),
    .read_address  (group_address),
    .test          (s7_test[1]),
    .test_full     (s7_full[1]),
    .test_forward  (s7_forward[1]),
    .test_macro    (s7_macro),
    .test_address  (s7_address),
    .test_upper    (s7_upper),
    .tile_zmin     (s7_zmin[1]),
    .tile_zmax     (s7_zmax[1]),
    .depth_greater (depth_greater),
    .rejected      (rejected[1]),
    .clear_write   (clearing),
    .clear_address (clear_address)
  );

  vrast_hiz_bank u_bank2 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (read_enable[2]),
    .read_macro    (group_macro),
    .read_address  (group_address),
    .test          (s7_test[2]),
    .test_full     (s7_full[2]),
    .test_forward  (s7_forward[2]),
    .test_macro    (s7_macro),
    .test_address  (s7_address),
    .test_upper    (s7_upper),
    .tile_zmin     (s7_zmin[2]),
    .tile_zmax     (s7_zmax[2]),
    .depth_greater (depth_greater),
    .rejected      (rejected[2]),
    .clear_write   (clearing),
    .clear_address (clear_address)
  );

  vrast_hiz_bank u_bank3 (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .read_enable   (read_enable[3]),
    .read_macro    (group_macro),
    .read_address  (group_address),
    .test          (s7_test[3]),
    .test_full     (s7_full[3]),
    .test_forward  (s7_forward[3]),
    .test_macro    (s7_macro),
    .test_address  (s7_address),
    .test_upper    (s7_upper),
    .tile_zmin     (s7_zmin[3]),
    .tile_zmax     (s7_zmax[3]),
    .depth_greater (depth_greater),
    .rejected      (rejected[3]),
    .clear_write   (clearing),
    .clear_address (clear_address)
  );

  // Find the blocks of each tile that an edge can cover
  // A block is skipped when it lies outside the box, or when some edge is negative at
  // the block corner where it is largest. The blocks of the group form a grid of 4
  // columns and 16 / BLOCK_ROWS rows.
  logic [3:0][BLOCKS_PER_TILE-1:0] block_mask;

  always_comb begin
    logic [GROUP_BLOCK_ROWS-1:0][3:0] block_inside;
    for (int r = 0; r < GROUP_BLOCK_ROWS; r++) begin
      block_inside[r] = s7_column_in_box & {4{s7_row_in_box[r]}};
    end
    for (int e = 0; e < 3; e++) begin
      logic [25:0]                       pixels;
      logic [26:0]                       base;
      logic [26:0]                       a;
      logic [26:0]                       b;
      logic                              a_rises;
      logic                              b_rises;
      logic [3:0][26:0]                  column_offset;
      logic [GROUP_BLOCK_ROWS-1:0][26:0] row_offset;
      pixels = pixel_units(s7_group.edge_value[e]);
      base = {pixels[25], pixels};
      a = {{7{s7_group.edge_a[e][STEP_W-1]}}, s7_group.edge_a[e]};
      b = {{7{s7_group.edge_b[e][STEP_W-1]}}, s7_group.edge_b[e]};
      a_rises = !s7_group.edge_a[e][STEP_W-1] && |s7_group.edge_a[e];
      b_rises = !s7_group.edge_b[e][STEP_W-1] && |s7_group.edge_b[e];

      // Offset each column and row to its largest corner
      for (int c = 0; c < 4; c++) begin
        column_offset[c] = a_rises ? 27'(4 * (c + 1)) * a : 27'(4 * c) * a;
      end
      for (int r = 0; r < GROUP_BLOCK_ROWS; r++) begin
        row_offset[r] = b_rises ? 27'(BLOCK_ROWS * (r + 1)) * b : 27'(BLOCK_ROWS * r) * b;
      end

      // Test the largest corner of every block
      for (int r = 0; r < GROUP_BLOCK_ROWS; r++) begin
        for (int c = 0; c < 4; c++) begin
          logic [26:0] corner;
          corner = base + column_offset[c] + row_offset[r];
          if (corner[26]) begin
            block_inside[r][c] = 1'b0;
          end
        end
      end
    end

    // Gather the blocks of each tile and drop those already sent before a resume
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < BLOCKS_PER_TILE; k++) begin
        block_mask[t][k] = block_inside[(t / 2) * TILE_BLOCK_ROWS + k / 2][2 * (t % 2) + k % 2];
        if (s7_resume_tile[t] && k <= int'(s7_resume_block)) begin
          block_mask[t][k] = 1'b0;
        end
      end
    end
  end

  // Register stage 8 with the accepted tiles
  // A tile outside the box passes the test but is not sent to the fine rasterizer.
  logic        s8_valid;
  tile_group_t s8_group;
  logic [3:0]  accept;

  assign accept = (s7_test_in_box & ~rejected) | s7_pass;

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      s8_valid <= 1'b0;
      tiles_rejected <= 3'd0;
    end else begin
      s8_valid <= s7_valid;
      tiles_rejected <= 3'(s7_test[0] && rejected[0]) + 3'(s7_test[1] && rejected[1])
                      + 3'(s7_test[2] && rejected[2]) + 3'(s7_test[3] && rejected[3]);
    end
  end

  // Clock the stage 8 group only when stage 7 holds one
  logic s8_clk;

  vrast_clock_gate u_s8_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (s7_valid),
    .test_enable (test_enable),
    .gated_clk   (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_group <= s7_group;
    s8_group.accept <= accept;
    s8_group.full <= accept & s7_full;
    s8_group.block_mask <= block_mask;
  end

  // Register the tile bus station
  // Groups without an accepted tile stop here, unless they end a primitive.
  logic keep;

  assign keep = s8_valid && (|s8_group.accept || s8_group.last);

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      tiles_valid <= 1'b0;
    end else begin
      tiles_valid <= keep;
    end
  end

  // Clock the tile bus station only when it keeps a group
  logic tiles_clk;

  vrast_clock_gate u_tiles_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (keep),
    .test_enable (test_enable),
    .gated_clk   (tiles_clk)
  );

  always_ff @(posedge tiles_clk) begin
    tiles <= s8_group;
    for (int t = 0; t < 4; t++) begin
      tiles.block_mask[t] <= s8_group.block_mask[t] & {BLOCKS_PER_TILE{s8_group.accept[t]}};
    end
  end

  assign idle = !s7_valid && !s8_valid && !tiles_valid;

  // Check the bank schedule
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(read_enable[b] && s7_test[b] && group_macro == s7_macro))
          else $error("vrast_hiz: read and write meet in bank %0d macro %0d", b, s7_macro);
      end
    end
  end

endmodule
