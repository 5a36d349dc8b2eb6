// Tile queue and fine rasterizer
module vrast_fine
  import vrast_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        reset_requested,

  // From hierarchical Z
  input  logic        tiles_valid,
  input  tile_group_t tiles,
  output logic        queue_room,

  // To the quad output
  output logic        block_valid,
  output block_t      block,
  input  logic        block_ready,

  // Capture
  input  logic        stop,
  output logic        idle
);

  // Queue size
  // Up to four groups are already in the Z pipeline when the room is seen to fall,
  // so the room is granted only while five entries are free.
  localparam int QUEUE_DEPTH = 8;
  localparam int ROOM_LEVEL = 5;
  localparam int POINTER_W = $clog2(QUEUE_DEPTH);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);

  // Block shape
  localparam int BLOCK_ROWS = PIXELS_PER_CYCLE / 4;
  localparam int BLOCKS = BLOCKS_PER_TILE;

  // Value widths
  // Edge values are kept as floor(E / 32), saturated where no sample test can change.
  localparam int BASE_W = 29;
  localparam int TILE_W = 28;
  localparam int PIXEL_W = 24;
  localparam int MULTIPLE_W = 23;

  // Accept only the sizes that divide a tile
  if (PIXELS_PER_CYCLE != 16 && PIXELS_PER_CYCLE != 8) begin : g_size_error
    $fatal(1, "vrast_fine: PIXELS_PER_CYCLE is %0d, but only 16 and 8 are supported", PIXELS_PER_CYCLE);
  end

  // Queue entry
  typedef struct packed {
    logic [SLOT_W-1:0]          slot;
    logic [TAG_W-1:0]           tag;
    logic                       last;
    logic [GROUP_W-1:0]         group_x;
    logic [GROUP_W-1:0]         group_y;
    logic [3:0]                 left;
    logic [3:0][BLOCKS-1:0]     block_mask;
    logic [2:0][STEP_W-1:0]     edge_a;
    logic [2:0][STEP_W-1:0]     edge_b;
    logic [2:0][BASE_W-1:0]     base;
  } entry_t;

  // Scale an edge value to units of 32
  function automatic logic [BASE_W-1:0] base_units(input logic [EDGE_W-1:0] value);
    if (value[EDGE_W-1:33] == {(EDGE_W-33){value[EDGE_W-1]}}) begin
      return value[33:5];
    end else if (value[EDGE_W-1]) begin
      return {1'b1, {(BASE_W-1){1'b0}}};
    end else begin
      return {1'b0, {(BASE_W-1){1'b1}}};
    end
  endfunction

  // Find the first block of a mask
  function automatic logic [BLOCK_INDEX_W-1:0] first_block(input logic [BLOCKS-1:0] mask);
    first_block = '0;
    for (int k = BLOCKS - 1; k >= 0; k--) begin
      if (mask[k]) begin
        first_block = BLOCK_INDEX_W'(k);
      end
    end
  endfunction

  // Pick k times a coefficient from its odd multiples
  function automatic logic [MULTIPLE_W-1:0] multiple(input logic [3:0][MULTIPLE_W-1:0] odd, input int k);
    case (k)
      0: return '0;
      1: return odd[0];
      2: return {odd[0][MULTIPLE_W-2:0], 1'b0};
      3: return odd[1];
      4: return {odd[0][MULTIPLE_W-3:0], 2'b0};
      5: return odd[2];
      6: return {odd[1][MULTIPLE_W-2:0], 1'b0};
      default: return odd[3];
    endcase
  endfunction

  // Convert the incoming group
  entry_t incoming;

  always_comb begin
    incoming.slot = tiles.slot;
    incoming.tag = tiles.tag;
    incoming.last = tiles.last;
    incoming.group_x = tiles.group_x;
    incoming.group_y = tiles.group_y;
    incoming.left = tiles.accept;
    incoming.block_mask = tiles.block_mask;
    incoming.edge_a = tiles.edge_a;
    incoming.edge_b = tiles.edge_b;
    for (int e = 0; e < 3; e++) begin
      incoming.base[e] = base_units(tiles.edge_value[e]);
    end
  end

  // Queue state
  entry_t               queue [QUEUE_DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;

  // Take the head from the queue, or straight from the input when it is empty
  logic   from_queue;
  logic   head_valid;
  entry_t head;

  assign from_queue = count != '0;
  assign head_valid = from_queue || tiles_valid;
  assign head = from_queue ? queue[read_pointer] : incoming;

  // Choose the next accepted tile of the head group
  logic [1:0] tile_index;
  logic [3:0] left_after;
  logic       group_done;
  logic       tile_x;
  logic       tile_y;

  always_comb begin
    tile_index = 2'd0;
    for (int t = 3; t >= 0; t--) begin
      if (head.left[t]) begin
        tile_index = 2'(t);
      end
    end
  end

  assign left_after = head.left & (head.left - 4'd1);
  assign group_done = left_after == 4'd0;
  assign tile_x = tile_index[0];
  assign tile_y = tile_index[1];

  // Take the blocks of the tile from the mask that hierarchical Z found
  // The mask of a tile that is not accepted is empty, so a group with no tile left gives none.
  logic [BLOCKS-1:0] block_mask;

  assign block_mask = head.block_mask[tile_index];

  // Move the edge values to the tile corner and form the coefficient multiples
  logic [2:0][TILE_W-1:0]          tile_value;
  logic [2:0][3:0][MULTIPLE_W-1:0] odd_a;
  logic [2:0][3:0][MULTIPLE_W-1:0] odd_b;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      logic [29:0]           sum;
      logic [MULTIPLE_W-1:0] a;
      logic [MULTIPLE_W-1:0] b;
      a = {{(MULTIPLE_W-STEP_W){head.edge_a[e][STEP_W-1]}}, head.edge_a[e]};
      b = {{(MULTIPLE_W-STEP_W){head.edge_b[e][STEP_W-1]}}, head.edge_b[e]};
      sum = {head.base[e][BASE_W-1], head.base[e]}
          + (tile_x ? {{1{a[MULTIPLE_W-1]}}, a, 6'd0} : 30'd0)
          + (tile_y ? {{1{b[MULTIPLE_W-1]}}, b, 6'd0} : 30'd0);
      if (sum[29:27] == {3{sum[29]}}) begin
        tile_value[e] = sum[TILE_W-1:0];
      end else if (sum[29]) begin
        tile_value[e] = {1'b1, {(TILE_W-1){1'b0}}};
      end else begin
        tile_value[e] = {1'b0, {(TILE_W-1){1'b1}}};
      end
      odd_a[e][0] = a;
      odd_a[e][1] = a + (a << 1);
      odd_a[e][2] = a + (a << 2);
      odd_a[e][3] = (a << 3) - a;
      odd_b[e][0] = b;
      odd_b[e][1] = b + (b << 1);
      odd_b[e][2] = b + (b << 2);
      odd_b[e][3] = (b << 3) - b;
    end
  end

  // Tile stage state
  logic                            tile_valid;
  logic [BLOCKS-1:0]               tile_left;
  logic [BLOCK_INDEX_W-1:0]        tile_block;
  logic                            tile_last;
  logic [SLOT_W-1:0]               tile_slot;
  logic [TAG_W-1:0]                tile_tag;
  logic [5:0]                      tile_column;
  logic [5:0]                      tile_row;
  logic [2:0][TILE_W-1:0]          tile_edge;
  logic [2:0][3:0][MULTIPLE_W-1:0] tile_odd_a;
  logic [2:0][3:0][MULTIPLE_W-1:0] tile_odd_b;

  // Pipeline handshakes
  logic              output_free;
  logic              pixel_free;
  logic              pixel_valid;
  logic              tile_work;
  logic              tile_issue;
  logic [BLOCKS-1:0] tile_left_after;
  logic              tile_finish;
  logic              tile_take;

  assign output_free = !block_valid || block_ready;
  assign pixel_free = !pixel_valid || output_free;
  assign tile_work = |tile_left || tile_last;
  assign tile_issue = tile_valid && tile_work && pixel_free;
  assign tile_left_after = tile_left & (tile_left - 1'b1);
  assign tile_finish = tile_valid && (!tile_work || (tile_issue && tile_left_after == '0));
  assign tile_take = head_valid && (!tile_valid || tile_finish);

  // Update the queue
  logic   push;
  logic   pop;
  entry_t push_entry;

  assign pop = tile_take && from_queue && group_done;
  assign push = tiles_valid && !(tile_take && !from_queue && group_done);

  always_comb begin
    push_entry = incoming;
    if (tile_take && !from_queue) begin
      push_entry.left = left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      queue_room <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      queue_room <= (COUNT_W'(QUEUE_DEPTH) - (count + COUNT_W'(push) - COUNT_W'(pop))) >= COUNT_W'(ROOM_LEVEL);
    end
  end

  // Clock each queue entry only when it is written
  // An entry is written whole on a push, and only its tile mask when the head keeps
  // tiles after one is taken.
  logic update;

  assign update = tile_take && from_queue && !group_done;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic   entry_push;
    logic   entry_update;
    logic   entry_clk;
    entry_t entry;

    assign entry_push = push && write_pointer == POINTER_W'(i);
    assign entry_update = update && read_pointer == POINTER_W'(i);

    vrast_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (entry_push || entry_update),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_push) begin
        entry <= push_entry;
      end else begin
        entry.left <= left_after;
      end
    end

    assign queue[i] = entry;
  end

  // Load the tile stage
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      tile_valid <= 1'b0;
      tile_left <= '0;
      tile_block <= '0;
      tile_last <= 1'b0;
    end else if (tile_take) begin
      tile_valid <= 1'b1;
      tile_left <= block_mask;
      tile_block <= first_block(block_mask);
      tile_last <= head.last && group_done;
    end else if (tile_finish) begin
      tile_valid <= 1'b0;
      tile_left <= '0;
      tile_block <= '0;
      tile_last <= 1'b0;
    end else if (tile_issue) begin
      tile_left <= tile_left_after;
      tile_block <= first_block(tile_left_after);
    end
  end

  // Clock the tile values only when a tile is taken
  logic tile_clk;

  vrast_clock_gate u_tile_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (tile_take),
    .test_enable (test_enable),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_slot <= head.slot;
    tile_tag <= head.tag;
    tile_column <= {head.group_x, tile_x};
    tile_row <= {head.group_y, tile_y};
    tile_edge <= tile_value;
    tile_odd_a <= odd_a;
    tile_odd_b <= odd_b;
  end

  // Take the next block of the tile from its register
  int block_index;

  assign block_index = int'(tile_block);

  // Form the pixel edge values of the block
  // Each pixel keeps floor(E / 32) at its corner, clamped to 24 bits; the sample offsets are
  // multiples of 32 with magnitude below 2^23 units, so the clamp never changes a test.
  logic [2:0][PIXELS_PER_CYCLE-1:0][PIXEL_W-1:0] pixel_edge;
  logic [2:0][3:0][PIXEL_W-1:0]                  sample_offset;

  always_comb begin
    int block_x;
    int block_y;
    block_x = block_index % 2;
    block_y = block_index / 2;
    for (int e = 0; e < 3; e++) begin
      for (int p = 0; p < PIXELS_PER_CYCLE; p++) begin
        logic [MULTIPLE_W-1:0] x_part;
        logic [MULTIPLE_W-1:0] y_part;
        logic [28:0]           sum;
        x_part = multiple(tile_odd_a[e], 4 * block_x + p % 4);
        y_part = multiple(tile_odd_b[e], BLOCK_ROWS * block_y + p / 4);
        sum = {tile_edge[e][TILE_W-1], tile_edge[e]}
            + {{3{x_part[MULTIPLE_W-1]}}, x_part, 3'd0}
            + {{3{y_part[MULTIPLE_W-1]}}, y_part, 3'd0};
        if (sum[28:23] == {6{sum[28]}}) begin
          pixel_edge[e][p] = sum[PIXEL_W-1:0];
        end else if (sum[28]) begin
          pixel_edge[e][p] = {1'b1, {(PIXEL_W-1){1'b0}}};
        end else begin
          pixel_edge[e][p] = {1'b0, {(PIXEL_W-1){1'b1}}};
        end
      end

      // Sample offsets (96, 32), (224, 96), (32, 160), (160, 224) in units of 32
      sample_offset[e][0] = {tile_odd_a[e][1][MULTIPLE_W-1], tile_odd_a[e][1]}
                          + {tile_odd_b[e][0][MULTIPLE_W-1], tile_odd_b[e][0]};
      sample_offset[e][1] = {tile_odd_a[e][3][MULTIPLE_W-1], tile_odd_a[e][3]}
                          + {tile_odd_b[e][1][MULTIPLE_W-1], tile_odd_b[e][1]};
      sample_offset[e][2] = {tile_odd_a[e][0][MULTIPLE_W-1], tile_odd_a[e][0]}
                          + {tile_odd_b[e][2][MULTIPLE_W-1], tile_odd_b[e][2]};
      sample_offset[e][3] = {tile_odd_a[e][2][MULTIPLE_W-1], tile_odd_a[e][2]}
                          + {tile_odd_b[e][3][MULTIPLE_W-1], tile_odd_b[e][3]};
    end
  end

  // Pixel stage state
  logic                                          pixel_last;
  logic                                          pixel_end_only;
  logic [SLOT_W-1:0]                             pixel_slot;
  logic [TAG_W-1:0]                              pixel_tag;
  logic [7:0]                                    pixel_quad_x;
  logic [7:0]                                    pixel_quad_y;
  logic [2:0][PIXELS_PER_CYCLE-1:0][PIXEL_W-1:0] pixel_value;
  logic [2:0][3:0][PIXEL_W-1:0]                  pixel_offset;

  always_ff @(posedge clk) begin
    if (reset || stop) begin
      pixel_valid <= 1'b0;
    end else if (pixel_free) begin
      pixel_valid <= tile_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_free && tile_issue) begin
      pixel_last <= tile_last && tile_left_after == '0;
      pixel_end_only <= tile_left == '0;
      pixel_slot <= tile_slot;
      pixel_tag <= tile_tag;
      pixel_quad_x <= {tile_column, 2'b00} + 8'(2 * (block_index % 2));
      pixel_quad_y <= {tile_row, 2'b00} + 8'((BLOCK_ROWS / 2) * (block_index / 2));
      pixel_value <= pixel_edge;
      pixel_offset <= sample_offset;
    end
  end

  // Test every sample of the block
  logic [QUAD_LANES-1:0][15:0] coverage;
  logic                        covered;

  always_comb begin
    for (int q = 0; q < QUAD_LANES; q++) begin
      for (int pp = 0; pp < 4; pp++) begin
        int p;
        p = (2 * (q / 2) + pp / 2) * 4 + 2 * (q % 2) + pp % 2;
        for (int s = 0; s < 4; s++) begin
          logic sample_in;
          sample_in = !pixel_end_only;
          for (int e = 0; e < 3; e++) begin
            logic [PIXEL_W:0] sum;
            sum = {pixel_value[e][p][PIXEL_W-1], pixel_value[e][p]}
                + {pixel_offset[e][s][PIXEL_W-1], pixel_offset[e][s]};
            if (sum[PIXEL_W]) begin
              sample_in = 1'b0;
            end
          end
          coverage[q][4 * pp + s] = sample_in;
        end
      end
    end
  end

  assign covered = |coverage;

  // Register the block for the quad output
  // A block without coverage is dropped, unless it ends the primitive.
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      block_valid <= 1'b0;
    end else if (output_free) begin
      block_valid <= pixel_valid && (covered || pixel_last);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && pixel_valid) begin
      block.slot <= pixel_slot;
      block.last <= pixel_last;
      for (int q = 0; q < QUAD_LANES; q++) begin
        quad_record_t lane;
        lane.zero = '0;
        lane.tag = pixel_tag;
        lane.slot = pixel_slot;
        lane.quad_x = pixel_quad_x + 8'(q % 2);
        lane.quad_y = pixel_quad_y + 8'(q / 2);
        lane.coverage = coverage[q];
        block.lanes[q] <= (coverage[q] != 16'd0) ? lane : '0;
      end
    end
  end

  assign idle = !from_queue && !tile_valid && !pixel_valid && !block_valid;

  // Check the queue room
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert (!(push && !pop && count == COUNT_W'(QUEUE_DEPTH)))
        else $error("vrast_fine: tile queue overflow");
    end
  end

endmodule
