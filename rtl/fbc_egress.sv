// Output stream egress

module fbc_egress
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clear,

  // synthesis blocks
  input  logic                        block_start,
  input  logic                        block_valid,
  output logic                        block_ready,
  input  logic [COMPLEX_WIDTH-1:0]    block_data,

  // status packets
  input  logic                        status_valid,
  output logic                        status_ready,
  input  logic [31:0]                 status_data,
  input  logic                        status_last,

  // output port
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [31:0]                 out_data,
  output logic                        out_tag,
  output logic                        out_last
);

  logic                        in_status;
  logic                        block_coming;
  logic                        status_owed;
  logic [2:0]                  block_position;
  logic                        take_status;
  logic                        take_block;
  logic                        push;
  logic                        push_ready;
  logic [31:0]                 push_data;
  logic                        push_tag;
  logic                        push_last;

  logic                        spare_valid;
  logic [31:0]                 spare_data;
  logic                        spare_tag;
  logic                        spare_last;

  // A status packet may start only at a block boundary and then runs to its
  // last word, so it never splits a block. It also waits from a synthesis
  // start until the block's first word, which follows a normal start by 13
  // cycles, so a reply of at most seven words that started before the start
  // has left by then. A muted block is ready a cycle after its start, 12
  // cycles ahead of a computed one, so a reply in front of it costs no latency.
  // Once a block has gone ahead of a waiting reply, the waiting replies take
  // the next boundary, which bounds their wait while the output stalls.
  assign push_ready = ~spare_valid & ~clear;
  assign take_status = push_ready & status_valid
                     & (in_status | ((block_position == 3'd0) & (status_owed | (~block_valid & ~block_coming))));
  assign take_block = push_ready & block_valid & ~in_status & ~take_status;
  assign status_ready = take_status;
  assign block_ready = take_block;
  assign push = take_status | take_block;
  assign push_data = take_status ? status_data : block_data;
  assign push_tag = take_status;
  assign push_last = take_status & status_last;

  // track the position in the stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_status <= 1'b0;
      block_coming <= 1'b0;
      status_owed <= 1'b0;
      block_position <= '0;
    end else begin
      block_coming <= (block_coming | block_start) & ~block_valid & ~clear;
      status_owed <= (status_owed | (take_block & (block_position == 3'd0) & status_valid)) & status_valid & ~clear;
      if (take_status) begin
        in_status <= ~status_last;
      end
      if (take_block) begin
        block_position <= block_position + 1'b1;
      end
    end
  end

  // output register and skid entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= 1'b0;
      out_last <= 1'b0;
      spare_valid <= 1'b0;
      spare_tag <= 1'b0;
      spare_last <= 1'b0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_valid <= 1'b1;
        out_tag <= spare_tag;
        out_last <= spare_last;
        spare_valid <= 1'b0;
      end else begin
        out_valid <= push;
        out_tag <= push_tag;
        out_last <= push_last;
      end
    end else if (push) begin
      spare_valid <= 1'b1;
      spare_tag <= push_tag;
      spare_last <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_ready || !out_valid) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!(out_ready || !out_valid) && push) begin
      spare_data <= push_data;
    end
  end

endmodule
