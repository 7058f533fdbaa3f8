// Bank latency probe inside each engine

`timescale 1ns / 1ps

module bank_latency_probe (
  input logic       clk,
  input logic       bank_req_valid,
  input logic       bank_req_write,
  input logic [1:0] bank_req_bank,
  input logic       bank_rsp_valid
);

  localparam int DEPTH = 64;

  int           edge_count;
  int           issued_edge [DEPTH];
  logic [1:0]   issued_bank [DEPTH];
  int           head;
  int           tail;

  // Sample at the falling edge, where the ports hold the values of the last rising edge.
  // A read seen here was loaded at this edge, and a response seen here is captured at
  // the next one.
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  always @(negedge clk) begin
    if (bank_req_valid && !bank_req_write) begin
      if (tail - head >= DEPTH) begin
        $display("BANKLAT-ERROR %m: more than %0d reads in flight", DEPTH);
      end else begin
        issued_edge[tail % DEPTH] = edge_count;
        issued_bank[tail % DEPTH] = bank_req_bank;
        tail = tail + 1;
      end
    end
    if (bank_rsp_valid) begin
      if (head == tail) begin
        $display("BANKLAT-ERROR %m: a response with no read in flight at edge %0d", edge_count);
      end else begin
        $display("BANKLAT %m bank %0d edges %0d", issued_bank[head % DEPTH], edge_count + 1 - issued_edge[head % DEPTH]);
        head = head + 1;
      end
    end
  end

  initial begin
    edge_count = 0;
    head = 0;
    tail = 0;
  end

endmodule

bind fbc_engine bank_latency_probe u_bank_latency_probe (
  .clk            (clk),
  .bank_req_valid (bank_req_valid),
  .bank_req_write (bank_req_write),
  .bank_req_bank  (bank_req_bank),
  .bank_rsp_valid (bank_rsp_valid)
);
