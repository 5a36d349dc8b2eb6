// Attribute pipe unit test
module attr_tb;

  logic         clk = 1'b0;
  logic [127:0] attr_in;
  logic [127:0] attr_out;
  logic [127:0] history [8];
  int           errors = 0;

  always #5 clk = ~clk;

  vrast_attr_pipe dut (
    .clk      (clk),
    .attr_in  (attr_in),
    .attr_out (attr_out)
  );

  // Make a random 128-bit word
  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Stop a hung run
  initial begin
    #100000;
    $display("UNIT FAIL attr: watchdog");
    $finish;
  end

  initial begin
    $display("attr: driving 1000 random words and walking ones");
    for (int cycle = 0; cycle < 1200; cycle++) begin
      // Drive walking ones, walking zeros, then random words
      if (cycle < 128) begin
        attr_in = 128'd1 << cycle;
      end else if (cycle < 256) begin
        attr_in = ~(128'd1 << (cycle - 128));
      end else begin
        attr_in = random_word();
      end
      history[cycle % 8] = attr_in;
      @(posedge clk);
      #1;

      // Check the word of four edges ago on every bit
      if (cycle >= 4) begin
        if (attr_out !== history[(cycle - 3) % 8]) begin
          errors++;
          if (errors < 5) begin
            $display("attr: cycle %0d out %h expected %h", cycle, attr_out, history[(cycle - 3) % 8]);
          end
        end
      end
    end

    // Check that a change shows after exactly four edges, not three or five
    attr_in = '0;
    repeat (6) @(posedge clk);
    #1;
    attr_in = '1;
    for (int edge_count = 1; edge_count <= 5; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count < 4 && attr_out !== '0) errors++;
      if (edge_count >= 4 && attr_out !== '1) errors++;
    end

    if (errors == 0) begin
      $display("FIGURE attr_cycles 4");
      $display("UNIT PASS attr");
    end else begin
      $display("UNIT FAIL attr: %0d errors", errors);
    end
    $finish;
  end

endmodule
