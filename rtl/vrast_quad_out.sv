// Quad output, replay window and retire
module vrast_quad_out
  import vrast_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              reset_requested,

  // From the fine rasterizer
  input  logic              block_valid,
  input  block_t            block,
  output logic              block_ready,

  // East port
  output logic              quad_valid,
  output logic [255:0]      quad_data,
  input  logic              quad_ready,
  input  logic              ack_valid,
  input  logic [15:0]       ack_seq,

  // Retire count to the store, middle station
  output logic [6:0]        retire_count,

  // New primitive entering the ring
  input  logic              prim_enter,
  input  logic [SLOT_W-1:0] prim_enter_slot,

  // Sequencer
  input  logic              stop,
  output logic              drained,
  input  logic              checkpoint_read,
  output resume_t           checkpoint,
  output logic [6:0]        unretired_count,
  input  logic              capture_end,
  input  logic              restore,
  input  logic [6:0]        restore_count,
  input  resume_t           restore_point,

  // Events for the registers
  output logic              ack_out_of_range,
  output logic [2:0]        quads_sent
);

  localparam int LANE_W = 64;
  localparam int OUTSTANDING = 128;

  // ---------------------------------------------------------------------
  // Numbering, edge 13
  // ---------------------------------------------------------------------

  logic [SEQ_W-1:0] next_seq;
  logic [SEQ_W-1:0] held;
  logic             at_limit;
  logic             evict_at_number;

  // Number stage
  logic                                      number_valid;
  logic                                      number_evict;
  logic [SEQ_W-1:0]                          number_seq;
  logic [QUAD_LANES-1:0][QUAD_RECORD_W-1:0]  number_lanes;

  // Window station and skid register
  logic         window_valid;
  logic [255:0] window_beat;
  logic         skid_valid;
  logic [255:0] skid_beat;

  // Move the beats forward
  // Ready to the fine rasterizer depends only on registers, so quad_ready stays inside this
  // unit. The skid register catches the station's beat when the port is held.
  logic number_out;
  logic take;
  logic covered;
  logic port_move;
  logic window_out;

  assign number_out = number_valid && !number_evict && (!window_valid || !skid_valid);
  assign block_ready = !at_limit && (!number_valid || number_out);
  assign take = block_valid && block_ready && !stop;
  assign port_move = !quad_valid || quad_ready;
  assign window_out = window_valid && !skid_valid;

  always_comb begin
    covered = 1'b0;
    for (int k = 0; k < QUAD_LANES; k++) begin
      if (block.lanes[k][15:0] != 16'd0) begin
        covered = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      number_valid <= 1'b0;
      number_evict <= 1'b0;
    end else if (take) begin
      number_valid <= covered;
      number_evict <= covered && evict_at_number;
    end else if (number_out) begin
      number_valid <= 1'b0;
      number_evict <= 1'b0;
    end else begin
      number_evict <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      number_seq <= next_seq;
      number_lanes <= block.lanes;
    end
  end

  // Form the beat
  logic [255:0] number_beat;

  always_comb begin
    number_beat = '0;
    number_beat[SEQ_W-1:0] = number_seq;
    for (int k = 0; k < QUAD_LANES; k++) begin
      number_beat[SEQ_W + QUAD_RECORD_W * k +: QUAD_RECORD_W] = number_lanes[k];
    end
  end

  // Register the window station, edge 14
  always_ff @(posedge clk) begin
    if (reset || capture_end || restore) begin
      window_valid <= 1'b0;
    end else if (!window_valid || window_out) begin
      window_valid <= number_out;
    end
  end

  always_ff @(posedge clk) begin
    if (!window_valid || window_out) begin
      window_beat <= number_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture_end || restore) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !port_move;
    end else begin
      skid_valid <= window_valid && !port_move;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_beat <= window_beat;
    end
  end

  // Register the east port, edge 15
  always_ff @(posedge clk) begin
    if (reset) begin
      quad_valid <= 1'b0;
      quad_data <= '0;
    end else if (port_move) begin
      quad_valid <= skid_valid || window_valid;
      if (skid_valid) begin
        quad_data <= skid_beat;
      end else if (window_valid) begin
        quad_data <= window_beat;
      end
    end
  end

  assign drained = !number_valid && !window_valid && !skid_valid && !quad_valid;

  // Count the quads sent and remember the last beat transferred
  logic             transfer;
  logic [SEQ_W-1:0] last_sent;
  logic [2:0]       lanes_sent;

  assign transfer = quad_valid && quad_ready;

  always_comb begin
    lanes_sent = 3'd0;
    for (int k = 0; k < QUAD_LANES; k++) begin
      lanes_sent = lanes_sent + 3'(quad_data[SEQ_W + QUAD_RECORD_W * k +: 16] != 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quads_sent <= 3'd0;
    end else begin
      quads_sent <= transfer ? lanes_sent : 3'd0;
    end
  end

  // ---------------------------------------------------------------------
  // Replay window
  // ---------------------------------------------------------------------

  // Write the lanes of a beat as it moves to the station, edge 14
  // A beat numbered while 127 others await acknowledgement overwrites the entry of the held
  // acknowledge, which the checkpoint may still need. Its write waits one cycle while that
  // entry is read into the evicted position below.
  logic                       window_enable;
  logic                       window_write;
  logic [6:0]                 window_address;
  logic [3:0][LANE_W-1:0]     window_write_data;
  logic [3:0][LANE_W-1:0]     window_read_data;
  logic                       evict_read;

  assign evict_read = number_valid && number_evict;
  assign window_enable = number_out || evict_read || checkpoint_read;
  assign window_write = number_out;
  assign window_address = (number_out || evict_read) ? number_seq[6:0] : held[6:0];

  always_comb begin
    window_write_data = '0;
    for (int k = 0; k < QUAD_LANES; k++) begin
      window_write_data[k] = {{(LANE_W - QUAD_RECORD_W){1'b0}}, number_lanes[k]};
    end
  end

  vrast_sram_128x64 u_sram_lane0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (window_enable),
    .write       (window_write),
    .address     (window_address),
    .write_data  (window_write_data[0]),
    .read_data   (window_read_data[0])
  );

  vrast_sram_128x64 u_sram_lane1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (window_enable),
    .write       (window_write),
    .address     (window_address),
    .write_data  (window_write_data[1]),
    .read_data   (window_read_data[1])
  );

  vrast_sram_128x64 u_sram_lane2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (window_enable),
    .write       (window_write),
    .address     (window_address),
    .write_data  (window_write_data[2]),
    .read_data   (window_read_data[2])
  );

  vrast_sram_128x64 u_sram_lane3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (window_enable),
    .write       (window_write),
    .address     (window_address),
    .write_data  (window_write_data[3]),
    .read_data   (window_read_data[3])
  );

  // Find the block position of the beat read
  // Empty lanes are all zero and the lanes of a block differ only in the lowest quad bits,
  // so the bits above them are the OR of the four lanes.
  resume_t      read_position;

  // Coverage and the low quad bits of the merged record are not meaningful.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANE_W-1:0] read_merged;
  quad_record_t      read_lanes;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_merged = window_read_data[0] | window_read_data[1] | window_read_data[2]
                     | window_read_data[3];
  assign read_lanes = read_merged[QUAD_RECORD_W-1:0];

  always_comb begin
    read_position.valid = 1'b1;
    read_position.group_x = read_lanes.quad_x[7:3];
    read_position.group_y = read_lanes.quad_y[7:3];
    read_position.tile = {read_lanes.quad_y[2], read_lanes.quad_x[2]};
    if (PIXELS_PER_CYCLE == 16) begin
      read_position.block = {1'b0, read_lanes.quad_y[1], read_lanes.quad_x[1]};
    end else begin
      read_position.block = {read_lanes.quad_y[1:0], read_lanes.quad_x[1]};
    end
  end

  // Keep the position of an evicted held beat
  logic             evict_capture;
  logic             evicted_valid;
  logic [SEQ_W-1:0] evicted_seq;
  resume_t          evicted_position;
  logic [SEQ_W-1:0] held_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_capture <= 1'b0;
    end else begin
      evict_capture <= evict_read;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_capture) begin
      evicted_seq <= number_seq - SEQ_W'(OUTSTANDING);
      evicted_position <= read_position;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture_end || restore) begin
      evicted_valid <= 1'b0;
    end else if (evict_capture) begin
      evicted_valid <= number_seq - SEQ_W'(OUTSTANDING) == held_next;
    end else begin
      evicted_valid <= evicted_valid && evicted_seq == held_next;
    end
  end

  // ---------------------------------------------------------------------
  // Retire table
  // ---------------------------------------------------------------------

  logic [SLOTS-1:0]             done;
  logic [SLOTS-1:0]             has_beat;
  logic [SLOTS-1:0][SEQ_W-1:0]  first_seq;
  logic [SLOTS-1:0][SEQ_W-1:0]  last_seq;
  logic [SLOT_W-1:0]            head;
  logic [6:0]                   ring_count;
  resume_t                      start_point;

  // Mark beats and ends as they are numbered
  always_ff @(posedge clk) begin
    if (reset || capture_end || restore) begin
      done <= '0;
      has_beat <= '0;
    end else begin
      if (prim_enter) begin
        done[prim_enter_slot] <= 1'b0;
        has_beat[prim_enter_slot] <= 1'b0;
      end
      if (take) begin
        if (block.last) begin
          done[block.slot] <= 1'b1;
        end
        if (covered) begin
          has_beat[block.slot] <= 1'b1;
        end
      end
    end
  end

  // Clock the sequence numbers of a slot group only when a beat of it is numbered
  // Each gate serves eight slots, 256 registers.
  localparam int SLOT_GROUPS = SLOTS / 8;

  for (genvar g = 0; g < SLOT_GROUPS; g++) begin : g_slot_group
    logic                  number_here;
    logic                  sequence_clk;
    logic [7:0][SEQ_W-1:0] group_first;
    logic [7:0][SEQ_W-1:0] group_last;

    assign number_here = take && covered && block.slot[SLOT_W-1:3] == (SLOT_W-3)'(g);

    vrast_clock_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .enable      (number_here),
      .test_enable (test_enable),
      .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      for (int k = 0; k < 8; k++) begin
        if (block.slot[2:0] == 3'(k)) begin
          if (!has_beat[8 * g + k]) begin
            group_first[k] <= next_seq;
          end
          group_last[k] <= next_seq;
        end
      end
    end

    assign first_seq[8 * g +: 8] = group_first;
    assign last_seq[8 * g +: 8] = group_last;
  end

  // Count the sequence numbers
  logic [SEQ_W-1:0] next_seq_next;

  assign next_seq_next = (take && covered) ? next_seq + 1'b1 : next_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_seq <= '0;
    end else begin
      next_seq <= next_seq_next;
    end
  end

  // ---------------------------------------------------------------------
  // Acknowledge path
  // ---------------------------------------------------------------------

  // Register the acknowledge port, edge 0
  logic             ack_port_valid;
  logic [SEQ_W-1:0] ack_port_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_port_valid <= 1'b0;
    end else begin
      ack_port_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_port_seq <= ack_seq;
  end

  // Hold the acknowledge and compare every entry, edge 1
  logic             ack_in_range;
  logic [SLOTS-1:0] compare;

  assign ack_in_range = (ack_port_seq - held) <= (last_sent - held);
  assign held_next = (ack_port_valid && ack_in_range) ? ack_port_seq : held;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '1;
      last_sent <= '1;
    end else if (capture_end || restore) begin
      held <= next_seq - 1'b1;
      last_sent <= next_seq - 1'b1;
    end else begin
      held <= held_next;
      if (transfer) begin
        last_sent <= quad_data[SEQ_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_out_of_range <= 1'b0;
    end else begin
      ack_out_of_range <= ack_port_valid && !ack_in_range;
    end
  end

  // An entry entering now holds the table of an older primitive, so it never compares.
  always_ff @(posedge clk) begin
    if (reset || capture_end || restore) begin
      compare <= '0;
    end else begin
      for (int t = 0; t < SLOTS; t++) begin
        logic [SEQ_W-1:0] distance;
        distance = held_next - last_seq[t];
        compare[t] <= done[t] && !(prim_enter && prim_enter_slot == SLOT_W'(t))
                   && (!has_beat[t] || !distance[SEQ_W-1]);
      end
    end
  end

  // Count the retiring prefix of the ring, edge 2
  // The prefix ends at the first entry that cannot retire, found at or after the head and,
  // failing that, from slot 0, so no rotation and no running sum sit in the head's loop.
  logic [SLOTS-1:0]  blocked;
  logic [SLOTS-1:0]  blocked_ahead;
  logic [SLOT_W-1:0] first_ahead;
  logic [SLOT_W-1:0] first_any;
  logic [SLOT_W-1:0] first_blocked;
  logic [6:0]        prefix;
  logic [6:0]        retiring;

  assign blocked = ~compare;
  assign blocked_ahead = blocked & ({SLOTS{1'b1}} << head);

  always_comb begin
    first_ahead = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (blocked_ahead[i]) begin
        first_ahead = SLOT_W'(i);
      end
    end
  end

  always_comb begin
    first_any = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (blocked[i]) begin
        first_any = SLOT_W'(i);
      end
    end
  end

  assign first_blocked = (blocked_ahead != '0) ? first_ahead : first_any;
  assign prefix = (blocked == '0) ? 7'd64 : {1'b0, first_blocked - head};

  assign retiring = (prefix > ring_count) ? ring_count : prefix;

  // A capture frees every entry but keeps the ring's position, as the store does.
  always_ff @(posedge clk) begin
    if (reset || restore) begin
      retire_count <= 7'd0;
      head <= '0;
    end else if (capture_end) begin
      retire_count <= 7'd0;
      head <= head + ring_count[SLOT_W-1:0];
    end else begin
      retire_count <= retiring;
      head <= head + retiring[SLOT_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || capture_end) begin
      ring_count <= 7'd0;
    end else if (restore) begin
      ring_count <= restore_count;
    end else begin
      ring_count <= ring_count + 7'(prim_enter) - retiring;
    end
  end

  assign unretired_count = ring_count;

  // Keep the start of the first restored record until it retires
  always_ff @(posedge clk) begin
    if (reset || capture_end) begin
      start_point <= '0;
    end else if (restore) begin
      start_point <= (restore_count != 7'd0) ? restore_point : '0;
    end else if (retiring != 7'd0) begin
      start_point <= '0;
    end
  end

  // Stall numbering at the outstanding limit
  // The distance from the held acknowledge to the next number is one more than the count of
  // beats awaiting acknowledgement.
  logic [SEQ_W-1:0] distance_next;

  always_comb begin
    if (capture_end || restore) begin
      distance_next = 16'd1;
    end else begin
      distance_next = next_seq_next - held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      at_limit <= 1'b0;
      evict_at_number <= 1'b0;
    end else begin
      at_limit <= distance_next > SEQ_W'(OUTSTANDING);
      evict_at_number <= distance_next == SEQ_W'(OUTSTANDING);
    end
  end

  // ---------------------------------------------------------------------
  // Checkpoint
  // ---------------------------------------------------------------------

  // Place the checkpoint after the held beat, or at the oldest primitive's start
  logic             after_held;
  logic [SEQ_W-1:0] head_distance;

  assign head_distance = held - first_seq[head];
  assign after_held = ring_count != 7'd0 && has_beat[head] && !head_distance[SEQ_W-1];

  always_comb begin
    if (ring_count == 7'd0) begin
      checkpoint = '0;
    end else if (after_held) begin
      checkpoint = evicted_valid ? evicted_position : read_position;
    end else begin
      checkpoint = start_point;
    end
  end

  // Check the interface rules
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert (!(checkpoint_read && (number_out || evict_read)))
        else $error("vrast_quad_out: checkpoint read while the window is written");
      assert (!(prim_enter && ring_count == 7'd64))
        else $error("vrast_quad_out: primitive enters a full ring");
      assert (!(take && !((next_seq - held - 1'b1) < SEQ_W'(OUTSTANDING))))
        else $error("vrast_quad_out: beat numbered beyond the outstanding limit");
    end
  end

endmodule
