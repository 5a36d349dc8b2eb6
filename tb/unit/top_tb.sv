// Top-level unit test
module top_tb;

  import vrast_pkg::*;
  import vrast_model_pkg::*;

  // Register addresses and fields
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_ERROR = 16'h0010;
  localparam logic [15:0] ADDRESS_PRIM_COUNT = 16'h0014;
  localparam logic [15:0] ADDRESS_QUAD_COUNT = 16'h0018;
  localparam logic [15:0] ADDRESS_REJECT_COUNT = 16'h001C;
  localparam logic [15:0] ADDRESS_SAVED_COUNT = 16'h0020;
  localparam logic [31:0] COMMAND_RESTORE = 32'h1;
  localparam logic [31:0] COMMAND_DISCARD = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SAVED = 32'h2;
  localparam logic [31:0] STATUS_CAPTURING = 32'h4;
  localparam logic [31:0] STATUS_STATE = 32'hF;
  localparam logic [31:0] ERROR_RESTORE_REFUSED = 32'h4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         prim_valid = 1'b0;
  logic [255:0] prim_data = '0;
  logic [6:0]   prim_credit;
  logic [127:0] attr_in = '0;
  logic         quad_valid;
  logic [255:0] quad_data;
  logic         quad_ready = 1'b1;
  logic         ack_valid = 1'b0;
  logic [15:0]  ack_seq = '0;
  logic [127:0] attr_out;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         preempt_req = 1'b0;
  logic         preempt_ack;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  int errors = 0;
  int cycle = 0;
  int sent_cycle;
  string test_name = "start";

  always #5 clk = ~clk;
  always @(posedge clk) cycle++;

  vrast dut (.*);

  // Stop a hung run
  initial begin
    #4000000;
    $display("UNIT FAIL top: watchdog in test %s", test_name);
    $finish;
  end

  // Count an error and show the first ones
  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("top: [%0d] %s: ERROR %s", cycle, test_name, message);
  endfunction

  // Report progress
  function automatic void note(string message);
    $display("top: [%0d] %s: %s", cycle, test_name, message);
  endfunction

  // ---------------------------------------------------------------------
  // Sender and dispatcher
  // ---------------------------------------------------------------------

  // Both act at the falling edge on what the next rising edge samples.
  // A beat or an acknowledge driven there is launched before that edge, so it
  // is decided first, from what was sampled up to the edge before.

  // Sender state
  primitive_t send_queue[$];
  primitive_t sent[$];
  int credits = 0;
  int launches = 0;
  int last_launch_edge = 0;
  int credit_events = 0;
  int last_credit_count = 0;
  bit sender_run = 1'b1;
  bit sender_stopped = 1'b0;
  bit sender_saw_ack = 1'b0;
  bit launched_last = 1'b0;
  bit shift_inputs_random = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      credits = 0;
      sender_stopped = 0;
      sender_saw_ack = 0;
      launched_last = 0;
      sent.delete();
      prim_valid = shift_inputs_random ? 1'($urandom()) : 1'b0;
      if (shift_inputs_random)
        prim_data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
                     $urandom()};
    end else begin
      // Launch one beat a credit, never at two edges in a row
      prim_valid = 0;
      if (sender_run && !sender_stopped && credits > 0 && !launched_last && send_queue.size() > 0) begin
        primitive_t p;
        p = send_queue.pop_front();
        prim_valid = 1;
        prim_data = encode_primitive(p);
        sent.push_back(p);
        credits--;
        launches++;
        last_launch_edge = cycle + 1;
        launched_last = 1;
      end else begin
        launched_last = 0;
      end

      // Stop at the request and drop every credit at the acknowledge
      if (preempt_ack === 1'b1 && !sender_saw_ack) begin
        sender_saw_ack = 1;
        sender_stopped = 0;
        credits = 0;
      end else if (preempt_req === 1'b1 && !sender_saw_ack) begin
        sender_stopped = 1;
      end
      if (preempt_ack === 1'b0 && preempt_req === 1'b0) sender_saw_ack = 0;

      // Take the credits returned
      if ($isunknown(prim_credit)) begin
        fail("prim_credit unknown");
      end else if (prim_credit != 7'd0) begin
        credits += int'(prim_credit);
        credit_events++;
        last_credit_count = int'(prim_credit);
        if (credits > 64) fail($sformatf("sender holds %0d credits", credits));
      end
    end
  end

  // Dispatcher state
  // A beat seen high here is sampled at the next rising edge, whose number each beat keeps.
  logic [255:0] received[$];
  int received_edge[$];
  int next_sequence = 0;
  int last_taken = 0;
  int unacknowledged = 0;
  int beats_taken = 0;
  bit ack_hold = 1'b0;
  bit dispatcher_saw_ack = 1'b0;

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      next_sequence = 0;
      unacknowledged = 0;
      dispatcher_saw_ack = 0;
      received.delete();
      received_edge.delete();
      ack_valid = shift_inputs_random ? 1'($urandom()) : 1'b0;
      if (shift_inputs_random) ack_seq = 16'($urandom());
    end else begin
      // Drop the unacknowledged beats at preempt_ack
      if (preempt_ack === 1'b1 && !dispatcher_saw_ack) begin
        dispatcher_saw_ack = 1;
        unacknowledged = 0;
      end
      if (preempt_ack === 1'b0) dispatcher_saw_ack = 0;

      // Acknowledge every beat taken so far
      ack_valid = 0;
      if (!ack_hold && !dispatcher_saw_ack && unacknowledged > 0) begin
        ack_valid = 1;
        ack_seq = 16'(last_taken);
        unacknowledged = 0;
      end

      // Take a beat and check its number
      if ($isunknown(quad_valid)) begin
        fail("quad_valid unknown");
      end else if (quad_valid) begin
        if (quad_data[15:0] !== 16'(next_sequence))
          fail($sformatf("beat number %0d, expected %0d", quad_data[15:0], next_sequence & 16'hffff));
        received.push_back(quad_data);
        received_edge.push_back(cycle + 1);
        last_taken = int'(quad_data[15:0]);
        next_sequence = int'(quad_data[15:0]) + 1;
        unacknowledged++;
        beats_taken++;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Bench tasks
  // ---------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Start a test and report it
  task automatic start_test(string name);
    test_name = name;
    $display("top: [%0d] test %s", cycle, name);
  endtask

  // Register access with its handshake
  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data,
                                 output logic [31:0] read_data);
    int start;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    start = cycle;
    do @(negedge clk); while (reg_ack !== 1'b1 && cycle - start < 20);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    reg_req = 0;
    @(negedge clk);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(0, address, '0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                                 string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                     value, mask));
  endtask

  // Reset the engine and wait for the start-up credits
  task automatic apply_reset();
    rst_n = 0;
    preempt_req = 0;
    reg_req = 0;
    ack_hold = 0;
    sender_run = 1;
    send_queue.delete();
    repeat (8) @(negedge clk);
    if (prim_credit !== 0 || reg_ack !== 0 || preempt_ack !== 0 || scan_out !== 0)
      fail("outputs not low in reset");
    rst_n = 1;
    wait_credits(64, 400, "start-up credits");
    if (last_credit_count != 64) fail($sformatf("start-up credits in a count of %0d", last_credit_count));
  endtask

  // Wait until the sender holds a number of credits
  task automatic wait_credits(int count, int timeout, string what);
    int start;
    start = cycle;
    while (credits < count && cycle - start < timeout) @(negedge clk);
    if (credits != count)
      fail($sformatf("%s: sender holds %0d credits after %0d cycles, expected %0d", what, credits,
                     cycle - start, count));
  endtask

  // Wait until every primitive is sent and retired, with every credit back
  task automatic wait_idle(string what);
    logic [31:0] status;
    int start;
    start = cycle;
    do begin
      wait_cycles(10);
      register_read(ADDRESS_STATUS, status);
    end while (((status & STATUS_BUSY) != 0 || credits != 64 || send_queue.size() > 0)
               && cycle - start < 3000);
    if ((status & STATUS_BUSY) != 0 || credits != 64 || send_queue.size() > 0)
      fail($sformatf("%s: not idle after %0d cycles, STATUS %h, sender holds %0d credits, %0d waiting",
                     what, cycle - start, status, credits, send_queue.size()));
  endtask

  // Read ERROR, compare it and clear it
  task automatic expect_error(logic [31:0] value, string what);
    logic [31:0] data;
    register_read(ADDRESS_ERROR, data);
    if (data !== value)
      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, value));
    if (data !== 32'h0) register_write(ADDRESS_ERROR, 32'h7);
  endtask

  // Queue small triangles, each nearer than the last, so that no tile is rejected
  int triangle_count = 0;

  task automatic queue_triangles(int count);
    for (int i = 0; i < count; i++) begin
      longint x;
      longint y;
      longint z;
      int index;
      index = triangle_count % 400;
      x = longint'(16 + 24 * (index % 20)) * 256 + 37;
      y = longint'(16 + 24 * (index / 20)) * 256 + 11;
      z = longint'(60000 - 20 * index) * 256;
      send_queue.push_back(make_primitive(x, y, x + 14 * 256, y, x, y + 12 * 256, z, 0, 0,
                                          16'h1000 + triangle_count));
      triangle_count++;
    end
  endtask

  // Wait until the sender has launched its queue
  task automatic wait_sent(int timeout, string what);
    int start;
    start = cycle;
    while (send_queue.size() > 0 && cycle - start < timeout) @(negedge clk);
    if (send_queue.size() > 0)
      fail($sformatf("%s: %0d triangles not launched after %0d cycles", what, send_queue.size(), timeout));
  endtask

  // Wait for a number of beats at the dispatcher
  task automatic wait_beats(int count, int timeout, string what);
    int start;
    start = cycle;
    while (beats_taken < count && cycle - start < timeout) @(negedge clk);
    if (beats_taken < count) fail($sformatf("%s: %0d beats, expected %0d", what, beats_taken, count));
  endtask

  // Raise preempt_req and wait for preempt_ack
  task automatic raise_request(string what);
    int start;
    preempt_req = 1;
    start = cycle;
    while (preempt_ack !== 1'b1 && cycle - start < 3000) @(negedge clk);
    if (preempt_ack !== 1'b1) fail($sformatf("%s: preempt_ack never rises", what));
    else note($sformatf("%s: preempt_ack %0d cycles after the request", what, cycle - start));
  endtask

  // Lower preempt_req and wait for preempt_ack to fall
  task automatic lower_request(string what);
    int start;
    preempt_req = 0;
    start = cycle;
    while (preempt_ack !== 1'b0 && cycle - start < 100) @(negedge clk);
    if (preempt_ack !== 1'b0) fail($sformatf("%s: preempt_ack stays high", what));
  endtask

  // Write COMMAND.restore as a refused restore, keeping the sender's count
  // The sender sees from STATUS that the restore will be refused, so it keeps its credits.
  // No credit may come back for it, and the count must later reach 64 exactly.
  task automatic refused_restore(logic [31:0] status_mask, logic [31:0] status_value, string what);
    logic [31:0] status;
    int held;
    int events;
    register_read(ADDRESS_STATUS, status);
    if ((status & status_mask) !== status_value)
      fail($sformatf("%s: STATUS reads %h before the refused restore, expected %h under mask %h", what,
                     status, status_value, status_mask));
    held = credits;
    events = credit_events;
    register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
    wait_cycles(40);
    if (credit_events != events)
      fail($sformatf("%s: prim_credit returned %0d after the refused restore", what, last_credit_count));
    if (credits != held)
      fail($sformatf("%s: sender holds %0d credits after the refused restore, %0d before", what,
                     credits, held));
    expect_error(ERROR_RESTORE_REFUSED, $sformatf("%s: refused restore", what));
    expect_register(ADDRESS_STATUS, status_mask & ~STATUS_BUSY, status_value & ~STATUS_BUSY,
                    $sformatf("%s: STATUS after the refused restore", what));
    note($sformatf("%s: restore refused, sender keeps %0d credits", what, credits));
  endtask

  // Order a restore as the interface guide says, and see the credits come back
  // The sender stops, waits for every credit and for STATUS saved with busy, capturing and
  // restoring low, then clears its count at the write. done stays low if the input hangs.
  task automatic order_restore(string what, output bit done);
    logic [31:0] status;
    logic [31:0] saved;
    int start;
    done = 0;
    sender_run = 0;
    wait_credits(64, 3000, $sformatf("%s: before the restore", what));
    start = cycle;
    do begin
      register_read(ADDRESS_STATUS, status);
    end while ((status & STATUS_STATE) != STATUS_SAVED && cycle - start < 3000);
    if ((status & STATUS_STATE) != STATUS_SAVED) begin
      fail($sformatf("%s: STATUS reads %h, never saved alone", what, status));
      return;
    end
    register_read(ADDRESS_SAVED_COUNT, saved);
    note($sformatf("%s: STATUS %h with preempt_req %b and preempt_ack %b, restore of %0d records ordered",
                   what, status, preempt_req, preempt_ack, saved));

    // Clear the count and write the command
    if (prim_credit !== 7'd0) fail($sformatf("%s: prim_credit %0d at the restore write", what, prim_credit));
    credits = 0;
    register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
    start = cycle;
    while (credits == 0 && cycle - start < 2000) @(negedge clk);
    if (credits == 0) begin
      register_read(ADDRESS_STATUS, status);
      fail($sformatf("%s: input hangs, no credit in %0d cycles after the restore write, STATUS %h",
                     what, cycle - start, status));
      expect_error(32'h0, $sformatf("%s: restore ordered by the procedure", what));
      return;
    end
    if (credits != 64 - int'(saved))
      fail($sformatf("%s: %0d credits returned by the restore of %0d records", what, credits, saved));
    note($sformatf("%s: %0d credits returned %0d cycles after the restore write", what, credits,
                   cycle - start));
    expect_error(32'h0, $sformatf("%s: restore ordered by the procedure", what));
    sender_run = 1;
    done = 1;
  endtask

  // Send a few triangles, let them retire and see every credit back
  task automatic send_and_retire(int count, string what);
    int launches_before;
    launches_before = launches;
    queue_triangles(count);
    wait_idle(what);
    if (launches - launches_before != count)
      fail($sformatf("%s: %0d triangles launched, expected %0d", what, launches - launches_before, count));
  endtask

  // ---------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------

  // Send one triangle and see it at the walker at edge 5
  task automatic test_smoke();
    logic [31:0] data;
    int launches_before;
    start_test("smoke");
    apply_reset();
    launches_before = launches;
    send_queue.push_back(make_primitive(100 * 256, 10 * 256, 300 * 256, 200 * 256, 20 * 256, 300 * 256,
                                        0, 0, 0, 16'hBEEF));
    while (launches == launches_before) @(negedge clk);
    sent_cycle = last_launch_edge;
    for (int i = 0; i < 20 && dut.u_prim_store.walk_valid !== 1'b1; i++) @(negedge clk);
    if (dut.u_prim_store.walk_valid !== 1'b1) begin
      fail("no record offered to the walker");
    end else begin
      note($sformatf("record offered to the walker at edge %0d", cycle - sent_cycle));
      if (cycle - sent_cycle != 5) fail($sformatf("record at edge %0d, expected 5", cycle - sent_cycle));
      if (dut.u_prim_store.walk_record.tag !== 16'hBEEF || dut.u_prim_store.walk_record.empty !== 1'b0
          || dut.u_prim_store.walk_slot !== 0)
        fail("wrong record at the walker");
    end
    register_read(ADDRESS_PRIM_COUNT, data);
    if (data !== 32'd1) fail($sformatf("PRIM_COUNT %h, expected 1", data));
  endtask

  // Traffic, scan shift, reset and traffic checked against the reference model
  // The shift loads the functional registers through the open clock gates, so no
  // assertion of the engine may fire while scan_en is high, and the engine must work
  // again after the reset. One shift holds the functional inputs quiet, and the other
  // drives them at random, which the shift allows. Whether a check fires also depends
  // on the start state, so run.sh runs this bench from several start states.
  task automatic test_scan_shift(bit random_inputs);
    raster_model model;
    beat_t expected[$];
    longint quads;
    string name;
    name = random_inputs ? "scan shift with random inputs" : "scan shift";
    start_test(name);
    apply_reset();

    // Run traffic for a few hundred cycles
    queue_triangles(40);
    wait_cycles(300);
    note($sformatf("%0d triangles launched, %0d beats taken, shift starts", launches, beats_taken));

    // Shift for 300 cycles with random scan inputs
    // rst_n falls with scan_en, the latest that the interface guide allows, and stays low
    // for 8 cycles after.
    shift_inputs_random = random_inputs;
    scan_en = 1;
    for (int i = 0; i < 300; i++) begin
      scan_in = 16'($urandom());
      if (random_inputs) begin
        quad_ready = 1'($urandom());
        preempt_req = 1'($urandom());
        reg_req = 1'($urandom());
        reg_write = 1'($urandom());
        reg_addr = 16'($urandom_range(9) * 4);
        reg_wdata = $urandom();
      end
      @(negedge clk);
    end
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    quad_ready = 1;
    shift_inputs_random = 0;
    note("shift ends");

    // Reset, then send triangles and check every beat
    apply_reset();
    queue_triangles(24);
    wait_idle("traffic after the reset");
    model = new(PIXELS_PER_CYCLE, 1'b0);
    foreach (sent[i]) model.run(sent[i], i, primitive_start(), expected);
    if (sent.size() != 24) fail($sformatf("%0d triangles sent after the reset, expected 24", sent.size()));
    if (received.size() != expected.size())
      fail($sformatf("%0d beats after the reset, the model gives %0d", received.size(), expected.size()));
    quads = 0;
    for (int i = 0; i < received.size() && i < expected.size(); i++) begin
      logic [255:0] want;
      want = pack_beat(expected[i].lanes, expected[i].primitive_index & 63, i);
      if (received[i] !== want) begin
        fail($sformatf("beat %0d after the reset differs from the model", i));
        $display("    seen     %h", received[i]);
        $display("    expected %h", want);
      end
    end
    for (int i = 0; i < expected.size(); i++)
      for (int lane = 0; lane < 4; lane++)
        if (expected[i].lanes[lane][15:0] != 0) quads++;
    expect_register(ADDRESS_PRIM_COUNT, '1, 32'd24, "PRIM_COUNT after the reset");
    expect_register(ADDRESS_QUAD_COUNT, '1, 32'(quads), "QUAD_COUNT after the reset");
    expect_register(ADDRESS_REJECT_COUNT, '1, 32'(model.rejected_tiles), "REJECT_COUNT after the reset");
    expect_register(ADDRESS_STATUS, '1, 32'h0, "STATUS after the reset");
    expect_error(32'h0, "traffic after the reset");
    note($sformatf("%0d beats and %0d quads after the reset match the model", received.size(), quads));
  endtask

  // Shift from the start state, as a tester does after power-up, then reset
  // The units take the reset three edges after rst_n, so for those edges the registers,
  // the reset stages among them, hold their start state while scan_en is high.
  task automatic test_power_up_shift();
    start_test("shift after power-up");
    scan_en = 1;
    rst_n = 0;
    for (int i = 0; i < 16; i++) begin
      scan_in = 16'($urandom());
      @(negedge clk);
    end
    scan_en = 0;
    scan_in = '0;
    apply_reset();
    note($sformatf("reset done, %0d credits", credits));
  endtask

  // A sender that follows the interface guide through captures, restores and discards
  // It orders a restore only when STATUS reads saved alone and it holds every credit,
  // and it keeps its count over a restore that STATUS shows will be refused.
  task automatic test_restore_credits();
    logic [31:0] status;
    bit done;
    start_test("restore credits");
    apply_reset();

    // Send four triangles and see every credit back
    send_and_retire(4, "first triangles");

    // Refuse a restore with nothing saved
    refused_restore(STATUS_STATE, 32'h0, "nothing saved");
    send_and_retire(2, "after the refusal with nothing saved");

    // Capture four live triangles and hold preempt_req long after preempt_ack
    ack_hold = 1;
    queue_triangles(4);
    wait_sent(200, "first context");
    wait_beats(beats_taken + 4, 400, "first context");
    preempt_req = 1;
    wait_cycles(20);

    // Refuse a restore while the capture copies the records
    refused_restore(STATUS_CAPTURING | STATUS_SAVED, STATUS_CAPTURING,
                    "capture running");
    raise_request("long request");
    ack_hold = 0;
    fork
      begin
        wait_cycles(400);
        lower_request("long request");
        note("preempt_req lowered 400 cycles after preempt_ack");
      end
      begin
        // Refuse a restore while STATUS shows the capture, then order one when it shows saved alone
        wait_credits(64, 600, "capture credits");
        register_read(ADDRESS_STATUS, status);
        if ((status & STATUS_CAPTURING) != 0)
          refused_restore(STATUS_STATE, STATUS_SAVED | STATUS_CAPTURING,
                          "capture held by preempt_req");
        order_restore("after the long request", done);
      end
    join
    if (!done) return;
    send_and_retire(2, "after the first restore");

    // Capture again, then refuse a restore while the preempting context is busy
    ack_hold = 1;
    queue_triangles(3);
    wait_sent(200, "second context");
    wait_beats(beats_taken + 3, 400, "second context");
    raise_request("short request");
    lower_request("short request");
    wait_credits(64, 600, "capture credits");
    queue_triangles(3);
    wait_sent(200, "preempting context");
    wait_beats(beats_taken + 3, 400, "preempting context");
    refused_restore(STATUS_STATE, STATUS_SAVED | STATUS_BUSY, "busy");
    ack_hold = 0;
    wait_idle("preempting context");
    order_restore("after the busy refusal", done);
    if (!done) return;
    wait_idle("second context replayed");
    send_and_retire(2, "after the second restore");

    // Capture a third time and discard the saved context
    ack_hold = 1;
    queue_triangles(2);
    wait_sent(200, "third context");
    wait_beats(beats_taken + 2, 400, "third context");
    raise_request("request before the discard");
    lower_request("request before the discard");
    ack_hold = 0;
    wait_credits(64, 600, "capture credits");
    register_write(ADDRESS_COMMAND, COMMAND_DISCARD);
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, "STATUS after the discard");
    refused_restore(STATUS_STATE, 32'h0, "after the discard");
    send_and_retire(3, "after the discard");
    expect_register(ADDRESS_PRIM_COUNT, '1, 32'(sent.size()), "PRIM_COUNT");
    expect_error(32'h0, "end");
  endtask

  // STATUS.capturing stays high until preempt_ack falls, and a restore is refused until then
  task automatic test_capture_until_ack_falls();
    logic [31:0] status;
    int start;
    int reads;
    bit done;
    start_test("capture until preempt_ack falls");
    apply_reset();

    // Capture three live triangles and keep preempt_req high
    ack_hold = 1;
    queue_triangles(3);
    wait_sent(200, "first context");
    wait_beats(beats_taken + 3, 400, "first context");
    raise_request("request held high");
    ack_hold = 0;
    wait_credits(64, 600, "capture credits");
    wait_cycles(10);

    // Read STATUS for 300 cycles with preempt_req and preempt_ack high
    start = cycle;
    reads = 0;
    while (cycle - start < 300) begin
      register_read(ADDRESS_STATUS, status);
      reads++;
      if ((status & STATUS_STATE) != (STATUS_SAVED | STATUS_CAPTURING)) begin
        fail($sformatf("STATUS reads %h %0d cycles after the capture credits with preempt_ack %b, %s",
                       status, cycle - start + 10, preempt_ack, "expected saved and capturing"));
        break;
      end
    end
    note($sformatf("%0d reads of STATUS with preempt_ack high, last %h", reads, status));
    if (preempt_ack !== 1'b1) fail("preempt_ack fell while preempt_req was high");

    // Refuse a restore written while preempt_ack is high
    refused_restore(STATUS_SAVED, STATUS_SAVED, "restore with preempt_ack high");

    // Accept a restore once preempt_ack has fallen
    lower_request("request lowered");
    expect_register(ADDRESS_STATUS, STATUS_STATE, STATUS_SAVED, "STATUS after preempt_ack falls");
    order_restore("restore after preempt_ack falls", done);
    if (!done) return;
    wait_idle("replay after the restore");
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, "STATUS after the replay");
  endtask

  // ---------------------------------------------------------------------
  // First-quad latency
  // ---------------------------------------------------------------------

  localparam int FIRST_QUAD_BOUND = 17;
  localparam int FIRST_QUAD_CLASSES = 2;

  // Name a class of the survey
  function automatic string first_quad_class(int c);
    return (c == 0) ? "first group covered" : "first group not covered";
  endfunction

  // Tell whether a sample of the block lies strictly inside the triangle
  function automatic bit sample_inside(longint x[3], longint y[3], longint block_x, longint block_y,
                                       int block_height);
    longint point_x;
    longint point_y;
    longint value[3];
    for (int py = 0; py < block_height; py++)
      for (int px = 0; px < 4; px++)
        for (int k = 0; k < 4; k++) begin
          point_x = block_x + 256 * px + sample_x(k);
          point_y = block_y + 256 * py + sample_y(k);
          for (int e = 0; e < 3; e++)
            value[e] = (point_x - x[e]) * (y[(e + 1) % 3] - y[e])
                     - (point_y - y[e]) * (x[(e + 1) % 3] - x[e]);
          if ((value[0] > 0 && value[1] > 0 && value[2] > 0)
              || (value[0] < 0 && value[1] < 0 && value[2] < 0))
            return 1;
        end
    return 0;
  endfunction

  // Draw a triangle inside one fine block at a random place, with a sample strictly inside
  function automatic primitive_t block_triangle(int depth, int tag);
    longint block_x;
    longint block_y;
    longint x[3];
    longint y[3];
    int block_height;
    block_height = PIXELS_PER_CYCLE / 4;
    for (int attempt = 0; attempt < 10000; attempt++) begin
      block_x = longint'(4 * $urandom_range(127)) * 256;
      block_y = longint'(block_height * $urandom_range(512 / block_height - 1)) * 256;
      for (int k = 0; k < 3; k++) begin
        x[k] = block_x + longint'($urandom_range(4 * 256 - 1, 1));
        y[k] = block_y + longint'($urandom_range(block_height * 256 - 1, 1));
      end
      if (sample_inside(x, y, block_x, block_y, block_height))
        break;
    end
    return make_primitive(x[0], y[0], x[1], y[1], x[2], y[2], longint'(depth) * 256, 0, 0, tag);
  endfunction

  // Draw a triangle with random vertices in a square of a span at a random place in the window
  function automatic primitive_t square_triangle(int span, int depth, int tag);
    longint origin_x;
    longint origin_y;
    longint x[3];
    longint y[3];
    origin_x = longint'($urandom_range(WINDOW_PIXELS - span)) * 256;
    origin_y = longint'($urandom_range(WINDOW_PIXELS - span)) * 256;
    for (int k = 0; k < 3; k++) begin
      x[k] = origin_x + longint'($urandom_range(span * 256));
      y[k] = origin_y + longint'($urandom_range(span * 256));
    end
    return make_primitive(x[0], y[0], x[1], y[1], x[2], y[2], longint'(depth) * 256, 0, 0, tag);
  endfunction

  // Send one triangle to the idle engine and measure its first-quad latency
  // The count runs from the edge at which the input samples the primitive to the edge at which
  // the dispatcher samples its first beat, as the top-level testbench counts it. The model,
  // which holds every triangle since the reset, gives the triangle's beats. A triangle that
  // covers no sample sends no beat and gives a latency of -1. The task returns once the
  // engine is idle again.
  task automatic measure_first_quad(raster_model model, primitive_t p, string what,
                                    ref beat_t expected[$], output int latency,
                                    output int first_beat);
    int launches_before;
    int beats_before;
    int start;
    latency = -1;
    first_beat = expected.size();
    model.run(p, sent.size(), primitive_start(), expected);
    launches_before = launches;
    beats_before = received.size();
    send_queue.push_back(p);

    // Wait for the launch, then for the first beat or the returned credit
    start = cycle;
    while (launches == launches_before && cycle - start < 100) @(negedge clk);
    if (launches == launches_before) begin
      fail($sformatf("%s: not launched in 100 cycles", what));
      return;
    end
    start = cycle;
    while (received.size() == beats_before && credits < 64 && cycle - start < 200) @(negedge clk);
    if (received.size() > beats_before)
      latency = received_edge[beats_before] - last_launch_edge;
    wait_idle(what);

    // Check the beat count against the model
    if (received.size() - beats_before != expected.size() - first_beat)
      fail($sformatf("%s: %0d beats, the model gives %0d", what, received.size() - beats_before,
                     expected.size() - first_beat));
  endtask

  // Compare every beat since the reset with the model and see that no tile was rejected
  task automatic check_first_quad_beats(raster_model model, beat_t expected[$], string what);
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d beats, the model gives %0d", what, received.size(), expected.size()));
    for (int i = 0; i < received.size() && i < expected.size(); i++)
      if (received[i] !== pack_beat(expected[i].lanes, expected[i].primitive_index & 63, i)) begin
        fail($sformatf("%s: beat %0d differs from the model", what, i));
        break;
      end
    if (model.rejected_tiles != 0)
      fail($sformatf("%s: the model rejects %0d tiles", what, model.rejected_tiles));
    expect_register(ADDRESS_REJECT_COUNT, '1, 32'h0, $sformatf("%s: REJECT_COUNT", what));
    expect_register(ADDRESS_PRIM_COUNT, '1, 32'(sent.size()), $sformatf("%s: PRIM_COUNT", what));
    expect_error(32'h0, what);
  endtask

  // The first-quad bound on triangles inside one block
  // Each of 256 triangles lies inside one block at a random place with a sample strictly
  // inside it, as in the specification's statement of the bound. Each is nearer than every
  // triangle before it, so no tile is rejected.
  task automatic test_first_quad_bound();
    raster_model model;
    beat_t expected[$];
    int latency;
    int first_beat;
    int worst;
    int over;
    start_test("first quad in one block");
    apply_reset();
    model = new(PIXELS_PER_CYCLE, 1'b0);

    // Measure the triangle of the top-level testbench's first figure
    measure_first_quad(model, make_primitive(104 * 256, 0, 0, 208 * 256, 208 * 256, 208 * 256,
                                             60000 * 256, 0, 0, 16'h2000),
                       "the (104,0) triangle", expected, latency, first_beat);
    note($sformatf("the (104,0) triangle: first quad after %0d cycles", latency));

    // Measure 256 triangles and fail any over the bound
    worst = 0;
    over = 0;
    for (int i = 0; i < 256; i++) begin
      primitive_t p;
      string what;
      p = block_triangle(59980 - 20 * i, 16'h2001 + i);
      what = $sformatf("triangle %0d in one block", i);
      measure_first_quad(model, p, what, expected, latency, first_beat);
      if (latency < 0) begin
        fail($sformatf("%s: no beat", what));
      end else if (latency > FIRST_QUAD_BOUND) begin
        fail($sformatf("%s: first quad after %0d cycles, over the bound of %0d (vertices %0d,%0d %0d,%0d %0d,%0d)",
                       what, latency, FIRST_QUAD_BOUND, p.x[0], p.y[0], p.x[1], p.y[1], p.x[2], p.y[2]));
        over++;
      end
      if (latency > worst) worst = latency;
      if (i % 64 == 63)
        note($sformatf("%0d triangles measured, worst %0d cycles, %0d over %0d", i + 1, worst, over,
                       FIRST_QUAD_BOUND));
    end
    check_first_quad_beats(model, expected, "triangles in one block");
  endtask

  // Survey the first-quad latency of random triangles in squares of several spans
  // The survey prints its figures and fails only where the engine and the model disagree.
  // A triangle's first walked group is its start group, and the model sends its beats in walk
  // order, so the first group holds a covered sample exactly when the model's first beat lies
  // in the start group. This holds because no tile is rejected, which the check of the model's
  // count and REJECT_COUNT confirms.
  task automatic test_first_quad_survey();
    int spans[5] = '{4, 8, 16, 32, 64};
    raster_model model;
    beat_t expected[$];
    int depth;
    start_test("first quad survey");
    apply_reset();
    model = new(PIXELS_PER_CYCLE, 1'b0);
    depth = 60000;
    foreach (spans[s]) begin
      int count[FIRST_QUAD_CLASSES];
      int total[FIRST_QUAD_CLASSES];
      int lowest[FIRST_QUAD_CLASSES];
      int highest[FIRST_QUAD_CLASSES];
      int over[FIRST_QUAD_CLASSES];
      int empty;
      for (int c = 0; c < FIRST_QUAD_CLASSES; c++) begin
        count[c] = 0;
        total[c] = 0;
        lowest[c] = 1 << 30;
        highest[c] = 0;
        over[c] = 0;
      end
      empty = 0;

      // Measure and classify each triangle
      for (int i = 0; i < 200; i++) begin
        primitive_t p;
        triangle t;
        int latency;
        int first_beat;
        int c;
        string what;
        p = square_triangle(spans[s], depth, 16'h3000 + 200 * s + i);
        depth -= 20;
        what = $sformatf("span %0d triangle %0d", spans[s], i);
        measure_first_quad(model, p, what, expected, latency, first_beat);
        if (expected.size() == first_beat) begin
          if (latency >= 0) fail($sformatf("%s: a beat where the model gives none", what));
          empty++;
          continue;
        end
        if (latency < 0) begin
          fail($sformatf("%s: no beat where the model gives %0d", what, expected.size() - first_beat));
          continue;
        end
        t = new(p);
        c = (expected[first_beat].group_x == t.start_x && expected[first_beat].group_y == t.start_y)
            ? 0 : 1;
        count[c]++;
        total[c] += latency;
        if (latency < lowest[c]) lowest[c] = latency;
        if (latency > highest[c]) highest[c] = latency;
        if (latency > FIRST_QUAD_BOUND) over[c]++;
      end

      // Print the figures of the span
      for (int c = 0; c < FIRST_QUAD_CLASSES; c++)
        if (count[c] == 0)
          note($sformatf("SURVEY %0d pixels a cycle, span %0d, %s: no triangle", PIXELS_PER_CYCLE,
                         spans[s], first_quad_class(c)));
        else
          note($sformatf("SURVEY %0d pixels a cycle, span %0d, %s: %0d triangles, min %0d, mean %0.3f, max %0d, %0d over %0d",
                         PIXELS_PER_CYCLE, spans[s], first_quad_class(c), count[c], lowest[c],
                         real'(total[c]) / real'(count[c]), highest[c], over[c], FIRST_QUAD_BOUND));
      note($sformatf("SURVEY %0d pixels a cycle, span %0d, no covered sample: %0d triangles, no beat",
                     PIXELS_PER_CYCLE, spans[s], empty));
    end
    check_first_quad_beats(model, expected, "survey triangles");
  endtask

  initial begin
    test_power_up_shift();
    test_smoke();
    test_first_quad_bound();
    test_first_quad_survey();
    test_scan_shift(0);
    test_scan_shift(1);
    test_restore_credits();
    test_capture_until_ack_falls();

    if (errors == 0) begin
      $display("UNIT PASS top");
    end else begin
      $display("UNIT FAIL top: %0d errors", errors);
    end
    $finish;
  end

endmodule
