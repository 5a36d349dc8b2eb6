// Primitive store
module vrast_prim_store
  import vrast_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,
  input  logic              reset_requested,

  // From setup
  input  logic              record_valid,
  input  record_t           record,

  // To the walker
  output logic              walk_valid,
  output record_t           walk_record,
  output logic [SLOT_W-1:0] walk_slot,
  input  logic              walk_ready,

  // New primitive entering the ring, to the quad output
  output logic              prim_enter,
  output logic [SLOT_W-1:0] prim_enter_slot,

  // Retire from the quad output, middle station
  input  logic [6:0]        retire_count,

  // Credits to the input
  output logic [6:0]        credit_grant,

  // Sequencer access
  input  logic              ctx_read,
  input  logic [SLOT_W-1:0] ctx_read_slot,
  output record_t           ctx_read_record,
  input  logic              ctx_write,
  input  logic [SLOT_W-1:0] ctx_write_slot,
  input  record_t           ctx_write_record,
  input  logic              ctx_hold_credits,
  input  logic              ctx_free_all,
  input  logic              ctx_reload_done,
  input  logic [6:0]        ctx_reload_count,
  input  logic              startup_done,
  output logic [SLOT_W-1:0] head_slot,
  output logic [6:0]        live_count,
  output logic              store_empty
);

  localparam int PAD_W = STORE_WORD_W - RECORD_W;

  // Ring state
  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W-1:0] walk_pointer;
  logic [6:0]        live;
  logic [6:0]        pending;
  logic              read_in_flight;
  logic [SLOT_W-1:0] read_slot;

  // Choose the memory access of this cycle
  // A setup record is written at once, because setup cannot wait. The sequencer accesses the
  // store only while setup is idle, and the walker's reads take the cycles left over.
  logic output_free;
  logic bypass;
  logic walk_read;

  assign output_free = !walk_valid || walk_ready;
  assign bypass = record_valid && pending == 7'd0 && !read_in_flight && output_free;
  assign walk_read = !record_valid && !ctx_write && !ctx_read
                  && pending != 7'd0 && !read_in_flight && output_free;

  // Drive the two macros
  logic                    memory_enable;
  logic                    memory_write;
  logic [SLOT_W-1:0]       memory_address;
  logic [STORE_WORD_W-1:0] memory_write_data;
  // The pad bits above the record are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STORE_WORD_W-1:0] memory_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  record_t                 write_record;
  record_t                 read_record;

  assign memory_enable = record_valid | ctx_write | ctx_read | walk_read;
  assign memory_write = record_valid | ctx_write;
  assign write_record = record_valid ? record : ctx_write_record;
  assign memory_write_data = {PAD_W'(0), write_record};

  always_comb begin
    if (record_valid) begin
      memory_address = tail;
    end else if (ctx_write) begin
      memory_address = ctx_write_slot;
    end else if (ctx_read) begin
      memory_address = ctx_read_slot;
    end else begin
      memory_address = walk_pointer;
    end
  end

  vrast_sram_64x256 u_sram_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_write_data[255:0]),
    .read_data   (memory_read_data[255:0])
  );

  vrast_sram_64x256 u_sram_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  (memory_write_data[511:256]),
    .read_data   (memory_read_data[511:256])
  );

  assign read_record = memory_read_data[RECORD_W-1:0];
  assign ctx_read_record = read_record;

  // Track the walker's reads
  always_ff @(posedge clk) begin
    if (reset || ctx_free_all || ctx_reload_done) begin
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= walk_read;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_read) begin
      read_slot <= walk_pointer;
    end
  end

  // Hold the record offered to the walker, edge 5 on the bypass
  logic walk_load;
  logic walk_clk;

  assign walk_load = bypass || read_in_flight;

  vrast_clock_gate u_walk_gate (
    .clk         (clk),
    .reset       (reset),
    .enable      (walk_load),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (bypass) begin
      walk_record <= record;
      walk_slot <= tail;
    end else begin
      walk_record <= read_record;
      walk_slot <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || ctx_free_all || ctx_reload_done) begin
      walk_valid <= 1'b0;
    end else if (walk_load) begin
      walk_valid <= 1'b1;
    end else if (walk_ready) begin
      walk_valid <= 1'b0;
    end
  end

  // Advance the walk pointer and the count of records waiting in the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      pending <= 7'd0;
    end else if (ctx_free_all) begin
      walk_pointer <= tail;
      pending <= 7'd0;
    end else if (ctx_reload_done) begin
      walk_pointer <= '0;
      pending <= ctx_reload_count;
    end else begin
      if (bypass || walk_read) begin
        walk_pointer <= walk_pointer + 1'b1;
      end
      pending <= pending + {6'd0, record_valid && !bypass} - {6'd0, walk_read};
    end
  end

  // Allocate at the tail and retire at the head, edge 3 of the acknowledge path
  // Freeing every entry at a capture keeps the ring's position, so the next primitive takes
  // the slot after the last one saved.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      live <= 7'd0;
    end else if (ctx_free_all) begin
      head <= tail;
      live <= 7'd0;
    end else if (ctx_reload_done) begin
      head <= '0;
      tail <= ctx_reload_count[SLOT_W-1:0];
      live <= ctx_reload_count;
    end else begin
      head <= head + retire_count[SLOT_W-1:0];
      if (record_valid) begin
        tail <= tail + 1'b1;
      end
      live <= live - retire_count + {6'd0, record_valid};
    end
  end

  // Announce each new primitive to the quad output
  always_ff @(posedge clk) begin
    if (reset) begin
      prim_enter <= 1'b0;
    end else begin
      prim_enter <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      prim_enter_slot <= tail;
    end
  end

  // Grant credits
  // Retired entries return their credits unless the sequencer holds them back during a capture.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_grant <= 7'd0;
    end else if (startup_done || ctx_free_all) begin
      credit_grant <= 7'd64;
    end else if (ctx_reload_done) begin
      credit_grant <= 7'd64 - ctx_reload_count;
    end else if (ctx_hold_credits) begin
      credit_grant <= 7'd0;
    end else begin
      credit_grant <= retire_count;
    end
  end

  assign head_slot = head;
  assign live_count = live;
  assign store_empty = live == 7'd0;

  // Check the interface rules
  // Check nothing in scan shift or before a requested reset arrives
  // Scan shift loads registers through open gates, and the state that it leaves holds
  // until the reset that follows has reached the unit.
  always_ff @(posedge clk) begin
    if (!reset && !reset_requested && !test_enable) begin
      assert (!(record_valid && (ctx_read || ctx_write)))
        else $error("prim_store: sequencer access while setup writes");
      assert (!(record_valid && live == 7'd64 && retire_count == 7'd0))
        else $error("prim_store: record written into a full store");
      assert (retire_count <= live)
        else $error("prim_store: more entries retired than live");
      assert (ctx_reload_count <= 7'd64)
        else $error("prim_store: reload count over 64");
    end
  end

endmodule
