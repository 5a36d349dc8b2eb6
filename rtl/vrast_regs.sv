// Register port
module vrast_regs
  import vrast_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // Only the bits of the writable fields are taken from the write data.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Status
  input  logic        status_busy,
  input  logic        status_saved,
  input  logic        status_capturing,
  input  logic        status_restoring,
  input  logic        status_clearing,
  input  logic        status_preempt_pending,
  input  logic [6:0]  live_count,
  input  logic [6:0]  saved_count,

  // Counter increments
  input  logic        prim_accepted,
  input  logic [2:0]  quads_sent,
  input  logic [2:0]  tiles_rejected,

  // Error events
  input  logic        beat_dropped,
  input  logic        ack_range,
  input  logic        restore_refused,

  // Control and commands
  output logic        depth_greater,
  output logic        restore_command,
  output logic        discard_command
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] COMMAND_ADDRESS = 16'h0008;
  localparam logic [15:0] STATUS_ADDRESS = 16'h000C;
  localparam logic [15:0] ERROR_ADDRESS = 16'h0010;
  localparam logic [15:0] PRIM_COUNT_ADDRESS = 16'h0014;
  localparam logic [15:0] QUAD_COUNT_ADDRESS = 16'h0018;
  localparam logic [15:0] REJECT_COUNT_ADDRESS = 16'h001C;
  localparam logic [15:0] SAVED_COUNT_ADDRESS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h5652_0001;

  // Register the port inputs
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [2:0]  request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_address <= reg_addr;
    request_data <= reg_wdata[2:0];
  end

  // Register the unit inputs
  logic [5:0] status_bits;
  logic [6:0] live_count_q;
  logic [6:0] saved_count_q;
  logic       prim_accepted_q;
  logic [2:0] quads_sent_q;
  logic [2:0] tiles_rejected_q;
  logic [2:0] error_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_bits <= 6'd0;
      live_count_q <= 7'd0;
      saved_count_q <= 7'd0;
      prim_accepted_q <= 1'b0;
      quads_sent_q <= 3'd0;
      tiles_rejected_q <= 3'd0;
      error_events <= 3'd0;
    end else begin
      status_bits <= {status_preempt_pending, status_clearing, status_restoring,
                      status_capturing, status_saved, status_busy};
      live_count_q <= live_count;
      saved_count_q <= saved_count;
      prim_accepted_q <= prim_accepted;
      quads_sent_q <= quads_sent;
      tiles_rejected_q <= tiles_rejected;
      error_events <= {restore_refused, ack_range, beat_dropped};
    end
  end

  // Start one access a request
  // After the acknowledge the port waits until it has sampled the request low.
  logic access;
  logic waiting_low;

  assign access = request && !waiting_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_low <= 1'b0;
    end else if (access) begin
      waiting_low <= 1'b1;
    end else if (!request) begin
      waiting_low <= 1'b0;
    end
  end

  // Decode the address
  logic write_control;
  logic write_command;
  logic write_error;

  assign write_control = access && request_write && request_address == CONTROL_ADDRESS;
  assign write_command = access && request_write && request_address == COMMAND_ADDRESS;
  assign write_error = access && request_write && request_address == ERROR_ADDRESS;

  // Hold the control register
  always_ff @(posedge clk) begin
    if (reset) begin
      depth_greater <= 1'b0;
    end else if (write_control) begin
      depth_greater <= request_data[0];
    end
  end

  // Pulse the commands
  always_ff @(posedge clk) begin
    if (reset) begin
      restore_command <= 1'b0;
      discard_command <= 1'b0;
    end else begin
      restore_command <= write_command && request_data[0];
      discard_command <= write_command && request_data[1];
    end
  end

  // Collect the errors
  // A new event wins over a clear in the same cycle, so no event is lost.
  logic [2:0] error_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_flags <= 3'd0;
    end else if (write_error) begin
      error_flags <= (error_flags & ~request_data[2:0]) | error_events;
    end else begin
      error_flags <= error_flags | error_events;
    end
  end

  // Count primitives, quads and rejected tiles
  logic [31:0] prim_count;
  logic [31:0] quad_count;
  logic [31:0] reject_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      prim_count <= 32'd0;
      quad_count <= 32'd0;
      reject_count <= 32'd0;
    end else begin
      prim_count <= prim_count + {31'd0, prim_accepted_q};
      quad_count <= quad_count + {29'd0, quads_sent_q};
      reject_count <= reject_count + {29'd0, tiles_rejected_q};
    end
  end

  // Select the read data
  logic [31:0] read_data;

  always_comb begin
    case (request_address)
      ID_ADDRESS:           read_data = ID_VALUE;
      CONTROL_ADDRESS:      read_data = {31'd0, depth_greater};
      STATUS_ADDRESS:       read_data = {9'd0, live_count_q, 10'd0, status_bits};
      ERROR_ADDRESS:        read_data = {29'd0, error_flags};
      PRIM_COUNT_ADDRESS:   read_data = prim_count;
      QUAD_COUNT_ADDRESS:   read_data = quad_count;
      REJECT_COUNT_ADDRESS: read_data = reject_count;
      SAVED_COUNT_ADDRESS:  read_data = {25'd0, saved_count_q};
      default:              read_data = 32'd0;
    endcase
  end

  // Register the port outputs
  // Every output is low in reset, and the read data is low outside an acknowledge.
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      reg_ack <= access;
      reg_rdata <= access && !request_write ? read_data : 32'd0;
    end
  end

endmodule
