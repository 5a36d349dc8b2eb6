// Walker unit testbench
module walker_tb;
  import vrast_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("walker_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Walker under random stalls
  logic              walk_valid = 1'b0;
  record_t           walk_record;
  logic [SLOT_W-1:0] walk_slot;
  logic              walk_ready;
  resume_t           resume = '0;
  logic              group_valid;
  group_t            group;
  logic              group_stall = 1'b0;
  logic              stop = 1'b0;
  logic              idle;

  vrast_walker dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .reset_requested (1'b0),
    .walk_valid  (walk_valid),
    .walk_record (walk_record),
    .walk_slot   (walk_slot),
    .walk_ready  (walk_ready),
    .resume      (resume),
    .group_valid (group_valid),
    .group       (group),
    .group_stall (group_stall),
    .stop        (stop),
    .idle        (idle)
  );

  // Expected group
  typedef struct {
    int         x;
    int         y;
    logic       last;
    logic [3:0] skip;
    logic [3:0] no_test;
    logic [2:0] resume_block;
    logic [2:0][EDGE_W-1:0] edge_value;
    logic [ZQ_W-1:0] z_value;
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0] tag;
    logic [4 * GROUP_W + 2 * BOX_COLUMN_W + 2 * BOX_ROW_W - 1:0] box;
  } expect_t;

  expect_t expected [$];

  // List the walk order of a box, as the specification states it
  function automatic void walk_order(input record_t r, ref int xs [$], ref int ys [$]);
    int x0;
    int x1;
    int y1;
    int sx;
    int sy;
    int east;
    x0 = int'(r.box_x0);
    x1 = int'(r.box_x1);
    y1 = int'(r.box_y1);
    sx = int'(r.start_x);
    sy = int'(r.start_y);
    xs.delete();
    ys.delete();
    for (int x = sx; x <= x1; x++) begin
      xs.push_back(x);
      ys.push_back(sy);
    end
    east = 1;
    if (sx > x0) begin
      for (int x = sx - 1; x >= x0; x--) begin
        xs.push_back(x);
        ys.push_back(sy);
      end
      east = 0;
    end
    for (int y = sy + 1; y <= y1; y++) begin
      east = !east;
      if (east) begin
        for (int i = x0; i <= x1; i++) begin
          xs.push_back(i);
          ys.push_back(y);
        end
      end else begin
        for (int i = x1; i >= x0; i--) begin
          xs.push_back(i);
          ys.push_back(y);
        end
      end
    end
  endfunction

  // Model the groups that a record sends
  function automatic void model_record(input record_t r, input logic [SLOT_W-1:0] slot, input resume_t rs);
    int xs [$];
    int ys [$];
    logic seeking;
    expect_t g;
    g.slot = slot;
    g.tag = r.tag;
    g.resume_block = rs.block;
    g.box = {r.box_x0, r.box_x1, r.box_y0, r.box_y1, r.box_column0, r.box_column1, r.box_row0, r.box_row1};
    if (r.empty) begin
      g.x = r.start_x;
      g.y = r.start_y;
      g.last = 1'b1;
      g.skip = 4'b1111;
      g.no_test = 4'b0000;
      g.edge_value = r.edge_start;
      g.z_value = r.z_start;
      expected.push_back(g);
      return;
    end
    walk_order(r, xs, ys);
    seeking = rs.valid;
    for (int i = 0; i < xs.size(); i++) begin
      logic last;
      last = i == xs.size() - 1;
      g.x = xs[i];
      g.y = ys[i];
      g.last = last;
      g.skip = 4'b0000;
      g.no_test = 4'b0000;
      for (int e = 0; e < 3; e++) begin
        g.edge_value[e] = r.edge_start[e]
          + EDGE_W'(longint'(xs[i] - int'(r.start_x)) * 4096 * longint'($signed(r.edge_a[e])))
          + EDGE_W'(longint'(ys[i] - int'(r.start_y)) * 4096 * longint'($signed(r.edge_b[e])));
      end
      g.z_value = r.z_start
        + ZQ_W'(longint'(xs[i] - int'(r.start_x)) * 16 * longint'($signed(r.z_dx)))
        + ZQ_W'(longint'(ys[i] - int'(r.start_y)) * 16 * longint'($signed(r.z_dy)));
      if (seeking) begin
        if (xs[i] == int'(rs.group_x) && ys[i] == int'(rs.group_y)) begin
          for (int t = 0; t < 4; t++) begin
            g.skip[t] = t < int'(rs.tile);
            g.no_test[t] = t == int'(rs.tile);
          end
          seeking = 1'b0;
          expected.push_back(g);
        end else if (last) begin
          g.skip = 4'b1111;
          expected.push_back(g);
        end
      end else begin
        expected.push_back(g);
      end
    end
  endfunction

  // Make a random record
  function automatic record_t random_record(input int max_size);
    record_t r;
    int w;
    int h;
    r = '0;
    w = $urandom_range(1, max_size);
    h = $urandom_range(1, max_size);
    r.box_x0 = GROUP_W'($urandom_range(0, 32 - w));
    r.box_x1 = r.box_x0 + GROUP_W'(w - 1);
    r.box_y0 = GROUP_W'($urandom_range(0, 32 - h));
    r.box_y1 = r.box_y0 + GROUP_W'(h - 1);
    r.start_x = GROUP_W'($urandom_range(int'(r.box_x0), int'(r.box_x1)));
    r.start_y = r.box_y0;
    r.box_column0 = BOX_COLUMN_W'($urandom);
    r.box_column1 = BOX_COLUMN_W'($urandom);
    r.box_row0 = BOX_ROW_W'($urandom);
    r.box_row1 = BOX_ROW_W'($urandom);
    r.empty = $urandom_range(0, 9) == 0;
    r.tag = TAG_W'($urandom);
    for (int e = 0; e < 3; e++) begin
      r.edge_a[e] = STEP_W'($urandom);
      r.edge_b[e] = STEP_W'($urandom);
      r.edge_start[e] = {$urandom, $urandom};
    end
    r.z_start = {$urandom, $urandom};
    r.z_dx = $urandom;
    r.z_dy = $urandom;
    return r;
  endfunction

  // Records waiting in the store
  record_t           pending_record [$];
  logic [SLOT_W-1:0] pending_slot [$];
  resume_t           pending_resume [$];
  int                stall_percent = 30;
  int                gap_percent = 20;
  logic              stopping = 1'b0;

  // Present records as the store does
  always @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else begin
      if (walk_valid && walk_ready) begin
        void'(pending_record.pop_front());
        void'(pending_slot.pop_front());
        void'(pending_resume.pop_front());
      end
      if (walk_valid && !walk_ready) begin
        walk_valid <= 1'b1;
      end else if (pending_record.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
        walk_valid <= 1'b1;
        walk_record <= pending_record[0];
        walk_slot <= pending_slot[0];
        resume <= pending_resume[0];
      end else begin
        walk_valid <= 1'b0;
      end
      group_stall <= $urandom_range(0, 99) < stall_percent;
    end
  end

  // Check each record's first group one edge after it is taken
  logic taken_last;
  always @(posedge clk) begin
    taken_last <= walk_valid && walk_ready && !reset && !stop && !resume.valid;
    if (taken_last && !group_valid) begin
      $display("walker_tb: first group not registered one edge after the take (cycle %0d)", cycle);
      errors++;
    end
  end

  // Compare the groups that leave
  int groups_seen = 0;
  always @(posedge clk) begin
    if (!reset && group_valid && !group_stall && !stopping) begin
      if (expected.size() == 0) begin
        $display("walker_tb: unexpected group (%0d, %0d) at cycle %0d", group.group_x, group.group_y, cycle);
        errors++;
      end else begin
        expect_t g;
        g = expected.pop_front();
        if (int'(group.group_x) != g.x || int'(group.group_y) != g.y || group.last !== g.last
            || group.tile_skip !== g.skip || group.tile_no_test !== g.no_test
            || group.slot !== g.slot || group.tag !== g.tag
            || {group.box_x0, group.box_x1, group.box_y0, group.box_y1, group.box_column0, group.box_column1,
                group.box_row0, group.box_row1} !== g.box
            || (g.no_test != 0 && group.resume_block !== g.resume_block)
            || (g.skip != 4'b1111 && (group.edge_value !== g.edge_value || group.z_value !== g.z_value))) begin
          if (errors < 10) begin
            $display("walker_tb: group mismatch at cycle %0d: got (%0d,%0d) last %0b skip %b no_test %b box %0d..%0d %0d..%0d, expected (%0d,%0d) last %0b skip %b no_test %b box %h",
                     cycle, group.group_x, group.group_y, group.last, group.tile_skip, group.tile_no_test,
                     group.box_x0, group.box_x1, group.box_y0, group.box_y1,
                     g.x, g.y, g.last, g.skip, g.no_test, g.box);
          end
          errors++;
        end
        groups_seen++;
      end
    end
  end

  task automatic add_record(input record_t r, input resume_t rs);
    logic [SLOT_W-1:0] slot;
    slot = SLOT_W'($urandom);
    pending_record.push_back(r);
    pending_slot.push_back(slot);
    pending_resume.push_back(rs);
    model_record(r, slot, rs);
  endtask

  task automatic wait_drained();
    int timeout;
    timeout = 0;
    while ((pending_record.size() > 0 || !idle || walk_valid) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (3) @(posedge clk);
  endtask

  // Second walker feeding hierarchical Z, for the bank stall cases
  logic        z_walk_valid = 1'b0;
  record_t     z_walk_record;
  logic        z_walk_ready;
  logic        z_group_valid;
  group_t      z_group;
  logic        z_group_stall;
  logic        z_idle;
  logic        tiles_valid;
  tile_group_t tiles;
  logic        clearing;
  logic        z_clear = 1'b0;
  logic        hiz_idle;
  logic [2:0]  tiles_rejected;

  vrast_walker z_walker (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .reset_requested (1'b0),
    .walk_valid  (z_walk_valid),
    .walk_record (z_walk_record),
    .walk_slot   (6'd1),
    .walk_ready  (z_walk_ready),
    .resume      ('0),
    .group_valid (z_group_valid),
    .group       (z_group),
    .group_stall (z_group_stall),
    .stop        (1'b0),
    .idle        (z_idle)
  );

  vrast_hiz u_hiz (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (1'b0),
    .reset_requested (1'b0),
    .group_valid    (z_group_valid),
    .group          (z_group),
    .group_stall    (z_group_stall),
    .tiles_valid    (tiles_valid),
    .tiles          (tiles),
    .queue_room     (1'b1),
    .depth_greater  (1'b0),
    .clear          (z_clear),
    .clearing       (clearing),
    .stop           (1'b0),
    .idle           (hiz_idle),
    .tiles_rejected (tiles_rejected)
  );

  // Count stalls caused by the banks
  int bank_stalls = 0;
  int forwards = 0;
  always @(posedge clk) begin
    if (!reset && z_group_valid && z_group_stall && !clearing && u_hiz.room) begin
      bank_stalls++;
    end
    if (!reset && |u_hiz.forward && z_group_valid && !z_group_stall) begin
      forwards++;
    end
  end

  // Make a flat record whose tiles are all full and inside the box
  function automatic record_t flat_record(input int x0, input int x1, input int start, input int y, input int depth);
    record_t r;
    r = '0;
    r.box_x0 = GROUP_W'(x0);
    r.box_x1 = GROUP_W'(x1);
    r.box_y0 = GROUP_W'(y);
    r.box_y1 = GROUP_W'(y);
    r.box_column1 = '1;
    r.box_row1 = '1;
    r.start_x = GROUP_W'(start);
    r.start_y = GROUP_W'(y);
    for (int e = 0; e < 3; e++) begin
      r.edge_start[e] = EDGE_W'(1000000);
    end
    r.z_start = ZQ_W'(longint'(depth) * 65536);
    return r;
  endfunction

  // Drive the record on the falling edge
  // In Verilator this task's assignments at a rising edge came ahead of the walker's
  // ungated registers but after its gated ones, so the two saw different cycles.
  task automatic send_z(input record_t r);
    @(negedge clk);
    z_walk_record <= r;
    z_walk_valid <= 1'b1;
    @(posedge clk);
    while (!z_walk_ready) @(posedge clk);
    @(negedge clk);
    z_walk_valid <= 1'b0;
  endtask

  // Read back a tile's bounds from the bank model
  function automatic logic [31:0] stored_half(input int tile_x, input int tile_y);
    int gx;
    int gy;
    int bank;
    int macro;
    int address;
    logic [63:0] word;
    gx = tile_x / 2;
    gy = tile_y / 2;
    bank = 2 * (tile_y % 2) + (tile_x % 2);
    macro = (gx + gy) % 2;
    address = gy * 8 + gx / 4;
    case ({bank[1:0], macro[0]})
      3'b000: word = u_hiz.u_bank0.u_sram_0.u_macro.memory[address];
      3'b001: word = u_hiz.u_bank0.u_sram_1.u_macro.memory[address];
      3'b010: word = u_hiz.u_bank1.u_sram_0.u_macro.memory[address];
      3'b011: word = u_hiz.u_bank1.u_sram_1.u_macro.memory[address];
      3'b100: word = u_hiz.u_bank2.u_sram_0.u_macro.memory[address];
      3'b101: word = u_hiz.u_bank2.u_sram_1.u_macro.memory[address];
      3'b110: word = u_hiz.u_bank3.u_sram_0.u_macro.memory[address];
      default: word = u_hiz.u_bank3.u_sram_1.u_macro.memory[address];
    endcase
    return ((gx / 2) % 2 == 1) ? word[63:32] : word[31:0];
  endfunction

  task automatic check_bounds(input string name, input int gx, input int gy, input int zmin, input int zmax);
    for (int t = 0; t < 4; t++) begin
      logic [31:0] half;
      half = stored_half(2 * gx + t % 2, 2 * gy + t / 2);
      if (half[15:0] != 16'(zmin) || half[31:16] != 16'(zmax)) begin
        $display("walker_tb: %s: group (%0d,%0d) tile %0d holds min %0d max %0d, expected %0d %0d",
                 name, gx, gy, t, half[15:0], half[31:16], zmin, zmax);
        errors++;
      end
    end
  endtask

  initial begin
    resume = '0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);

    // Walk random records without resume
    $display("walker_tb: random walks");
    for (int i = 0; i < 300; i++) begin
      add_record(random_record(i < 150 ? 4 : 12), '0);
    end
    wait_drained();
    $display("walker_tb: %0d groups checked", groups_seen);

    // Walk a single column, a single row and the whole window
    $display("walker_tb: edge shapes");
    begin
      record_t r;
      r = random_record(1);
      r.empty = 1'b0;
      r.box_x0 = 5; r.box_x1 = 5; r.box_y0 = 3; r.box_y1 = 9; r.start_x = 5; r.start_y = 3;
      add_record(r, '0);
      r.box_x0 = 0; r.box_x1 = 31; r.box_y0 = 7; r.box_y1 = 7; r.start_x = 31; r.start_y = 7;
      add_record(r, '0);
      r.box_x0 = 0; r.box_x1 = 31; r.box_y0 = 0; r.box_y1 = 31; r.start_x = 13; r.start_y = 0;
      add_record(r, '0);
      r.box_x0 = 0; r.box_x1 = 31; r.box_y0 = 0; r.box_y1 = 31; r.start_x = 0; r.start_y = 0;
      add_record(r, '0);
    end
    wait_drained();

    // Resume inside records
    $display("walker_tb: resume");
    for (int i = 0; i < 200; i++) begin
      record_t r;
      resume_t rs;
      int w;
      r = random_record(6);
      rs = '0;
      rs.valid = 1'b1;
      rs.group_x = GROUP_W'($urandom_range(int'(r.box_x0), int'(r.box_x1)));
      rs.group_y = GROUP_W'($urandom_range(int'(r.box_y0), int'(r.box_y1)));
      if (i % 10 == 0) begin
        rs.group_y = r.box_y1 + 1'b1;
      end
      rs.tile = 2'($urandom);
      rs.block = 3'($urandom);
      add_record(r, rs);
      w = $urandom_range(0, 3);
      for (int j = 0; j < w; j++) begin
        add_record(random_record(5), '0);
      end
    end
    wait_drained();

    // Hold the stall high for long runs
    $display("walker_tb: heavy stalls");
    stall_percent = 80;
    gap_percent = 0;
    for (int i = 0; i < 100; i++) begin
      add_record(random_record(5), '0);
    end
    wait_drained();
    stall_percent = 0;
    for (int i = 0; i < 100; i++) begin
      add_record(random_record(3), '0);
    end
    wait_drained();
    stall_percent = 30;
    gap_percent = 20;

    if (expected.size() != 0) begin
      $display("walker_tb: %0d expected groups never sent", expected.size());
      errors++;
    end

    // Stop a walk in the middle
    $display("walker_tb: stop");
    begin
      record_t r;
      int wait_cycles;
      r = random_record(1);
      r.empty = 1'b0;
      r.box_x0 = 0; r.box_x1 = 20; r.box_y0 = 0; r.box_y1 = 20; r.start_x = 4; r.start_y = 0;
      pending_record.push_back(r);
      pending_slot.push_back(6'd5);
      pending_resume.push_back('0);
      stopping = 1'b1;
      repeat (30) @(posedge clk);
      stop <= 1'b1;
      @(posedge clk);
      stop <= 1'b0;
      @(posedge clk);
      if (!idle || group_valid) begin
        $display("walker_tb: walker not idle after stop");
        errors++;
      end
      wait_cycles = 0;
      while (walk_valid) begin
        @(posedge clk);
        wait_cycles++;
      end
      stopping = 1'b0;
      wait_drained();
      add_record(random_record(3), '0);
      wait_drained();
    end

    // Hierarchical Z bank cases
    $display("walker_tb: bank stall cases");
    reset <= 1'b1;
    repeat (2) @(posedge clk);
    reset <= 1'b0;
    z_clear <= 1'b1;
    @(posedge clk);
    z_clear <= 1'b0;
    @(posedge clk);
    while (clearing) @(posedge clk);

    // Turn back onto the macro being written, another word: one stall
    begin
      int stalls_at_start;
      stalls_at_start = bank_stalls;
      send_z(flat_record(2, 4, 3, 0, 1000));
      repeat (10) @(posedge clk);
      if (bank_stalls - stalls_at_start != 1) begin
        $display("walker_tb: turn-back stall count %0d, expected 1", bank_stalls - stalls_at_start);
        errors++;
      end
      check_bounds("turn-back", 2, 0, 0, 1000);
      check_bounds("turn-back", 3, 0, 0, 1000);
      check_bounds("turn-back", 4, 0, 0, 1000);
    end

    // Turn back onto the word being written: forwarded, no stall
    begin
      int stalls_at_start;
      int forwards_at_start;
      stalls_at_start = bank_stalls;
      forwards_at_start = forwards;
      send_z(flat_record(4, 6, 5, 4, 2000));
      repeat (10) @(posedge clk);
      if (bank_stalls != stalls_at_start || forwards - forwards_at_start != 1) begin
        $display("walker_tb: same-word turn-back gave %0d stalls and %0d forwards, expected 0 and 1",
                 bank_stalls - stalls_at_start, forwards - forwards_at_start);
        errors++;
      end
      check_bounds("forward", 4, 4, 0, 2000);
      check_bounds("forward", 5, 4, 0, 2000);
      check_bounds("forward", 6, 4, 0, 2000);
    end

    // A new triangle's first group on the macro that the last one writes
    // Triangle 1 ends on (4,2); triangle 2 starts on (0,2), same macro, another word.
    // Triangle 3 starts on (6,2), the same word as (4,2), upper half.
    begin
      send_z(flat_record(4, 4, 4, 2, 3000));
      send_z(flat_record(0, 0, 0, 2, 2500));
      send_z(flat_record(6, 6, 6, 2, 2600));
      send_z(flat_record(4, 4, 4, 2, 3500));
      repeat (10) @(posedge clk);
      check_bounds("new triangle", 4, 2, 0, 3000);
      check_bounds("new triangle", 0, 2, 0, 2500);
      check_bounds("new triangle", 6, 2, 0, 2600);
    end

    // A rejected triangle on the same word
    begin
      send_z(flat_record(4, 4, 4, 2, 3100));
      repeat (10) @(posedge clk);
      check_bounds("rejected", 4, 2, 0, 3000);
    end

    repeat (5) @(posedge clk);
    $display("walker_tb: %0d groups checked, %0d bank stalls, %0d forwards", groups_seen, bank_stalls, forwards);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("walker_tb: %0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
