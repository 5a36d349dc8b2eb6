// Capture and restore directed testbench
module ctx_tb;
  import vrast_pkg::*;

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

  always #5 clk = !clk;

  vrast dut (.*);

  // Count edges; after edge k the counter reads k
  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    #4000000;
    $display("ctx_tb: watchdog expired at cycle %0d", cycle);
    $display("UNIT FAIL");
    $finish;
  end

  task automatic fail(string what);
    errors++;
    $display("[%0d] ERROR %s", cycle, what);
  endtask

  localparam logic [15:0] COMMAND = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] ERROR = 16'h0010;
  localparam logic [15:0] SAVED_COUNT = 16'h0020;

  // ---------------------------------------------------------------------
  // Sender
  // ---------------------------------------------------------------------

  logic [255:0] send_queue[$];
  int           credits = 0;
  logic         sender_req_seen = 1'b0;
  logic         sender_ack_seen = 1'b0;
  logic         launched = 1'b0;
  bit           early_sender = 0;
  int           credit_counts[$];

  function automatic logic [255:0] triangle(int x0, int y0, int x1, int y1, int x2, int y2,
                                            int depth, int tag);
    logic [255:0] d;
    d = '0;
    d[23:0] = 24'(x0 * 256);
    d[47:24] = 24'(y0 * 256);
    d[71:48] = 24'(x1 * 256);
    d[95:72] = 24'(y1 * 256);
    d[119:96] = 24'(x2 * 256);
    d[143:120] = 24'(y2 * 256);
    d[175:144] = 32'(depth * 256);
    d[255:240] = 16'(tag);
    return d;
  endfunction

  // Sample credits and handshake, launch at most every other cycle
  // The sender drops its count at the edge at which the register port samples a COMMAND.restore
  // write, accepted or refused, after it has taken the credit sampled at that edge. A refused
  // restore gives the count back.
  logic         sender_reg_req_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (prim_credit != 7'd0) begin
        credit_counts.push_back(int'(prim_credit));
      end
      credits = credits + int'(prim_credit) - int'(launched);
      if (preempt_ack && !sender_ack_seen) begin
        credits = 0;
      end
      if (reg_req && !sender_reg_req_seen && reg_write && reg_addr == COMMAND && reg_wdata[0]) begin
        credits = 0;
      end
      sender_req_seen <= preempt_req;
      sender_ack_seen <= preempt_ack;
    end
    sender_reg_req_seen = reg_req;
  end

  always @(negedge clk) begin
    // An early sender launches with the credits of a capture while preempt_req is still high.
    if (rst_n && !launched && (!sender_req_seen || early_sender && sender_ack_seen) && credits > 0
        && send_queue.size() != 0) begin
      prim_valid <= 1'b1;
      prim_data <= send_queue.pop_front();
      launched <= 1'b1;
    end else begin
      prim_valid <= 1'b0;
      launched <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------

  logic [255:0] beats[$];
  int           acked = 0;
  bit           auto_ack = 1;
  int           ack_at_preempt = -1;
  logic         dispatcher_ack_seen = 1'b0;
  int           next_expected_seq = 0;
  int           dropped = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      dispatcher_ack_seen <= preempt_ack;
      ack_valid <= 1'b0;

      // Take a beat, never after preempt_ack
      if (quad_valid && quad_ready) begin
        if (dispatcher_ack_seen || preempt_ack) begin
          fail("beat offered at or after preempt_ack");
        end
        if (int'(quad_data[15:0]) != next_expected_seq % 65536) begin
          fail($sformatf("beat %0d, expected %0d", quad_data[15:0], next_expected_seq));
        end
        next_expected_seq++;
        beats.push_back(quad_data);
      end

      // Acknowledge at the edge that first samples preempt_ack, then drop the rest
      if (preempt_ack && !dispatcher_ack_seen) begin
        if (ack_at_preempt >= 0) begin
          ack_valid <= 1'b1;
          ack_seq <= 16'(ack_at_preempt);
          acked = ack_at_preempt - (next_expected_seq - beats.size()) + 1;
          ack_at_preempt = -1;
        end
        dropped += beats.size() - acked;
        while (beats.size() > acked) begin
          void'(beats.pop_back());
        end
      end else if (auto_ack && !preempt_ack && !dispatcher_ack_seen && acked < beats.size()) begin
        ack_valid <= 1'b1;
        ack_seq <= beats[beats.size() - 1][15:0];
        acked = beats.size();
      end
    end
  end

  // Acknowledge beat index i of the list now
  task automatic ack_index(int i);
    @(negedge clk);
    ack_valid <= 1'b1;
    ack_seq <= beats[i][15:0];
    acked = i + 1;
    @(negedge clk);
  endtask

  // Beat position and content without the slot
  // A block is two quads wide and QUAD_LANES / 2 quad rows high, and its blocks are numbered
  // along the rows of the tile.
  function automatic resume_t position_of(logic [255:0] beat);
    quad_record_t merged;
    resume_t      r;
    int           block_row;
    merged = '0;
    for (int q = 0; q < QUAD_LANES; q++) begin
      merged |= beat[16 + 60 * q +: 60];
    end
    block_row = int'(merged.quad_y[1:0]) / (QUAD_LANES / 2);
    r.valid = 1'b1;
    r.group_x = merged.quad_x[7:3];
    r.group_y = merged.quad_y[7:3];
    r.tile = {merged.quad_y[2], merged.quad_x[2]};
    r.block = BLOCK_INDEX_W'(2 * block_row + int'(merged.quad_x[1]));
    return r;
  endfunction

  function automatic logic [239:0] content(logic [255:0] beat);
    logic [239:0] c;
    c = beat[255:16];
    for (int q = 0; q < QUAD_LANES; q++) begin
      c[60 * q + 32 +: 6] = '0;
    end
    return c;
  endfunction

  // ---------------------------------------------------------------------
  // Register port and requester
  // ---------------------------------------------------------------------

  task automatic register(logic write, logic [15:0] address, logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do @(negedge clk); while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register(1'b1, address, data, unused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    register(1'b0, address, '0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                                 string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // Lower the request once preempt_ack is seen, then wait for it to fall
  task automatic finish_handshake();
    while (!preempt_ack) @(negedge clk);
    @(negedge clk);
    preempt_req = 1'b0;
    for (int i = 0; i < 20 && preempt_ack; i++) @(negedge clk);
    if (preempt_ack) begin
      fail("preempt_ack stays high after preempt_req fell");
    end
  endtask

  task automatic wait_idle(int timeout);
    int start = cycle;
    while ((send_queue.size() != 0 || credits != 64 || acked != beats.size() || quad_valid)
           && cycle - start < timeout) begin
      @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (credits != 64) begin
      fail($sformatf("sender holds %0d credits, expected 64", credits));
    end
  endtask

  // ---------------------------------------------------------------------
  // Capture monitor
  // ---------------------------------------------------------------------

  int      edge_t = -1;
  int      edge_ta = -1;
  int      edge_header = -1;
  int      numbered_at_t = -1;
  resume_t header_point;
  int      header_records;
  int      header_first_live;
  int      header_count = 0;
  int      credit_edge = -1;
  int      credit_value = -1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_ctx.capture_begin) begin
        edge_t = cycle;
        edge_ta = -1;
        numbered_at_t = -1;
        credit_edge = -1;
      end
      if (edge_t >= 0 && cycle == edge_t + 1) begin
        numbered_at_t = int'(dut.u_quad_out.next_seq);
      end
      if (dut.u_ctx.take_ack) begin
        edge_ta = cycle + 1;
      end
      if (dut.u_ctx.step7) begin
        edge_header = cycle + 1;
        header_point = dut.u_ctx.header_out.point;
        header_records = int'(dut.u_ctx.header_out.records);
        header_first_live = int'(dut.u_ctx.header_out.first_live);
        header_count++;
        if (!(dut.u_ctx.save_enable && dut.u_ctx.save_write && dut.u_ctx.save_address == 8'hFF)) begin
          fail("header not written with step 7");
        end
      end
      if (edge_ta >= 0 && credit_edge < 0 && prim_credit != 7'd0 && cycle > edge_ta) begin
        credit_edge = cycle;
        credit_value = int'(prim_credit);
      end

      // Hold the credits, the walker and the numbering during the capture
      if (edge_t >= 0 && cycle >= edge_t + 1 && (edge_header < edge_t || cycle < edge_header + 1)
          && prim_credit != 7'd0) begin
        fail($sformatf("prim_credit %0d during a capture", prim_credit));
      end
      if (edge_t >= 0 && cycle >= edge_t + 1 && dut.stop && dut.u_walker.walking) begin
        fail("walker still walking after T + 1");
      end
      if (numbered_at_t >= 0 && dut.u_ctx.stop && int'(dut.u_quad_out.next_seq) != numbered_at_t) begin
        fail("beat numbered after T");
      end
    end
  end

  // Check the edges of the last capture
  task automatic check_capture_edges(string name);
    repeat (4) @(negedge clk);
    if (edge_t < 0 || edge_ta < 0 || edge_header < 0) begin
      fail($sformatf("%s: capture edges not seen", name));
      return;
    end
    $display("ctx_tb: %s T %0d, Ta %0d, header %0d, credits %0d at %0d", name, edge_t, edge_ta,
             edge_header, credit_value, credit_edge);
    if (edge_header != edge_ta + 5) begin
      fail($sformatf("%s: header at Ta + %0d, expected Ta + 5", name, edge_header - edge_ta));
    end
    if (credit_edge != edge_header + 1 || credit_value != 64) begin
      fail($sformatf("%s: %0d credits at edge %0d, expected 64 at Ta + 6", name, credit_value, credit_edge));
    end
  endtask

  // ---------------------------------------------------------------------
  // Restore monitor
  // ---------------------------------------------------------------------

  resume_t taken_resume;
  int      taken_count = 0;

  always @(posedge clk) begin
    if (rst_n && dut.walk_valid && dut.walk_ready && !dut.stop) begin
      if (taken_count == 0) begin
        taken_resume = dut.resume;
      end
      taken_count++;
    end
  end

  // ---------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------

  logic [255:0] big;
  logic [255:0] little;
  logic [239:0] reference_big[$];
  logic [239:0] reference_small[$];
  int           depth = 60000;

  function automatic logic [255:0] with_depth(logic [255:0] d);
    depth -= 500;
    d[175:144] = 32'(depth * 256);
    return d;
  endfunction

  initial begin
    logic [31:0] data;
    int          first;
    resume_t     point1;

    int          replay_start;

    big = triangle(8, 8, 130, 12, 20, 120, 0, 16'h0B16);
    little = triangle(300, 300, 330, 302, 304, 331, 0, 16'h05A1);

    // Reset, start-up clear and credits
    $display("ctx_tb: %0d quad lanes a beat", QUAD_LANES);
    $display("ctx_tb: reset and start-up");
    repeat (8) @(negedge clk);
    if (prim_credit !== 0 || preempt_ack !== 0 || quad_valid !== 0 || reg_ack !== 0) begin
      fail("outputs not low in reset");
    end
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    expect_register(STATUS, 32'h10, 32'h10, "STATUS.clearing during the start-up");
    for (int i = 0; i < 400 && credits == 0; i++) @(negedge clk);
    if (credits != 64 || credit_counts.size() != 1) begin
      fail($sformatf("%0d start-up credits in %0d counts, expected 64 in one", credits, credit_counts.size()));
    end

    // Reference run without preemption
    $display("ctx_tb: reference run");
    send_queue.push_back(with_depth(big));
    send_queue.push_back(with_depth(little));
    wait_idle(5000);
    foreach (beats[i]) begin
      logic [15:0] tag;
      tag = '0;
      for (int q = 0; q < QUAD_LANES; q++) begin
        tag |= beats[i][16 + 60 * q + 38 +: 16];
      end
      if (tag == 16'h0B16) reference_big.push_back(content(beats[i]));
      else reference_small.push_back(content(beats[i]));
    end
    $display("ctx_tb: reference %0d and %0d beats", reference_big.size(), reference_small.size());
    if (reference_big.size() < 40 || reference_small.size() == 0) begin
      fail("reference triangles too little");
    end
    beats.delete();
    acked = 0;

    // Capture inside the big triangle, acknowledges around preempt_ack
    $display("ctx_tb: capture inside a primitive");
    auto_ack = 0;

    send_queue.push_back(with_depth(big));
    send_queue.push_back(with_depth(little));
    while (beats.size() < 20) @(negedge clk);
    ack_index(3);
    @(negedge clk);
    quad_ready = 1'b0;
    preempt_req = 1'b1;
    repeat (6) @(negedge clk);
    ack_index(5);
    quad_ready = 1'b1;
    ack_at_preempt = int'(beats[7][15:0]);
    finish_handshake();
    check_capture_edges("capture 1");
    point1 = position_of(beats[7]);
    if (header_point !== point1 || header_records != 2 || header_first_live != 0) begin
      fail($sformatf("header %p, %0d records, first live %0d; expected %p, 2, 0", header_point,
                     header_records, header_first_live, point1));
    end
    if (dut.u_quad_out.held !== 16'(dut.u_quad_out.next_seq - 1)) begin
      fail("held acknowledge not set to the live count minus one");
    end
    if (dut.u_prim_store.head !== dut.u_prim_store.tail || dut.u_prim_store.tail !== SLOT_W'(4)
        || dut.u_quad_out.head !== SLOT_W'(4)) begin
      fail("capture did not keep the ring's position at slot 4");
    end
    expect_register(STATUS, 32'h2F, 32'h02, "STATUS after capture 1");
    expect_register(SAVED_COUNT, 32'hFF, 32'd2, "SAVED_COUNT after capture 1");
    $display("ctx_tb: %0d beats dropped by the dispatcher", dropped);

    // Restore refused while busy, second request pending
    $display("ctx_tb: refused restore and pending request");
    beats.delete();
    acked = 0;
    send_queue.push_back(with_depth(triangle(200, 200, 210, 200, 200, 210, 0, 16'h0C01)));
    while (beats.size() == 0) @(negedge clk);
    write_register(COMMAND, 32'h1);
    expect_register(ERROR, 32'h4, 32'h4, "ERROR.restore_refused while busy");
    write_register(ERROR, 32'h4);
    expect_register(STATUS, 32'h0A, 32'h02, "STATUS after the refused restore");
    preempt_req = 1'b1;
    repeat (30) @(negedge clk);
    expect_register(STATUS, 32'h23, 32'h23, "STATUS.preempt_pending while saved and busy");
    if (preempt_ack) begin
      fail("preempt_ack while a context is saved");
    end
    auto_ack = 1;
    repeat (30) @(negedge clk);
    if (credits != 64 || preempt_ack) begin
      fail("preempting context did not finish under the pending request");
    end
    expect_register(STATUS, 32'h23, 32'h22, "STATUS idle with a pending request");

    // Restore, then the pending request captures the restored context at once
    $display("ctx_tb: restore under a pending request");
    taken_count = 0;
    write_register(COMMAND, 32'h3);
    finish_handshake();
    check_capture_edges("capture 2");
    if (credit_counts.size() < 2 || credit_counts[credit_counts.size() - 2] != 62) begin
      fail("restore did not return 62 credits in one count");
    end
    if (header_point !== point1 || header_records != 2 || header_first_live != 0) begin
      fail($sformatf("second header %p, %0d records; expected the restored checkpoint %p", header_point,
                     header_records, point1));
    end
    if (taken_count != 0) begin
      fail("walker took a record under the pending capture");
    end

    // Restore with resume and replay
    $display("ctx_tb: restore and replay");
    beats.delete();
    acked = 0;
    wait_idle(2000);
    replay_start = next_expected_seq;
    first = credit_counts.size();
    taken_count = 0;
    write_register(COMMAND, 32'h1);
    wait_idle(20000);
    if (credit_counts.size() <= first || credit_counts[first] != 62) begin
      fail("restore did not return 62 credits");
    end
    if (taken_count == 0 || taken_resume !== point1) begin
      fail($sformatf("walker took record 0 with resume %p, expected %p", taken_resume, point1));
    end
    if (beats.size() != reference_big.size() - 8 + reference_small.size()) begin
      fail($sformatf("%0d beats replayed, expected %0d", beats.size(),
                     reference_big.size() - 8 + reference_small.size()));
    end else begin
      foreach (beats[i]) begin
        logic [239:0] want;
        want = (i < reference_big.size() - 8) ? reference_big[i + 8]
                                              : reference_small[i - (reference_big.size() - 8)];
        if (content(beats[i]) !== want) begin
          fail($sformatf("replayed beat %0d differs", i));
          break;
        end
      end
    end
    if (int'(beats[0][15:0]) != replay_start % 65536) begin
      fail("replayed beats do not continue the live count");
    end
    expect_register(STATUS, 32'h2F, 32'h00, "STATUS after the restore");
    expect_register(SAVED_COUNT, 32'hFF, 32'd0, "SAVED_COUNT after the restore");

    // Capture at a primitive's start, restore and replay it whole
    $display("ctx_tb: capture at the start of a primitive");
    beats.delete();
    acked = 0;
    auto_ack = 0;
    send_queue.push_back(with_depth(big));
    while (beats.size() < 10) @(negedge clk);
    preempt_req = 1'b1;
    finish_handshake();
    check_capture_edges("capture 3");
    if (header_point !== '0 || header_records != 1) begin
      fail($sformatf("header %p with %0d records, expected the start of 1", header_point, header_records));
    end
    beats.delete();
    acked = 0;
    auto_ack = 1;
    wait_idle(2000);
    write_register(COMMAND, 32'h1);
    wait_idle(20000);
    if (beats.size() != reference_big.size()) begin
      fail($sformatf("%0d beats replayed from the start, expected %0d", beats.size(), reference_big.size()));
    end else begin
      foreach (beats[i]) begin
        if (content(beats[i]) !== reference_big[i]) begin
          fail($sformatf("replayed beat %0d differs", i));
          break;
        end
      end
    end

    // Capture of an idle engine, then discard
    $display("ctx_tb: empty capture and discard");
    preempt_req = 1'b1;
    finish_handshake();
    if (header_records != 0) begin
      fail("idle engine saved records");
    end
    wait_idle(100);
    expect_register(STATUS, 32'h02, 32'h02, "STATUS.saved after an empty capture");
    write_register(COMMAND, 32'h2);
    expect_register(STATUS, 32'h02, 32'h00, "STATUS.saved after discard");
    write_register(COMMAND, 32'h1);
    expect_register(ERROR, 32'h4, 32'h4, "ERROR.restore_refused with nothing saved");

    // Primitives sent while preempt_req stays high after preempt_ack
    $display("ctx_tb: primitives sent before preempt_ack falls");
    beats.delete();
    acked = 0;
    early_sender = 1;
    preempt_req = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send_queue.push_back(with_depth(triangle(40 + 60 * i, 300, 90 + 60 * i, 300, 40 + 60 * i, 340, 0,
                                               16'h0E00 + i)));
    end
    while (!preempt_ack) @(negedge clk);
    repeat (60) @(negedge clk);
    if (send_queue.size() != 0) begin
      fail("sender did not launch before preempt_ack fell");
    end
    preempt_req = 1'b0;
    wait_idle(5000);
    early_sender = 0;
    if (beats.size() == 0) begin
      fail("no beat from the primitives sent before preempt_ack fell");
    end
    write_register(COMMAND, 32'h2);

    $display("ctx_tb: %0d captures, %0d beats sent", header_count, next_expected_seq);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
