// Configuration registers

module fbc_config
  import fbc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // packets from the RX ingress
  input  logic [7:0]    packet_frame,
  output logic          write_room,
  output logic          read_room,
  input  logic          write_valid,
  input  logic [4:0]    write_mask,
  input  logic [1:0]    write_control,
  input  logic [3:0]    write_first,
  input  logic [3:0]    write_count,
  input  logic [15:0]   write_step,
  input  logic [15:0]   write_regularization,
  input  logic [1:0]    write_status,
  input  logic          read_valid,
  input  logic [2:0]    read_address,
  input  logic [2:0]    read_count,
  input  logic          packet_error,

  // status events
  input  logic          bank_conflict,

  // values for the next frame of the scheduler
  input  logic [7:0]    frame_number,
  input  logic          frame_take,
  output logic          frame_quiet,
  output logic          frame_squelch,
  output logic          frame_freeze,
  output logic [3:0]    frame_first,
  output logic [3:0]    frame_count,
  output logic [15:0]   frame_step,
  output logic [15:0]   frame_regularization,

  // status reply to the egress
  output logic          status_valid,
  input  logic          status_ready,
  output logic [31:0]   status_data,
  output logic          status_last
);

  localparam logic [31:0] IDENTIFICATION = 32'h46424301;
  localparam logic [1:0] RESET_CONTROL = 2'b00;
  localparam logic [3:0] RESET_FIRST = 4'd0;
  localparam logic [3:0] RESET_COUNT = 4'd12;
  localparam logic [15:0] RESET_STEP = 16'h1000;
  localparam logic [15:0] RESET_REGULARIZATION = 16'h0100;
  localparam int REPLIES = 4;

  typedef struct packed {
    logic          freeze;
    logic          squelch;
    logic [3:0]    first;
    logic [3:0]    count;
    logic [15:0]   step;
    logic [15:0]   regularization;
  } values_t;

  localparam values_t RESET_VALUES = {RESET_CONTROL[1], RESET_CONTROL[0], RESET_FIRST, RESET_COUNT, RESET_STEP, RESET_REGULARIZATION};

  // written values, returned by reads
  values_t   written;
  values_t   written_next;
  logic [1:0]                sticky;

  // values in use and the change queue
  values_t   active;
  logic [1:0]                queue_valid;
  logic [1:0][7:0]           queue_frame;
  values_t [1:0] queue_values;
  logic [1:0]                popped_valid;
  logic [1:0][7:0]           popped_frame;
  values_t [1:0] popped_values;
  logic                      push;

  // head entry at the next frame
  logic                      frame_match;
  logic                      take_pending;

  // reply queue, entry 0 is the reply being sent
  logic [REPLIES-1:0][2:0]   reply_address;
  logic [REPLIES-1:0][2:0]   reply_count;
  values_t [REPLIES-1:0]     reply_written;
  logic [REPLIES-1:0][1:0]   reply_sticky;
  logic [2:0]                reply_waiting;
  logic [2:0]                reply_index;
  logic                      reply_done;
  logic [2:0]                reply_slot;
  logic [2:0]                reply_register;
  logic [31:0]               reply_value;

  // merge a write packet into the written values
  always_comb begin
    written_next = written;
    if (write_mask[0]) begin
      written_next.freeze = write_control[1];
      written_next.squelch = write_control[0];
    end
    if (write_mask[1]) begin
      written_next.first = write_first;
      written_next.count = write_count;
    end
    if (write_mask[2]) begin
      written_next.step = write_step;
    end
    if (write_mask[3]) begin
      written_next.regularization = write_regularization;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= RESET_VALUES;
    end else if (write_valid) begin
      written <= written_next;
    end
  end

  // sticky status, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      if (write_valid && write_mask[4]) begin
        sticky <= sticky & ~write_status;
      end
      if (bank_conflict) begin
        sticky[0] <= 1'b1;
      end
      if (packet_error) begin
        sticky[1] <= 1'b1;
      end
    end
  end

  // Each queue entry holds the full written set and the frame that takes it.
  // A packet that ends before the same frame as the newest entry merges into it.
  assign push = write_valid & (write_mask[3:0] != '0);

  always_comb begin
    popped_valid = queue_valid;
    popped_frame = queue_frame;
    popped_values = queue_values;
    if (take_pending && frame_match) begin
      popped_valid = {1'b0, queue_valid[1]};
      popped_frame[0] = queue_frame[1];
      popped_values[0] = queue_values[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_frame <= '0;
      queue_values <= '0;
    end else begin
      queue_valid <= popped_valid;
      queue_frame <= popped_frame;
      queue_values <= popped_values;
      if (push) begin
        if (!popped_valid[0] || popped_frame[0] == packet_frame) begin
          queue_valid[0] <= 1'b1;
          queue_frame[0] <= packet_frame;
          queue_values[0] <= written_next;
        end else begin
          queue_valid[1] <= 1'b1;
          queue_frame[1] <= packet_frame;
          queue_values[1] <= written_next;
        end
      end
    end
  end

  assign write_room = ~queue_valid[0] | ~queue_valid[1] | (queue_frame[1] == packet_frame);

  // Frame F of the head entry is quiet and still runs with the old values.
  // The entry becomes active when F is commanded and applies from F+1. The
  // take is registered to keep the command path short, and the scheduler
  // leaves two cycles before the next command, so the values are in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_pending <= 1'b0;
      frame_match <= 1'b0;
      active <= RESET_VALUES;
    end else begin
      take_pending <= frame_take;
      frame_match <= queue_valid[0] & (queue_frame[0] == frame_number);
      if (take_pending && frame_match) begin
        active <= queue_values[0];
      end
    end
  end

  assign frame_quiet = frame_match;
  assign frame_squelch = active.squelch;
  assign frame_freeze = active.freeze;
  assign frame_first = active.first;
  assign frame_count = active.count;
  assign frame_step = active.step;
  assign frame_regularization = active.regularization;

  // Queue the reads, with the reply being sent in entry 0. Each entry keeps
  // the registers as they stand when its read packet is taken, so writes and
  // packet errors behind the read need not wait for the reply.
  assign reply_done = (reply_waiting != 3'd0) & status_ready & status_last;
  assign reply_slot = reply_waiting - {2'd0, reply_done};
  assign read_room = (reply_waiting + {2'd0, read_valid}) < 3'(REPLIES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_address <= '0;
      reply_count <= '0;
      reply_written <= '0;
      reply_sticky <= '0;
      reply_waiting <= '0;
      reply_index <= '0;
    end else begin
      if (reply_done) begin
        for (int entry = 0; entry < REPLIES - 1; entry++) begin
          reply_address[entry] <= reply_address[entry + 1];
          reply_count[entry] <= reply_count[entry + 1];
          reply_written[entry] <= reply_written[entry + 1];
          reply_sticky[entry] <= reply_sticky[entry + 1];
        end
      end
      if (read_valid) begin
        reply_address[reply_slot[1:0]] <= read_address;
        reply_count[reply_slot[1:0]] <= read_count;
        reply_written[reply_slot[1:0]] <= written;
        reply_sticky[reply_slot[1:0]] <= sticky;
      end
      reply_waiting <= reply_slot + {2'd0, read_valid};

      // step through the words of the reply in entry 0
      if (reply_done) begin
        reply_index <= '0;
      end else if ((reply_waiting != 3'd0) && status_ready) begin
        reply_index <= reply_index + 1'b1;
      end
    end
  end

  assign reply_register = reply_address[0] + reply_index - 3'd1;

  always_comb begin
    case (reply_register)
      3'd0: reply_value = {30'd0, reply_written[0].freeze, reply_written[0].squelch};
      3'd1: reply_value = {20'd0, reply_written[0].count, 4'd0, reply_written[0].first};
      3'd2: reply_value = {16'd0, reply_written[0].step};
      3'd3: reply_value = {16'd0, reply_written[0].regularization};
      3'd4: reply_value = {30'd0, reply_sticky[0]};
      3'd5: reply_value = IDENTIFICATION;
      default: reply_value = '0;
    endcase
  end

  // check the reply queue for overrun
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_valid && (reply_slot == 3'(REPLIES))))
        else $error("a read overruns the reply queue");
    end
  end

  assign status_valid = reply_waiting != 3'd0;
  assign status_last = reply_index == reply_count[0];
  assign status_data = (reply_index == 3'd0) ? {4'd2, 4'd0, 5'd0, reply_address[0], 8'd0, 5'd0, reply_count[0]} : reply_value;

endmodule
