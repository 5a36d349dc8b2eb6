// Vandalia-RAST raster engine
module vrast
  import vrast_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // West edge
  input  logic         prim_valid,
  input  logic [255:0] prim_data,
  output logic [6:0]   prim_credit,
  input  logic [127:0] attr_in,

  // East edge
  output logic         quad_valid,
  output logic [255:0] quad_data,
  input  logic         quad_ready,
  input  logic         ack_valid,
  input  logic [15:0]  ack_seq,
  output logic [127:0] attr_out,

  // North edge
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         preempt_req,
  output logic         preempt_ack,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------
  // Reset tree
  // ---------------------------------------------------------------------

  // Register the reset pin and pipeline it
  // The third stage is copied for each unit to keep the fanout of each copy local.
  logic reset_pin;
  logic reset_stage2;
  logic reset_prim_in;
  logic reset_setup;
  logic reset_store;
  logic reset_walker;
  logic reset_hiz;
  logic reset_fine;
  logic reset_quad_out;
  logic reset_ctx;
  logic reset_regs;

  always_ff @(posedge clk) begin
    reset_pin <= !rst_n;
    reset_stage2 <= reset_pin;
    reset_prim_in <= reset_stage2;
    reset_setup <= reset_stage2;
    reset_store <= reset_stage2;
    reset_walker <= reset_stage2;
    reset_hiz <= reset_stage2;
    reset_fine <= reset_stage2;
    reset_quad_out <= reset_stage2;
    reset_ctx <= reset_stage2;
    reset_regs <= reset_stage2;
  end

  // Flag a reset on its way to the units
  // It is high while rst_n is low and until the units' own reset stages follow it. Only
  // the assertions read it.
  logic reset_requested;

  assign reset_requested = !rst_n || reset_pin || reset_stage2;

  // Tie the scan outputs
  // The chains are stitched into the netlist after placement.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------
  // Nets between units
  // ---------------------------------------------------------------------

  // Input to setup
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_dropped;
  logic         prim_accepted;
  logic         input_closed;
  logic         credit_hold;

  // Setup to the store
  logic         record_valid;
  record_t      record;
  logic         setup_busy;

  // Store to the walker, the quad output and the input
  logic              walk_valid;
  record_t           walk_record;
  logic [SLOT_W-1:0] walk_slot;
  logic              walk_ready;
  logic              prim_enter;
  logic [SLOT_W-1:0] prim_enter_slot;
  logic [6:0]        credit_grant;
  logic [SLOT_W-1:0] head_slot;
  logic [6:0]        live_count;
  logic              store_empty;

  // Walker to hierarchical Z
  logic        group_valid;
  group_t      group;
  logic        group_stall;
  // The sequencer waits on the store and the quad output instead of the idle flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        walker_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hierarchical Z to the fine rasterizer
  logic        tiles_valid;
  tile_group_t tiles;
  logic        queue_room;
  logic        hiz_clear;
  logic        hiz_clearing;
  // The sequencer waits on the store and the quad output instead of the idle flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        hiz_idle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  tiles_rejected;

  // Fine rasterizer to the quad output
  logic        block_valid;
  block_t      block;
  logic        block_ready;
  // The sequencer waits on the store and the quad output instead of the idle flags.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fine_idle;
  /* verilator lint_on UNUSEDSIGNAL */

  // Quad output
  logic [6:0] retire_count;
  logic       quad_out_drained;
  logic       ack_out_of_range;
  logic [2:0] quads_sent;

  // Register port
  logic depth_greater;
  logic restore_command;
  logic discard_command;

  // Sequencer controls
  logic              stop;
  resume_t           resume;
  logic              checkpoint_read;
  resume_t           checkpoint;
  logic [6:0]        unretired_count;
  logic              capture_end;
  logic              restore;
  logic [6:0]        restore_count;
  resume_t           restore_point;
  logic              startup_done;
  logic              ctx_read;
  logic [SLOT_W-1:0] ctx_read_slot;
  record_t           ctx_read_record;
  logic              ctx_write;
  logic [SLOT_W-1:0] ctx_write_slot;
  record_t           ctx_write_record;
  logic              ctx_hold_credits;
  logic              ctx_free_all;
  logic              ctx_reload_done;
  logic [6:0]        ctx_reload_count;
  logic              status_busy;
  logic              status_saved;
  logic              status_capturing;
  logic              status_restoring;
  logic              status_clearing;
  logic              status_preempt_pending;
  logic [6:0]        saved_count;
  logic              restore_refused;

  // ---------------------------------------------------------------------
  // Units on the first-quad path
  // ---------------------------------------------------------------------

  vrast_prim_in u_prim_in (
    .clk           (clk),
    .reset         (reset_prim_in),
    .test_enable   (scan_en),
    .reset_requested (reset_requested),
    .prim_valid    (prim_valid),
    .prim_data     (prim_data),
    .prim_credit   (prim_credit),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .credit_grant  (credit_grant),
    .input_closed  (input_closed),
    .credit_hold   (credit_hold),
    .restore_ordered (restore_command),
    .restore_refused (restore_refused),
    .beat_dropped  (beat_dropped),
    .prim_accepted (prim_accepted)
  );

  vrast_setup u_setup (
    .clk          (clk),
    .reset        (reset_setup),
    .test_enable  (scan_en),
    .reset_requested (reset_requested),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .record_valid (record_valid),
    .record       (record),
    .busy         (setup_busy)
  );

  vrast_prim_store u_prim_store (
    .clk              (clk),
    .reset            (reset_store),
    .test_enable      (scan_en),
    .reset_requested  (reset_requested),
    .record_valid     (record_valid),
    .record           (record),
    .walk_valid       (walk_valid),
    .walk_record      (walk_record),
    .walk_slot        (walk_slot),
    .walk_ready       (walk_ready),
    .prim_enter       (prim_enter),
    .prim_enter_slot  (prim_enter_slot),
    .retire_count     (retire_count),
    .credit_grant     (credit_grant),
    .ctx_read         (ctx_read),
    .ctx_read_slot    (ctx_read_slot),
    .ctx_read_record  (ctx_read_record),
    .ctx_write        (ctx_write),
    .ctx_write_slot   (ctx_write_slot),
    .ctx_write_record (ctx_write_record),
    .ctx_hold_credits (ctx_hold_credits),
    .ctx_free_all     (ctx_free_all),
    .ctx_reload_done  (ctx_reload_done),
    .ctx_reload_count (ctx_reload_count),
    .startup_done     (startup_done),
    .head_slot        (head_slot),
    .live_count       (live_count),
    .store_empty      (store_empty)
  );

  vrast_walker u_walker (
    .clk         (clk),
    .reset       (reset_walker),
    .test_enable (scan_en),
    .reset_requested (reset_requested),
    .walk_valid  (walk_valid),
    .walk_record (walk_record),
    .walk_slot   (walk_slot),
    .walk_ready  (walk_ready),
    .resume      (resume),
    .group_valid (group_valid),
    .group       (group),
    .group_stall (group_stall),
    .stop        (stop),
    .idle        (walker_idle)
  );

  vrast_hiz u_hiz (
    .clk            (clk),
    .reset          (reset_hiz),
    .test_enable    (scan_en),
    .reset_requested (reset_requested),
    .group_valid    (group_valid),
    .group          (group),
    .group_stall    (group_stall),
    .tiles_valid    (tiles_valid),
    .tiles          (tiles),
    .queue_room     (queue_room),
    .depth_greater  (depth_greater),
    .clear          (hiz_clear),
    .clearing       (hiz_clearing),
    .stop           (stop),
    .idle           (hiz_idle),
    .tiles_rejected (tiles_rejected)
  );

  vrast_fine u_fine (
    .clk         (clk),
    .reset       (reset_fine),
    .test_enable (scan_en),
    .reset_requested (reset_requested),
    .tiles_valid (tiles_valid),
    .tiles       (tiles),
    .queue_room  (queue_room),
    .block_valid (block_valid),
    .block       (block),
    .block_ready (block_ready),
    .stop        (stop),
    .idle        (fine_idle)
  );

  vrast_quad_out u_quad_out (
    .clk                 (clk),
    .reset               (reset_quad_out),
    .test_enable         (scan_en),
    .reset_requested     (reset_requested),
    .block_valid         (block_valid),
    .block               (block),
    .block_ready         (block_ready),
    .quad_valid          (quad_valid),
    .quad_data           (quad_data),
    .quad_ready          (quad_ready),
    .ack_valid           (ack_valid),
    .ack_seq             (ack_seq),
    .retire_count        (retire_count),
    .prim_enter          (prim_enter),
    .prim_enter_slot     (prim_enter_slot),
    .stop                (stop),
    .drained             (quad_out_drained),
    .checkpoint_read     (checkpoint_read),
    .checkpoint          (checkpoint),
    .unretired_count     (unretired_count),
    .capture_end         (capture_end),
    .restore             (restore),
    .restore_count       (restore_count),
    .restore_point       (restore_point),
    .ack_out_of_range    (ack_out_of_range),
    .quads_sent          (quads_sent)
  );

  // ---------------------------------------------------------------------
  // Capture and restore sequencer
  // ---------------------------------------------------------------------

  vrast_ctx u_ctx (
    .clk                    (clk),
    .reset                  (reset_ctx),
    .test_enable            (scan_en),
    .reset_requested        (reset_requested),
    .preempt_req            (preempt_req),
    .preempt_ack            (preempt_ack),
    .restore_command        (restore_command),
    .discard_command        (discard_command),
    .restore_refused        (restore_refused),
    .status_busy            (status_busy),
    .status_saved           (status_saved),
    .status_capturing       (status_capturing),
    .status_restoring       (status_restoring),
    .status_clearing        (status_clearing),
    .status_preempt_pending (status_preempt_pending),
    .saved_count            (saved_count),
    .input_closed           (input_closed),
    .credit_hold            (credit_hold),
    .prim_credit            (prim_credit),
    .setup_busy             (setup_busy),
    .ctx_read               (ctx_read),
    .ctx_read_slot          (ctx_read_slot),
    .ctx_read_record        (ctx_read_record),
    .ctx_write              (ctx_write),
    .ctx_write_slot         (ctx_write_slot),
    .ctx_write_record       (ctx_write_record),
    .ctx_hold_credits       (ctx_hold_credits),
    .ctx_free_all           (ctx_free_all),
    .ctx_reload_done        (ctx_reload_done),
    .ctx_reload_count       (ctx_reload_count),
    .startup_done           (startup_done),
    .head_slot              (head_slot),
    .live_count             (live_count),
    .store_empty            (store_empty),
    .credit_grant           (credit_grant),
    .stop                   (stop),
    .resume                 (resume),
    .walk_valid             (walk_valid),
    .walk_ready             (walk_ready),
    .hiz_clear              (hiz_clear),
    .hiz_clearing           (hiz_clearing),
    .drained                (quad_out_drained),
    .checkpoint_read        (checkpoint_read),
    .checkpoint             (checkpoint),
    .unretired_count        (unretired_count),
    .capture_end            (capture_end),
    .restore                (restore),
    .restore_count          (restore_count),
    .restore_point          (restore_point)
  );

  // ---------------------------------------------------------------------
  // Register port and attribute feedthrough
  // ---------------------------------------------------------------------

  vrast_regs u_regs (
    .clk                    (clk),
    .reset                  (reset_regs),
    .reg_req                (reg_req),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .status_busy            (status_busy),
    .status_saved           (status_saved),
    .status_capturing       (status_capturing),
    .status_restoring       (status_restoring),
    .status_clearing        (status_clearing),
    .status_preempt_pending (status_preempt_pending),
    .live_count             (live_count),
    .saved_count            (saved_count),
    .prim_accepted          (prim_accepted),
    .quads_sent             (quads_sent),
    .tiles_rejected         (tiles_rejected),
    .beat_dropped           (beat_dropped),
    .ack_range              (ack_out_of_range),
    .restore_refused        (restore_refused),
    .depth_greater          (depth_greater),
    .restore_command        (restore_command),
    .discard_command        (discard_command)
  );

  vrast_attr_pipe u_attr_pipe (
    .clk      (clk),
    .attr_in  (attr_in),
    .attr_out (attr_out)
  );

endmodule
