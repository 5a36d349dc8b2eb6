// Vandalia-RAST shared types
package vrast_pkg;

  // Size
  localparam int PIXELS_PER_CYCLE = 8;
  localparam int QUAD_LANES = PIXELS_PER_CYCLE / 4;
  localparam int BLOCKS_PER_TILE = 64 / PIXELS_PER_CYCLE;
  localparam int BLOCK_INDEX_W = 3;

  // Number formats
  localparam int COORD_W = 24;
  localparam int STEP_W = 20;
  localparam int EDGE_W = 42;
  localparam int ZQ_W = 44;
  localparam int ZSLOPE_W = 32;
  localparam int SEQ_W = 16;
  localparam int TAG_W = 16;
  localparam int SLOT_W = 6;
  localparam int SLOTS = 64;
  localparam int GROUP_W = 5;
  localparam int QUAD_RECORD_W = 60;

  // Box edges inside their groups, in block columns of 4 pixels and in row pairs
  localparam int BOX_COLUMN_W = 2;
  localparam int BOX_ROW_W = 3;

  // Primitive record, one store entry
  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic empty;
    logic [GROUP_W-1:0] box_x0;
    logic [GROUP_W-1:0] box_x1;
    logic [GROUP_W-1:0] box_y0;
    logic [GROUP_W-1:0] box_y1;
    logic [BOX_COLUMN_W-1:0] box_column0;
    logic [BOX_COLUMN_W-1:0] box_column1;
    logic [BOX_ROW_W-1:0] box_row0;
    logic [BOX_ROW_W-1:0] box_row1;
    logic [GROUP_W-1:0] start_x;
    logic [GROUP_W-1:0] start_y;
    logic [2:0][STEP_W-1:0] edge_a;
    logic [2:0][STEP_W-1:0] edge_b;
    logic [2:0][EDGE_W-1:0] edge_start;
    logic [ZQ_W-1:0] z_start;
    logic [ZSLOPE_W-1:0] z_dx;
    logic [ZSLOPE_W-1:0] z_dy;
  } record_t;

  localparam int RECORD_W = $bits(record_t);
  localparam int STORE_WORD_W = 512;

  // Resume point inside the checkpoint primitive
  typedef struct packed {
    logic valid;
    logic [GROUP_W-1:0] group_x;
    logic [GROUP_W-1:0] group_y;
    logic [1:0] tile;
    logic [BLOCK_INDEX_W-1:0] block;
  } resume_t;

  // Walker to hierarchical Z, one 2x2 group of tiles, with the triangle's box
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic last;
    logic [GROUP_W-1:0] group_x;
    logic [GROUP_W-1:0] group_y;
    logic [GROUP_W-1:0] box_x0;
    logic [GROUP_W-1:0] box_x1;
    logic [GROUP_W-1:0] box_y0;
    logic [GROUP_W-1:0] box_y1;
    logic [BOX_COLUMN_W-1:0] box_column0;
    logic [BOX_COLUMN_W-1:0] box_column1;
    logic [BOX_ROW_W-1:0] box_row0;
    logic [BOX_ROW_W-1:0] box_row1;
    logic [3:0] tile_skip;
    logic [3:0] tile_no_test;
    logic [BLOCK_INDEX_W-1:0] resume_block;
    logic [2:0][STEP_W-1:0] edge_a;
    logic [2:0][STEP_W-1:0] edge_b;
    logic [2:0][EDGE_W-1:0] edge_value;
    logic [ZQ_W-1:0] z_value;
    logic [ZSLOPE_W-1:0] z_dx;
    logic [ZSLOPE_W-1:0] z_dy;
  } group_t;

  // Hierarchical Z to the tile queue, the accepted tiles of one group
  // A tile is accepted when it passes the test and holds a block of the box. block_mask
  // holds the blocks to rasterize in each tile, none in a tile that is not accepted.
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic last;
    logic [GROUP_W-1:0] group_x;
    logic [GROUP_W-1:0] group_y;
    logic [3:0] accept;
    logic [3:0] full;
    logic [3:0][BLOCKS_PER_TILE-1:0] block_mask;
    logic [2:0][STEP_W-1:0] edge_a;
    logic [2:0][STEP_W-1:0] edge_b;
    logic [2:0][EDGE_W-1:0] edge_value;
  } tile_group_t;

  // One quad record on the east port
  typedef struct packed {
    logic [5:0] zero;
    logic [TAG_W-1:0] tag;
    logic [SLOT_W-1:0] slot;
    logic [7:0] quad_y;
    logic [7:0] quad_x;
    logic [15:0] coverage;
  } quad_record_t;

  // Fine rasterizer to quad output, one block
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic last;
    logic [QUAD_LANES-1:0][QUAD_RECORD_W-1:0] lanes;
  } block_t;

endpackage
