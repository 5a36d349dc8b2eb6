// Register port unit test
module regs_tb;

  logic        clk = 1'b0;
  logic        reset;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        status_busy;
  logic        status_saved;
  logic        status_capturing;
  logic        status_restoring;
  logic        status_clearing;
  logic        status_preempt_pending;
  logic [6:0]  live_count;
  logic [6:0]  saved_count;
  logic        prim_accepted;
  logic [2:0]  quads_sent;
  logic [2:0]  tiles_rejected;
  logic        beat_dropped;
  logic        ack_range;
  logic        restore_refused;
  logic        depth_greater;
  logic        restore_command;
  logic        discard_command;

  int errors = 0;
  int restore_pulses = 0;
  int discard_pulses = 0;
  int ack_count = 0;

  always #5 clk = ~clk;

  vrast_regs dut (.*);

  // Stop a hung run
  initial begin
    #200000;
    $display("UNIT FAIL regs: watchdog");
    $finish;
  end

  // Count command pulses and acknowledges
  // Sample at the falling edge, away from the testbench's own steps at the rising edge.
  always @(negedge clk) begin
    if (restore_command === 1'b1) restore_pulses++;
    if (discard_command === 1'b1) discard_pulses++;
    if (reg_ack === 1'b1) ack_count++;
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("regs: %s read %h expected %h", what, seen, expected);
    end
  endtask

  // Run one access as the requester does
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 20);
    if (cycles > 9) begin
      errors++;
      $display("regs: access to %h took %0d cycles", address, cycles);
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    reg_write <= 1'bx;
    reg_addr <= 'x;
    reg_wdata <= 'x;
    @(posedge clk);
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("regs: acknowledge longer than one cycle");
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic idle_inputs();
    status_busy = 0;
    status_saved = 0;
    status_capturing = 0;
    status_restoring = 0;
    status_clearing = 0;
    status_preempt_pending = 0;
    live_count = 0;
    saved_count = 0;
    prim_accepted = 0;
    quads_sent = 0;
    tiles_rejected = 0;
    beat_dropped = 0;
    ack_range = 0;
    restore_refused = 0;
  endtask

  logic [31:0] data;
  int acks_before;
  int expected_prims;
  int expected_quads;
  int expected_rejects;

  initial begin
    idle_inputs();
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;

    // Hold a request through reset
    $display("regs: request held through reset");
    reset = 1;
    reg_req = 1;
    reg_write = 0;
    reg_addr = 16'h0000;
    repeat (10) @(posedge clk);
    if (ack_count != 0 || reg_ack !== 1'b0 || reg_rdata !== 32'd0) begin
      errors++;
      $display("regs: acknowledge or read data in reset");
    end
    if (depth_greater !== 0 || restore_command !== 0 || discard_command !== 0) begin
      errors++;
      $display("regs: outputs not low in reset");
    end
    reset <= 0;
    begin
      automatic int cycles = 0;
      do begin
        @(posedge clk);
        cycles++;
      end while (reg_ack !== 1'b1 && cycles < 20);
      if (cycles > 8) begin
        errors++;
        $display("regs: first access after reset took %0d cycles", cycles);
      end
      check("ID after reset", reg_rdata, 32'h56520001);
    end

    // Keep the request high: no second access until it is sampled low
    $display("regs: request left high after the acknowledge");
    acks_before = ack_count;
    repeat (12) @(posedge clk);
    if (ack_count != acks_before) begin
      errors++;
      $display("regs: second acknowledge without the request going low");
    end
    reg_req <= 0;
    @(posedge clk);

    // Read the constant and reset values
    $display("regs: reset values");
    read_register(16'h0000, data);
    check("ID", data, 32'h56520001);
    read_register(16'h0004, data);
    check("CONTROL", data, 0);
    read_register(16'h0008, data);
    check("COMMAND", data, 0);
    read_register(16'h000C, data);
    check("STATUS", data, 0);
    read_register(16'h0010, data);
    check("ERROR", data, 0);
    read_register(16'h0014, data);
    check("PRIM_COUNT", data, 0);
    read_register(16'h0018, data);
    check("QUAD_COUNT", data, 0);
    read_register(16'h001C, data);
    check("REJECT_COUNT", data, 0);
    read_register(16'h0020, data);
    check("SAVED_COUNT", data, 0);

    // Write and read back CONTROL
    $display("regs: CONTROL");
    write_register(16'h0004, 32'hFFFF_FFFF);
    if (depth_greater !== 1) begin
      errors++;
      $display("regs: depth_greater not set");
    end
    read_register(16'h0004, data);
    check("CONTROL set", data, 1);
    write_register(16'h0004, 32'h0000_0000);
    read_register(16'h0004, data);
    check("CONTROL clear", data, 0);
    write_register(16'h0004, 32'h0000_0001);

    // Write ID, which is read only
    write_register(16'h0000, 32'h1234_5678);
    read_register(16'h0000, data);
    check("ID after write", data, 32'h56520001);

    // Pulse each command
    $display("regs: COMMAND");
    write_register(16'h0008, 32'h1);
    write_register(16'h0008, 32'h2);
    write_register(16'h0008, 32'h3);
    repeat (2) @(posedge clk);
    if (restore_pulses != 2 || discard_pulses != 2) begin
      errors++;
      $display("regs: %0d restore and %0d discard pulses, expected 2 and 2", restore_pulses, discard_pulses);
    end

    // Walk every status bit
    $display("regs: STATUS");
    status_busy = 1;
    read_register(16'h000C, data);
    check("STATUS busy", data, 32'h1);
    status_busy = 0;
    status_saved = 1;
    read_register(16'h000C, data);
    check("STATUS saved", data, 32'h2);
    status_saved = 0;
    status_capturing = 1;
    read_register(16'h000C, data);
    check("STATUS capturing", data, 32'h4);
    status_capturing = 0;
    status_restoring = 1;
    read_register(16'h000C, data);
    check("STATUS restoring", data, 32'h8);
    status_restoring = 0;
    status_clearing = 1;
    read_register(16'h000C, data);
    check("STATUS clearing", data, 32'h10);
    status_clearing = 0;
    status_preempt_pending = 1;
    read_register(16'h000C, data);
    check("STATUS preempt_pending", data, 32'h20);
    status_preempt_pending = 0;
    live_count = 7'd64;
    read_register(16'h000C, data);
    check("STATUS live 64", data, 32'h0040_0000);
    live_count = 7'd37;
    read_register(16'h000C, data);
    check("STATUS live 37", data, 32'h0025_0000);
    live_count = 0;

    // Set each error, clear it with a one, and keep it with a zero
    $display("regs: ERROR");
    @(negedge clk) beat_dropped = 1;
    @(negedge clk) beat_dropped = 0;
    read_register(16'h0010, data);
    check("ERROR beat_dropped", data, 32'h1);
    @(negedge clk) ack_range = 1;
    @(negedge clk) ack_range = 0;
    @(negedge clk) restore_refused = 1;
    @(negedge clk) restore_refused = 0;
    read_register(16'h0010, data);
    check("ERROR all", data, 32'h7);
    write_register(16'h0010, 32'h0000_0002);
    read_register(16'h0010, data);
    check("ERROR after clearing ack_range", data, 32'h5);
    write_register(16'h0010, 32'h0000_0000);
    read_register(16'h0010, data);
    check("ERROR after writing zero", data, 32'h5);
    write_register(16'h0010, 32'hFFFF_FFFF);
    read_register(16'h0010, data);
    check("ERROR after clearing all", data, 32'h0);

    // Pulse an error for one cycle around a clearing write
    // An event sampled at or after the edge that samples the write request is kept.
    for (int offset = -3; offset <= 3; offset++) begin
      @(negedge clk);
      fork
        begin
          repeat (offset + 3) @(negedge clk);
          beat_dropped = 1;
          @(negedge clk);
          beat_dropped = 0;
        end
        begin
          repeat (3) @(negedge clk);
          write_register(16'h0010, 32'h0000_0001);
        end
      join
      repeat (3) @(negedge clk);
      read_register(16'h0010, data);
      check($sformatf("ERROR event at offset %0d of a clear", offset), data, offset >= 0 ? 32'h1 : 32'h0);
      write_register(16'h0010, 32'h0000_0007);
    end

    // Count increments over many cycles
    $display("regs: counters");
    expected_prims = 0;
    expected_quads = 0;
    expected_rejects = 0;
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(negedge clk);
      prim_accepted = $urandom_range(0, 1);
      quads_sent = $urandom_range(0, 4);
      tiles_rejected = $urandom_range(0, 4);
      expected_prims += prim_accepted;
      expected_quads += quads_sent;
      expected_rejects += tiles_rejected;
    end
    @(negedge clk);
    prim_accepted = 0;
    quads_sent = 0;
    tiles_rejected = 0;
    read_register(16'h0014, data);
    check("PRIM_COUNT", data, expected_prims);
    read_register(16'h0018, data);
    check("QUAD_COUNT", data, expected_quads);
    read_register(16'h001C, data);
    check("REJECT_COUNT", data, expected_rejects);

    // Write the read-only counters
    write_register(16'h0014, 0);
    read_register(16'h0014, data);
    check("PRIM_COUNT after write", data, expected_prims);

    // Read the saved count
    saved_count = 7'd64;
    read_register(16'h0020, data);
    check("SAVED_COUNT", data, 64);
    saved_count = 0;

    // Read and write addresses outside the map
    $display("regs: addresses outside the map");
    begin
      automatic logic [15:0] outside [6] = '{16'h0002, 16'h0024, 16'h0100, 16'h8004, 16'hFFFC, 16'h0005};
      foreach (outside[i]) begin
        write_register(outside[i], 32'hFFFF_FFFF);
        read_register(outside[i], data);
        check($sformatf("address %h", outside[i]), data, 0);
      end
      read_register(16'h0004, data);
      check("CONTROL after outside writes", data, 1);
      read_register(16'h0010, data);
      check("ERROR after outside writes", data, 0);
    end

    // Reset in the middle of an access
    $display("regs: reset during an access");
    reg_req <= 1;
    reg_write <= 1;
    reg_addr <= 16'h0004;
    reg_wdata <= 0;
    @(posedge clk);
    reset <= 1;
    acks_before = ack_count;
    repeat (8) @(posedge clk);
    if (ack_count > acks_before + 1) begin
      errors++;
      $display("regs: acknowledges in reset");
    end
    acks_before = ack_count;
    reg_req <= 0;
    repeat (8) @(posedge clk);
    if (ack_count != acks_before || depth_greater !== 0 || reg_ack !== 0 || reg_rdata !== 0) begin
      errors++;
      $display("regs: state not cleared by reset");
    end
    reset <= 0;
    @(posedge clk);

    // Access in the first cycle after reset
    read_register(16'h0014, data);
    check("PRIM_COUNT after reset", data, 0);
    read_register(16'h0004, data);
    check("CONTROL after reset", data, 0);

    if (errors == 0) begin
      $display("UNIT PASS regs");
    end else begin
      $display("UNIT FAIL regs: %0d errors", errors);
    end
    $finish;
  end

endmodule
