// Reference stream ingress

module fbc_ref_ingress
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,
  input  logic                        clear_next,

  // reference port
  input  logic                        ref_valid,
  output logic                        ref_ready,
  input  logic [COMPLEX_WIDTH-1:0]    ref_data,

  // frames commanded so far, modulo 256, and the command of the next one
  input  logic [7:0]                  frame_number,
  input  logic                        frame_take,

  // samples to the reference analysis
  output logic                        sample_valid,
  input  logic                        sample_ready,
  output logic [COMPLEX_WIDTH-1:0]    sample_data
);

  logic                        spare_valid;
  logic [COMPLEX_WIDTH-1:0]    spare_data;
  logic                        accept;
  logic                        head_pop;
  logic [10:0]                 port_count;
  logic                        drain;
  logic                        frame_last;
  logic                        frame_equal;
  logic                        frame_ahead;
  logic                        frame_behind;
  logic                        ready_idle;
  logic                        ready_accept;

  // Take samples of frame f only once frame f-1 has been commanded. The
  // ready is registered for the output budget of the port, so it is built
  // from the next values of the skid flag, the clear, the port count and the
  // frame number, and ref_valid only selects between two values at the end.
  assign accept = ref_valid & ref_ready;
  assign drain = head_pop | ~sample_valid;

  assign frame_last = port_count[2:0] == 3'd7;
  assign frame_equal = port_count[10:3] == frame_number;
  assign frame_ahead = port_count[10:3] == frame_number + 1'b1;
  assign frame_behind = port_count[10:3] + 1'b1 == frame_number;

  assign ready_idle = ~clear_next & (drain | ~spare_valid) & (frame_take ? frame_ahead : frame_equal);

  always_comb begin
    ready_accept = ~clear_next & drain;
    if (frame_last && !frame_take) begin
      ready_accept = ready_accept & frame_behind;
    end else if (!frame_last && frame_take) begin
      ready_accept = ready_accept & frame_ahead;
    end else begin
      ready_accept = ready_accept & frame_equal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_ready <= 1'b0;
    end else begin
      ref_ready <= accept ? ready_accept : ready_idle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_count <= '0;
    end else if (accept) begin
      port_count <= port_count + 1'b1;
    end
  end
  assign head_pop = sample_valid & sample_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_pop || !sample_valid) begin
      if (spare_valid) begin
        sample_valid <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        sample_valid <= accept;
      end
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop || !sample_valid) begin
      if (spare_valid) begin
        sample_data <= spare_data;
      end else begin
        sample_data <= ref_data;
      end
    end else if (accept) begin
      spare_data <= ref_data;
    end
  end

  // check the registered ready against its definition
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ref_ready == (~spare_valid & ~clear & (port_count[10:3] == frame_number)))
        else $error("ref_ready differs from its definition");
    end
  end

endmodule
