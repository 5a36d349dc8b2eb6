// Quad output unit testbench
module quad_out_tb;
  import vrast_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #5 clk = !clk;

  // Count edges; after edge k the counter reads k
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #3000000;
    $display("quad_out_tb: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // Unit under test
  logic              block_valid = 1'b0;
  block_t            block = '0;
  logic              block_ready;
  logic              quad_valid;
  logic [255:0]      quad_data;
  logic              quad_ready = 1'b1;
  logic              ack_valid = 1'b0;
  logic [15:0]       ack_seq = '0;
  logic [6:0]        retire_count;
  logic              prim_enter = 1'b0;
  logic [SLOT_W-1:0] prim_enter_slot = '0;
  logic              stop = 1'b0;
  logic              drained;
  logic              checkpoint_read = 1'b0;
  resume_t           checkpoint;
  logic [6:0]        unretired_count;
  logic              capture_end = 1'b0;
  logic              restore = 1'b0;
  logic [6:0]        restore_count = '0;
  resume_t           restore_point = '0;
  logic              ack_out_of_range;
  logic [2:0]        quads_sent;

  vrast_quad_out dut (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (1'b0),
    .reset_requested  (1'b0),
    .block_valid      (block_valid),
    .block            (block),
    .block_ready      (block_ready),
    .quad_valid       (quad_valid),
    .quad_data        (quad_data),
    .quad_ready       (quad_ready),
    .ack_valid        (ack_valid),
    .ack_seq          (ack_seq),
    .retire_count     (retire_count),
    .prim_enter       (prim_enter),
    .prim_enter_slot  (prim_enter_slot),
    .stop             (stop),
    .drained          (drained),
    .checkpoint_read  (checkpoint_read),
    .checkpoint       (checkpoint),
    .unretired_count  (unretired_count),
    .capture_end      (capture_end),
    .restore          (restore),
    .restore_count    (restore_count),
    .restore_point    (restore_point),
    .ack_out_of_range (ack_out_of_range),
    .quads_sent       (quads_sent)
  );

  task automatic fail(string what);
    errors++;
    $display("[%0d] ERROR %s", cycle, what);
  endtask

  // ---------------------------------------------------------------------
  // Block source
  // ---------------------------------------------------------------------

  typedef struct {
    logic [255:0] data;
    int           quads;
  } beat_t;

  // Block shape, from the package
  // A block holds QUAD_LANES quads in rows of two, so QUAD_ROWS quad rows.
  localparam int QUAD_ROWS = QUAD_LANES / 2;
  localparam int BLOCKS = BLOCKS_PER_TILE;

  typedef logic [QUAD_LANES-1:0] lane_mask_t;

  localparam lane_mask_t ALL_LANES = '1;
  localparam lane_mask_t FIRST_LANE = lane_mask_t'(1);
  localparam lane_mask_t SECOND_LANE = lane_mask_t'(2);
  localparam lane_mask_t LAST_LANE = lane_mask_t'(1) << (QUAD_LANES - 1);
  localparam lane_mask_t LOW_HALF = lane_mask_t'((1 << (QUAD_LANES / 2)) - 1);
  localparam lane_mask_t ONE_EMPTY = ~(lane_mask_t'(1) << (QUAD_LANES - 2));

  block_t    block_queue[$];
  beat_t     expected[$];
  int        next_expected = 0;
  int        blocks_taken = 0;
  int        take_cycle = -1;

  // Make one lane at a block position
  function automatic logic [QUAD_RECORD_W-1:0] lane(int slot, int gx, int gy, int tile, int blk,
                                                    int q, logic [15:0] coverage);
    quad_record_t r;
    r.zero = '0;
    r.tag = 16'(16'hA000 + slot);
    r.slot = SLOT_W'(slot);
    r.quad_x = 8'(gx * 8 + (tile % 2) * 4 + (blk % 2) * 2 + q % 2);
    r.quad_y = 8'(gy * 8 + (tile / 2) * 4 + (blk / 2) * QUAD_ROWS + q / 2);
    r.coverage = coverage;
    return (coverage == 16'd0) ? '0 : r;
  endfunction

  // Number the blocks within a tile first, then the tiles, groups and group rows
  function automatic block_t make_block(int slot, logic last, lane_mask_t mask, int position);
    block_t b;
    int gx;
    int gy;
    int tile;
    int blk;
    gx = (position / (4 * BLOCKS)) % 32;
    gy = (position / (128 * BLOCKS)) % 32;
    tile = (position / BLOCKS) % 4;
    blk = position % BLOCKS;
    b.slot = SLOT_W'(slot);
    b.last = last;
    for (int q = 0; q < QUAD_LANES; q++) begin
      b.lanes[q] = lane(slot, gx, gy, tile, blk, q, mask[q] ? 16'(16'h0F0F + 16'(position) + 16'(q)) : 16'd0);
    end
    return b;
  endfunction

  function automatic resume_t position_of(int position);
    resume_t r;
    r.valid = 1'b1;
    r.group_x = GROUP_W'((position / (4 * BLOCKS)) % 32);
    r.group_y = GROUP_W'((position / (128 * BLOCKS)) % 32);
    r.tile = 2'((position / BLOCKS) % 4);
    r.block = BLOCK_INDEX_W'(position % BLOCKS);
    return r;
  endfunction

  // Cycle through the masks with at least one lane covered
  function automatic lane_mask_t covered_lanes(int n);
    return lane_mask_t'(n % ((1 << QUAD_LANES) - 1) + 1);
  endfunction

  function automatic int quads_of(block_t b);
    int n = 0;
    for (int q = 0; q < QUAD_LANES; q++) begin
      if (b.lanes[q][15:0] != 16'd0) n++;
    end
    return n;
  endfunction

  // Record every block taken and the beat it must give
  always @(posedge clk) begin
    if (!reset && block_valid && block_ready && !stop) begin
      blocks_taken++;
      take_cycle = cycle + 1;
      if (quads_of(block) != 0) begin
        beat_t b;
        b.data = '0;
        b.data[15:0] = 16'(next_expected);
        for (int q = 0; q < QUAD_LANES; q++) begin
          b.data[16 + 60 * q +: 60] = block.lanes[q];
        end
        b.quads = quads_of(block);
        expected.push_back(b);
        next_expected++;
      end
      void'(block_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    block_valid <= block_queue.size() != 0;
    if (block_queue.size() != 0) begin
      block <= block_queue[0];
    end
  end

  // ---------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------

  int           received = 0;
  int           quads_received = 0;
  int           quads_counted = 0;
  int           first_beat_cycle = -1;
  int           last_received = -1;
  logic         hold_seen = 1'b0;
  logic [255:0] hold_data;
  bit           random_ready = 0;
  bit           auto_ack = 0;
  int           retired = 0;
  int           range_errors = 0;

  always @(posedge clk) begin
    if (!reset) begin
      // Check that a held beat stays steady
      if (hold_seen && !quad_valid) begin
        fail("quad_valid fell before the beat was taken");
      end
      if (hold_seen && quad_valid && quad_data !== hold_data) begin
        fail("quad_data changed before the beat was taken");
      end
      hold_seen <= quad_valid && !quad_ready;
      hold_data <= quad_data;

      // Take a beat
      if (quad_valid && quad_ready) begin
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle + 1;
        end
        if (expected.size() == 0) begin
          fail("beat with none expected");
        end else begin
          beat_t b;
          b = expected.pop_front();
          if (quad_data !== b.data) begin
            fail($sformatf("beat %0d is %h, expected %h", received, quad_data, b.data));
          end
          quads_received += b.quads;
        end
        last_received = int'(quad_data[15:0]);
        received++;
      end

      // Count the events
      quads_counted += quads_sent;
      retired += retire_count;
      range_errors += ack_out_of_range;
    end
  end

  // Drive ready and the acknowledges
  always @(negedge clk) begin
    if (random_ready) begin
      quad_ready <= $urandom_range(2) != 0;
    end
    if (auto_ack && last_received >= 0 && $urandom_range(1) == 0) begin
      ack_valid <= 1'b1;
      ack_seq <= 16'(last_received);
    end else if (auto_ack) begin
      ack_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------

  int ring_tail = 0;

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // Announce a primitive in the next ring slot
  task automatic enter(output int slot);
    @(negedge clk);
    slot = ring_tail % SLOTS;
    prim_enter = 1'b1;
    prim_enter_slot = SLOT_W'(slot);
    ring_tail++;
    @(negedge clk);
    prim_enter = 1'b0;
  endtask

  // Acknowledge once; returns the edge that samples it
  task automatic ack(int seq, output int edge_number);
    @(negedge clk);
    ack_valid = 1'b1;
    ack_seq = 16'(seq);
    edge_number = cycle + 1;
    @(negedge clk);
    ack_valid = 1'b0;
  endtask

  task automatic wait_quiet(int timeout);
    int start = cycle;
    while ((block_queue.size() != 0 || expected.size() != 0 || !drained) && cycle - start < timeout) begin
      @(negedge clk);
    end
    if (block_queue.size() != 0 || expected.size() != 0) begin
      fail($sformatf("not drained: %0d blocks, %0d beats left", block_queue.size(), expected.size()));
    end
  endtask

  // Read the checkpoint the way the sequencer does
  // Numbering stops and the beats drain first, as in a capture.
  task automatic read_checkpoint(output resume_t point);
    logic stop_before;
    stop_before = stop;
    @(negedge clk);
    stop = 1'b1;
    while (!drained) @(negedge clk);
    wait_cycles(4);
    checkpoint_read = 1'b1;
    @(negedge clk);
    checkpoint_read = 1'b0;
    point = checkpoint;
    stop = stop_before;
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  initial begin
    int slot;
    int slots[8];
    int edge_number;
    int start_count;
    resume_t point;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);
    if (dut.held !== 16'hFFFF || dut.next_seq !== 16'd0) begin
      fail("held acknowledge or next number wrong after reset");
    end

    $display("quad_out_tb: %0d quad lanes a beat, %0d blocks a tile", QUAD_LANES, BLOCKS);

    // First beat and numbering
    $display("quad_out_tb: numbering, lanes and first-beat edges");
    enter(slot);
    block_queue.push_back(make_block(slot, 1'b0, ONE_EMPTY, 0));
    wait_cycles(8);
    if (take_cycle < 0 || first_beat_cycle < 0) begin
      fail("first beat not sent");
    end else if (first_beat_cycle - take_cycle != 3) begin
      fail($sformatf("beat numbered at edge %0d sampled at edge %0d, expected 3 edges later",
                     take_cycle, first_beat_cycle));
    end
    for (int i = 1; i < 12; i++) begin
      block_queue.push_back(make_block(slot, i == 11, covered_lanes(i), i));
    end
    wait_quiet(100);
    wait_cycles(2);
    if (received != 12 || quads_counted != quads_received) begin
      fail($sformatf("%0d beats and %0d quads counted, expected 12 and %0d", received, quads_counted,
                     quads_received));
    end

    // Acknowledge, retire the first primitive
    ack(11, edge_number);
    wait_cycles(6);
    if (retired != 1) begin
      fail($sformatf("%0d primitives retired, expected 1", retired));
    end

    // Back-pressure with random ready and acknowledges
    $display("quad_out_tb: back-pressure");
    random_ready = 1;
    auto_ack = 1;
    for (int p = 0; p < 6; p++) begin
      enter(slot);
      for (int i = 0; i < 40; i++) begin
        block_queue.push_back(make_block(slot, i == 39, lane_mask_t'($urandom_range((1 << QUAD_LANES) - 1)), i));
      end
    end
    wait_quiet(2000);
    random_ready = 0;
    quad_ready = 1'b1;
    wait_cycles(10);
    auto_ack = 0;
    ack_valid = 1'b0;
    wait_cycles(10);
    if (retired != 7) begin
      fail($sformatf("%0d primitives retired, expected 7", retired));
    end
    if (quads_counted != quads_received) begin
      fail($sformatf("%0d quads counted, %0d received", quads_counted, quads_received));
    end

    // One acknowledge retires four primitives at edge 2
    $display("quad_out_tb: cumulative acknowledge over four primitives");
    start_count = retired;
    for (int p = 0; p < 4; p++) begin
      enter(slots[p]);
      block_queue.push_back(make_block(slots[p], 1'b1, FIRST_LANE, p));
    end
    wait_quiet(100);
    wait_cycles(5);
    if (retired != start_count) begin
      fail("primitives retired before their acknowledge");
    end
    ack(last_received, edge_number);
    while (cycle < edge_number + 2) @(negedge clk);
    if (retire_count != 7'd4) begin
      fail($sformatf("retire_count %0d after edge 2, expected 4", retire_count));
    end
    wait_cycles(3);
    if (retired != start_count + 4) begin
      fail($sformatf("%0d retired, expected 4", retired - start_count));
    end

    // Primitives without a beat retire behind an acknowledged one
    $display("quad_out_tb: primitives without a beat");
    start_count = retired;
    enter(slots[0]);
    block_queue.push_back(make_block(slots[0], 1'b1, LAST_LANE, 3));
    enter(slots[1]);
    block_queue.push_back(make_block(slots[1], 1'b1, '0, 0));
    enter(slots[2]);
    block_queue.push_back(make_block(slots[2], 1'b1, '0, 0));
    wait_quiet(100);
    wait_cycles(5);
    if (retired != start_count) begin
      fail("retired ahead of an unacknowledged beat");
    end
    ack(last_received, edge_number);
    while (cycle < edge_number + 2) @(negedge clk);
    if (retire_count != 7'd3) begin
      fail($sformatf("retire_count %0d, expected 3 in one count", retire_count));
    end
    enter(slots[3]);
    block_queue.push_back(make_block(slots[3], 1'b1, '0, 0));
    wait_cycles(8);
    if (retired != start_count + 4) begin
      fail("a primitive without a beat did not retire on its own");
    end

    // Acknowledges out of range are ignored
    $display("quad_out_tb: acknowledges out of range");
    start_count = retired;
    enter(slots[0]);
    block_queue.push_back(make_block(slots[0], 1'b1, FIRST_LANE, 0));
    wait_quiet(100);
    ack(last_received + 1, edge_number);
    wait_cycles(2);
    if (range_errors != 1 || dut.held !== 16'(last_received - 1)) begin
      fail("acknowledge beyond the last beat sent not refused");
    end
    ack(last_received - 2, edge_number);
    wait_cycles(2);
    if (range_errors != 2 || dut.held !== 16'(last_received - 1)) begin
      fail("acknowledge behind the held one not refused");
    end
    ack(last_received - 1, edge_number);
    wait_cycles(5);
    if (range_errors != 2 || retired != start_count) begin
      fail("acknowledge equal to the held one not taken quietly");
    end
    ack(last_received, edge_number);
    wait_cycles(5);
    if (retired != start_count + 1) begin
      fail("primitive not retired after its acknowledge");
    end

    // A beat offered but not taken cannot be acknowledged
    enter(slots[0]);
    quad_ready = 1'b0;
    block_queue.push_back(make_block(slots[0], 1'b1, FIRST_LANE, 0));
    wait_cycles(8);
    ack(last_received + 1, edge_number);
    wait_cycles(2);
    if (range_errors != 3) begin
      fail("acknowledge of a beat still offered not refused");
    end
    quad_ready = 1'b1;
    wait_quiet(100);
    ack(last_received, edge_number);
    wait_cycles(5);
    if (retired != start_count + 2) begin
      fail("primitive not retired after its acknowledge");
    end

    // Outstanding limit, end mark held, evicted checkpoint entry
    $display("quad_out_tb: outstanding limit and evicted window entry");
    start_count = retired;
    enter(slots[0]);
    block_queue.push_back(make_block(slots[0], 1'b0, ALL_LANES, 100));
    wait_quiet(100);
    ack(last_received, edge_number);
    begin
      int held_beat;
      held_beat = last_received;
      for (int i = 1; i <= 128; i++) begin
        block_queue.push_back(make_block(slots[0], i == 128, LOW_HALF, 100 + i));
      end
      enter(slots[1]);
      block_queue.push_back(make_block(slots[1], 1'b1, '0, 0));
      wait_cycles(200);
      if (16'(dut.next_seq - dut.held - 1) !== 16'd128 || block_ready !== 1'b0) begin
        fail($sformatf("%0d beats outstanding at the limit, expected 128", 16'(dut.next_seq - dut.held - 1)));
      end
      if (16'(last_received - held_beat) !== 16'd128 || !drained) begin
        fail($sformatf("%0d beats sent beyond the held acknowledge, expected 128", last_received - held_beat));
      end
      if (dut.done[slots[1]] !== 1'b0) begin
        fail("end mark passed the outstanding limit");
      end
      read_checkpoint(point);
      if (point !== position_of(100)) begin
        fail($sformatf("checkpoint %p, expected the evicted beat's block %p", point, position_of(100)));
      end

      // Check that the window entry was overwritten and the evicted copy was used
      if (dut.evicted_valid !== 1'b1 || dut.read_position !== position_of(100 + 128)) begin
        fail($sformatf("window entry %p, evicted copy valid %b; expected %p and 1", dut.read_position,
                       dut.evicted_valid, position_of(100 + 128)));
      end
      ack(held_beat + 5, edge_number);
      wait_cycles(3);
      read_checkpoint(point);
      if (point !== position_of(105)) begin
        fail($sformatf("checkpoint %p, expected %p", point, position_of(105)));
      end
      auto_ack = 1;
      wait_quiet(1000);
      wait_cycles(10);
      auto_ack = 0;
      ack_valid = 1'b0;
      wait_cycles(10);
      if (retired != start_count + 2) begin
        fail($sformatf("%0d retired after the limit, expected 2", retired - start_count));
      end
    end

    // Wrap the ring with primitives that send no beat
    // Slots ahead of the ring then hold the tables of retired primitives.
    $display("quad_out_tb: ring wrap with primitives that send no beat");
    start_count = retired;
    for (int p = 0; p < 70; p++) begin
      enter(slot);
      block_queue.push_back(make_block(slot, 1'b1, '0, 0));
      wait_cycles(4);
      if (retired != start_count + p + 1) begin
        fail($sformatf("%0d retired after %0d primitives without a beat", retired - start_count, p + 1));
        break;
      end
    end
    start_count = retired;
    enter(slot);
    wait_cycles(4);
    if (retired != start_count) begin
      fail("a reused slot retired before its end");
    end
    block_queue.push_back(make_block(slot, 1'b1, FIRST_LANE, 5));
    wait_quiet(100);
    wait_cycles(4);
    if (retired != start_count) begin
      fail("a reused slot retired before its acknowledge");
    end
    ack(last_received, edge_number);
    wait_cycles(5);
    if (retired != start_count + 1) begin
      fail("a reused slot did not retire");
    end

    // Stop holds numbering
    $display("quad_out_tb: stop, capture end and restore");
    enter(slot);
    stop = 1'b1;
    start_count = blocks_taken;
    block_queue.push_back(make_block(slot, 1'b0, FIRST_LANE, 7));
    wait_cycles(10);
    if (blocks_taken != start_count) begin
      fail("block taken while stopped");
    end
    stop = 1'b0;
    block_queue.push_back(make_block(slot, 1'b0, FIRST_LANE, 8));
    wait_quiet(100);
    read_checkpoint(point);
    if (point !== '0) begin
      fail("checkpoint of a primitive with no acknowledged beat is not its start");
    end

    // Capture end empties the window and the table
    @(negedge clk);
    capture_end = 1'b1;
    @(negedge clk);
    capture_end = 1'b0;
    if (dut.held !== 16'(dut.next_seq - 1) || unretired_count !== 7'd0 || retire_count !== 7'd0) begin
      fail("capture end left state behind");
    end
    if (dut.head !== SLOT_W'(ring_tail)) begin
      fail("capture end moved the ring's position");
    end
    ring_tail = 0;

    // Restore two records, the first at a checkpoint
    @(negedge clk);
    restore = 1'b1;
    restore_count = 7'd2;
    restore_point = position_of(37);
    @(negedge clk);
    restore = 1'b0;
    ring_tail = 2;
    if (dut.held !== 16'(dut.next_seq - 1) || unretired_count !== 7'd2) begin
      fail("restore did not rebuild the retire state");
    end
    read_checkpoint(point);
    if (point !== position_of(37)) begin
      fail("restored record's start is not its checkpoint");
    end
    start_count = retired;
    block_queue.push_back(make_block(0, 1'b0, FIRST_LANE, 38));
    block_queue.push_back(make_block(0, 1'b1, SECOND_LANE, 39));
    wait_quiet(100);
    read_checkpoint(point);
    if (point !== position_of(37)) begin
      fail("checkpoint moved without an acknowledge");
    end
    ack(last_received - 1, edge_number);
    wait_cycles(3);
    read_checkpoint(point);
    if (point !== position_of(38)) begin
      fail("checkpoint not after the acknowledged beat");
    end
    ack(last_received, edge_number);
    wait_cycles(5);
    read_checkpoint(point);
    if (retired != start_count + 1 || point !== '0) begin
      fail("second restored record does not start at its start");
    end
    block_queue.push_back(make_block(1, 1'b1, '0, 0));
    wait_cycles(8);
    if (retired != start_count + 2 || unretired_count !== 7'd0) begin
      fail("restored records did not retire");
    end

    if (quads_counted != quads_received) begin
      fail($sformatf("%0d quads counted, %0d received", quads_counted, quads_received));
    end
    $display("quad_out_tb: %0d beats, %0d quads, %0d primitives retired", received, quads_received, retired);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
