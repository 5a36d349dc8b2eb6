// Fine rasterizer unit testbench
module fine_tb;
  import vrast_pkg::*;

  localparam int BLOCK_ROWS = PIXELS_PER_CYCLE / 4;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #20000000;
    $display("fine_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  logic        tiles_valid = 1'b0;
  tile_group_t tiles;
  logic        queue_room;
  logic        block_valid;
  block_t      block;
  logic        block_ready = 1'b1;
  logic        stop = 1'b0;
  logic        idle;

  vrast_fine dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .reset_requested (1'b0),
    .tiles_valid (tiles_valid),
    .tiles       (tiles),
    .queue_room  (queue_room),
    .block_valid (block_valid),
    .block       (block),
    .block_ready (block_ready),
    .stop        (stop),
    .idle        (idle)
  );

  // Triangle in subpixel units
  typedef struct {
    longint x [3];
    longint y [3];
    longint a [3];
    longint b [3];
    int     bias [3];
    int     sigma;
    logic   top_left [3];
  } triangle_t;

  function automatic longint raw_edge(input triangle_t t, input int i, input longint x, input longint y);
    int j;
    j = (i + 1) % 3;
    return (x - t.x[i]) * (t.y[j] - t.y[i]) - (y - t.y[i]) * (t.x[j] - t.x[i]);
  endfunction

  // Set up the edges as the specification states
  function automatic triangle_t make_triangle(input longint x0, input longint y0, input longint x1,
                                              input longint y1, input longint x2, input longint y2);
    triangle_t t;
    longint area;
    t.x[0] = x0; t.y[0] = y0;
    t.x[1] = x1; t.y[1] = y1;
    t.x[2] = x2; t.y[2] = y2;
    t.sigma = 1;
    area = raw_edge(t, 0, x2, y2);
    if (area < 0) t.sigma = -1;
    for (int i = 0; i < 3; i++) begin
      int j;
      j = (i + 1) % 3;
      t.a[i] = t.sigma * (t.y[j] - t.y[i]);
      t.b[i] = -t.sigma * (t.x[j] - t.x[i]);
      t.top_left[i] = t.a[i] > 0 || (t.a[i] == 0 && t.b[i] > 0);
      t.bias[i] = t.top_left[i] ? 0 : 1;
    end
    return t;
  endfunction

  // Evaluate one sample directly with the edge rule
  function automatic logic sample_covered(input triangle_t t, input longint x, input longint y);
    for (int i = 0; i < 3; i++) begin
      longint f;
      f = t.sigma * raw_edge(t, i, x, y);
      if (f < 0 || (f == 0 && !t.top_left[i])) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic longint edge_value(input triangle_t t, input int i, input longint x, input longint y);
    return t.sigma * raw_edge(t, i, x, y) - t.bias[i];
  endfunction

  // Tile classes from the corner values
  function automatic logic tile_outside(input triangle_t t, input int tile_x, input int tile_y);
    for (int i = 0; i < 3; i++) begin
      int negative;
      negative = 0;
      for (int c = 0; c < 4; c++) begin
        if (edge_value(t, i, longint'(tile_x * 8 + 8 * (c % 2)) * 256, longint'(tile_y * 8 + 8 * (c / 2)) * 256) < 0) negative++;
      end
      if (negative == 4) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Block mask from the corner values
  // A block is skipped when, for some edge, all four of its corners are negative.
  function automatic logic block_reachable(input triangle_t t, input int block_px, input int block_py);
    for (int i = 0; i < 3; i++) begin
      int negative;
      negative = 0;
      for (int c = 0; c < 4; c++) begin
        if (edge_value(t, i, longint'(block_px + 4 * (c % 2)) * 256,
                       longint'(block_py + BLOCK_ROWS * (c / 2)) * 256) < 0) negative++;
      end
      if (negative == 4) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Expected beat
  typedef struct {
    logic [QUAD_LANES-1:0][QUAD_RECORD_W-1:0] lanes;
    logic [SLOT_W-1:0] slot;
    logic last_primitive_beat;
  } beat_t;

  beat_t expected [$];
  int    expected_ends [$];

  // Groups waiting for the tile bus
  tile_group_t pending [$];

  // Build the groups and expected beats of a triangle
  task automatic add_triangle(input triangle_t t, input logic [SLOT_W-1:0] slot, input logic [TAG_W-1:0] tag,
                              input int resume_mode);
    int min_x;
    int max_x;
    int min_y;
    int max_y;
    int gx0;
    int gx1;
    int gy0;
    int gy1;
    int group_count;
    int group_index;
    int resume_group;
    int resume_tile;
    int resume_block;
    int sample_x [4];
    int sample_y [4];
    tile_group_t groups [$];
    beat_t beats [$];
    sample_x = '{96, 224, 32, 160};
    sample_y = '{32, 96, 160, 224};

    // Box in whole pixels, clipped to the window
    min_x = int'(t.x[0] < t.x[1] ? (t.x[0] < t.x[2] ? t.x[0] : t.x[2]) : (t.x[1] < t.x[2] ? t.x[1] : t.x[2]));
    max_x = int'(t.x[0] > t.x[1] ? (t.x[0] > t.x[2] ? t.x[0] : t.x[2]) : (t.x[1] > t.x[2] ? t.x[1] : t.x[2]));
    min_y = int'(t.y[0] < t.y[1] ? (t.y[0] < t.y[2] ? t.y[0] : t.y[2]) : (t.y[1] < t.y[2] ? t.y[1] : t.y[2]));
    max_y = int'(t.y[0] > t.y[1] ? (t.y[0] > t.y[2] ? t.y[0] : t.y[2]) : (t.y[1] > t.y[2] ? t.y[1] : t.y[2]));
    gx0 = (min_x >>> 8) >>> 4;
    gy0 = (min_y >>> 8) >>> 4;
    gx1 = (((max_x + 255) >>> 8) - 1) >>> 4;
    gy1 = (((max_y + 255) >>> 8) - 1) >>> 4;
    if (gx0 < 0) gx0 = 0;
    if (gy0 < 0) gy0 = 0;
    if (gx1 > 31) gx1 = 31;
    if (gy1 > 31) gy1 = 31;
    if (gx1 < gx0 || gy1 < gy0) begin
      gx1 = gx0;
      gy1 = gy0;
    end

    // Make the groups in raster order
    for (int gy = gy0; gy <= gy1; gy++) begin
      for (int gx = gx0; gx <= gx1; gx++) begin
        tile_group_t g;
        g = '0;
        g.slot = slot;
        g.tag = tag;
        g.group_x = GROUP_W'(gx);
        g.group_y = GROUP_W'(gy);
        for (int i = 0; i < 3; i++) begin
          g.edge_a[i] = STEP_W'(t.a[i]);
          g.edge_b[i] = STEP_W'(t.b[i]);
          g.edge_value[i] = EDGE_W'(edge_value(t, i, longint'(gx) * 4096, longint'(gy) * 4096));
        end
        for (int k = 0; k < 4; k++) begin
          g.accept[k] = !tile_outside(t, 2 * gx + k % 2, 2 * gy + k / 2);
        end
        groups.push_back(g);
      end
    end

    // Resume inside a tile that has coverage
    resume_group = -1;
    resume_tile = 0;
    resume_block = 0;
    if (resume_mode != 0) begin
      for (int i = 0; i < groups.size() && resume_group < 0; i++) begin
        if (groups[i].accept != 0 && $urandom_range(0, 2) == 0) begin
          resume_group = i;
        end
      end
      if (resume_group < 0) resume_group = 0;
      resume_tile = $urandom_range(0, 3);
      resume_block = $urandom_range(0, 64 / PIXELS_PER_CYCLE - 1);
      for (int k = 0; k < resume_tile; k++) groups[resume_group].accept[k] = 1'b0;
      for (int i = 0; i < resume_group; i++) void'(groups.pop_front());
      resume_group = 0;
    end

    // Block masks as hierarchical Z gives them, with the blocks before a resume dropped
    for (int i = 0; i < groups.size(); i++) begin
      for (int k = 0; k < 4; k++) begin
        for (int blk = 0; blk < 64 / PIXELS_PER_CYCLE; blk++) begin
          int block_px;
          int block_py;
          block_px = (2 * int'(groups[i].group_x) + k % 2) * 8 + 4 * (blk % 2);
          block_py = (2 * int'(groups[i].group_y) + k / 2) * 8 + BLOCK_ROWS * (blk / 2);
          groups[i].block_mask[k][blk] = groups[i].accept[k] && block_reachable(t, block_px, block_py)
                                      && !(i == resume_group && k == resume_tile && blk <= resume_block);
        end
      end
    end

    // Mark the last group and send those with work
    groups[groups.size() - 1].last = 1'b1;
    for (int i = 0; i < groups.size(); i++) begin
      if (groups[i].accept != 0 || groups[i].last) begin
        pending.push_back(groups[i]);
      end
    end

    // Expected beats, tiles in order and blocks in row order
    for (int i = 0; i < groups.size(); i++) begin
      for (int k = 0; k < 4; k++) begin
        if (!groups[i].accept[k]) continue;
        for (int blk = 0; blk < 64 / PIXELS_PER_CYCLE; blk++) begin
          beat_t beat;
          logic any;
          int block_px;
          int block_py;
          if (i == resume_group && k == resume_tile && blk <= resume_block) continue;
          block_px = (2 * int'(groups[i].group_x) + k % 2) * 8 + 4 * (blk % 2);
          block_py = (2 * int'(groups[i].group_y) + k / 2) * 8 + BLOCK_ROWS * (blk / 2);
          any = 1'b0;
          beat.lanes = '0;
          beat.slot = slot;
          beat.last_primitive_beat = 1'b0;
          for (int q = 0; q < QUAD_LANES; q++) begin
            quad_record_t record;
            record = '0;
            for (int p = 0; p < 4; p++) begin
              int px;
              int py;
              px = block_px + 2 * (q % 2) + p % 2;
              py = block_py + 2 * (q / 2) + p / 2;
              for (int s = 0; s < 4; s++) begin
                record.coverage[4 * p + s] = sample_covered(t, longint'(px) * 256 + sample_x[s], longint'(py) * 256 + sample_y[s]);
              end
            end
            if (record.coverage != 0) begin
              record.quad_x = 8'((block_px / 2) + q % 2);
              record.quad_y = 8'((block_py / 2) + q / 2);
              record.slot = slot;
              record.tag = tag;
              beat.lanes[q] = record;
              any = 1'b1;
            end
          end
          if (any) beats.push_back(beat);
        end
      end
    end
    if (beats.size() > 0) begin
      beats[beats.size() - 1].last_primitive_beat = 1'b1;
    end
    foreach (beats[i]) expected.push_back(beats[i]);
    expected_ends.push_back(int'(slot));
  endtask

  // Feed the tile bus as hierarchical Z does
  // The room is registered once, and three stages follow the read.
  logic        room_seen = 1'b0;
  logic [1:0]  stage_valid = '0;
  tile_group_t stage [2];
  int          gap_percent = 0;
  int          ready_percent = 100;
  logic        flush = 1'b0;

  always @(posedge clk) begin
    if (reset || flush) begin
      room_seen <= 1'b0;
      stage_valid <= '0;
      tiles_valid <= 1'b0;
    end else begin
      room_seen <= queue_room;
      tiles_valid <= stage_valid[1];
      tiles <= stage[1];
      stage_valid[1] <= stage_valid[0];
      stage[1] <= stage[0];
      if (room_seen && pending.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        stage_valid[0] <= 1'b1;
        stage[0] <= pending.pop_front();
      end else begin
        stage_valid[0] <= 1'b0;
      end
      block_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // Compare the blocks that leave
  int  beats_seen = 0;
  int  ends_seen = 0;
  logic open_end = 1'b0;
  always @(posedge clk) begin
    if (!reset && block_valid && block_ready) begin
      logic empty;
      empty = block.lanes == '0;
      if (!empty) begin
        if (expected.size() == 0) begin
          $display("fine_tb: unexpected beat at cycle %0d", cycle);
          errors++;
        end else begin
          beat_t x;
          x = expected.pop_front();
          if (block.lanes !== x.lanes || block.slot !== x.slot) begin
            if (errors < 10) begin
              $display("fine_tb: beat mismatch at cycle %0d", cycle);
              for (int q = 0; q < QUAD_LANES; q++) begin
                $display("  lane %0d got %h expected %h", q, block.lanes[q], x.lanes[q]);
              end
            end
            errors++;
          end
          if (block.last && !x.last_primitive_beat) begin
            $display("fine_tb: last mark on a beat before the primitive's last at cycle %0d", cycle);
            errors++;
          end
          beats_seen++;
        end
      end
      if (block.last) begin
        if (expected_ends.size() == 0 || int'(block.slot) != expected_ends[0]) begin
          $display("fine_tb: unexpected primitive end at cycle %0d", cycle);
          errors++;
        end else begin
          void'(expected_ends.pop_front());
          if (expected.size() > 0 && expected[0].slot == block.slot && !expected[0].last_primitive_beat) begin
            $display("fine_tb: primitive ended before its beats at cycle %0d", cycle);
            errors++;
          end
        end
        ends_seen++;
      end
    end
  end

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((pending.size() > 0 || stage_valid != 0 || tiles_valid || !idle) && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic longint random_coordinate(input int low, input int high);
    longint value;
    value = longint'($urandom_range(0, (high - low) * 256)) + longint'(low) * 256;
    if ($urandom_range(0, 1) == 0) value = value & ~longint'(31);
    return value;
  endfunction

  initial begin
    triangle_t t;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    // First block latency from an empty queue
    $display("fine_tb: first block latency, PIXELS_PER_CYCLE %0d", PIXELS_PER_CYCLE);
    begin
      int start;
      int latency;
      t = make_triangle(0, 0, 64 * 256, 0, 0, 64 * 256);
      add_triangle(t, 6'd1, 16'h1111, 0);
      @(posedge clk);
      while (!tiles_valid) @(posedge clk);
      start = cycle;
      while (!block_valid) @(posedge clk);
      latency = cycle - start;
      if (latency != 3) begin
        $display("fine_tb: first block %0d edges after the tile bus, expected 3", latency);
        errors++;
      end
      wait_drained();
    end

    // Small and medium triangles, some with ties on sample positions
    $display("fine_tb: random triangles");
    for (int i = 0; i < 150; i++) begin
      int size;
      int cx;
      int cy;
      size = (i % 3 == 0) ? 6 : ((i % 3 == 1) ? 24 : 70);
      cx = $urandom_range(0, 480);
      cy = $urandom_range(0, 480);
      t = make_triangle(random_coordinate(cx - size, cx + size), random_coordinate(cy - size, cy + size),
                        random_coordinate(cx - size, cx + size), random_coordinate(cy - size, cy + size),
                        random_coordinate(cx - size, cx + size), random_coordinate(cy - size, cy + size));
      add_triangle(t, 6'(i), 16'(i * 7), 0);
    end
    wait_drained();
    $display("fine_tb: %0d beats, %0d ends", beats_seen, ends_seen);

    // Backpressure and gaps
    $display("fine_tb: backpressure");
    ready_percent = 40;
    gap_percent = 30;
    for (int i = 0; i < 60; i++) begin
      int cx;
      int cy;
      cx = $urandom_range(0, 480);
      cy = $urandom_range(0, 480);
      t = make_triangle(random_coordinate(cx - 30, cx + 30), random_coordinate(cy - 30, cy + 30),
                        random_coordinate(cx - 30, cx + 30), random_coordinate(cy - 30, cy + 30),
                        random_coordinate(cx - 30, cx + 30), random_coordinate(cy - 30, cy + 30));
      add_triangle(t, 6'(i), 16'(i), 0);
    end
    wait_drained();
    ready_percent = 100;
    gap_percent = 0;

    // Resume inside a tile
    $display("fine_tb: resume");
    for (int i = 0; i < 40; i++) begin
      int cx;
      int cy;
      cx = $urandom_range(0, 480);
      cy = $urandom_range(0, 480);
      t = make_triangle(random_coordinate(cx - 40, cx + 40), random_coordinate(cy - 40, cy + 40),
                        random_coordinate(cx - 40, cx + 40), random_coordinate(cy - 40, cy + 40),
                        random_coordinate(cx - 40, cx + 40), random_coordinate(cy - 40, cy + 40));
      add_triangle(t, 6'(i), 16'(i), 1);
    end
    wait_drained();

    // Guard band vertices and one triangle over the whole window
    $display("fine_tb: guard band");
    t = make_triangle(-512 * 256, -512 * 256, 1023 * 256 + 255, -300 * 256 + 17, -100 * 256 + 3, 1023 * 256);
    add_triangle(t, 6'd9, 16'h9999, 0);
    t = make_triangle(1000 * 256 + 5, -400 * 256, 20 * 256 + 100, 300 * 256 + 7, 1023 * 256, 1023 * 256 - 9);
    add_triangle(t, 6'd10, 16'haaaa, 0);
    t = make_triangle(-512 * 256, 100 * 256, 1023 * 256, 101 * 256 + 3, 200 * 256, 103 * 256);
    add_triangle(t, 6'd11, 16'hbbbb, 0);
    wait_drained();

    // Stop with work queued, then carry on
    $display("fine_tb: stop");
    begin
      t = make_triangle(0, 0, 200 * 256, 0, 0, 200 * 256);
      add_triangle(t, 6'd12, 16'hcccc, 0);
      repeat (60) @(posedge clk);
      stop <= 1'b1;
      flush <= 1'b1;
      pending.delete();
      @(posedge clk);
      stop <= 1'b0;
      flush <= 1'b0;
      @(posedge clk);
      expected.delete();
      expected_ends.delete();
      if (!idle) begin
        $display("fine_tb: not idle after stop");
        errors++;
      end
      repeat (6) @(posedge clk);
      t = make_triangle(10 * 256, 10 * 256, 90 * 256, 30 * 256, 40 * 256, 80 * 256);
      add_triangle(t, 6'd13, 16'hdddd, 0);
      wait_drained();
    end

    if (expected.size() != 0 || expected_ends.size() != 0) begin
      $display("fine_tb: %0d beats and %0d ends never sent", expected.size(), expected_ends.size());
      errors++;
    end
    $display("fine_tb: %0d beats, %0d ends checked", beats_seen, ends_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("fine_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
