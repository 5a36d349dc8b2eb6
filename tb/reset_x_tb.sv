// Four-state reset testbench of the routed netlist
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h000C;
  localparam logic [31:0] ID_VALUE = 32'h56520001;

  // Ports, inputs at their idle values
  logic clk = 0;
  logic rst_n = 0;
  logic prim_valid = 0;
  logic [255:0] prim_data = '0;
  wire [6:0] prim_credit;
  logic [127:0] attr_in = '0;
  wire quad_valid;
  wire [255:0] quad_data;
  logic quad_ready = 0;
  logic ack_valid = 0;
  logic [15:0] ack_seq = '0;
  wire [127:0] attr_out;
  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic preempt_req = 0;
  wire preempt_ack;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  vrast dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(prim_valid),
    .prim_data(prim_data),
    .prim_credit(prim_credit),
    .attr_in(attr_in),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_ready(quad_ready),
    .ack_valid(ack_valid),
    .ack_seq(ack_seq),
    .attr_out(attr_out),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .preempt_req(preempt_req),
    .preempt_ack(preempt_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Control outputs of the interface guide
  // Credits, the quad valid, the register acknowledge and the preempt
  // acknowledge. The engine has no ready output and no interrupt.
  wire [9:0] control_outputs = {prim_credit, quad_valid, reg_ack, preempt_ack};

  // Bench state
  int reset_cycles = 8;
  int idle_cycles = 300;
  int edge_count = 0;
  int errors = 0;
  bit in_reset_check = 0;
  bit control_check = 0;
  int control_checked = 0;
  int control_unknown = 0;
  int credits = 0;
  int credit_cycle = -1;
  int quad_data_x = 0;
  int reg_rdata_x = 0;
  int attr_out_x = 0;
  int scan_out_x = 0;

  // Count errors and report the first ones
  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0d] ERROR %s", edge_count, message);
  endfunction

  // Clock at the functional period
  initial begin
    real period_ns;
    real high_ns;
    period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1;
      #(period_ns - high_ns) clk = 0;
    end
  end

  // Count edges
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Check the outputs between edges
  // In reset every output but attr_out and scan_out is low. From the release
  // on, every control output is known in every cycle, and a data output is
  // known whenever its valid or acknowledge is high. attr_out has no reset,
  // but attr_in is driven from the start, so it is known from the fourth edge.
  always @(negedge clk) begin
    if (in_reset_check) begin
      if (control_outputs !== '0 || quad_data !== '0 || reg_rdata !== '0)
        fail($sformatf("in reset: prim_credit %b quad_valid %b reg_ack %b preempt_ack %b, quad_data %0s, reg_rdata %0s",
                       prim_credit, quad_valid, reg_ack, preempt_ack,
                       $isunknown(quad_data) ? "unknown" : (quad_data == '0 ? "low" : "not low"),
                       $isunknown(reg_rdata) ? "unknown" : (reg_rdata == '0 ? "low" : "not low")));
    end
    if (control_check) begin
      control_checked++;
      if ($isunknown(control_outputs))
        control_unknown++;
      if ($isunknown(control_outputs))
        fail($sformatf("unknown control output: prim_credit %b quad_valid %b reg_ack %b preempt_ack %b",
                       prim_credit, quad_valid, reg_ack, preempt_ack));
      if (quad_valid === 1'b1 && $isunknown(quad_data))
        fail("quad_data unknown with quad_valid high");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        fail("reg_rdata unknown with reg_ack high");
      if (edge_count >= 4 && $isunknown(attr_out))
        fail("attr_out unknown although attr_in has been driven for four edges");
      if (!$isunknown(prim_credit))
        credits += prim_credit;
      if (credits == 64 && credit_cycle < 0)
        credit_cycle = edge_count;
    end
  end

  // Count the unknown bits of the data outputs
  function automatic int unknown_bits(logic [255:0] value, int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  task automatic count_data_unknowns();
    quad_data_x = unknown_bits(quad_data, 256);
    reg_rdata_x = unknown_bits(256'(reg_rdata), 32);
    attr_out_x = unknown_bits(256'(attr_out), 128);
    scan_out_x = unknown_bits(256'(scan_out), 16);
    $display("[%0d] unknown data bits: quad_data %0d of 256, reg_rdata %0d of 32, attr_out %0d of 128, scan_out %0d of 16",
             edge_count, quad_data_x, reg_rdata_x, attr_out_x, scan_out_x);
  endtask

  // Read a register through the request and acknowledge handshake
  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    int waited;
    reg_addr = address;
    reg_write = 0;
    reg_req = 1;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 20);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for address 0x%04h after %0d cycles", address, waited));
    if (waited > 9)
      fail($sformatf("reg_ack for address 0x%04h after %0d cycles", address, waited));
    data = reg_rdata;
    reg_req = 0;
    @(negedge clk);
  endtask

  // Reset from an unknown start, release and watch
  initial begin
    logic [31:0] data;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("reset_x_tb: every flop and memory starts unknown, rst_n low for %0d cycles, %0d idle cycles after",
             reset_cycles, idle_cycles);

    // Hold reset
    // The engine follows rst_n three edges later, so the outputs are
    // checked low from the fifth edge of the reset on.
    @(negedge clk);
    count_data_unknowns();
    while (edge_count < reset_cycles) begin
      if (edge_count == 4)
        in_reset_check = 1;
      @(negedge clk);
    end
    in_reset_check = 0;
    $display("[%0d] releasing rst_n", edge_count);
    rst_n = 1;
    count_data_unknowns();

    // Watch the idle engine from the release on
    control_check = 1;
    repeat (idle_cycles)
      @(negedge clk);
    $display("[%0d] %0d cycles after the release, %0d credits returned%s", edge_count, idle_cycles, credits,
             credit_cycle >= 0 ? $sformatf(", all by edge %0d", credit_cycle) : "");
    if (credits != 64)
      fail($sformatf("%0d credits returned after reset, expected 64", credits));
    count_data_unknowns();

    // Read two registers
    register_read(ADDRESS_ID, data);
    $display("[%0d] ID reads 0x%08h", edge_count, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", data, ID_VALUE));
    register_read(ADDRESS_STATUS, data);
    $display("[%0d] STATUS reads 0x%08h", edge_count, data);
    repeat (8)
      @(negedge clk);
    count_data_unknowns();

    // Verdict
    $display("[%0d] control outputs unknown in %0d of %0d cycles checked, %0d errors", edge_count,
             control_unknown, control_checked, errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
