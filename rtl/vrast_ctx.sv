// Capture and restore sequencer
module vrast_ctx
  import vrast_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              reset_requested,

  // North port
  input  logic              preempt_req,
  output logic              preempt_ack,

  // Register port
  input  logic              restore_command,
  input  logic              discard_command,
  output logic              restore_refused,
  output logic              status_busy,
  output logic              status_saved,
  output logic              status_capturing,
  output logic              status_restoring,
  output logic              status_clearing,
  output logic              status_preempt_pending,
  output logic [6:0]        saved_count,

  // Input and setup
  output logic              input_closed,
  output logic              credit_hold,
  input  logic [6:0]        prim_credit,
  input  logic              setup_busy,

  // Primitive store
  output logic              ctx_read,
  output logic [SLOT_W-1:0] ctx_read_slot,
  input  record_t           ctx_read_record,
  output logic              ctx_write,
  output logic [SLOT_W-1:0] ctx_write_slot,
  output record_t           ctx_write_record,
  output logic              ctx_hold_credits,
  output logic              ctx_free_all,
  output logic              ctx_reload_done,
  output logic [6:0]        ctx_reload_count,
  output logic              startup_done,
  input  logic [SLOT_W-1:0] head_slot,
  input  logic [6:0]        live_count,
  input  logic              store_empty,
  input  logic [6:0]        credit_grant,

  // Walker, hierarchical Z and fine rasterizer
  output logic              stop,
  output resume_t           resume,
  input  logic              walk_valid,
  input  logic              walk_ready,
  output logic              hiz_clear,
  input  logic              hiz_clearing,

  // Quad output
  input  logic              drained,
  output logic              checkpoint_read,
  input  resume_t           checkpoint,
  input  logic [6:0]        unretired_count,
  output logic              capture_end,
  output logic              restore,
  output logic [6:0]        restore_count,
  output resume_t           restore_point
);

  localparam int SAVE_W = 256;
  localparam int HIGH_W = RECORD_W - SAVE_W;
  localparam logic [7:0] HEADER_ADDRESS = 8'hFF;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CAPTURE,
    PHASE_ACKED,
    PHASE_FINAL,
    PHASE_RESTORE,
    PHASE_RESTORED
  } phase_t;

  // Save area header, the last word
  typedef struct packed {
    resume_t    point;
    logic [6:0] first_live;
    logic [6:0] records;
  } header_t;

  localparam int HEADER_W = $bits(header_t);

  phase_t phase;
  logic   saved;

  // ---------------------------------------------------------------------
  // Start-up clear
  // ---------------------------------------------------------------------

  // Clear the hierarchical Z store after reset, then release the credits
  // The hierarchical Z stage raises clearing at the edge at which it samples clear, so the
  // sequence waits two cycles before it looks for the end of the clear.
  typedef enum logic [1:0] {
    STARTUP_CLEAR,
    STARTUP_WAIT,
    STARTUP_CLEARING,
    STARTUP_DONE
  } startup_state_t;

  startup_state_t startup_state;

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_state <= STARTUP_CLEAR;
    end else begin
      case (startup_state)
        STARTUP_CLEAR:    startup_state <= STARTUP_WAIT;
        STARTUP_WAIT:     startup_state <= STARTUP_CLEARING;
        STARTUP_CLEARING: startup_state <= hiz_clearing ? STARTUP_CLEARING : STARTUP_DONE;
        default:          startup_state <= STARTUP_DONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      startup_done <= 1'b0;
    end else begin
      startup_done <= startup_state == STARTUP_CLEARING && !hiz_clearing;
    end
  end

  // ---------------------------------------------------------------------
  // Handshake and commands
  // ---------------------------------------------------------------------

  // Register the preempt request, north port
  logic request;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= preempt_req;
    end
  end

  // Decide what starts this cycle
  // The cycle in which capture_begin is high ends at edge T. A command accepted in the
  // same cycle as a new request takes effect first, because a saved context holds it back.
  logic busy;
  logic capture_begin;
  logic capturing;
  logic restoring;
  logic restore_accept;
  logic discard_accept;

  assign busy = setup_busy || !store_empty || credit_grant != 7'd0 || prim_credit != 7'd0;
  assign capture_begin = phase == PHASE_IDLE && request && !saved;

  // Refuse a restore for exactly what STATUS shows
  // A capture runs until preempt_ack falls, and its credits reach prim_credit by then. A
  // restore runs until its credits are returned.
  assign capturing = capture_begin || phase == PHASE_CAPTURE || phase == PHASE_ACKED
                  || phase == PHASE_FINAL;
  assign restoring = phase == PHASE_RESTORE || phase == PHASE_RESTORED;
  assign restore_accept = restore_command && saved && !busy && !capturing && !restoring;
  assign discard_accept = discard_command && !restore_command && saved && !restoring;

  always_ff @(posedge clk) begin
    if (reset) begin
      restore_refused <= 1'b0;
    end else begin
      restore_refused <= restore_command && !restore_accept;
    end
  end

  // ---------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------

  // Count the edges since T and Ta
  logic [1:0] since_request;
  logic [2:0] since_ack;

  always_ff @(posedge clk) begin
    if (reset || capture_begin) begin
      since_request <= 2'd1;
    end else if (phase == PHASE_CAPTURE && since_request != 2'd3) begin
      since_request <= since_request + 2'd1;
    end
  end

  // Follow the clear of the hierarchical Z store
  logic clear_armed;
  logic clear_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_armed <= 1'b0;
      clear_done <= 1'b0;
    end else if (capture_begin) begin
      clear_armed <= 1'b1;
      clear_done <= 1'b0;
    end else if (clear_armed && !hiz_clearing) begin
      clear_armed <= 1'b0;
      clear_done <= 1'b1;
    end
  end

  // Copy the live records, two cycles a record
  // The copy starts once the beats accepted up to T + 2 have left setup.
  logic              copy_start;
  logic              copy_started;
  logic [6:0]        copy_total;
  logic [SLOT_W-1:0] copy_base;
  logic [6:0]        read_index;
  logic              read_gap;
  logic              read_in_flight;
  logic              record_ready;
  logic              record_half;
  logic [6:0]        write_index;
  logic              copy_done;
  record_t           copy_record;

  assign copy_start = phase == PHASE_CAPTURE && since_request == 2'd3 && !setup_busy
                   && !copy_started;
  assign ctx_read = copy_started && read_index != copy_total && !read_gap;
  assign ctx_read_slot = copy_base + read_index[SLOT_W-1:0];
  assign copy_done = copy_started && write_index == copy_total;

  always_ff @(posedge clk) begin
    if (reset || capture_end) begin
      copy_started <= 1'b0;
      copy_total <= 7'd0;
      copy_base <= '0;
      read_index <= 7'd0;
      read_gap <= 1'b0;
      read_in_flight <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_started <= 1'b1;
        copy_total <= live_count;
        copy_base <= head_slot;
        read_index <= 7'd0;
      end else if (ctx_read) begin
        read_index <= read_index + 7'd1;
      end
      read_gap <= ctx_read;
      read_in_flight <= ctx_read;
    end
  end

  // Clock the copied record only when a record arrives from the store
  logic copy_clk;

  vrast_clock_gate u_copy_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (read_in_flight),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_record <= ctx_read_record;
  end

  always_ff @(posedge clk) begin
    if (reset || capture_end) begin
      record_ready <= 1'b0;
      record_half <= 1'b0;
      write_index <= 7'd0;
    end else begin
      if (read_in_flight) begin
        record_ready <= 1'b1;
        record_half <= 1'b0;
      end else if (record_ready && record_half) begin
        record_ready <= 1'b0;
        record_half <= 1'b0;
      end else if (record_ready) begin
        record_half <= 1'b1;
      end
      if (record_ready && record_half) begin
        write_index <= write_index + 7'd1;
      end
    end
  end

  // Raise preempt_ack at Ta, then step 7 at Ta + 5
  // The last acknowledge that counts is sampled at Ta + 2, held at Ta + 3 and has moved the
  // retire head by Ta + 4, so the checkpoint read before Ta + 5 could miss it.
  logic take_ack;
  logic step7;

  assign take_ack = phase == PHASE_CAPTURE && copy_done && clear_done && drained;
  assign checkpoint_read = phase == PHASE_ACKED && since_ack == 3'd3;
  assign step7 = phase == PHASE_ACKED && since_ack == 3'd4;
  assign capture_end = step7;
  assign ctx_free_all = step7;

  always_ff @(posedge clk) begin
    if (reset || take_ack) begin
      since_ack <= 3'd0;
    end else if (phase == PHASE_ACKED) begin
      since_ack <= since_ack + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      preempt_ack <= 1'b0;
    end else if (take_ack) begin
      preempt_ack <= 1'b1;
    end else if (phase == PHASE_FINAL && !request) begin
      preempt_ack <= 1'b0;
    end
  end

  // Hold the input and the credits
  assign stop = capture_begin || phase == PHASE_CAPTURE || phase == PHASE_ACKED
             || phase == PHASE_FINAL;
  assign credit_hold = capture_begin || phase == PHASE_CAPTURE || phase == PHASE_ACKED;
  assign ctx_hold_credits = credit_hold;
  assign input_closed = (phase == PHASE_CAPTURE && since_request >= 2'd2)
                     || phase == PHASE_ACKED || phase == PHASE_RESTORE;

  // Clear the hierarchical Z store at start-up, capture and restore
  assign hiz_clear = (!reset && startup_state == STARTUP_CLEAR) || capture_begin || restore_accept;

  // ---------------------------------------------------------------------
  // Restore
  // ---------------------------------------------------------------------

  // Read the header, then the two words of each live record
  logic        header_read;
  logic        header_in_flight;
  header_t     read_header;
  resume_t     header_point;
  logic        reload_started;
  logic [7:0]  reload_address;
  logic [7:0]  reads_left;
  logic        reload_read;
  logic        reload_in_flight;
  logic        reload_high;
  logic        write_pending;
  logic [SAVE_W-1:0] low_word;
  logic [HIGH_W-1:0] high_word;
  logic [SAVE_W-1:0] save_read_data;

  assign reload_read = reload_started && reads_left != 8'd0;
  assign ctx_reload_done = phase == PHASE_RESTORE && reload_started && reads_left == 8'd0
                        && !reload_in_flight && !write_pending;
  assign ctx_reload_count = restore_count;
  assign restore = ctx_reload_done;
  assign ctx_write = write_pending;
  assign ctx_write_record = {high_word, low_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      header_read <= 1'b0;
      header_in_flight <= 1'b0;
    end else begin
      header_read <= restore_accept;
      header_in_flight <= header_read;
    end
  end

  assign read_header = save_read_data[HEADER_W-1:0];

  always_ff @(posedge clk) begin
    if (header_in_flight) begin
      header_point <= read_header.point;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restore_accept) begin
      reload_started <= 1'b0;
      reload_address <= 8'd0;
      reads_left <= 8'd0;
      restore_count <= 7'd0;
    end else if (header_in_flight) begin
      reload_started <= 1'b1;
      reload_address <= {read_header.first_live, 1'b0};
      reads_left <= {read_header.records - read_header.first_live, 1'b0};
      restore_count <= read_header.records - read_header.first_live;
    end else if (ctx_reload_done) begin
      reload_started <= 1'b0;
    end else if (reload_read) begin
      reload_address <= reload_address + 8'd1;
      reads_left <= reads_left - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reload_in_flight <= 1'b0;
      reload_high <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      reload_in_flight <= reload_read;
      reload_high <= reload_address[0];
      write_pending <= reload_in_flight && reload_high;
    end
  end

  // Clock the reloaded words only when a word of a record arrives from the save area
  logic reload_clk;

  vrast_clock_gate u_reload_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (reload_in_flight),
    .test_enable (test_enable),
    .gated_clk   (reload_clk)
  );

  always_ff @(posedge reload_clk) begin
    if (!reload_high) begin
      low_word <= save_read_data;
    end else begin
      high_word <= save_read_data[HIGH_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restore_accept) begin
      ctx_write_slot <= '0;
    end else if (write_pending) begin
      ctx_write_slot <= ctx_write_slot + 1'b1;
    end
  end

  assign restore_point = header_point;

  // Offer the checkpoint to the walker until it takes the first record
  always_ff @(posedge clk) begin
    if (reset || capture_begin) begin
      resume <= '0;
    end else if (ctx_reload_done) begin
      resume <= (restore_count != 7'd0) ? header_point : '0;
    end else if (walk_valid && walk_ready && !stop) begin
      resume <= '0;
    end
  end

  // ---------------------------------------------------------------------
  // Save area
  // ---------------------------------------------------------------------

  // Write records and header, read them back at a restore
  logic              save_enable;
  logic              save_write;
  logic [7:0]        save_address;
  logic [SAVE_W-1:0] save_write_data;
  header_t           header_out;

  assign header_out.point = checkpoint;
  assign header_out.first_live = copy_total - unretired_count;
  assign header_out.records = copy_total;

  assign save_write = record_ready || step7;
  assign save_enable = save_write || header_read || reload_read;

  always_comb begin
    if (record_ready) begin
      save_address = {write_index[6:0], record_half};
    end else if (step7 || header_read) begin
      save_address = HEADER_ADDRESS;
    end else begin
      save_address = reload_address;
    end
  end

  always_comb begin
    if (step7) begin
      save_write_data = {{(SAVE_W - HEADER_W){1'b0}}, header_out};
    end else if (record_half) begin
      save_write_data = {{(2 * SAVE_W - RECORD_W){1'b0}}, copy_record[RECORD_W-1:SAVE_W]};
    end else begin
      save_write_data = copy_record[SAVE_W-1:0];
    end
  end

  vrast_sram_256x128 u_sram_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (save_enable),
    .write       (save_write),
    .address     (save_address),
    .write_data  (save_write_data[127:0]),
    .read_data   (save_read_data[127:0])
  );

  vrast_sram_256x128 u_sram_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (save_enable),
    .write       (save_write),
    .address     (save_address),
    .write_data  (save_write_data[255:128]),
    .read_data   (save_read_data[255:128])
  );

  // ---------------------------------------------------------------------
  // Phase and status
  // ---------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (capture_begin) begin
            phase <= PHASE_CAPTURE;
          end else if (restore_accept) begin
            phase <= PHASE_RESTORE;
          end
        end
        PHASE_CAPTURE:  phase <= take_ack ? PHASE_ACKED : PHASE_CAPTURE;
        PHASE_ACKED:    phase <= step7 ? PHASE_FINAL : PHASE_ACKED;
        PHASE_FINAL:    phase <= request ? PHASE_FINAL : PHASE_IDLE;
        PHASE_RESTORE:  phase <= ctx_reload_done ? PHASE_RESTORED : PHASE_RESTORE;
        PHASE_RESTORED: phase <= PHASE_IDLE;
        default:        phase <= PHASE_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      saved <= 1'b0;
      saved_count <= 7'd0;
    end else if (step7) begin
      saved <= 1'b1;
      saved_count <= unretired_count;
    end else if (phase == PHASE_RESTORED || discard_accept) begin
      saved <= 1'b0;
      saved_count <= 7'd0;
    end
  end

  assign status_busy = busy;
  assign status_saved = saved;
  assign status_capturing = capturing;
  assign status_restoring = restoring;
  assign status_clearing = hiz_clearing;
  assign status_preempt_pending = request && ((phase == PHASE_IDLE && saved) || restoring);

  // Check the sequence
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert (!(ctx_read && setup_busy))
        else $error("vrast_ctx: store read while setup holds a beat");
      assert (!(record_ready && step7))
        else $error("vrast_ctx: header written during the copy");
      assert (!(take_ack && since_request != 2'd3))
        else $error("vrast_ctx: preempt_ack before the input closed");
      assert (unretired_count <= copy_total || phase != PHASE_ACKED)
        else $error("vrast_ctx: more live entries than records saved");
    end
  end

endmodule
