// Primitive input and credits
module vrast_prim_in
  import vrast_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         reset_requested,

  // West port
  input  logic         prim_valid,
  input  logic [255:0] prim_data,
  output logic [6:0]   prim_credit,

  // To setup
  output logic         beat_valid,
  output logic [255:0] beat_data,

  // Credits granted by the store this cycle
  input  logic [6:0]   credit_grant,

  // Capture and restore control
  input  logic         input_closed,
  input  logic         credit_hold,
  input  logic         restore_ordered,
  input  logic         restore_refused,
  output logic         beat_dropped,
  output logic         prim_accepted
);

  logic         port_valid;
  logic [255:0] port_data;
  logic         closed;
  logic [6:0]   launch_credits;
  logic [6:0]   credit_seen;
  logic [6:0]   dropped_credits;
  logic         accepted_last;
  logic         has_credit;
  logic         accept;

  // Register the west port, edge 0
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      closed <= 1'b0;
    end else begin
      port_valid <= prim_valid;
      closed <= input_closed;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= prim_data;
  end

  // Accept a beat with a credit, an open input and a free setup slot
  // A beat right after an accepted one would overwrite setup's first stage, so it is dropped
  // like a beat without credit and spends nothing.
  assign has_credit = launch_credits != 7'd0;
  assign accept = port_valid & has_credit & ~closed & ~accepted_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_last <= 1'b0;
    end else begin
      accepted_last <= accept;
    end
  end

  // Track the credits the sender holds
  // A beat sampled at edge X was launched after edge X - 1, so it is judged against the credits
  // that the sender held after X - 1. The prim_credit that the sender samples at X is kept in
  // credit_seen and joins the count one edge later. The sender gives up its credits when the
  // input closes, so the count restarts from the grants made after that.
  // The sender also gives up its credits at the edge at which the register port samples a
  // COMMAND.restore write. The order arrives here two edges later, when the count holds exactly
  // those credits, so they move to dropped_credits and the count restarts from credit_seen.
  logic closed_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_last <= 1'b0;
    end else begin
      closed_last <= closed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_seen <= 7'd0;
    end else begin
      credit_seen <= prim_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_credits <= 7'd0;
    end else if (closed && !closed_last) begin
      launch_credits <= 7'd0;
    end else if (restore_ordered) begin
      launch_credits <= credit_seen;
    end else begin
      launch_credits <= launch_credits + credit_seen - {6'd0, accept};
    end
  end

  // Keep the credits dropped at a restore order
  // A beat sampled with the order was launched after the sender dropped its credits, so it
  // spends one of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_credits <= 7'd0;
    end else if (restore_ordered) begin
      dropped_credits <= launch_credits - {6'd0, accept};
    end
  end

  // Register the credit return, edge 4 of the acknowledge path
  // The hold drops the credits of a capture from the cycle after preempt_req is sampled, which
  // the store's own hold reaches only two edges later. A refused restore returns the dropped
  // credits with the grant, unless a capture holds the credits, since the capture returns 64.
  always_ff @(posedge clk) begin
    if (reset || credit_hold) begin
      prim_credit <= 7'd0;
    end else if (restore_refused) begin
      prim_credit <= credit_grant + dropped_credits;
    end else begin
      prim_credit <= credit_grant;
    end
  end

  // Drive setup and the counters
  assign beat_valid = accept;
  assign beat_data = port_data;
  assign prim_accepted = accept;
  assign beat_dropped = port_valid & ~accept;

  // Check the credit count
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert ({1'b0, launch_credits} + {1'b0, credit_seen} + {1'b0, prim_credit}
              + (restore_refused ? {1'b0, dropped_credits} : 8'd0) <= 8'd64)
        else $error("prim_in: sender credits over 64");
    end
  end

endmodule
