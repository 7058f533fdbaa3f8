// Engine to bank crossbar

module fbc_crossbar
  import fbc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // engine side
  input  logic [ENGINES-1:0]                        engine_req_valid,
  input  logic [ENGINES-1:0]                        engine_req_write,
  input  logic [ENGINES-1:0][1:0]                   engine_req_bank,
  input  logic [ENGINES-1:0][COEF_ADDR_WIDTH-1:0]   engine_req_coef_addr,
  input  logic [ENGINES-1:0][HIST_ADDR_WIDTH-1:0]   engine_req_hist_addr,
  input  logic [ENGINES-1:0][COEF_WORD_WIDTH-1:0]   engine_req_wdata,
  output logic [ENGINES-1:0]                        engine_rsp_valid,
  output logic [ENGINES-1:0][RSP_WIDTH-1:0]         engine_rsp_data,

  // bank side
  output logic [BANKS-1:0]                          bank_req_valid,
  output logic [BANKS-1:0]                          bank_req_write,
  output logic [BANKS-1:0][COEF_ADDR_WIDTH-1:0]     bank_req_coef_addr,
  output logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]     bank_req_hist_addr,
  output logic [BANKS-1:0][COEF_WORD_WIDTH-1:0]     bank_req_wdata,
  input  logic [BANKS-1:0][RSP_WIDTH-1:0]           bank_rsp_data,

  // two engines on one bank in one cycle
  output logic                                      conflict
);

  // Read tags travel with the request through the bank input register, the
  // SRAM cycle and the capture register, so they are three stages behind the
  // request register when the data reaches the return register.
  localparam int TAG_STAGES = 3;

  logic [BANKS-1:0][ENGINES-1:0]        claim;
  logic [BANKS-1:0]                     bank_hit;
  logic [BANKS-1:0][1:0]                winner;
  logic [BANKS-1:0]                     bank_conflict;

  logic [BANKS-1:0]                     read_tag_valid [TAG_STAGES+1];
  logic [BANKS-1:0][1:0]                read_tag_engine [TAG_STAGES+1];

  logic [ENGINES-1:0]                   return_hit;
  logic [ENGINES-1:0][1:0]              return_bank;

  // decode claims per bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        claim[b][e] = engine_req_valid[e] & (engine_req_bank[e] == 2'(b));
      end
    end
  end

  // pick the lowest engine
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hit[b] = |claim[b];
      winner[b] = 2'd0;
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (claim[b][e]) begin
          winner[b] = 2'(e);
        end
      end
      bank_conflict[b] = (claim[b] & (claim[b] - 1'b1)) != '0;
    end
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_req_valid <= '0;
      bank_req_write <= '0;
      read_tag_valid[0] <= '0;
      read_tag_engine[0] <= '0;
      conflict <= 1'b0;
    end else begin
      conflict <= |bank_conflict;
      for (int b = 0; b < BANKS; b++) begin
        bank_req_valid[b] <= bank_hit[b];
        bank_req_write[b] <= engine_req_write[winner[b]];
        read_tag_valid[0][b] <= bank_hit[b] & ~engine_req_write[winner[b]];
        read_tag_engine[0][b] <= winner[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req_coef_addr[b] <= engine_req_coef_addr[winner[b]];
      bank_req_hist_addr[b] <= engine_req_hist_addr[winner[b]];
      bank_req_wdata[b] <= engine_req_wdata[winner[b]];
    end
  end

  // tag pipeline beside the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= TAG_STAGES; s++) begin
        read_tag_valid[s] <= '0;
        read_tag_engine[s] <= '0;
      end
    end else begin
      for (int s = 1; s <= TAG_STAGES; s++) begin
        read_tag_valid[s] <= read_tag_valid[s-1];
        read_tag_engine[s] <= read_tag_engine[s-1];
      end
    end
  end

  // route returns by tag
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      return_hit[e] = 1'b0;
      return_bank[e] = 2'd0;
      for (int b = 0; b < BANKS; b++) begin
        if (read_tag_valid[TAG_STAGES][b] && read_tag_engine[TAG_STAGES][b] == 2'(e)) begin
          return_hit[e] = 1'b1;
          return_bank[e] = 2'(b);
        end
      end
    end
  end

  // return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_rsp_valid <= '0;
    end else begin
      engine_rsp_valid <= return_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_rsp_data[e] <= bank_rsp_data[return_bank[e]];
    end
  end

  // check the slot map
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (bank_conflict == '0)
        else $error("bank conflict: two engines on one bank in one cycle");
    end
  end

endmodule
