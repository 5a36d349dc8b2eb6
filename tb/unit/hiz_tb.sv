// Hierarchical Z unit testbench
module hiz_tb;
  import vrast_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #5000000;
    $display("hiz_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  logic        group_valid = 1'b0;
  group_t      group;
  logic        group_stall;
  logic        tiles_valid;
  tile_group_t tiles;
  logic        queue_room = 1'b1;
  logic        depth_greater = 1'b0;
  logic        clear = 1'b0;
  logic        clearing;
  logic        stop = 1'b0;
  logic        idle;
  logic [2:0]  tiles_rejected;

  vrast_hiz dut (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .reset_requested (1'b0),
    .group_valid    (group_valid),
    .group          (group),
    .group_stall    (group_stall),
    .tiles_valid    (tiles_valid),
    .tiles          (tiles),
    .queue_room     (queue_room),
    .depth_greater  (depth_greater),
    .clear          (clear),
    .clearing       (clearing),
    .stop           (stop),
    .idle           (idle),
    .tiles_rejected (tiles_rejected)
  );

  // Reference bounds of every tile
  int model_min [4096];
  int model_max [4096];

  function automatic void model_clear();
    for (int i = 0; i < 4096; i++) begin
      model_min[i] = 0;
      model_max[i] = 65535;
    end
  endfunction

  function automatic int clamp_depth(input longint value);
    if (value < 0) return 0;
    if (value > 65535) return 65535;
    return int'(value);
  endfunction

  // Expected output of a group
  typedef struct {
    logic [3:0] accept;
    logic [3:0] full;
    logic [3:0][BLOCKS_PER_TILE-1:0] block_mask;
    logic       last;
    int         x;
    int         y;
  } expect_t;

  // Pixels of the group inside the box, west, east, north and south
  // Only a group on an edge of the box can hold pixels outside it.
  function automatic void box_pixels(input group_t g, output int x0, output int x1, output int y0, output int y1);
    x0 = g.group_x == g.box_x0 ? 4 * int'(g.box_column0) : 0;
    x1 = g.group_x == g.box_x1 ? 4 * int'(g.box_column1) + 3 : 15;
    y0 = g.group_y == g.box_y0 ? 2 * int'(g.box_row0) : 0;
    y1 = g.group_y == g.box_y1 ? 2 * int'(g.box_row1) + 1 : 15;
  endfunction

  // Blocks of a tile inside the box
  function automatic logic [BLOCKS_PER_TILE-1:0] model_box_mask(input group_t g, input int t);
    logic [BLOCKS_PER_TILE-1:0] mask;
    int rows;
    int x0;
    int x1;
    int y0;
    int y1;
    rows = PIXELS_PER_CYCLE / 4;
    box_pixels(g, x0, x1, y0, y1);
    for (int k = 0; k < BLOCKS_PER_TILE; k++) begin
      int px;
      int py;
      px = 8 * (t % 2) + 4 * (k % 2);
      py = 8 * (t / 2) + rows * (k / 2);
      mask[k] = px + 3 >= x0 && px <= x1 && py + rows - 1 >= y0 && py <= y1;
    end
    return mask;
  endfunction

  // Blocks of an accepted tile that an edge can cover, less those outside the box and before a resume
  // A block is skipped when, for some edge, all four of its corners are negative.
  function automatic logic [BLOCKS_PER_TILE-1:0] model_block_mask(input group_t g, input int t);
    logic [BLOCKS_PER_TILE-1:0] mask;
    int rows;
    rows = PIXELS_PER_CYCLE / 4;
    mask = model_box_mask(g, t);
    for (int k = 0; k < BLOCKS_PER_TILE; k++) begin
      int px;
      int py;
      px = 8 * (t % 2) + 4 * (k % 2);
      py = 8 * (t / 2) + rows * (k / 2);
      for (int e = 0; e < 3; e++) begin
        int negative;
        negative = 0;
        for (int c = 0; c < 4; c++) begin
          longint value;
          value = longint'($signed(g.edge_value[e]))
                + longint'(px + 4 * (c % 2)) * 256 * longint'($signed(g.edge_a[e]))
                + longint'(py + rows * (c / 2)) * 256 * longint'($signed(g.edge_b[e]));
          if (value < 0) negative++;
        end
        if (negative == 4) mask[k] = 1'b0;
      end
      if (g.tile_no_test[t] && k <= int'(g.resume_block)) mask[k] = 1'b0;
    end
    return mask;
  endfunction

  expect_t expected [$];
  int      expected_rejected = 0;
  int      seen_rejected = 0;

  // Tiles outside the box that were tested, updated and rejected, and blocks culled by the box
  int      box_tested = 0;
  int      box_updated = 0;
  int      box_rejected = 0;
  int      box_culled = 0;

  // Apply the specification's tile rules to a group
  function automatic void model_group(input group_t g, input logic greater);
    expect_t result;
    result.accept = 4'b0000;
    result.full = 4'b0000;
    result.block_mask = '0;
    result.last = g.last;
    result.x = int'(g.group_x);
    result.y = int'(g.group_y);
    for (int t = 0; t < 4; t++) begin
      int tx;
      int ty;
      logic outside;
      logic full;
      logic in_box;
      longint qmin;
      longint qmax;
      int zmin;
      int zmax;
      int index;
      tx = t % 2;
      ty = t / 2;
      outside = 1'b0;
      full = 1'b1;
      for (int e = 0; e < 3; e++) begin
        int negative;
        negative = 0;
        for (int c = 0; c < 4; c++) begin
          longint value;
          value = longint'($signed(g.edge_value[e]))
                + longint'(8 * (tx + c % 2)) * 256 * longint'($signed(g.edge_a[e]))
                + longint'(8 * (ty + c / 2)) * 256 * longint'($signed(g.edge_b[e]));
          if (value < 0) negative++;
        end
        if (negative == 4) outside = 1'b1;
        if (negative != 0) full = 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        longint q;
        q = longint'($signed(g.z_value))
          + longint'(8 * (tx + c % 2)) * longint'($signed(g.z_dx))
          + longint'(8 * (ty + c / 2)) * longint'($signed(g.z_dy));
        if (c == 0 || q < qmin) qmin = q;
        if (c == 0 || q > qmax) qmax = q;
      end
      zmin = clamp_depth(qmin >>> 16);
      zmax = clamp_depth((qmax + 65535) >>> 16);
      index = (2 * int'(g.group_y) + ty) * 64 + 2 * int'(g.group_x) + tx;
      if (g.tile_skip[t] || outside) begin
        continue;
      end
      in_box = model_box_mask(g, t) != '0;
      if (g.tile_no_test[t]) begin
        result.accept[t] = in_box;
        result.full[t] = in_box && full;
        result.block_mask[t] = model_block_mask(g, t);
        continue;
      end
      if (!in_box) box_tested++;
      if (greater) begin
        if (zmax <= model_min[index]) begin
          expected_rejected++;
          if (!in_box) box_rejected++;
          continue;
        end
        if (zmax > model_max[index]) model_max[index] = zmax;
        if (full && zmin > model_min[index]) model_min[index] = zmin;
      end else begin
        if (zmin >= model_max[index]) begin
          expected_rejected++;
          if (!in_box) box_rejected++;
          continue;
        end
        if (zmin < model_min[index]) model_min[index] = zmin;
        if (full && zmax < model_max[index]) model_max[index] = zmax;
      end
      if (!in_box) begin
        box_updated++;
        continue;
      end
      result.accept[t] = 1'b1;
      result.full[t] = full;
      result.block_mask[t] = model_block_mask(g, t);
      box_culled += $countones(~model_box_mask(g, t));
    end
    if (result.accept != 4'b0000 || result.last) begin
      expected.push_back(result);
    end
  endfunction

  // Make a random group near a few words, so that reads and writes meet
  function automatic group_t random_group(input int spread);
    group_t g;
    longint depth;
    g = '0;
    g.slot = SLOT_W'($urandom);
    g.tag = TAG_W'($urandom);
    g.last = $urandom_range(0, 3) == 0;
    g.group_x = GROUP_W'($urandom_range(0, spread));
    g.group_y = GROUP_W'($urandom_range(0, spread / 2));
    if ($urandom_range(0, 9) == 0) g.tile_skip = 4'($urandom);
    if ($urandom_range(0, 19) == 0) g.tile_no_test = 4'($urandom) & ~g.tile_skip;
    g.resume_block = 3'($urandom);

    // Put the group on some edges of its box, or inside it
    g.box_x0 = $urandom_range(0, 3) == 0 ? g.group_x : g.group_x - GROUP_W'($urandom_range(1, 3));
    g.box_x1 = $urandom_range(0, 3) == 0 ? g.group_x : g.group_x + GROUP_W'($urandom_range(1, 3));
    g.box_y0 = $urandom_range(0, 3) == 0 ? g.group_y : g.group_y - GROUP_W'($urandom_range(1, 3));
    g.box_y1 = $urandom_range(0, 3) == 0 ? g.group_y : g.group_y + GROUP_W'($urandom_range(1, 3));
    g.box_column0 = BOX_COLUMN_W'($urandom);
    g.box_column1 = BOX_COLUMN_W'($urandom);
    g.box_row0 = BOX_ROW_W'($urandom);
    g.box_row1 = BOX_ROW_W'($urandom);
    if (g.box_x0 == g.box_x1 && g.box_column1 < g.box_column0) begin
      g.box_column1 = g.box_column0;
    end
    if (g.box_y0 == g.box_y1 && g.box_row1 < g.box_row0) begin
      g.box_row1 = g.box_row0;
    end
    for (int e = 0; e < 3; e++) begin
      longint value;
      g.edge_a[e] = STEP_W'($urandom_range(0, 32767) - 16384);
      g.edge_b[e] = STEP_W'($urandom_range(0, 32767) - 16384);
      case ($urandom_range(0, 3))
        0: value = longint'($urandom_range(0, 1 << 30)) * 1024 - (longint'(1) << 39);
        default: value = longint'($urandom_range(0, 1 << 27)) - (longint'(1) << 26) + (longint'(1) << 24);
      endcase
      g.edge_value[e] = EDGE_W'(value);
    end
    depth = longint'($urandom_range(0, 70000)) - 2000;
    g.z_value = ZQ_W'(depth * 65536 + longint'($urandom_range(0, 65535)));
    g.z_dx = ZSLOPE_W'(longint'($urandom_range(0, 1 << 24)) - (longint'(1) << 23));
    g.z_dy = ZSLOPE_W'(longint'($urandom_range(0, 1 << 24)) - (longint'(1) << 23));
    return g;
  endfunction

  // Groups waiting to be sent
  group_t pending [$];
  int     gap_percent = 10;
  int     room_percent = 100;
  int     taken = 0;
  int     stalls = 0;
  int     forwards = 0;

  // Send groups as the walker does, holding each while stalled
  always @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      if (group_valid && !group_stall) begin
        model_group(group, depth_greater);
        taken++;
        void'(pending.pop_front());
      end
      if (group_valid && group_stall) begin
        group_valid <= 1'b1;
      end else if (pending.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        group_valid <= 1'b1;
        group <= pending[0];
      end else begin
        group_valid <= 1'b0;
      end
      queue_room <= $urandom_range(0, 99) < room_percent;
      if (group_valid && group_stall && dut.room && !clearing) stalls++;
      if (group_valid && !group_stall && |dut.forward) forwards++;
    end
  end

  // Compare the groups that leave
  int          groups_seen = 0;
  tile_group_t last_tiles;
  always @(posedge clk) begin
    if (!reset) begin
      seen_rejected += int'(tiles_rejected);
    end
    if (!reset && tiles_valid) begin
      if (expected.size() == 0) begin
        $display("hiz_tb: unexpected group at cycle %0d", cycle);
        errors++;
      end else begin
        expect_t x;
        x = expected.pop_front();
        if (tiles.accept !== x.accept || tiles.full !== x.full || tiles.block_mask !== x.block_mask
            || tiles.last !== x.last
            || int'(tiles.group_x) != x.x || int'(tiles.group_y) != x.y) begin
          if (errors < 10) begin
            $display("hiz_tb: group (%0d,%0d) at cycle %0d: accept %b full %b blocks %h last %0b, expected (%0d,%0d) %b %b %h %0b",
                     tiles.group_x, tiles.group_y, cycle, tiles.accept, tiles.full, tiles.block_mask, tiles.last,
                     x.x, x.y, x.accept, x.full, x.block_mask, x.last);
          end
          errors++;
        end
        groups_seen++;
        last_tiles = tiles;
      end
    end
  end

  // Check that a low room holds the walker from the second cycle on
  logic room_last;
  always @(posedge clk) begin
    room_last <= queue_room;
    if (!reset && !room_last && dut.room) begin
      $display("hiz_tb: room register out of step at cycle %0d", cycle);
      errors++;
    end
    if (!reset && group_valid && !dut.room && !group_stall) begin
      $display("hiz_tb: group taken without room at cycle %0d", cycle);
      errors++;
    end
  end

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((pending.size() > 0 || group_valid || !idle) && timeout < 100000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Count the cycles with clearing high
  int clear_cycles = 0;
  always @(posedge clk) begin
    if (clearing) begin
      clear_cycles++;
      if (!group_stall) begin
        $display("hiz_tb: walker not stalled while clearing");
        errors++;
      end
    end
  end

  // Clear the store and check every word
  task automatic run_clear();
    clear_cycles = 0;
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    repeat (2) @(posedge clk);
    while (clearing) @(posedge clk);
    if (clear_cycles != 256) begin
      $display("hiz_tb: clearing lasted %0d cycles, expected 256", clear_cycles);
      errors++;
    end
    for (int a = 0; a < 256; a++) begin
      logic [7:0][63:0] words;
      words[0] = dut.u_bank0.u_sram_0.u_macro.memory[a];
      words[1] = dut.u_bank0.u_sram_1.u_macro.memory[a];
      words[2] = dut.u_bank1.u_sram_0.u_macro.memory[a];
      words[3] = dut.u_bank1.u_sram_1.u_macro.memory[a];
      words[4] = dut.u_bank2.u_sram_0.u_macro.memory[a];
      words[5] = dut.u_bank2.u_sram_1.u_macro.memory[a];
      words[6] = dut.u_bank3.u_sram_0.u_macro.memory[a];
      words[7] = dut.u_bank3.u_sram_1.u_macro.memory[a];
      for (int m = 0; m < 8; m++) begin
        if (words[m] !== 64'hffff0000ffff0000) begin
          if (errors < 10) $display("hiz_tb: word %0d of macro %0d not cleared: %h", a, m, words[m]);
          errors++;
        end
      end
    end
    model_clear();
  endtask

  // Read a tile's bounds from the banks, maximum in the upper half
  function automatic logic [31:0] stored_bounds(input int index);
    int tx;
    int ty;
    int gx;
    int gy;
    int bank;
    int macro;
    int address;
    logic [63:0] word;
    tx = index % 64;
    ty = index / 64;
    gx = tx / 2;
    gy = ty / 2;
    bank = 2 * (ty % 2) + tx % 2;
    macro = (gx + gy) % 2;
    address = gy * 8 + gx / 4;
    case (bank * 2 + macro)
      0: word = dut.u_bank0.u_sram_0.u_macro.memory[address];
      1: word = dut.u_bank0.u_sram_1.u_macro.memory[address];
      2: word = dut.u_bank1.u_sram_0.u_macro.memory[address];
      3: word = dut.u_bank1.u_sram_1.u_macro.memory[address];
      4: word = dut.u_bank2.u_sram_0.u_macro.memory[address];
      5: word = dut.u_bank2.u_sram_1.u_macro.memory[address];
      6: word = dut.u_bank3.u_sram_0.u_macro.memory[address];
      default: word = dut.u_bank3.u_sram_1.u_macro.memory[address];
    endcase
    return ((gx / 2) % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  // Compare the whole store with the model
  task automatic check_store();
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < 4096; index++) begin
      int tx;
      int ty;
      logic [31:0] half;
      tx = index % 64;
      ty = index / 64;
      half = stored_bounds(index);
      if (int'(half[15:0]) != model_min[index] || int'(half[31:16]) != model_max[index]) begin
        if (mismatches < 5) begin
          $display("hiz_tb: tile (%0d,%0d) holds %0d..%0d, model %0d..%0d",
                   tx, ty, half[15:0], half[31:16], model_min[index], model_max[index]);
        end
        mismatches++;
      end
    end
    errors += mismatches;
  endtask

  // Send a flat, fully covered group whose box is one block of tile 0
  // The other three tiles lie outside the box. Each is still tested, its bounds are
  // updated and a farther group is rejected there, but only the box's block is sent.
  task automatic run_box_case();
    group_t                     g;
    logic [BLOCKS_PER_TILE-1:0] block;
    int                         rejected_before;
    g = '0;
    g.last = 1'b1;
    g.group_x = 3;
    g.group_y = 2;
    g.box_x0 = 3;
    g.box_x1 = 3;
    g.box_y0 = 2;
    g.box_y1 = 2;
    g.box_column0 = 1;
    g.box_column1 = 1;
    g.box_row0 = 2;
    g.box_row1 = 2;
    for (int e = 0; e < 3; e++) begin
      g.edge_value[e] = EDGE_W'(longint'(1) << 30);
    end
    block = '0;
    block[PIXELS_PER_CYCLE == 16 ? 3 : 5] = 1'b1;

    // Pass the near group, update all four tiles, send one block
    g.z_value = ZQ_W'(longint'(1000) * 65536);
    rejected_before = seen_rejected;
    pending.push_back(g);
    wait_drained();
    if (last_tiles.accept !== 4'b0001 || last_tiles.block_mask[0] !== block
        || last_tiles.block_mask[3:1] !== '0 || seen_rejected != rejected_before) begin
      $display("hiz_tb: box case sent accept %b blocks %h with %0d rejects, expected 0001, block %h and none",
               last_tiles.accept, last_tiles.block_mask, seen_rejected - rejected_before, block);
      errors++;
    end
    for (int t = 0; t < 4; t++) begin
      logic [31:0] half;
      half = stored_bounds((2 * 2 + t / 2) * 64 + 2 * 3 + t % 2);
      if (half !== {16'd1000, 16'd0}) begin
        $display("hiz_tb: box case tile %0d holds %0d..%0d, expected 0..1000", t, half[15:0], half[31:16]);
        errors++;
      end
    end

    // Reject the farther group in all four tiles
    g.z_value = ZQ_W'(longint'(2000) * 65536);
    rejected_before = seen_rejected;
    pending.push_back(g);
    wait_drained();
    if (last_tiles.accept !== 4'b0000 || last_tiles.block_mask !== '0 || seen_rejected - rejected_before != 4) begin
      $display("hiz_tb: box case sent accept %b with %0d rejects, expected none and 4",
               last_tiles.accept, seen_rejected - rejected_before);
      errors++;
    end
    check_store();
  endtask

  initial begin
    model_clear();
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    $display("hiz_tb: clear after reset");
    run_clear();

    // One block of a full group inside the box
    $display("hiz_tb: box of one block");
    run_box_case();
    run_clear();

    // Depth test less, tight spread, so words meet often
    $display("hiz_tb: depth less");
    depth_greater <= 1'b0;
    for (int i = 0; i < 4000; i++) begin
      pending.push_back(random_group(i < 2000 ? 7 : 31));
    end
    wait_drained();
    check_store();
    $display("hiz_tb: %0d groups taken, %0d sent, %0d stalls, %0d forwards", taken, groups_seen, stalls, forwards);

    // Back-to-back groups with the room toggling
    $display("hiz_tb: room toggling");
    gap_percent = 0;
    room_percent = 70;
    for (int i = 0; i < 2000; i++) begin
      pending.push_back(random_group(5));
    end
    wait_drained();
    check_store();
    room_percent = 100;

    // Depth test greater after a clear
    $display("hiz_tb: depth greater");
    run_clear();
    depth_greater <= 1'b1;
    @(posedge clk);
    for (int i = 0; i < 4000; i++) begin
      pending.push_back(random_group(i < 2000 ? 7 : 31));
    end
    wait_drained();
    check_store();

    // Clear again after traffic
    $display("hiz_tb: clear after traffic");
    run_clear();

    if (seen_rejected != expected_rejected) begin
      $display("hiz_tb: %0d rejected tiles counted, expected %0d", seen_rejected, expected_rejected);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("hiz_tb: %0d expected groups never sent", expected.size());
      errors++;
    end
    if (box_tested == 0 || box_updated == 0 || box_rejected == 0 || box_culled == 0) begin
      $display("hiz_tb: box cases not reached (%0d tested, %0d updated, %0d rejected, %0d blocks culled)",
               box_tested, box_updated, box_rejected, box_culled);
      errors++;
    end
    if (stalls == 0 || forwards == 0) begin
      $display("hiz_tb: stall and forward cases not reached (%0d, %0d)", stalls, forwards);
      errors++;
    end
    $display("hiz_tb: %0d groups taken, %0d sent, %0d tiles rejected, %0d stalls, %0d forwards",
             taken, groups_seen, seen_rejected, stalls, forwards);
    $display("hiz_tb: outside the box %0d tiles tested, %0d updated, %0d rejected, %0d blocks culled in sent tiles",
             box_tested, box_updated, box_rejected, box_culled);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("hiz_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
