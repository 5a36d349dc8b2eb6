// Coarse walker
module vrast_walker
  import vrast_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              reset_requested,

  // From the store
  input  logic              walk_valid,
  input  record_t           walk_record,
  input  logic [SLOT_W-1:0] walk_slot,
  output logic              walk_ready,

  // Resume point for the next record taken
  input  resume_t           resume,

  // To hierarchical Z
  output logic              group_valid,
  output group_t            group,
  input  logic              group_stall,

  // Capture
  input  logic              stop,
  output logic              idle
);

  // Walk state
  logic               walking;
  logic               seeking;
  logic               moving_east;
  logic               start_row;
  logic [GROUP_W-1:0] box_x0;
  logic [GROUP_W-1:0] box_x1;
  logic [GROUP_W-1:0] box_y1;
  logic [GROUP_W-1:0] start_x;
  logic [GROUP_W-1:0] resume_x;
  logic [GROUP_W-1:0] resume_y;
  logic [1:0]         resume_tile;
  logic [2:0][EDGE_W-1:0] saved_edge;
  logic [ZQ_W-1:0]    saved_z;

  // Handshakes
  logic take;
  logic advance;
  logic finish;

  assign walk_ready = !walking && !stop;
  assign take = walk_valid && !walking && !stop;
  assign advance = walking && (seeking || !group_stall);
  assign finish = advance && group.last;
  assign idle = !walking;

  // Decide the next position
  // The start row is walked east first, then west from the group left of the start.
  logic               row_end;
  logic               turn_back;
  logic               step_down;
  logic [GROUP_W-1:0] next_x;
  logic [GROUP_W-1:0] next_y;
  logic               next_east;
  logic               next_start_row;
  logic               next_row_end;
  logic               next_last;

  assign row_end = moving_east ? (group.group_x == box_x1) : (group.group_x == box_x0);
  assign turn_back = start_row && row_end && (start_x != box_x0);
  assign step_down = row_end && !turn_back;

  always_comb begin
    next_x = group.group_x;
    next_y = group.group_y;
    next_east = moving_east;
    next_start_row = start_row;
    if (turn_back) begin
      next_x = start_x - 1'b1;
      next_east = 1'b0;
      next_start_row = 1'b0;
    end else if (step_down) begin
      next_y = group.group_y + 1'b1;
      next_east = !moving_east;
      next_start_row = 1'b0;
    end else if (moving_east) begin
      next_x = group.group_x + 1'b1;
    end else begin
      next_x = group.group_x - 1'b1;
    end
  end

  assign next_row_end = next_east ? (next_x == box_x1) : (next_x == box_x0);
  assign next_last = next_row_end
                  && !(next_start_row && (start_x != box_x0))
                  && (next_y == box_y1);

  // Step the edge and depth values
  // One adder each: the operand is the cursor or the saved start, plus or minus a step.
  logic                   use_saved;
  logic                   use_b;
  logic                   subtract;
  logic [2:0][EDGE_W-1:0] next_edge;
  logic [ZQ_W-1:0]        next_z;

  assign use_saved = turn_back;
  assign use_b = step_down;
  assign subtract = turn_back || (!row_end && !moving_east);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [EDGE_W-1:0] base;
      logic [EDGE_W-1:0] step;
      base = use_saved ? saved_edge[i] : group.edge_value[i];
      if (use_b) begin
        step = {{(EDGE_W-STEP_W-12){group.edge_b[i][STEP_W-1]}}, group.edge_b[i], 12'd0};
      end else begin
        step = {{(EDGE_W-STEP_W-12){group.edge_a[i][STEP_W-1]}}, group.edge_a[i], 12'd0};
      end
      next_edge[i] = base + (step ^ {EDGE_W{subtract}}) + {{(EDGE_W-1){1'b0}}, subtract};
    end
  end

  always_comb begin
    logic [ZQ_W-1:0] base;
    logic [ZQ_W-1:0] step;
    base = use_saved ? saved_z : group.z_value;
    if (use_b) begin
      step = {{(ZQ_W-ZSLOPE_W-4){group.z_dy[ZSLOPE_W-1]}}, group.z_dy, 4'd0};
    end else begin
      step = {{(ZQ_W-ZSLOPE_W-4){group.z_dx[ZSLOPE_W-1]}}, group.z_dx, 4'd0};
    end
    next_z = base + (step ^ {ZQ_W{subtract}}) + {{(ZQ_W-1){1'b0}}, subtract};
  end

  // Place the first group of a record
  logic               first_last;
  logic               first_hit;

  assign first_last = (walk_record.start_x == walk_record.box_x1)
                   && (walk_record.start_x == walk_record.box_x0)
                   && (walk_record.start_y == walk_record.box_y1);
  assign first_hit = (walk_record.start_x == resume.group_x)
                  && (walk_record.start_y == resume.group_y);

  // Mark the resume group
  // Tiles ahead of the resume tile are skipped, the resume tile goes untested.
  // A walk that ends without meeting the resume group sends its last group empty.
  function automatic logic [3:0] tiles_before(input logic [1:0] tile);
    logic [3:0] mask;
    for (int t = 0; t < 4; t++) begin
      mask[t] = t < int'(tile);
    end
    return mask;
  endfunction

  logic       next_hit;
  logic       next_seeking;
  logic [3:0] next_skip;
  logic [3:0] next_no_test;

  assign next_hit = (next_x == resume_x) && (next_y == resume_y);
  assign next_seeking = seeking && !next_hit && !next_last;

  always_comb begin
    next_skip = 4'b0000;
    next_no_test = 4'b0000;
    if (seeking && next_hit) begin
      next_skip = tiles_before(resume_tile);
      next_no_test = 4'b0001 << resume_tile;
    end else if (seeking && next_last) begin
      next_skip = 4'b1111;
    end
  end

  // Control state
  always_ff @(posedge clk) begin
    if (reset || stop) begin
      walking <= 1'b0;
      seeking <= 1'b0;
      group_valid <= 1'b0;
    end else if (take) begin
      walking <= 1'b1;
      seeking <= resume.valid && !walk_record.empty && !first_hit && !first_last;
      group_valid <= !(resume.valid && !walk_record.empty && !first_hit && !first_last);
    end else if (finish) begin
      walking <= 1'b0;
      seeking <= 1'b0;
      group_valid <= 1'b0;
    end else if (advance) begin
      seeking <= next_seeking;
      group_valid <= !next_seeking;
    end
  end

  // Check that the walk starts on the box's north row
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable && take && !walk_record.empty) begin
      assert (walk_record.start_y == walk_record.box_y0)
        else $error("vrast_walker: start row %0d is not the box's north row %0d",
                    walk_record.start_y, walk_record.box_y0);
    end
  end

  // Cursor and group register
  // They are clocked only when a record is taken or the cursor moves. The group
  // register's copy of the box is apart from the cursor's, so hierarchical Z
  // adds no load to the walk's loop.
  logic cursor_clk;

  vrast_clock_gate u_cursor_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (take || (advance && !group.last)),
    .test_enable (test_enable),
    .gated_clk   (cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    if (take) begin
      box_x0 <= walk_record.box_x0;
      box_x1 <= walk_record.box_x1;
      box_y1 <= walk_record.box_y1;
      start_x <= walk_record.start_x;
      resume_x <= resume.group_x;
      resume_y <= resume.group_y;
      resume_tile <= resume.tile;
      saved_edge <= walk_record.edge_start;
      saved_z <= walk_record.z_start;
      moving_east <= 1'b1;
      start_row <= 1'b1;
      group.slot <= walk_slot;
      group.tag <= walk_record.tag;
      group.group_x <= walk_record.start_x;
      group.group_y <= walk_record.start_y;
      group.box_x0 <= walk_record.box_x0;
      group.box_x1 <= walk_record.box_x1;
      group.box_y0 <= walk_record.box_y0;
      group.box_y1 <= walk_record.box_y1;
      group.box_column0 <= walk_record.box_column0;
      group.box_column1 <= walk_record.box_column1;
      group.box_row0 <= walk_record.box_row0;
      group.box_row1 <= walk_record.box_row1;
      group.edge_a <= walk_record.edge_a;
      group.edge_b <= walk_record.edge_b;
      group.edge_value <= walk_record.edge_start;
      group.z_value <= walk_record.z_start;
      group.z_dx <= walk_record.z_dx;
      group.z_dy <= walk_record.z_dy;
      group.resume_block <= resume.block;
      if (walk_record.empty) begin
        group.last <= 1'b1;
        group.tile_skip <= 4'b1111;
        group.tile_no_test <= 4'b0000;
      end else begin
        group.last <= first_last;
        group.tile_skip <= 4'b0000;
        group.tile_no_test <= 4'b0000;
        if (resume.valid && first_hit) begin
          group.tile_skip <= tiles_before(resume.tile);
          group.tile_no_test <= 4'b0001 << resume.tile;
        end else if (resume.valid && first_last) begin
          group.tile_skip <= 4'b1111;
        end
      end
    end else begin
      moving_east <= next_east;
      start_row <= next_start_row;
      group.group_x <= next_x;
      group.group_y <= next_y;
      group.edge_value <= next_edge;
      group.z_value <= next_z;
      group.last <= next_last;
      group.tile_skip <= next_skip;
      group.tile_no_test <= next_no_test;
    end
  end

endmodule
