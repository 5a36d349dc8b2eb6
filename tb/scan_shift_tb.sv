// Scan shift testbench of the routed netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Shift clock
  localparam real PERIOD_NS = 10.0;

  // Ports
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [6:0] prim_credit;
  wire quad_valid;
  wire [255:0] quad_data;
  wire [127:0] attr_out;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire preempt_ack;

  // Hold every functional input idle
  // In shift mode only scan_en, scan_in and clk act on the chains.
  vrast dut (
    .clk(clk),
    .rst_n(rst_n),
    .prim_valid(1'b0),
    .prim_data(256'b0),
    .prim_credit(prim_credit),
    .attr_in(128'b0),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_ready(1'b0),
    .ack_valid(1'b0),
    .ack_seq(16'b0),
    .attr_out(attr_out),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'b0),
    .reg_wdata(32'b0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .preempt_req(1'b0),
    .preempt_ack(preempt_ack),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and flop outputs, generated from the chain file
  `include "scan_chains.svh"

  // Phases of the shift, in cycles
  // The flushes are longer than any chain, so the chains hold known values
  // before the marker and empty out after the pattern.
  localparam int FLUSH_CYCLES = CHAIN_MAX_LENGTH + 8;
  localparam int MARKER_CYCLES = CHAIN_MAX_LENGTH + 8;
  localparam int PATTERN_CYCLES = CHAIN_MAX_LENGTH + 200;
  localparam int MARKER_START = FLUSH_CYCLES;
  localparam int PATTERN_START = MARKER_START + MARKER_CYCLES;
  localparam int FINAL_START = PATTERN_START + PATTERN_CYCLES;
  localparam int TOTAL_CYCLES = FINAL_START + FLUSH_CYCLES;
  localparam int FLOP_CHECK_START = PATTERN_START + CHAIN_MAX_LENGTH + 1;
  localparam int FLOP_CHECK_CYCLES = 64;

  // Bits applied at scan_in, one stream a chain
  bit stream [CHAIN_COUNT][TOTAL_CYCLES];

  // Results of each chain
  int measured_length [CHAIN_COUNT];
  logic measured_inversion [CHAIN_COUNT];
  int out_compared [CHAIN_COUNT];
  int out_mismatches [CHAIN_COUNT];
  int flop_compared [CHAIN_COUNT];
  int flop_mismatches [CHAIN_COUNT];
  int seed = 1;

  // Clock
  initial begin
    forever begin
      #(PERIOD_NS / 2.0) clk = 1;
      #(PERIOD_NS / 2.0) clk = 0;
    end
  end

  // Build the streams
  // Each chain gets its own pseudo-random pattern (PRBS31 from its own seed),
  // so a stuck bit, a swapped or shorted chain and a wrong length all show.
  function automatic void build_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] lfsr;
      lfsr = 31'(32'h2545F491 * (seed * CHAIN_COUNT + chain + 1));
      if (lfsr == 0)
        lfsr = 31'h1;
      for (int k = 0; k < TOTAL_CYCLES; k++)
        stream[chain][k] = 0;
      stream[chain][MARKER_START] = 1;
      for (int k = PATTERN_START; k < FINAL_START; k++) begin
        stream[chain][k] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  // Compare what a chain gives out before edge k
  // A bit applied before edge j leaves the chain before edge j + length,
  // inverted once for every flop, since each passes on its QN.
  task automatic strobe_output(int k);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length;
      logic expected;
      length = CHAIN_LENGTH[chain];
      if (k - length < 0)
        continue;
      expected = stream[chain][k - length] ^ length[0];
      out_compared[chain]++;
      if (scan_out[chain] !== expected) begin
        out_mismatches[chain]++;
        if (out_mismatches[chain] <= 3)
          $display("[%0d] chain %0d: scan_out %b, expected %b", k, chain, scan_out[chain], expected);
      end
    end
  endtask

  // Measure each chain's length from the marker
  // The value before the marker arrives also gives the chain's inversion.
  task automatic measure_length(int k);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (k == MARKER_START)
        measured_inversion[chain] = scan_out[chain];
      else if (k > MARKER_START && k < PATTERN_START && measured_length[chain] == 0 &&
               scan_out[chain] !== measured_inversion[chain])
        measured_length[chain] = k - MARKER_START;
    end
  endtask

  // Compare every flop with the pattern that should have reached it
  // The flop at position p holds the bit applied p edges earlier, inverted at
  // odd positions, and its QN gives the complement.
  task automatic check_flops(int k);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = !(stream[chain][k - 1 - position] ^ position[0]);
        flop_compared[chain]++;
        if (chain_flop_qn[chain][position] !== expected) begin
          flop_mismatches[chain]++;
          if (flop_mismatches[chain] <= 3)
            $display("[%0d] chain %0d position %0d: QN %b, expected %b", k, chain, position,
                     chain_flop_qn[chain][position], expected);
        end
      end
    end
  endtask

  // Shift and compare
  initial begin
    int failed_chains;
    void'($value$plusargs("seed=%d", seed));
    $display("scan_shift_tb: %0d chains of up to %0d flops, %0d shift cycles, seed %0d",
             CHAIN_COUNT, CHAIN_MAX_LENGTH, TOTAL_CYCLES, seed);
    build_streams();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      measured_length[chain] = 0;
      out_compared[chain] = 0;
      out_mismatches[chain] = 0;
      flop_compared[chain] = 0;
      flop_mismatches[chain] = 0;
    end

    // Apply one bit a cycle, at the falling edge
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      scan_in[chain] = stream[chain][0];
    $display("[0] flushing with zeros");
    for (int k = 1; k <= TOTAL_CYCLES; k++) begin
      @(negedge clk);
      strobe_output(k);
      measure_length(k);
      if (k >= FLOP_CHECK_START && k < FLOP_CHECK_START + FLOP_CHECK_CYCLES)
        check_flops(k);
      if (k == MARKER_START)
        $display("[%0d] marker", k);
      if (k == PATTERN_START)
        $display("[%0d] pattern of %0d bits a chain", k, PATTERN_CYCLES);
      if (k == FLOP_CHECK_START)
        $display("[%0d] comparing every flop for %0d cycles", k, FLOP_CHECK_CYCLES);
      if (k == FINAL_START)
        $display("[%0d] flushing the pattern out", k);
      if (k < TOTAL_CYCLES)
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
          scan_in[chain] = stream[chain][k];
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit chain_failed;
      bit inverted;
      inverted = CHAIN_LENGTH[chain] % 2;
      chain_failed = measured_length[chain] != CHAIN_LENGTH[chain] ||
                     measured_inversion[chain] !== inverted ||
                     out_mismatches[chain] != 0 || flop_mismatches[chain] != 0;
      $display("chain %2d: length %0d in the file, %0d measured, inversion %b (expected %b), scan_out %0d bits with %0d mismatches, flops %0d bits with %0d mismatches%s",
               chain, CHAIN_LENGTH[chain], measured_length[chain], measured_inversion[chain], inverted,
               out_compared[chain], out_mismatches[chain], flop_compared[chain], flop_mismatches[chain],
               chain_failed ? ", FAILED" : "");
      if (chain_failed)
        failed_chains++;
    end

    // Verdict
    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains", CHAIN_COUNT);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
