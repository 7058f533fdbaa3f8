// RX stream ingress and packet parser

module fbc_rx_ingress
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        clear_next,

  // RX port
  input  logic                        rx_valid,
  output logic                        rx_ready,
  input  logic [COMPLEX_WIDTH-1:0]    rx_data,
  input  logic                        rx_tag,
  input  logic                        rx_last,

  // frames commanded so far, modulo 256, and the command of the next one
  input  logic [7:0]                  frame_number,
  input  logic                        frame_take,

  // samples to the RX analysis
  output logic                        sample_valid,
  input  logic                        sample_ready,
  output logic [COMPLEX_WIDTH-1:0]    sample_data,

  // packet room in the configuration unit
  output logic [7:0]                  packet_frame,
  input  logic                        write_room,
  input  logic                        read_room,

  // complete write packet, one register field per address
  output logic                        write_valid,
  output logic [4:0]                  write_mask,
  output logic [1:0]                  write_control,
  output logic [3:0]                  write_first,
  output logic [3:0]                  write_count,
  output logic [15:0]                 write_step,
  output logic [15:0]                 write_regularization,
  output logic [1:0]                  write_status,

  // complete read packet
  output logic                        read_valid,
  output logic [2:0]                  read_address,
  output logic [2:0]                  read_count,

  // malformed or truncated packet
  output logic                        packet_error
);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ = 4'd2;
  localparam int REGISTERS = 6;
  localparam int MAX_COUNT = 8;
  localparam int QUEUED_REGISTERS = 4;
  localparam int MAX_ACTIVE_COUNT = 12;

  // input register and skid entry
  logic                        head_valid;
  logic                        head_tag;
  logic                        head_last;
  logic [COMPLEX_WIDTH-1:0]    head_data;
  logic                        spare_valid;
  logic                        spare_tag;
  logic                        spare_last;
  logic [COMPLEX_WIDTH-1:0]    spare_data;
  logic                        accept;
  logic                        head_pop;
  logic [10:0]                 port_count;
  logic                        port_open;
  logic                        drain;
  logic                        frame_last;
  logic                        frame_equal;
  logic                        frame_ahead;
  logic                        frame_behind;
  logic                        ready_idle;
  logic                        ready_tag;
  logic                        ready_sample;

  // parser state
  logic                        in_packet;
  logic                        packet_write;
  logic                        packet_bad;
  logic [3:0]                  packet_count;
  logic [3:0]                  word_index;
  logic [2:0]                  register_index;
  logic                        completion_pending;
  logic [10:0]                 sample_count;
  logic [6:0]                  frame_pair;

  // header fields
  logic [3:0]                  header_command;
  logic [7:0]                  header_address;
  logic [7:0]                  header_count;
  logic [8:0]                  header_end;
  logic                        header_is_write;
  logic                        header_is_read;
  logic                        header_malformed;
  logic                        header_queued;
  logic                        header_read;
  logic                        header_stall;

  // body word checks
  logic                        body_in_range;
  logic                        body_plan_bad;
  logic                        body_complete;

  logic                        is_sample;
  logic                        is_header;
  logic                        is_body;
  logic                        truncate;

  // The port takes words of frame f only once frame f-1 has been commanded,
  // so at most one frame waits beyond the analysis. This bounds the latency
  // when the input runs faster than the engines.
  assign port_open = port_count[10:3] == frame_number;

  // Accept from the port while the skid entry is free. The ready is
  // registered for the output budget of the port, so it is built from the
  // next values of the skid flag, the clear, the port count and the frame
  // number, and rx_valid and rx_tag only select among three values at the end.
  assign accept = rx_valid & rx_ready;
  assign drain = head_pop | ~head_valid;

  assign frame_last = port_count[2:0] == 3'd7;
  assign frame_equal = port_open;
  assign frame_ahead = port_count[10:3] == frame_number + 1'b1;
  assign frame_behind = port_count[10:3] + 1'b1 == frame_number;

  assign ready_idle = ~clear_next & (drain | ~spare_valid) & (frame_take ? frame_ahead : frame_equal);
  assign ready_tag = ~clear_next & drain & (frame_take ? frame_ahead : frame_equal);

  always_comb begin
    ready_sample = ~clear_next & drain;
    if (frame_last && !frame_take) begin
      ready_sample = ready_sample & frame_behind;
    end else if (!frame_last && frame_take) begin
      ready_sample = ready_sample & frame_ahead;
    end else begin
      ready_sample = ready_sample & frame_equal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
    end else if (accept && rx_tag) begin
      rx_ready <= ready_tag;
    end else if (accept) begin
      rx_ready <= ready_sample;
    end else begin
      rx_ready <= ready_idle;
    end
  end

  // count samples at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
    end else if (accept && !rx_tag) begin
      port_count <= port_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_tag <= 1'b0;
      head_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_tag <= 1'b0;
      spare_last <= 1'b0;
    end else if (head_pop || !head_valid) begin
      if (spare_valid) begin
        head_valid <= 1'b1;
        head_tag <= spare_tag;
        head_last <= spare_last;
        spare_valid <= 1'b0;
      end else begin
        head_valid <= accept;
        head_tag <= rx_tag;
        head_last <= rx_last;
      end
    end else if (accept) begin
      spare_valid <= 1'b1;
      spare_tag <= rx_tag;
      spare_last <= rx_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || !head_valid) begin
      if (spare_valid) begin
        head_data <= spare_data;
      end else begin
        head_data <= rx_data;
      end
    end else if (accept) begin
      spare_data <= rx_data;
    end
  end

  // classify the head word
  assign is_sample = head_valid & ~head_tag & ~in_packet;
  assign truncate = head_valid & ~head_tag & in_packet;
  assign is_header = head_valid & head_tag & ~in_packet;
  assign is_body = head_valid & head_tag & in_packet;

  // decode the header
  assign header_command = head_data[31:28];
  assign header_address = head_data[23:16];
  assign header_count = head_data[7:0];
  assign header_end = {1'b0, header_address} + {1'b0, header_count} - 9'd1;
  assign header_is_write = header_command == COMMAND_WRITE;
  assign header_is_read = header_command == COMMAND_READ;
  assign header_queued = header_is_write & (header_address < 8'(QUEUED_REGISTERS));

  always_comb begin
    header_malformed = 1'b0;
    if (!header_is_write && !header_is_read) begin
      header_malformed = 1'b1;
    end
    if (header_count == 8'd0 || header_count > 8'(MAX_COUNT)) begin
      header_malformed = 1'b1;
    end
    if (header_end >= 9'(REGISTERS)) begin
      header_malformed = 1'b1;
    end
    if (header_is_write && header_end >= 9'(REGISTERS - 1)) begin
      header_malformed = 1'b1;
    end
  end

  // Hold a header until the previous write has reached the configuration
  // unit, a read also for room in the reply queue, and a write of registers
  // 0 to 3 for room in the change queue.
  assign header_read = header_is_read & ~header_malformed & head_last;
  assign header_stall = completion_pending | (header_read & ~read_room)
                      | (header_queued & ~header_malformed & ~write_room);

  // check a body word
  assign body_in_range = packet_write & (word_index < packet_count);
  assign body_plan_bad = (register_index == 3'd1) & ((head_data[11:8] == 4'd0) | (head_data[11:8] > 4'(MAX_ACTIVE_COUNT)));
  assign body_complete = ~packet_bad & body_in_range & ~body_plan_bad & (word_index == packet_count - 4'd1);

  // pop the head word
  always_comb begin
    head_pop = 1'b0;
    if (is_sample) begin
      head_pop = sample_ready;
    end
    if (is_header) begin
      head_pop = ~header_stall;
    end
    if (is_body) begin
      head_pop = 1'b1;
    end
  end

  assign sample_valid = is_sample;
  assign sample_data = head_data;

  // count accepted samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else if (is_sample && sample_ready) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // The frame that takes a packet is the first even frame whose first sample
  // is still to come, so round the sample count up to 16.
  assign frame_pair = sample_count[10:4] + {6'd0, sample_count[3:0] != 4'd0};
  assign packet_frame = {frame_pair, 1'b0};

  // parse packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_write <= 1'b0;
      packet_bad <= 1'b0;
      packet_count <= '0;
      word_index <= '0;
      register_index <= '0;
      completion_pending <= 1'b0;
      write_valid <= 1'b0;
      write_mask <= '0;
      read_valid <= 1'b0;
      read_address <= '0;
      read_count <= '0;
      packet_error <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      packet_error <= 1'b0;
      completion_pending <= 1'b0;

      // header word
      if (is_header && !header_stall) begin
        packet_write <= header_is_write;
        packet_bad <= header_malformed;
        packet_count <= header_count[3:0];
        word_index <= '0;
        register_index <= header_address[2:0];
        write_mask <= '0;
        if (head_last) begin
          if (header_read) begin
            read_valid <= 1'b1;
            read_address <= header_address[2:0];
            read_count <= header_count[2:0];
          end else begin
            packet_error <= 1'b1;
          end
        end else begin
          in_packet <= 1'b1;
        end
      end

      // body word
      if (is_body) begin
        word_index <= word_index + 1'b1;
        register_index <= register_index + 1'b1;
        if (!body_in_range || body_plan_bad) begin
          packet_bad <= 1'b1;
        end
        if (body_in_range && register_index < 3'd5) begin
          write_mask[register_index] <= 1'b1;
        end
        if (head_last) begin
          in_packet <= 1'b0;
          if (body_complete) begin
            write_valid <= 1'b1;
            completion_pending <= 1'b1;
          end else begin
            packet_error <= 1'b1;
          end
        end
      end

      // a sample ends the packet early
      if (truncate) begin
        in_packet <= 1'b0;
        packet_error <= 1'b1;
      end
    end
  end

  // stage the register fields of a write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_control <= '0;
      write_first <= '0;
      write_count <= '0;
      write_step <= '0;
      write_regularization <= '0;
      write_status <= '0;
    end else if (is_body && body_in_range) begin
      case (register_index)
        3'd0: write_control <= head_data[1:0];
        3'd1: begin
          write_first <= head_data[3:0];
          write_count <= head_data[11:8];
        end
        3'd2: write_step <= head_data[15:0];
        3'd3: write_regularization <= head_data[15:0];
        3'd4: write_status <= head_data[1:0];
        default: ;
      endcase
    end
  end

  // check the registered ready against its definition
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (rx_ready == (~spare_valid & ~clear & port_open))
        else $error("rx_ready differs from its definition");
    end
  end

endmodule
