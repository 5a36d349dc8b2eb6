// Triangle setup
module vrast_setup
  import vrast_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         reset_requested,

  // From the input
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  // To the store
  output logic         record_valid,
  output record_t      record,

  // Setup holds a beat
  output logic         busy
);

  localparam int PRODUCT_W = 2 * STEP_W;
  localparam int PIXEL_W = COORD_W - 8;
  localparam int DEPTH_PRODUCT_W = ZSLOPE_W + GROUP_W + 1;

  typedef logic signed [COORD_W-1:0] coord_t;
  typedef logic signed [STEP_W-1:0] step_t;
  typedef logic signed [PRODUCT_W-1:0] product_t;
  typedef logic signed [PIXEL_W-1:0] pixel_t;

  // Beat fields
  coord_t vertex_x [3];
  coord_t vertex_y [3];

  assign vertex_x[0] = beat_data[23:0];
  assign vertex_y[0] = beat_data[47:24];
  assign vertex_x[1] = beat_data[71:48];
  assign vertex_y[1] = beat_data[95:72];
  assign vertex_x[2] = beat_data[119:96];
  assign vertex_y[2] = beat_data[143:120];

  // Stage valids, one pulse a triangle each
  logic valid1;
  logic valid2;
  logic valid3;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      valid1 <= beat_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      record_valid <= valid3;
    end
  end

  assign busy = valid1 | valid2 | valid3 | record_valid;

  // Gate the stage clocks
  logic clk_operand;
  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;

  vrast_clock_gate u_gate1 (
    .clk         (clk),
    .reset       (reset),
    .enable      (beat_valid),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  vrast_clock_gate u_gate_operand (
    .clk         (clk),
    .reset       (reset),
    .enable      (beat_valid || valid1),
    .test_enable (test_enable),
    .gated_clk   (clk_operand)
  );

  vrast_clock_gate u_gate2 (
    .clk         (clk),
    .reset       (reset),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk2)
  );

  vrast_clock_gate u_gate3 (
    .clk         (clk),
    .reset       (reset),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk3)
  );

  vrast_clock_gate u_gate4 (
    .clk         (clk),
    .reset       (reset),
    .enable      (valid3),
    .test_enable (test_enable),
    .gated_clk   (clk4)
  );

  // ---------------------------------------------------------------------
  // Edge 1: differences, bounding box, start group
  // ---------------------------------------------------------------------

  // Find the extremes of the vertices
  coord_t min_x;
  coord_t max_x;
  coord_t min_y;
  coord_t max_y;

  always_comb begin
    min_x = vertex_x[0];
    max_x = vertex_x[0];
    min_y = vertex_y[0];
    max_y = vertex_y[0];
    for (int i = 1; i < 3; i++) begin
      if (vertex_x[i] < min_x) min_x = vertex_x[i];
      if (vertex_x[i] > max_x) max_x = vertex_x[i];
      if (vertex_y[i] < min_y) min_y = vertex_y[i];
      if (vertex_y[i] > max_y) max_y = vertex_y[i];
    end
  end

  // Convert to whole pixels
  // The last pixel column is ceil(max) - 1, which equals floor((max - 1) / 256).
  coord_t max_x_less;
  coord_t max_y_less;
  pixel_t pixel_x0;
  pixel_t pixel_x1;
  pixel_t pixel_y0;
  pixel_t pixel_y1;

  assign max_x_less = max_x - coord_t'(1);
  assign max_y_less = max_y - coord_t'(1);
  assign pixel_x0 = pixel_t'(min_x >>> 8);
  assign pixel_x1 = pixel_t'(max_x_less >>> 8);
  assign pixel_y0 = pixel_t'(min_y >>> 8);
  assign pixel_y1 = pixel_t'(max_y_less >>> 8);

  // Clip to the window and convert to groups
  logic [GROUP_W-1:0] box_gx0;
  logic [GROUP_W-1:0] box_gx1;
  logic [GROUP_W-1:0] box_gy0;
  logic [GROUP_W-1:0] box_gy1;
  logic               box_empty;

  assign box_gx0 = pixel_x0 < 0 ? 5'd0 : pixel_x0 > 511 ? 5'd31 : pixel_x0[8:4];
  assign box_gx1 = pixel_x1 < 0 ? 5'd0 : pixel_x1 > 511 ? 5'd31 : pixel_x1[8:4];
  assign box_gy0 = pixel_y0 < 0 ? 5'd0 : pixel_y0 > 511 ? 5'd31 : pixel_y0[8:4];
  assign box_gy1 = pixel_y1 < 0 ? 5'd0 : pixel_y1 > 511 ? 5'd31 : pixel_y1[8:4];

  assign box_empty = pixel_x1 < 0 || pixel_x0 > 511 || pixel_x0 > pixel_x1
                  || pixel_y1 < 0 || pixel_y0 > 511 || pixel_y0 > pixel_y1;

  // Place the box edges inside their groups
  // Columns are 4 pixels wide and rows are pairs. Only the clip at the window's
  // own edge applies, since a box clipped at the other one is empty.
  logic [BOX_COLUMN_W-1:0] box_column0;
  logic [BOX_COLUMN_W-1:0] box_column1;
  logic [BOX_ROW_W-1:0]    box_row0;
  logic [BOX_ROW_W-1:0]    box_row1;

  assign box_column0 = pixel_x0 < 0 ? 2'd0 : pixel_x0[3:2];
  assign box_column1 = pixel_x1 > 511 ? 2'd3 : pixel_x1[3:2];
  assign box_row0 = pixel_y0 < 0 ? 3'd0 : pixel_y0[3:1];
  assign box_row1 = pixel_y1 > 511 ? 3'd7 : pixel_y1[3:1];

  // Pick the top vertex's group
  // The top vertex has the smallest y, then the smallest x, then the lowest index.
  localparam int VERTEX_GROUP_W = COORD_W - 12;

  typedef logic signed [VERTEX_GROUP_W-1:0] vertex_group_t;

  logic          before_01;
  logic          before_02;
  logic          before_12;
  vertex_group_t top_gx;
  vertex_group_t top_gy;

  assign before_01 = vertex_y[0] < vertex_y[1] || (vertex_y[0] == vertex_y[1] && vertex_x[0] <= vertex_x[1]);
  assign before_02 = vertex_y[0] < vertex_y[2] || (vertex_y[0] == vertex_y[2] && vertex_x[0] <= vertex_x[2]);
  assign before_12 = vertex_y[1] < vertex_y[2] || (vertex_y[1] == vertex_y[2] && vertex_x[1] <= vertex_x[2]);

  always_comb begin
    if (before_01 && before_02) begin
      top_gx = vertex_x[0][COORD_W-1:12];
      top_gy = vertex_y[0][COORD_W-1:12];
    end else if (!before_01 && before_12) begin
      top_gx = vertex_x[1][COORD_W-1:12];
      top_gy = vertex_y[1][COORD_W-1:12];
    end else begin
      top_gx = vertex_x[2][COORD_W-1:12];
      top_gy = vertex_y[2][COORD_W-1:12];
    end
  end

  // Clamp the top vertex's group into the box
  logic [GROUP_W-1:0] start_gx;
  logic [GROUP_W-1:0] start_gy;

  always_comb begin
    if (top_gx < vertex_group_t'(box_gx0)) begin
      start_gx = box_gx0;
    end else if (top_gx > vertex_group_t'(box_gx1)) begin
      start_gx = box_gx1;
    end else begin
      start_gx = top_gx[GROUP_W-1:0];
    end
    if (top_gy < vertex_group_t'(box_gy0)) begin
      start_gy = box_gy0;
    end else if (top_gy > vertex_group_t'(box_gy1)) begin
      start_gy = box_gy1;
    end else begin
      start_gy = top_gy[GROUP_W-1:0];
    end
  end

  // Form the edge and corner differences
  // Inside the guard band each fits 20 signed bits, so the upper bits are dropped.
  coord_t start_x_sub;
  coord_t start_y_sub;
  step_t  edge_dx [3];
  step_t  edge_dy [3];
  step_t  corner_dx [3];
  step_t  corner_dy [3];

  assign start_x_sub = coord_t'({start_gx, 12'd0});
  assign start_y_sub = coord_t'({start_gy, 12'd0});

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_dx[i] = step_t'(vertex_x[(i + 1) % 3] - vertex_x[i]);
      edge_dy[i] = step_t'(vertex_y[(i + 1) % 3] - vertex_y[i]);
      corner_dx[i] = step_t'(start_x_sub - vertex_x[i]);
      corner_dy[i] = step_t'(start_y_sub - vertex_y[i]);
    end
  end

  // Register stage 1
  step_t              s1_edge_dx [3];
  step_t              s1_edge_dy [3];
  step_t              s1_corner_dx [1:2];
  step_t              s1_corner_dy [1:2];
  logic [GROUP_W-1:0] s1_box_x0;
  logic [GROUP_W-1:0] s1_box_x1;
  logic [GROUP_W-1:0] s1_box_y0;
  logic [GROUP_W-1:0] s1_box_y1;
  logic [BOX_COLUMN_W-1:0] s1_box_column0;
  logic [BOX_COLUMN_W-1:0] s1_box_column1;
  logic [BOX_ROW_W-1:0] s1_box_row0;
  logic [BOX_ROW_W-1:0] s1_box_row1;
  logic [GROUP_W-1:0] s1_start_x;
  logic [GROUP_W-1:0] s1_start_y;
  logic               s1_box_empty;
  logic [31:0]        s1_z0;
  logic [31:0]        s1_zx;
  logic [31:0]        s1_zy;
  logic [TAG_W-1:0]   s1_tag;

  always_ff @(posedge clk1) begin
    s1_edge_dx <= edge_dx;
    s1_edge_dy <= edge_dy;
    s1_corner_dx[1] <= corner_dx[1];
    s1_corner_dx[2] <= corner_dx[2];
    s1_corner_dy[1] <= corner_dy[1];
    s1_corner_dy[2] <= corner_dy[2];
    s1_box_x0 <= box_gx0;
    s1_box_x1 <= box_gx1;
    s1_box_y0 <= box_gy0;
    s1_box_y1 <= box_gy1;
    s1_box_column0 <= box_column0;
    s1_box_column1 <= box_column1;
    s1_box_row0 <= box_row0;
    s1_box_row1 <= box_row1;
    s1_start_x <= start_gx;
    s1_start_y <= start_gy;
    s1_box_empty <= box_empty;
    s1_z0 <= beat_data[175:144];
    s1_zx <= beat_data[207:176];
    s1_zy <= beat_data[239:208];
    s1_tag <= beat_data[255:240];
  end

  // ---------------------------------------------------------------------
  // Edges 2 and 3: four shared multipliers
  // ---------------------------------------------------------------------

  // Register the operands of each half
  // The first half's operands load from the beat at edge 1 and the second half's from
  // stage 1 at edge 2, so each multiplier starts from registers.
  // First half: the two area products and the products of edge 0.
  // Second half: the products of edges 1 and 2.
  step_t    operand_a [4];
  step_t    operand_b [4];
  product_t product [4];

  always_ff @(posedge clk_operand) begin
    if (valid1) begin
      operand_a[0] <= s1_corner_dx[1];
      operand_b[0] <= s1_edge_dy[1];
      operand_a[1] <= s1_corner_dy[1];
      operand_b[1] <= s1_edge_dx[1];
      operand_a[2] <= s1_corner_dx[2];
      operand_b[2] <= s1_edge_dy[2];
      operand_a[3] <= s1_corner_dy[2];
      operand_b[3] <= s1_edge_dx[2];
    end else begin
      operand_a[0] <= edge_dx[0];
      operand_b[0] <= edge_dy[2];
      operand_a[1] <= edge_dx[2];
      operand_b[1] <= edge_dy[0];
      operand_a[2] <= corner_dx[0];
      operand_b[2] <= edge_dy[0];
      operand_a[3] <= corner_dy[0];
      operand_b[3] <= edge_dx[0];
    end
  end

  // Check the beat spacing
  // The operand registers hold one half a cycle, so beats must come at least two cycles apart.
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert (!(beat_valid && valid1))
        else $error("vrast_setup: beat in the cycle after a beat");
    end
  end

  // Multiply
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = PRODUCT_W'(operand_a[i]) * PRODUCT_W'(operand_b[i]);
    end
  end

  // Multiply the depth slopes by the start group
  logic signed [DEPTH_PRODUCT_W-1:0] depth_product_x;
  logic signed [DEPTH_PRODUCT_W-1:0] depth_product_y;

  assign depth_product_x = DEPTH_PRODUCT_W'($signed(s1_zx)) * $signed({1'b0, s1_start_x});
  assign depth_product_y = DEPTH_PRODUCT_W'($signed(s1_zy)) * $signed({1'b0, s1_start_y});

  // Register stage 2, held for two cycles
  // The record stage still reads it in the cycle before edge 4.
  product_t                          s2_area_left;
  product_t                          s2_area_right;
  product_t                          s2_product_x0;
  product_t                          s2_product_y0;
  logic signed [DEPTH_PRODUCT_W-1:0] s2_depth_x;
  logic signed [DEPTH_PRODUCT_W-1:0] s2_depth_y;
  step_t                             s2_edge_dx [3];
  step_t                             s2_edge_dy [3];
  logic [GROUP_W-1:0]                s2_box_x0;
  logic [GROUP_W-1:0]                s2_box_x1;
  logic [GROUP_W-1:0]                s2_box_y0;
  logic [GROUP_W-1:0]                s2_box_y1;
  logic [BOX_COLUMN_W-1:0]           s2_box_column0;
  logic [BOX_COLUMN_W-1:0]           s2_box_column1;
  logic [BOX_ROW_W-1:0]              s2_box_row0;
  logic [BOX_ROW_W-1:0]              s2_box_row1;
  logic [GROUP_W-1:0]                s2_start_x;
  logic [GROUP_W-1:0]                s2_start_y;
  logic                              s2_box_empty;
  logic [31:0]                       s2_z0;
  logic [31:0]                       s2_zx;
  logic [31:0]                       s2_zy;
  logic [TAG_W-1:0]                  s2_tag;

  always_ff @(posedge clk2) begin
    s2_area_left <= product[0];
    s2_area_right <= product[1];
    s2_product_x0 <= product[2];
    s2_product_y0 <= product[3];
    s2_depth_x <= depth_product_x;
    s2_depth_y <= depth_product_y;
    s2_edge_dx <= s1_edge_dx;
    s2_edge_dy <= s1_edge_dy;
    s2_box_x0 <= s1_box_x0;
    s2_box_x1 <= s1_box_x1;
    s2_box_y0 <= s1_box_y0;
    s2_box_y1 <= s1_box_y1;
    s2_box_column0 <= s1_box_column0;
    s2_box_column1 <= s1_box_column1;
    s2_box_row0 <= s1_box_row0;
    s2_box_row1 <= s1_box_row1;
    s2_start_x <= s1_start_x;
    s2_start_y <= s1_start_y;
    s2_box_empty <= s1_box_empty;
    s2_z0 <= s1_z0;
    s2_zx <= s1_zx;
    s2_zy <= s1_zy;
    s2_tag <= s1_tag;
  end

  // Decide the orientation from the doubled area
  logic negative;
  logic zero_area;

  assign negative = s2_area_left < s2_area_right;
  assign zero_area = s2_area_left == s2_area_right;

  // Find the top-left edges
  // With A = sigma * dy and B = -sigma * dx, an edge is top-left when A > 0, or A = 0 and B > 0.
  logic [2:0] bias;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (s2_edge_dy[i] != 0) begin
        bias[i] = (s2_edge_dy[i] < 0) ^ negative;
      end else begin
        bias[i] = (s2_edge_dx[i] > 0) ^ negative;
      end
    end
  end

  // Sum the depth at the start group's corner
  logic signed [ZQ_W-1:0] depth_start;

  assign depth_start = (ZQ_W'($signed(s2_z0)) <<< 8)
                     + (ZQ_W'(s2_depth_x) <<< 4)
                     + (ZQ_W'(s2_depth_y) <<< 4);

  // Register stage 3
  product_t               s3_product_x1;
  product_t               s3_product_y1;
  product_t               s3_product_x2;
  product_t               s3_product_y2;
  logic                   s3_negative;
  logic                   s3_zero_area;
  logic [2:0]             s3_bias;
  logic [ZQ_W-1:0]        s3_depth_start;

  always_ff @(posedge clk3) begin
    s3_product_x1 <= product[0];
    s3_product_y1 <= product[1];
    s3_product_x2 <= product[2];
    s3_product_y2 <= product[3];
    s3_negative <= negative;
    s3_zero_area <= zero_area;
    s3_bias <= bias;
    s3_depth_start <= depth_start;
  end

  // ---------------------------------------------------------------------
  // Edge 4: record
  // ---------------------------------------------------------------------

  // Orient the edge values and subtract the bias
  // One adder per edge: sigma * (x - y) - bias is x + ~y + (1 - bias) with the operands swapped for sigma = -1.
  product_t              product_x [3];
  product_t              product_y [3];
  logic signed [EDGE_W-1:0] edge_start [3];

  assign product_x[0] = s2_product_x0;
  assign product_y[0] = s2_product_y0;
  assign product_x[1] = s3_product_x1;
  assign product_y[1] = s3_product_y1;
  assign product_x[2] = s3_product_x2;
  assign product_y[2] = s3_product_y2;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (s3_negative) begin
        edge_start[i] = EDGE_W'(product_y[i]) + ~EDGE_W'(product_x[i]) + EDGE_W'(!s3_bias[i]);
      end else begin
        edge_start[i] = EDGE_W'(product_x[i]) + ~EDGE_W'(product_y[i]) + EDGE_W'(!s3_bias[i]);
      end
    end
  end

  // Orient the coefficients
  step_t edge_a [3];
  step_t edge_b [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_a[i] = s3_negative ? -s2_edge_dy[i] : s2_edge_dy[i];
      edge_b[i] = s3_negative ? s2_edge_dx[i] : -s2_edge_dx[i];
    end
  end

  // Register the record
  always_ff @(posedge clk4) begin
    record.tag <= s2_tag;
    record.empty <= s3_zero_area | s2_box_empty;
    record.box_x0 <= s2_box_x0;
    record.box_x1 <= s2_box_x1;
    record.box_y0 <= s2_box_y0;
    record.box_y1 <= s2_box_y1;
    record.box_column0 <= s2_box_column0;
    record.box_column1 <= s2_box_column1;
    record.box_row0 <= s2_box_row0;
    record.box_row1 <= s2_box_row1;
    record.start_x <= s2_start_x;
    record.start_y <= s2_start_y;
    for (int i = 0; i < 3; i++) begin
      record.edge_a[i] <= edge_a[i];
      record.edge_b[i] <= edge_b[i];
      record.edge_start[i] <= edge_start[i];
    end
    record.z_start <= s3_depth_start;
    record.z_dx <= s2_zx;
    record.z_dy <= s2_zy;
  end

endmodule
