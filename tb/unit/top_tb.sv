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
  // is decided first, from what was sampled up to the edge before. The sender's
  // edge is the rising edge that follows, whose number it keeps in sender_edge.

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
  int sender_edge = 0;
  int launch_edges[$];
  int credit_edges[$];
  int credit_counts[$];
  int ack_sample_edge = -1;
  int capture_credit_edge = -1;

  // Restore writes sampled at the register port
  bit reg_req_sampled = 1'b0;
  int restore_writes = 0;
  int restore_write_edge = -1;
  int restore_dropped = 0;
  bit restore_in_capture = 1'b0;

  always @(negedge clk) begin
    sender_edge = cycle + 1;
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
        launch_edges.push_back(cycle + 1);
        launched_last = 1;
      end else begin
        launched_last = 0;
      end

      // Stop at the request and drop every credit at the acknowledge
      if (preempt_ack === 1'b1 && !sender_saw_ack) begin
        sender_saw_ack = 1;
        sender_stopped = 0;
        credits = 0;
        ack_sample_edge = sender_edge;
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
        credit_edges.push_back(sender_edge);
        credit_counts.push_back(int'(prim_credit));
        if (sender_saw_ack && capture_credit_edge < ack_sample_edge) capture_credit_edge = sender_edge;
        if (credits > 64) fail($sformatf("sender holds %0d credits", credits));
      end
    end
  end

  // Drop every credit at the edge at which the register port samples a COMMAND.restore write
  // The register port samples reg_req at the rising edge after the bench raises it, and the
  // sender has already taken the credit sampled at that edge, so the count dropped includes it.
  // The sender does so at every restore write, whether the engine accepts it or not. A capture
  // holds the credits from the sender's sample of preempt_req until its own count arrives. A
  // request held pending is not taken up, so no refusal in this bench meets one.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && scan_en === 1'b0 && reg_req === 1'b1 && !reg_req_sampled
        && reg_write === 1'b1 && reg_addr === ADDRESS_COMMAND && reg_wdata[0] === 1'b1) begin
      restore_writes++;
      restore_write_edge = sender_edge;
      restore_dropped = credits;
      restore_in_capture = sender_stopped || (sender_saw_ack && capture_credit_edge < ack_sample_edge);
      credits = 0;
    end
    reg_req_sampled = (reg_req === 1'b1);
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

  // Wait until the sender has taken what it samples at an edge
  task automatic wait_edge(int edge_number);
    while (cycle <= edge_number) @(negedge clk);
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

  // Gather the counts that the sender took after one edge and up to another
  function automatic void counts_between(int after_edge, int last_edge, ref int counts[$], ref int edges[$]);
    int first;
    counts.delete();
    edges.delete();
    first = credit_edges.size();
    while (first > 0 && credit_edges[first - 1] > after_edge) first--;
    for (int i = first; i < credit_edges.size() && credit_edges[i] <= last_edge; i++) begin
      counts.push_back(credit_counts[i]);
      edges.push_back(credit_edges[i]);
    end
  endfunction

  // Name the counts of a list with their edges relative to one edge
  function automatic string list_counts(int counts[$], int edges[$], int base);
    string text;
    text = "";
    foreach (counts[i])
      text = {text, $sformatf(" %0d at %s%0d", counts[i], (edges[i] < base) ? "-" : "+",
                              (edges[i] < base) ? base - edges[i] : edges[i] - base)};
    return (text == "") ? " none" : text;
  endfunction

  // Write COMMAND.restore as a restore that the engine refuses, and see the dropped credits back
  // The sender drops its count at the edge at which the register port samples the write. When a
  // capture holds the credits at that edge, no credit may come until the capture's own count,
  // which is exactly 64. Otherwise the dropped credits come back in one count within 40 cycles.
  // With other_credits low no other credit is on its way, so that count is the only one and holds
  // exactly the dropped credits. With it high other credits may come too, and the refund may share
  // a count with them. A status_mask of 0 skips the STATUS reads, so the write starts at once.
  int refusal_edge = -1;

  task automatic refused_restore(logic [31:0] status_mask, logic [31:0] status_value, string what,
                                 bit other_credits = 1'b0, logic [31:0] command = COMMAND_RESTORE);
    logic [31:0] status;
    int writes;
    int write_edge;
    int dropped;
    bit in_capture;
    int counts[$];
    int edges[$];
    int start;
    bit found;
    if (status_mask != 0) begin
      register_read(ADDRESS_STATUS, status);
      if ((status & status_mask) !== status_value)
        fail($sformatf("%s: STATUS reads %h before the refused restore, expected %h under mask %h", what,
                       status, status_value, status_mask));
    end

    // Write the command and take the sender's state at its edge
    writes = restore_writes;
    register_write(ADDRESS_COMMAND, command);
    if (restore_writes != writes + 1) begin
      fail($sformatf("%s: %0d restore writes seen at the register port, expected 1", what,
                     restore_writes - writes));
      return;
    end
    write_edge = restore_write_edge;
    dropped = restore_dropped;
    in_capture = restore_in_capture;
    refusal_edge = write_edge;

    if (in_capture) begin
      // See the capture's count replace the dropped credits
      start = cycle;
      while (capture_credit_edge <= write_edge && cycle - start < 3000) @(negedge clk);
      if (capture_credit_edge <= write_edge) begin
        fail($sformatf("%s: no capture credits in %0d cycles after the refused restore", what, cycle - start));
        return;
      end
      wait_edge(capture_credit_edge + 40);
      counts_between(write_edge, capture_credit_edge - 1, counts, edges);
      if (counts.size() != 0)
        fail($sformatf("%s: credits after the refused restore and before the capture's:%s", what,
                       list_counts(counts, edges, write_edge)));
      counts_between(capture_credit_edge - 1, capture_credit_edge + 40, counts, edges);
      if (counts.size() != 1 || counts[0] != 64)
        fail($sformatf("%s: counts from the capture's on:%s, expected 64 alone", what,
                       list_counts(counts, edges, capture_credit_edge)));
      note($sformatf("%s: restore refused at edge %0d with the capture holding the credits, sender dropped %0d, capture returned %0d at +%0d",
                     what, write_edge, dropped, last_credit_count, capture_credit_edge - write_edge));
    end else begin
      // See the dropped credits come back in one count
      wait_edge(write_edge + 40);
      counts_between(write_edge, write_edge + 40, counts, edges);
      found = 0;
      foreach (counts[i])
        if ((other_credits && counts[i] >= dropped) || (!other_credits && counts[i] == dropped)) found = 1;
      if (dropped == 0 && !other_credits && counts.size() != 0)
        fail($sformatf("%s: sender dropped no credit, but counts came back:%s", what,
                       list_counts(counts, edges, write_edge)));
      else if (dropped > 0 && !found)
        fail($sformatf("%s: sender dropped %0d credits, counts in 40 cycles:%s", what, dropped,
                       list_counts(counts, edges, write_edge)));
      else if (dropped > 0 && !other_credits && counts.size() != 1)
        fail($sformatf("%s: sender dropped %0d credits, expected one count, got:%s", what, dropped,
                       list_counts(counts, edges, write_edge)));
      note($sformatf("%s: restore refused at edge %0d, sender dropped %0d credits, counts after it:%s", what,
                     write_edge, dropped, list_counts(counts, edges, write_edge)));
    end

    // Check the error and the state left
    expect_error(ERROR_RESTORE_REFUSED, $sformatf("%s: refused restore", what));
    if (status_mask != 0 && !in_capture)
      expect_register(ADDRESS_STATUS, status_mask & ~STATUS_BUSY, status_value & ~STATUS_BUSY,
                      $sformatf("%s: STATUS after the refused restore", what));
  endtask

  // Make ready for a restore as the interface guide says
  // The sender stops, waits for every credit and for STATUS saved with busy, capturing and
  // restoring low. ready stays low if STATUS never shows that state.
  task automatic ready_restore(string what, output bit ready, output logic [31:0] saved);
    logic [31:0] status;
    int start;
    ready = 0;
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
    ready = 1;
  endtask

  // Order a restore and see the credits of the free entries come back
  task automatic order_restore(string what, output bit done);
    logic [31:0] status;
    logic [31:0] saved;
    int start;
    int writes;
    bit ready;
    done = 0;
    ready_restore(what, ready, saved);
    if (!ready) return;

    // Write the command, at whose edge the sender drops every credit
    // done stays low if the input hangs after it.
    if (prim_credit !== 7'd0) fail($sformatf("%s: prim_credit %0d at the restore write", what, prim_credit));
    writes = restore_writes;
    register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
    if (restore_writes != writes + 1 || restore_dropped != 64)
      fail($sformatf("%s: %0d restore writes seen, the sender dropped %0d credits, expected 1 and 64", what,
                     restore_writes - writes, restore_dropped));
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
  // It orders a restore only when STATUS reads saved alone and it holds every credit. It
  // drops its count at every restore write, and a refused one gives the count back.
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
  // Refused restores
  // ---------------------------------------------------------------------

  // Send one triangle after a refusal and see it accepted and retired
  task automatic beat_after_refusal(string what);
    int beats_before;
    beats_before = beats_taken;
    send_and_retire(1, $sformatf("%s: beat after the refusal", what));
    if (beats_taken == beats_before) fail($sformatf("%s: no beat from the triangle after the refusal", what));
  endtask

  // Reset the engine after a failed trial, so that the next one starts with every credit
  task automatic end_trial(string what, int errors_before);
    if (errors != errors_before) begin
      note($sformatf("%s: FAILED, the engine is reset", what));
      apply_reset();
    end
  endtask

  // Capture a few live triangles unless a context is saved
  task automatic keep_context_saved(string what);
    logic [31:0] status;
    register_read(ADDRESS_STATUS, status);
    if ((status & STATUS_SAVED) != 0) return;
    ack_hold = 1;
    queue_triangles(2);
    wait_sent(200, what);
    wait_beats(beats_taken + 2, 400, what);
    raise_request(what);
    lower_request(what);
    ack_hold = 0;
    wait_credits(64, 600, $sformatf("%s: capture credits", what));
  endtask

  // Refuse a restore while triangles are live and a count of credits is on its way
  // Four triangles wait for their acknowledge, and two more are queued as it is released, so
  // the engine is busy at the write. The write starts delay cycles after the release, which
  // moves its edge across the count that the acknowledge frees. near_write counts the trials
  // with a count sampled one edge before, at and one edge after the write, and launch_at_write
  // those with a beat sampled at the write edge. command may set the discard bit as well.
  int near_write[3];
  int launch_at_write;

  task automatic busy_refusal(int delay, string what, logic [31:0] command = COMMAND_RESTORE);
    int release_edge;
    int errors_before;
    int counts[$];
    int edges[$];
    errors_before = errors;
    ack_hold = 1;
    queue_triangles(4);
    wait_sent(200, what);
    wait_beats(beats_taken + 4, 400, what);
    wait_cycles(30);
    queue_triangles(2);
    ack_hold = 0;
    release_edge = cycle + 1;
    wait_cycles(delay);
    refused_restore(0, 0, what, 1'b1, command);

    // Count the credits and beats sampled next to the write edge
    counts_between(refusal_edge - 2, refusal_edge + 1, counts, edges);
    foreach (edges[i]) near_write[edges[i] - refusal_edge + 1]++;
    foreach (launch_edges[i])
      if (launch_edges[i] == refusal_edge) begin
        launch_at_write++;
        note($sformatf("%s: a beat sampled at the write edge", what));
      end
    counts_between(release_edge - 1, refusal_edge + 40, counts, edges);
    note($sformatf("%s: write %0d edges after the release, counts around it:%s", what,
                   refusal_edge - release_edge, list_counts(counts, edges, refusal_edge)));
    wait_idle(what);
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Refuse a restore at an edge near the capture's credits
  // The engine is idle and the sender holds 64 credits when preempt_req rises, and the write
  // starts delay cycles later. capture_offset gives the edge of the capture's count relative to
  // the write edge. With send_high set, a triangle is launched with the refund while preempt_ack
  // is still high. The saved context of zero records is discarded after the handshake.
  task automatic capture_refusal(int delay, string what, bit send_high, output int capture_offset);
    int request_edge;
    int errors_before;
    int beats_before;
    errors_before = errors;
    preempt_req = 1;
    request_edge = cycle + 1;
    wait_cycles(delay);
    refused_restore(0, 0, what);
    capture_offset = capture_credit_edge - refusal_edge;
    note($sformatf("%s: write at edge %0d after the request, capture credits at %s%0d from it", what,
                   refusal_edge - request_edge, (capture_offset < 0) ? "-" : "+",
                   (capture_offset < 0) ? -capture_offset : capture_offset));
    raise_request(what);

    // Launch a triangle with the refund while preempt_ack is high
    // The capture runs until preempt_ack falls, and the engine numbers no beat until then, so
    // the triangle's beat and its credit come after the request is lowered.
    beats_before = beats_taken;
    if (send_high) begin
      queue_triangles(1);
      wait_sent(100, $sformatf("%s: triangle with preempt_ack high", what));
      wait_cycles(20);
      if (preempt_ack !== 1'b1) fail($sformatf("%s: preempt_ack fell with preempt_req high", what));
      note($sformatf("%s: triangle launched with preempt_ack high, sender holds %0d credits", what, credits));
    end
    lower_request(what);
    if (send_high) begin
      wait_idle($sformatf("%s: triangle launched with preempt_ack high", what));
      if (beats_taken == beats_before)
        fail($sformatf("%s: no beat from the triangle launched with preempt_ack high", what));
    end
    wait_credits(64, 100, what);
    register_write(ADDRESS_COMMAND, COMMAND_DISCARD);
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, $sformatf("%s: STATUS after the discard", what));
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Raise preempt_req at an edge near a refused restore
  // The engine is idle with nothing saved, and the sender holds 64 credits. The engine samples
  // the request at request_offset edges from the write edge, edge T. If it takes the request up
  // before the dropped credits come back, the capture's count of 64 replaces them. Otherwise they
  // come back in one count, which the sender samples at T + 1 at the latest, since prim_credit is
  // held at zero from T + 1. Either way the capture's count is 64, and no credit follows it. The
  // saved context of zero records is discarded after the handshake.
  task automatic request_near_refusal(int request_offset, string what, output bit replaced);
    int request_edge;
    int write_edge;
    int dropped;
    int errors_before;
    int writes;
    int start;
    int counts[$];
    int edges[$];
    string outcome;
    errors_before = errors;
    replaced = 0;
    writes = restore_writes;

    // Start the write and the request so that their edges lie request_offset apart
    fork
      begin
        if (request_offset < 0) wait_cycles(-request_offset);
        register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
      end
      begin
        if (request_offset > 0) wait_cycles(request_offset);
        preempt_req = 1;
        request_edge = cycle + 1;
      end
    join
    if (restore_writes != writes + 1) begin
      fail($sformatf("%s: %0d restore writes seen at the register port, expected 1", what,
                     restore_writes - writes));
      return;
    end
    write_edge = restore_write_edge;
    dropped = restore_dropped;
    if (request_edge - write_edge != request_offset)
      fail($sformatf("%s: request sampled %0d edges from the write, expected %0d", what,
                     request_edge - write_edge, request_offset));

    // Wait for the capture's count
    start = cycle;
    while (capture_credit_edge <= write_edge && cycle - start < 3000) @(negedge clk);
    if (capture_credit_edge <= write_edge) begin
      fail($sformatf("%s: no capture credits in %0d cycles after the write", what, cycle - start));
      return;
    end
    wait_edge(capture_credit_edge + 40);

    // Check the counts from the write on
    counts_between(write_edge, capture_credit_edge - 1, counts, edges);
    replaced = (counts.size() == 0);
    if (counts.size() > 1 || (counts.size() == 1 && (counts[0] != dropped || edges[0] > request_edge + 1)))
      fail($sformatf("%s: sender dropped %0d credits, counts before the capture's:%s, request sampled at %s%0d",
                     what, dropped, list_counts(counts, edges, write_edge),
                     (request_edge < write_edge) ? "-" : "+",
                     (request_edge < write_edge) ? write_edge - request_edge : request_edge - write_edge));
    counts_between(capture_credit_edge - 1, capture_credit_edge + 40, counts, edges);
    if (counts.size() != 1 || counts[0] != 64)
      fail($sformatf("%s: counts from the capture's on:%s, expected 64 alone", what,
                     list_counts(counts, edges, capture_credit_edge)));
    counts_between(write_edge, capture_credit_edge + 40, counts, edges);
    outcome = "they came back before the capture's count";
    if (replaced) outcome = "the capture's count replaces them";
    note($sformatf("%s: sender dropped %0d credits, %s, counts after the write:%s", what, dropped, outcome,
                   list_counts(counts, edges, write_edge)));
    expect_error(ERROR_RESTORE_REFUSED, $sformatf("%s: refused restore", what));

    // Finish the handshake and drop the saved context
    raise_request(what);
    lower_request(what);
    wait_credits(64, 100, what);
    register_write(ADDRESS_COMMAND, COMMAND_DISCARD);
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, $sformatf("%s: STATUS after the discard", what));
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Start a register write so that the register port samples it at an edge
  task automatic wait_write_edge(int edge_number);
    while (cycle + 1 < edge_number) @(negedge clk);
    if (cycle + 1 != edge_number) fail($sformatf("write edge %0d already passed at %0d", edge_number, cycle + 1));
  endtask

  // Refuse a restore written during the start-up clear, near the start-up credits
  // The sender holds no credit until the start-up count, so it drops either nothing or that
  // count. startup_time is the edge of the start-up count from the edge that samples rst_n high,
  // and the write is sampled offset edges from it. A negative startup_time measures it instead.
  task automatic startup_refusal(int offset, inout int startup_time, input string what);
    int rise_edge;
    int errors_before;
    int counts[$];
    int edges[$];
    errors_before = errors;
    rst_n = 0;
    preempt_req = 0;
    reg_req = 0;
    ack_hold = 0;
    sender_run = 1;
    send_queue.delete();
    repeat (8) @(negedge clk);
    rst_n = 1;
    rise_edge = cycle + 1;
    if (startup_time < 0) begin
      wait_credits(64, 400, what);
      counts_between(rise_edge, cycle + 1, counts, edges);
      if (counts.size() != 1) fail($sformatf("%s: start-up counts:%s", what, list_counts(counts, edges, rise_edge)));
      else startup_time = edges[0] - rise_edge;
      note($sformatf("%s: start-up credits %0d edges after rst_n is sampled high", what, startup_time));
      return;
    end
    wait_write_edge(rise_edge + startup_time + offset);
    refused_restore(0, 0, what, 1'b1);
    counts_between(rise_edge, refusal_edge + 40, counts, edges);
    if (counts.size() == 0 || edges[0] != rise_edge + startup_time)
      fail($sformatf("%s: the start-up count moved from edge %0d after rst_n", what, startup_time));
    note($sformatf("%s: counts from the reset on:%s", what, list_counts(counts, edges, refusal_edge)));
    wait_idle(what);
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Refuse a restore written while an accepted restore runs, near the restore's credits
  // restore_time is the edge of the restore's count from the accepted write, and the refused
  // write is sampled offset edges from it. A negative restore_time measures it instead, with the
  // refused write sampled 40 edges after the accepted one.
  task automatic restore_refusal(int offset, inout int restore_time, input string what);
    logic [31:0] saved;
    bit ready;
    int accepted_edge;
    int errors_before;
    int counts[$];
    int edges[$];
    errors_before = errors;
    keep_context_saved($sformatf("%s: capture", what));
    ready_restore(what, ready, saved);
    if (!ready) begin
      end_trial(what, errors_before);
      return;
    end
    register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
    accepted_edge = restore_write_edge;
    if (restore_dropped != 64) fail($sformatf("%s: sender dropped %0d credits at the accepted restore", what,
                                              restore_dropped));
    wait_write_edge(accepted_edge + ((restore_time < 0) ? 40 : restore_time + offset));
    refused_restore(0, 0, what, 1'b1);
    counts_between(accepted_edge, refusal_edge + 40, counts, edges);
    if (restore_time < 0) begin
      if (counts.size() == 0 || counts[0] != 64 - int'(saved))
        fail($sformatf("%s: restore of %0d records, counts:%s", what, saved,
                       list_counts(counts, edges, accepted_edge)));
      else restore_time = edges[0] - accepted_edge;
      note($sformatf("%s: restore credits %0d edges after the accepted write", what, restore_time));
    end
    else if (counts.size() == 0 || edges[0] != accepted_edge + restore_time)
      fail($sformatf("%s: the restore's count moved from edge %0d after the write", what, restore_time));
    note($sformatf("%s: counts from the accepted write on:%s", what, list_counts(counts, edges, refusal_edge)));
    sender_run = 1;
    wait_idle(what);
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, $sformatf("%s: STATUS after the replay", what));
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Refuse restores written one after another, each near the refund of the one before
  // The engine is idle with nothing saved. The writes follow as fast as the register port
  // allows, with gap more cycles between them, so a refund can be sampled at the next write edge.
  task automatic repeated_refusals(int gap, string what);
    int errors_before;
    int first_edge;
    int counts[$];
    int edges[$];
    string text;
    errors_before = errors;
    text = "";
    for (int i = 0; i < 4; i++) begin
      register_write(ADDRESS_COMMAND, COMMAND_RESTORE);
      if (i == 0) first_edge = restore_write_edge;
      text = {text, $sformatf(" %0d at +%0d", restore_dropped, restore_write_edge - first_edge)};
      wait_cycles(gap);
    end
    wait_edge(restore_write_edge + 40);
    counts_between(first_edge, restore_write_edge + 40, counts, edges);
    note($sformatf("%s: dropped%s, counts:%s", what, text, list_counts(counts, edges, first_edge)));
    expect_error(ERROR_RESTORE_REFUSED, what);
    wait_idle(what);
    beat_after_refusal(what);
    end_trial(what, errors_before);
  endtask

  // Refused restores in every state that refuses one, with the sender dropping its count
  // Each refusal must give the sender's count back, or leave it to a capture's count of 64,
  // so that a triangle sent after it is accepted and retires, and the sender ends with 64.
  task automatic test_refused_restore_credits();
    int capture_time;
    int capture_offset;
    int offsets_seen[int];
    int replaced_seen[2];
    int startup_time;
    int restore_time;
    bit replaced;
    bit done;
    start_test("refused restore returns credits");

    // Refuse with nothing saved
    apply_reset();
    refused_restore(STATUS_STATE, 32'h0, "nothing saved");
    beat_after_refusal("nothing saved");
    refused_restore(STATUS_STATE, 32'h0, "restore and discard, nothing saved", 1'b0,
                    COMMAND_RESTORE | COMMAND_DISCARD);
    beat_after_refusal("restore and discard, nothing saved");
    for (int gap = 0; gap < 4; gap++)
      repeated_refusals(gap, $sformatf("four refusals %0d cycles apart", gap));

    // Refuse while busy with nothing saved, at edges across a count of credits
    apply_reset();
    near_write = '{0, 0, 0};
    launch_at_write = 0;
    for (int delay = 0; delay < 12; delay++)
      busy_refusal(delay, $sformatf("busy, nothing saved, delay %0d", delay));

    // Refuse while busy with a context saved
    for (int delay = 2; delay < 10; delay++) begin
      keep_context_saved("capture before a busy refusal");
      busy_refusal(delay, $sformatf("busy, context saved, delay %0d", delay));
    end

    // Refuse a write of restore and discard together, which leaves the context saved
    busy_refusal(6, "busy, context saved, restore and discard", COMMAND_RESTORE | COMMAND_DISCARD);
    expect_register(ADDRESS_STATUS, STATUS_SAVED, STATUS_SAVED, "STATUS.saved after restore and discard refused");
    note($sformatf("busy refusals with a count sampled one edge before the write: %0d, at it: %0d, one edge after: %0d",
                   near_write[0], near_write[1], near_write[2]));
    note($sformatf("busy refusals with a beat sampled at the write edge: %0d", launch_at_write));
    for (int i = 0; i < 3; i++)
      if (near_write[i] == 0)
        fail($sformatf("no busy refusal with a count sampled at write edge %0d", i - 1));
    if (launch_at_write == 0) fail("no busy refusal with a beat sampled at the write edge");
    keep_context_saved("capture before the restore");
    order_restore("after the busy refusals", done);
    if (done) wait_idle("saved context replayed");
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, "STATUS after the busy refusals");

    // Refuse during a capture of three live triangles
    apply_reset();
    ack_hold = 1;
    queue_triangles(3);
    wait_sent(200, "captured context");
    wait_beats(beats_taken + 3, 400, "captured context");
    preempt_req = 1;
    wait_cycles(10);
    refused_restore(STATUS_CAPTURING | STATUS_SAVED, STATUS_CAPTURING, "capture running");
    ack_hold = 0;
    raise_request("capture running");
    lower_request("capture running");
    wait_credits(64, 100, "capture credits");
    beat_after_refusal("capture running");
    order_restore("after the refusal during the capture", done);
    if (done) wait_idle("captured context replayed");
    expect_register(ADDRESS_STATUS, STATUS_STATE, 32'h0, "STATUS after the capture's replay");

    // Refuse with preempt_ack high after the capture's credits, and send with the refund
    apply_reset();
    capture_refusal(400, "preempt_ack high", 1'b1, capture_offset);
    capture_time = 400 + capture_offset;
    note($sformatf("capture credits %0d edges after the request", capture_time));

    // Refuse at edges across the capture's count
    for (int offset = -7; offset <= 2; offset++) begin
      capture_refusal(capture_time + offset, $sformatf("capture, write %0d edges from its credits", offset),
                      1'b0, capture_offset);
      offsets_seen[-capture_offset] = 1;
    end
    for (int offset = -1; offset <= 1; offset++)
      if (!offsets_seen.exists(offset))
        fail($sformatf("no refusal with the write %0d edges from the capture's count", offset));

    // Refuse during the start-up clear at edges across the start-up credits
    startup_time = -1;
    startup_refusal(0, startup_time, "start-up clear, measured");
    for (int offset = -2; offset <= 2; offset++)
      startup_refusal(offset, startup_time, $sformatf("start-up clear, write %0d edges from its credits", offset));

    // Refuse while a restore runs, at edges across the restore's credits
    apply_reset();
    restore_time = -1;
    restore_refusal(0, restore_time, "restore running, measured");
    for (int offset = -3; offset <= 2; offset++)
      restore_refusal(offset, restore_time, $sformatf("restore running, write %0d edges from its credits", offset));

    // Raise a request at edges across the refund of a refused restore
    replaced_seen = '{0, 0};
    for (int offset = -2; offset <= 6; offset++) begin
      request_near_refusal(offset, $sformatf("request %0d edges from the refused write", offset), replaced);
      replaced_seen[replaced]++;
    end
    note($sformatf("requests near a refused write: %0d with the refund before the capture's count, %0d with it replaced",
                   replaced_seen[0], replaced_seen[1]));
    if (replaced_seen[0] == 0 || replaced_seen[1] == 0)
      fail("the requests near a refused write did not fall on both sides of the refund");
    expect_register(ADDRESS_PRIM_COUNT, '1, 32'(sent.size()), "PRIM_COUNT at the end");
    expect_error(32'h0, "end");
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
    test_refused_restore_credits();

    if (errors == 0) begin
      $display("UNIT PASS top");
    end else begin
      $display("UNIT FAIL top: %0d errors", errors);
    end
    $finish;
  end

endmodule
