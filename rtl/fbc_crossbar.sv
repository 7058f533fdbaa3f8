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

  // Read tags travel beside the bank input register, the SRAM cycle and the
  // capture register, so they are three stages behind the request register
  // when the data reaches the return register.
  localparam int TAG_STAGES = 3;
  localparam int HALF_WORD = COEF_WORD_WIDTH / 2;

  // claims of this cycle, one engine bit per bank
  logic [ENGINES-1:0]            claim [BANKS];
  logic [ENGINES-1:0]            grant [BANKS];
  logic [BANKS-1:0]              bank_conflict;

  // request register, one entry per engine
  logic [ENGINES-1:0]            request_write;
  logic [COEF_ADDR_WIDTH-1:0]    request_coef_addr [ENGINES];
  logic [HIST_ADDR_WIDTH-1:0]    request_hist_addr [ENGINES];
  logic [HALF_WORD-1:0]          request_wdata_low [ENGINES];
  logic [HALF_WORD-1:0]          request_wdata_high [ENGINES];

  // Each field group of the bank ports has its own copy of the grants, so no
  // grant flop drives more than about 32 multiplexer inputs. The keep
  // attribute stops synthesis from merging the copies again. Bit
  // ENGINES b + e is the grant of bank b to engine e.
  logic [BANKS*ENGINES-1:0]      grant_all;
  (* keep *) logic [BANKS*ENGINES-1:0] grant_control;
  (* keep *) logic [BANKS*ENGINES-1:0] grant_hist;
  (* keep *) logic [BANKS*ENGINES-1:0] grant_low;
  (* keep *) logic [BANKS*ENGINES-1:0] grant_high;

  // bank port fields
  logic [COEF_ADDR_WIDTH-1:0]    route_coef_addr [BANKS];
  logic [HIST_ADDR_WIDTH-1:0]    route_hist_addr [BANKS];
  logic [HALF_WORD-1:0]          route_wdata_low [BANKS];
  logic [HALF_WORD-1:0]          route_wdata_high [BANKS];

  // read tags, one engine bit per bank
  logic [ENGINES-1:0]            read_tag [TAG_STAGES][BANKS];

  // return selects per field group, bit BANKS e + b from bank b to engine e
  logic [ENGINES*BANKS-1:0]      route_all;
  (* keep *) logic [ENGINES*BANKS-1:0] route_coef_high;
  (* keep *) logic [ENGINES*BANKS-1:0] route_coef_low;
  (* keep *) logic [ENGINES*BANKS-1:0] route_hist;

  // decode the claims and grant the lowest engine
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        claim[b][e] = engine_req_valid[e] & (engine_req_bank[e] == 2'(b));
      end
      grant[b] = claim[b] & ~(claim[b] - 1'b1);
      bank_conflict[b] = claim[b] != grant[b];
      for (int e = 0; e < ENGINES; e++) begin
        grant_all[b * ENGINES + e] = grant[b][e];
      end
    end
  end

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict <= 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        read_tag[0][b] <= '0;
      end
    end else begin
      conflict <= bank_conflict != '0;
      for (int b = 0; b < BANKS; b++) begin
        read_tag[0][b] <= grant[b] & ~engine_req_write;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_control <= '0;
    end else begin
      grant_control <= grant_all;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_hist <= '0;
    end else begin
      grant_hist <= grant_all;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_low <= '0;
    end else begin
      grant_low <= grant_all;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_high <= '0;
    end else begin
      grant_high <= grant_all;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= engine_req_write;
    for (int e = 0; e < ENGINES; e++) begin
      request_coef_addr[e] <= engine_req_coef_addr[e];
      request_hist_addr[e] <= engine_req_hist_addr[e];
      {request_wdata_high[e], request_wdata_low[e]} <= engine_req_wdata[e];
    end
  end

  // route the granted request to each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      route_coef_addr[b] = '0;
      route_hist_addr[b] = '0;
      route_wdata_low[b] = '0;
      route_wdata_high[b] = '0;
      for (int e = 0; e < ENGINES; e++) begin
        route_coef_addr[b] = route_coef_addr[b] | ({COEF_ADDR_WIDTH{grant_control[b * ENGINES + e]}} & request_coef_addr[e]);
        route_hist_addr[b] = route_hist_addr[b] | ({HIST_ADDR_WIDTH{grant_hist[b * ENGINES + e]}} & request_hist_addr[e]);
        route_wdata_low[b] = route_wdata_low[b] | ({HALF_WORD{grant_low[b * ENGINES + e]}} & request_wdata_low[e]);
        route_wdata_high[b] = route_wdata_high[b] | ({HALF_WORD{grant_high[b * ENGINES + e]}} & request_wdata_high[e]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_port
    assign bank_req_valid[b] = grant_control[b*ENGINES +: ENGINES] != '0;
    assign bank_req_write[b] = (grant_control[b*ENGINES +: ENGINES] & request_write) != '0;
    assign bank_req_coef_addr[b] = route_coef_addr[b];
    assign bank_req_hist_addr[b] = route_hist_addr[b];
    assign bank_req_wdata[b] = {route_wdata_high[b], route_wdata_low[b]};
  end

  // tag pipeline beside the bank, turned per engine at its end
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic [ENGINES-1:0] tag;
        tag = read_tag[TAG_STAGES-1][b];
        route_all[e * BANKS + b] = tag[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s < TAG_STAGES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          read_tag[s][b] <= '0;
        end
      end
    end else begin
      for (int s = 1; s < TAG_STAGES; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          read_tag[s][b] <= read_tag[s-1][b];
        end
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_coef_high <= '0;
    end else begin
      route_coef_high <= route_all;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_coef_low <= '0;
    end else begin
      route_coef_low <= route_all;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_hist <= '0;
    end else begin
      route_hist <= route_all;
    end
  end

  // return register
  logic [HALF_WORD-1:0]          return_coef_high [ENGINES];
  logic [HALF_WORD-1:0]          return_coef_low [ENGINES];
  logic [HIST_WORD_WIDTH-1:0]    return_hist [ENGINES];
  logic [ENGINES-1:0]            return_valid;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      return_coef_high[e] = '0;
      return_coef_low[e] = '0;
      return_hist[e] = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic [HALF_WORD-1:0] coef_high;
        logic [HALF_WORD-1:0] coef_low;
        logic [HIST_WORD_WIDTH-1:0] hist;
        {coef_high, coef_low, hist} = bank_rsp_data[b];
        return_coef_high[e] = return_coef_high[e] | ({HALF_WORD{route_coef_high[e * BANKS + b]}} & coef_high);
        return_coef_low[e] = return_coef_low[e] | ({HALF_WORD{route_coef_low[e * BANKS + b]}} & coef_low);
        return_hist[e] = return_hist[e] | ({HIST_WORD_WIDTH{route_hist[e * BANKS + b]}} & hist);
      end
      return_valid[e] = route_hist[e*BANKS +: BANKS] != '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_rsp_valid <= '0;
    end else begin
      engine_rsp_valid <= return_valid;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_return
    always_ff @(posedge clk) begin
      engine_rsp_data[e] <= {return_coef_high[e], return_coef_low[e], return_hist[e]};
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
