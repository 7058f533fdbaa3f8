// Reference stream ingress

module fbc_ref_ingress
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // reference port
  input  logic                        ref_valid,
  output logic                        ref_ready,
  input  logic [COMPLEX_WIDTH-1:0]    ref_data,

  // frames commanded so far, modulo 256
  input  logic [7:0]                  frame_number,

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

  // take samples of frame f only once frame f-1 has been commanded
  assign ref_ready = ~spare_valid & ~clear & (port_count[10:3] == frame_number);
  assign accept = ref_valid & ref_ready;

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

endmodule
