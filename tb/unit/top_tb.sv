// Top-level smoke test
module top_tb;

  import vrast_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         prim_valid;
  logic [255:0] prim_data;
  logic [6:0]   prim_credit;
  logic [127:0] attr_in;
  logic         quad_valid;
  logic [255:0] quad_data;
  logic         quad_ready;
  logic         ack_valid;
  logic [15:0]  ack_seq;
  logic [127:0] attr_out;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         preempt_req;
  logic         preempt_ack;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  int errors = 0;
  int cycle = 0;
  int credits = 0;
  int sent_cycle;

  always #5 clk = ~clk;
  always @(posedge clk) cycle++;

  vrast dut (.*);

  // Stop a hung run
  initial begin
    #200000;
    $display("UNIT FAIL top: watchdog");
    $finish;
  end

  // Count the credits returned
  always @(negedge clk) begin
    if (rst_n && prim_credit !== 7'd0) begin
      if ($isunknown(prim_credit)) begin
        errors++;
        $display("top: prim_credit unknown");
      end else begin
        credits += prim_credit;
        $display("top: %0d credits at cycle %0d", prim_credit, cycle);
      end
    end
  end

  initial begin
    rst_n = 0;
    prim_valid = 0;
    prim_data = '0;
    attr_in = '0;
    quad_ready = 1;
    ack_valid = 0;
    ack_seq = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    preempt_req = 0;
    scan_en = 0;
    scan_in = '0;

    // Reset for the minimum length
    $display("top: reset");
    repeat (8) @(negedge clk);
    if (prim_credit !== 0 || reg_ack !== 0 || preempt_ack !== 0 || scan_out !== 0) begin
      errors++;
      $display("top: outputs not low in reset");
    end
    rst_n = 1;

    // Wait for the start-up credits
    for (int i = 0; i < 400 && credits == 0; i++) @(negedge clk);
    if (credits != 64) begin
      errors++;
      $display("top: %0d start-up credits, expected 64", credits);
    end
    repeat (2) @(negedge clk);

    // Send one triangle and wait for it at the walker
    $display("top: one triangle");
    prim_valid = 1;
    prim_data = '0;
    prim_data[23:0] = 24'(100 * 256);
    prim_data[47:24] = 24'(10 * 256);
    prim_data[71:48] = 24'(300 * 256);
    prim_data[95:72] = 24'(200 * 256);
    prim_data[119:96] = 24'(20 * 256);
    prim_data[143:120] = 24'(300 * 256);
    prim_data[255:240] = 16'hBEEF;
    @(negedge clk);
    sent_cycle = cycle;
    prim_valid = 0;
    prim_data = '1;
    for (int i = 0; i < 20 && dut.u_prim_store.walk_valid !== 1'b1; i++) @(negedge clk);
    if (dut.u_prim_store.walk_valid !== 1'b1) begin
      errors++;
      $display("top: no record offered to the walker");
    end else begin
      $display("top: record offered to the walker at edge %0d", cycle - sent_cycle);
      if (cycle - sent_cycle != 5) begin
        errors++;
        $display("top: record at edge %0d, expected 5", cycle - sent_cycle);
      end
      if (dut.u_prim_store.walk_record.tag !== 16'hBEEF || dut.u_prim_store.walk_record.empty !== 1'b0
          || dut.u_prim_store.walk_slot !== 0) begin
        errors++;
        $display("top: wrong record at the walker");
      end
    end

    // Read the primitive count through the register port
    reg_req = 1;
    reg_write = 0;
    reg_addr = 16'h0014;
    for (int i = 0; i < 10 && reg_ack !== 1'b1; i++) @(negedge clk);
    if (reg_rdata !== 32'd1) begin
      errors++;
      $display("top: PRIM_COUNT %h, expected 1", reg_rdata);
    end
    reg_req = 0;

    if (errors == 0) begin
      $display("UNIT PASS top");
    end else begin
      $display("UNIT FAIL top: %0d errors", errors);
    end
    $finish;
  end

endmodule
