// Primitive store unit test
module store_tb;

  import vrast_pkg::*;

  logic              clk = 1'b0;
  logic              reset;
  logic              record_valid;
  record_t           record;
  logic              walk_valid;
  record_t           walk_record;
  logic [SLOT_W-1:0] walk_slot;
  logic              walk_ready;
  logic              prim_enter;
  logic [SLOT_W-1:0] prim_enter_slot;
  logic [6:0]        retire_count;
  logic [6:0]        credit_grant;
  logic              ctx_read;
  logic [SLOT_W-1:0] ctx_read_slot;
  record_t           ctx_read_record;
  logic              ctx_write;
  logic [SLOT_W-1:0] ctx_write_slot;
  record_t           ctx_write_record;
  logic              ctx_hold_credits;
  logic              ctx_free_all;
  logic              ctx_reload_done;
  logic [6:0]        ctx_reload_count;
  logic              startup_done;
  logic [SLOT_W-1:0] head_slot;
  logic [6:0]        live_count;
  logic              store_empty;
  logic              test_enable;
  logic              reset_requested = 1'b0;

  always #5 clk = ~clk;

  vrast_prim_store dut (.*);

  // Scoreboard
  typedef struct {
    record_t           record;
    logic [SLOT_W-1:0] slot;
  } entry_t;

  entry_t    to_walk [$];
  record_t   slot_record [SLOTS];
  int        errors = 0;
  int        sender_credits = 0;
  int        live = 0;
  int        walked = 0;
  int        tail = 0;
  int        head = 0;
  int        since_record = 2;
  int        records_sent = 0;
  int        records_walked = 0;
  int        credits_granted = 0;
  logic [6:0] expected_grant = 0;

  // Stop a hung run
  initial begin
    #2000000;
    $display("UNIT FAIL store: watchdog");
    $finish;
  end

  function automatic record_t random_record();
    logic [RECORD_W-1:0] bits;
    for (int i = 0; i < RECORD_W; i += 32) begin
      bits[i +: 32] = $urandom();
    end
    return record_t'(bits);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("store: %0t %s", $time, message);
  endtask

  task automatic idle_inputs();
    record_valid = 0;
    record = 'x;
    walk_ready = 0;
    retire_count = 0;
    ctx_read = 0;
    ctx_read_slot = 'x;
    ctx_write = 0;
    ctx_write_slot = 'x;
    ctx_write_record = 'x;
    ctx_hold_credits = 0;
    ctx_free_all = 0;
    ctx_reload_done = 0;
    ctx_reload_count = 0;
    startup_done = 0;
  endtask

  // Check the outputs after an edge, then take credits and walker transfers into the model
  task automatic observe();
    if (credit_grant !== expected_grant) begin
      fail($sformatf("credit_grant %0d expected %0d", credit_grant, expected_grant));
    end
    sender_credits += credit_grant;
    credits_granted += credit_grant;
    if (live_count !== 7'(live)) fail($sformatf("live_count %0d expected %0d", live_count, live));
    if (store_empty !== (live == 0)) fail("store_empty wrong");
    if (head_slot !== SLOT_W'(head)) fail($sformatf("head_slot %0d expected %0d", head_slot, head));
    if (sender_credits + live > 64) fail("more credits than free entries");
  endtask

  // Drive one cycle of random traffic at the falling edge
  task automatic random_cycle(input int record_percent, input int ready_percent, input int retire_percent);
    entry_t expected;
    observe();
    idle_inputs();

    // Take the offered record when the walker is ready
    walk_ready = $urandom_range(0, 99) < ready_percent;
    if (walk_valid === 1'b1 && walk_ready) begin
      if (to_walk.size() == 0) begin
        fail("walker offered a record that was never written");
      end else begin
        expected = to_walk.pop_front();
        if (walk_record !== expected.record) fail($sformatf("walk_record of slot %0d differs", expected.slot));
        if (walk_slot !== expected.slot) fail($sformatf("walk_slot %0d expected %0d", walk_slot, expected.slot));
        walked++;
        records_walked++;
      end
    end

    // Send a record when a credit is held, at most one every two cycles
    since_record++;
    if (sender_credits > 0 && since_record >= 2 && $urandom_range(0, 99) < record_percent) begin
      record_valid = 1;
      record = random_record();
      expected.record = record;
      expected.slot = SLOT_W'(tail);
      to_walk.push_back(expected);
      slot_record[tail] = record;
      tail = (tail + 1) % SLOTS;
      sender_credits--;
      since_record = 0;
      records_sent++;
    end

    // Retire walked primitives
    retire_count = 0;
    if (walked > 0 && $urandom_range(0, 99) < retire_percent) begin
      retire_count = 7'($urandom_range(1, walked));
      walked -= retire_count;
      head = (head + retire_count) % SLOTS;
    end
    live = live + record_valid - retire_count;
    expected_grant = retire_count;
  endtask

  // Check the prim_enter pulse
  logic              enter_expected;
  logic [SLOT_W-1:0] enter_slot_expected;

  always @(posedge clk) begin
    #1;
    if (!reset) begin
      if (prim_enter !== enter_expected) fail("prim_enter wrong");
      if (enter_expected && prim_enter_slot !== enter_slot_expected) fail("prim_enter_slot wrong");
    end
  end

  always @(negedge clk) begin
    #2;
    enter_expected = record_valid;
    enter_slot_expected = SLOT_W'((tail + SLOTS - 1) % SLOTS);
  end

  int cycles;

  initial begin
    idle_inputs();
    test_enable = 0;
    enter_expected = 0;

    // Hold reset, no credits
    $display("store: reset");
    reset = 1;
    repeat (5) @(negedge clk);
    if (credit_grant !== 0) fail("credits in reset");
    reset = 0;
    repeat (3) begin
      @(negedge clk);
      if (credit_grant !== 0) fail("credits before start-up");
    end

    // Grant 64 at start-up
    $display("store: start-up grant");
    startup_done = 1;
    @(negedge clk);
    startup_done = 0;
    expected_grant = 64;
    observe();
    expected_grant = 0;
    @(negedge clk);

    // Bypass a record straight to a waiting walker
    $display("store: bypass");
    observe();
    record_valid = 1;
    record = random_record();
    walk_ready = 1;
    slot_record[0] = record;
    tail = 1;
    @(negedge clk);
    record_valid = 0;
    if (walk_valid !== 1 || walk_record !== slot_record[0] || walk_slot !== 0) begin
      fail("record not bypassed at the edge after setup");
    end
    sender_credits--;
    live = 1;
    walked = 1;
    @(negedge clk);
    if (walk_valid !== 0) fail("bypassed record offered twice");
    observe();

    // Fill the store with the walker stopped, then drain it
    $display("store: fill to 64 and drain in order");
    while (sender_credits > 0) begin
      random_cycle(100, 0, 0);
      @(negedge clk);
    end
    if (live != 64) fail($sformatf("store holds %0d records, expected 64", live));
    for (cycles = 0; cycles < 400 && to_walk.size() > 0; cycles++) begin
      random_cycle(0, 70, 0);
      @(negedge clk);
    end
    if (to_walk.size() != 0) fail("records left unwalked");

    // Retire everything and check the returned credits
    $display("store: retire all");
    for (cycles = 0; cycles < 200 && live > 0; cycles++) begin
      random_cycle(0, 0, 50);
      @(negedge clk);
    end
    random_cycle(0, 0, 0);
    @(negedge clk);
    if (live != 0 || sender_credits != 64) fail("credits not all returned");

    // Run random traffic over many ring wraps
    $display("store: random traffic");
    for (cycles = 0; cycles < 20000; cycles++) begin
      random_cycle(60, 50, 20);
      @(negedge clk);
    end
    $display("store: %0d records sent, %0d walked", records_sent, records_walked);
    if (records_sent < 3000) fail("too little traffic");

    // Drain the random traffic
    for (cycles = 0; cycles < 2000 && (to_walk.size() > 0 || walked > 0); cycles++) begin
      random_cycle(0, 80, 50);
      @(negedge clk);
    end
    random_cycle(0, 0, 0);
    @(negedge clk);
    observe();
    if (live != 0 || sender_credits != 64) fail("store not empty after drain");

    // Hold credits back during a capture
    $display("store: hold credits, free all");
    for (int i = 0; i < 10; i++) begin
      random_cycle(100, 100, 0);
      @(negedge clk);
    end
    while (to_walk.size() > 0) begin
      random_cycle(0, 100, 0);
      @(negedge clk);
    end
    observe();
    idle_inputs();
    ctx_hold_credits = 1;
    retire_count = 3;
    @(negedge clk);
    live -= 3;
    head = (head + 3) % SLOTS;
    walked -= 3;
    expected_grant = 0;
    observe();
    idle_inputs();

    // Read a live record for the sequencer
    ctx_hold_credits = 1;
    ctx_read = 1;
    ctx_read_slot = SLOT_W'(head);
    @(negedge clk);
    ctx_hold_credits = 1;
    ctx_read = 0;
    if (ctx_read_record !== slot_record[head]) fail("ctx_read_record differs");
    @(negedge clk);

    // Free every entry
    ctx_free_all = 1;
    @(negedge clk);
    idle_inputs();
    sender_credits = 0;
    expected_grant = 64;
    live = 0;
    head = tail;
    walked = 0;
    observe();
    expected_grant = 0;
    @(negedge clk);
    observe();

    // Reload five records as a restore does
    $display("store: reload");
    sender_credits = 0;
    for (int slot = 0; slot < 5; slot++) begin
      entry_t expected;
      idle_inputs();
      ctx_write = 1;
      ctx_write_slot = SLOT_W'(slot);
      ctx_write_record = random_record();
      slot_record[slot] = ctx_write_record;
      expected.record = ctx_write_record;
      expected.slot = SLOT_W'(slot);
      to_walk.push_back(expected);
      @(negedge clk);
    end
    idle_inputs();
    ctx_reload_done = 1;
    ctx_reload_count = 5;
    @(negedge clk);
    idle_inputs();
    live = 5;
    tail = 5;
    head = 0;
    expected_grant = 59;
    for (cycles = 0; cycles < 200 && to_walk.size() > 0; cycles++) begin
      random_cycle(30, 60, 10);
      @(negedge clk);
    end
    if (to_walk.size() != 0) fail("reloaded records not walked");
    for (cycles = 0; cycles < 400 && (to_walk.size() > 0 || walked > 0); cycles++) begin
      random_cycle(0, 80, 50);
      @(negedge clk);
    end
    random_cycle(0, 0, 0);
    @(negedge clk);
    observe();
    if (live != 0 || sender_credits != 64) fail($sformatf("after reload: %0d live, %0d credits", live, sender_credits));

    // Reset in mid-traffic
    $display("store: reset in mid-traffic");
    for (int i = 0; i < 30; i++) begin
      random_cycle(80, 30, 10);
      @(negedge clk);
    end
    idle_inputs();
    reset = 1;
    repeat (8) @(negedge clk);
    if (walk_valid !== 0 || live_count !== 0 || credit_grant !== 0 || prim_enter !== 0) fail("state left after reset");
    reset = 0;
    @(negedge clk);
    if (credit_grant !== 0) fail("credits after reset without start-up");

    if (errors == 0) begin
      $display("UNIT PASS store");
    end else begin
      $display("UNIT FAIL store: %0d errors", errors);
    end
    $finish;
  end

endmodule
