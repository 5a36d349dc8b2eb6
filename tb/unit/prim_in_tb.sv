// Primitive input unit test
module prim_in_tb;

  import vrast_pkg::*;

  logic         clk = 1'b0;
  logic         reset;
  logic         test_enable = 1'b0;
  logic         reset_requested = 1'b0;
  logic         prim_valid;
  logic [255:0] prim_data;
  logic [6:0]   prim_credit;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [6:0]   credit_grant;
  logic         input_closed;
  logic         credit_hold;
  logic         restore_ordered;
  logic         restore_refused;
  logic         beat_dropped;
  logic         prim_accepted;

  int errors = 0;
  int accepted = 0;
  int dropped = 0;

  always #5 clk = ~clk;

  vrast_prim_in dut (.*);

  // Stop a hung run
  initial begin
    #500000;
    $display("UNIT FAIL prim_in: watchdog");
    $finish;
  end

  task automatic fail(input string message);
    errors++;
    if (errors < 10) $display("prim_in: %0t %s", $time, message);
  endtask

  // Count what leaves towards setup
  always @(negedge clk) begin
    if (!reset) begin
      if (prim_accepted !== beat_valid) fail("prim_accepted differs from beat_valid");
      if (beat_valid === 1'b1) accepted++;
      if (beat_dropped === 1'b1) dropped++;
    end
  end

  // Drive one beat at the pins and check what setup sees after edge 0
  task automatic beat(input logic expect_accept);
    logic [255:0] data;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    prim_valid = 1;
    prim_data = data;
    @(negedge clk);
    prim_valid = 0;
    prim_data = 'x;
    if (beat_valid !== expect_accept) fail($sformatf("beat_valid %b expected %b", beat_valid, expect_accept));
    if (beat_dropped !== !expect_accept) fail($sformatf("beat_dropped %b expected %b", beat_dropped, !expect_accept));
    if (expect_accept && beat_data !== data) fail("beat_data differs from the pins");
  endtask

  // Grant credits through the store's input
  task automatic grant(input int count);
    credit_grant = 7'(count);
    @(negedge clk);
    credit_grant = 0;
    if (prim_credit !== 7'(count) && !credit_hold) fail($sformatf("prim_credit %0d expected %0d", prim_credit, count));
    @(negedge clk);
  endtask

  // Grant one credit for edge a + 4 and launch a beat that is sampled at a + offset
  task automatic credit_race(input int offset);
    logic [255:0] data;
    logic expect_accept;
    expect_accept = offset >= 6;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    for (int edge_index = 2; edge_index <= 6; edge_index++) begin
      credit_grant = (edge_index == 4) ? 7'd1 : 7'd0;
      prim_valid = edge_index == offset;
      prim_data = (edge_index == offset) ? data : 'x;
      @(negedge clk);
      if (edge_index == 4 && prim_credit !== 7'd1)
        fail($sformatf("prim_credit %0d after edge a + 4, expected 1", prim_credit));

      // Check the beat between the edge that samples it and the next
      if (edge_index == offset) begin
        if (beat_valid !== expect_accept || beat_dropped !== !expect_accept)
          fail($sformatf("beat sampled at edge a + %0d: beat_valid %b, beat_dropped %b, expected %s", offset,
                         beat_valid, beat_dropped, expect_accept ? "taken" : "dropped"));
        if (expect_accept && beat_data !== data) fail("beat_data differs from the pins");
      end
    end
    credit_grant = 0;
    prim_valid = 0;
    prim_data = 'x;
  endtask

  // Refuse a restore with the sender holding five credits
  // The sender drops its count at edge w, at which the register port samples the write. The
  // order is sampled here at w + 2 and the refusal at w + 3, so the refund is registered at
  // w + 3 and the sender samples it at w + 4. A grant sampled here at w - 1 reaches the sender
  // at w and is dropped with its count. One sampled at w reaches it at w + 1 and is kept. A beat
  // sampled at w spends a credit before the drop. With hold set, credit_hold is high as the
  // refusal is sampled and swallows the refund, as a capture does. The sender must then be able
  // to spend exactly the credits it holds. grant_offset gives the edge of a grant of two
  // credits relative to w, and any value but -1 and 0 grants none.
  task automatic refusal(input int grant_offset, input bit beat_at_write, input bit hold);
    int given_up;
    int refund;
    int kept;
    string grant_text;
    grant(5);
    given_up = 5 - int'(beat_at_write) + ((grant_offset == -1) ? 2 : 0);
    refund = hold ? 0 : given_up;
    kept = refund + ((grant_offset == 0) ? 2 : 0);
    grant_text = "no grant";
    if (grant_offset == -1) grant_text = "a grant at w - 1";
    if (grant_offset == 0) grant_text = "a grant at w";
    $display("prim_in: refusal with %s, beat at w %0b, hold %0b: %0d dropped, %0d returned", grant_text,
             beat_at_write, hold, given_up, refund);

    // Drive the edges from w - 2 to w + 4
    for (int e = -2; e <= 4; e++) begin
      credit_grant = (e == grant_offset) ? 7'd2 : 7'd0;
      prim_valid = beat_at_write && e == 0;
      prim_data = {8{$urandom()}};
      restore_ordered = e == 2;
      restore_refused = e == 3;
      credit_hold = hold && e == 3;
      @(negedge clk);
      if (e == 0 && beat_at_write && beat_valid !== 1'b1) fail("beat at the write edge not taken");
      if (e == grant_offset && prim_credit !== 7'd2)
        fail($sformatf("prim_credit %0d after the grant at w %0d, expected 2", prim_credit, grant_offset));
      if (e == 3 && prim_credit !== 7'(refund))
        fail($sformatf("prim_credit %0d after the refusal, expected %0d", prim_credit, refund));
      if (e != 3 && e != grant_offset && prim_credit !== 7'd0)
        fail($sformatf("prim_credit %0d after edge w %0d, expected 0", prim_credit, e));
    end
    credit_grant = 0;
    prim_valid = 0;
    prim_data = 'x;
    restore_ordered = 0;
    restore_refused = 0;
    credit_hold = 0;

    // Spend what the sender holds, and no more
    for (int i = 0; i < kept; i++) begin
      beat(1);
      @(negedge clk);
    end
    beat(0);
    @(negedge clk);
  endtask

  initial begin
    prim_valid = 0;
    prim_data = 'x;
    credit_grant = 0;
    input_closed = 0;
    credit_hold = 0;
    restore_ordered = 0;
    restore_refused = 0;
    reset = 1;

    // Hold reset with a grant pending
    $display("prim_in: reset");
    credit_grant = 64;
    prim_valid = 1;
    repeat (8) @(negedge clk);
    if (prim_credit !== 0 || beat_valid !== 0 || beat_dropped !== 0) fail("outputs not low in reset");
    credit_grant = 0;
    prim_valid = 0;
    reset = 0;
    @(negedge clk);

    // Drop a beat without credit
    $display("prim_in: beats without credit");
    beat(0);
    @(negedge clk);

    // Spend three credits, one beat every two cycles
    $display("prim_in: credits");
    grant(3);
    beat(1);
    @(negedge clk);
    beat(1);
    @(negedge clk);
    beat(1);
    @(negedge clk);
    beat(0);
    @(negedge clk);

    // Drop a beat one cycle after an accepted beat, without spending a credit
    $display("prim_in: beat one cycle after another");
    grant(2);
    beat(1);
    beat(0);
    beat(1);
    @(negedge clk);
    beat(0);
    @(negedge clk);

    // Close the input: drop beats and forget the sender's credits
    $display("prim_in: closed input");
    grant(5);
    input_closed = 1;
    @(negedge clk);
    beat(0);
    @(negedge clk);
    grant(4);
    input_closed = 0;
    @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      beat(1);
      @(negedge clk);
    end
    beat(0);
    @(negedge clk);

    // Hold the credit port at zero
    $display("prim_in: credit hold");
    credit_hold = 1;
    credit_grant = 9;
    @(negedge clk);
    if (prim_credit !== 0) fail("prim_credit not held at zero");
    credit_grant = 0;
    credit_hold = 0;
    @(negedge clk);
    beat(0);
    @(negedge clk);

    // Fill with 64 credits and spend them all
    $display("prim_in: 64 credits");
    grant(64);
    for (int i = 0; i < 64; i++) begin
      beat(1);
      @(negedge clk);
    end
    beat(0);
    @(negedge clk);

    // Judge a beat against the credits that the sender held when it launched it
    // The sender holds no credit. A credit is granted so that prim_credit is registered at
    // edge a + 4 and sampled by the sender at a + 5. A beat sampled at a + 3, a + 4 or a + 5
    // was launched without it and is dropped. One sampled at a + 6 is taken. A dropped beat
    // spends nothing, so the credit then takes a later beat.
    $display("prim_in: beat at the edge at which a credit reaches the sender");
    for (int offset = 3; offset <= 6; offset++) begin
      credit_race(offset);
      @(negedge clk);
      if (offset < 6) begin
        beat(1);
        @(negedge clk);
      end
      beat(0);
      @(negedge clk);
    end

    $display("prim_in: %0d beats accepted, %0d dropped", accepted, dropped);
    if (accepted != 77 || dropped != 15) fail("wrong totals");

    // Return the credits that the sender dropped at a refused restore
    $display("prim_in: refused restores");
    // Each case takes its refund and kept grant and its beat at w, and drops one beat.
    refusal(1000, 0, 0);
    refusal(-1, 0, 0);
    refusal(0, 0, 0);
    refusal(1000, 1, 0);
    refusal(-1, 1, 0);
    refusal(1000, 0, 1);
    $display("prim_in: %0d beats accepted, %0d dropped", accepted, dropped);
    if (accepted != 77 + 5 + 7 + 7 + 5 + 7 + 0 || dropped != 15 + 6) fail("wrong totals after the refusals");
    if (errors == 0) begin
      $display("UNIT PASS prim_in");
    end else begin
      $display("UNIT FAIL prim_in: %0d errors", errors);
    end
    $finish;
  end

endmodule
