// Bank latency bench

`timescale 1ns / 1ps

module bank_latency_tb;

  import fbc_pkg::*;

  localparam real PERIOD_NS = 7.5;
  localparam int WAIT_LIMIT = 20;

  logic clk;
  logic rst_n;
  logic clear;

  // engine side of the crossbar
  logic [ENGINES-1:0]                      engine_req_valid;
  logic [ENGINES-1:0]                      engine_req_write;
  logic [ENGINES-1:0][1:0]                 engine_req_bank;
  logic [ENGINES-1:0][COEF_ADDR_WIDTH-1:0] engine_req_coef_addr;
  logic [ENGINES-1:0][HIST_ADDR_WIDTH-1:0] engine_req_hist_addr;
  logic [ENGINES-1:0][COEF_WORD_WIDTH-1:0] engine_req_wdata;
  logic [ENGINES-1:0]                      engine_rsp_valid;
  logic [ENGINES-1:0][RSP_WIDTH-1:0]       engine_rsp_data;

  // bank side of the crossbar
  logic [BANKS-1:0]                        bank_req_valid;
  logic [BANKS-1:0]                        bank_req_write;
  logic [BANKS-1:0][COEF_ADDR_WIDTH-1:0]   bank_req_coef_addr;
  logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]   bank_req_hist_addr;
  logic [BANKS-1:0][COEF_WORD_WIDTH-1:0]   bank_req_wdata;
  logic [BANKS-1:0][RSP_WIDTH-1:0]         bank_rsp_data;
  logic                                    conflict;

  // history port A
  logic [BANKS-1:0]                        hist_valid;
  logic [BANKS-1:0][HIST_ADDR_WIDTH-1:0]   hist_addr;
  logic [BANKS-1:0][HIST_WORD_WIDTH-1:0]   hist_data;

  fbc_crossbar u_crossbar (
    .clk                  (clk),
    .rst_n                (rst_n),
    .engine_req_valid     (engine_req_valid),
    .engine_req_write     (engine_req_write),
    .engine_req_bank      (engine_req_bank),
    .engine_req_coef_addr (engine_req_coef_addr),
    .engine_req_hist_addr (engine_req_hist_addr),
    .engine_req_wdata     (engine_req_wdata),
    .engine_rsp_valid     (engine_rsp_valid),
    .engine_rsp_data      (engine_rsp_data),
    .bank_req_valid       (bank_req_valid),
    .bank_req_write       (bank_req_write),
    .bank_req_coef_addr   (bank_req_coef_addr),
    .bank_req_hist_addr   (bank_req_hist_addr),
    .bank_req_wdata       (bank_req_wdata),
    .bank_rsp_data        (bank_rsp_data),
    .conflict             (conflict)
  );

  fbc_bank u_bank0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .req_valid     (bank_req_valid[0]),
    .req_write     (bank_req_write[0]),
    .req_coef_addr (bank_req_coef_addr[0]),
    .req_hist_addr (bank_req_hist_addr[0]),
    .req_wdata     (bank_req_wdata[0]),
    .rsp_data      (bank_rsp_data[0]),
    .hist_valid    (hist_valid[0]),
    .hist_addr     (hist_addr[0]),
    .hist_data     (hist_data[0])
  );

  fbc_bank u_bank1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .req_valid     (bank_req_valid[1]),
    .req_write     (bank_req_write[1]),
    .req_coef_addr (bank_req_coef_addr[1]),
    .req_hist_addr (bank_req_hist_addr[1]),
    .req_wdata     (bank_req_wdata[1]),
    .rsp_data      (bank_rsp_data[1]),
    .hist_valid    (hist_valid[1]),
    .hist_addr     (hist_addr[1]),
    .hist_data     (hist_data[1])
  );

  fbc_bank u_bank2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .req_valid     (bank_req_valid[2]),
    .req_write     (bank_req_write[2]),
    .req_coef_addr (bank_req_coef_addr[2]),
    .req_hist_addr (bank_req_hist_addr[2]),
    .req_wdata     (bank_req_wdata[2]),
    .rsp_data      (bank_rsp_data[2]),
    .hist_valid    (hist_valid[2]),
    .hist_addr     (hist_addr[2]),
    .hist_data     (hist_data[2])
  );

  fbc_bank u_bank3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .req_valid     (bank_req_valid[3]),
    .req_write     (bank_req_write[3]),
    .req_coef_addr (bank_req_coef_addr[3]),
    .req_hist_addr (bank_req_hist_addr[3]),
    .req_wdata     (bank_req_wdata[3]),
    .rsp_data      (bank_rsp_data[3]),
    .hist_valid    (hist_valid[3]),
    .hist_addr     (hist_addr[3]),
    .hist_data     (hist_data[3])
  );

  // Test-only extra stage on the return of one engine-bank pair, set by +extra_stage=EB (for example 21).
  // It proves that the measurement and the driver's check see an unequal pair.
  int                     skew_engine;
  int                     skew_bank;
  logic                   skew_valid;
  logic [RSP_WIDTH-1:0]   skew_data;
  int                     pending_bank [ENGINES];
  logic [ENGINES-1:0]     seen_valid;
  logic [ENGINES-1:0][RSP_WIDTH-1:0] seen_data;

  always_ff @(posedge clk) begin
    skew_valid <= skew_engine >= 0 ? engine_rsp_valid[skew_engine] : 1'b0;
    skew_data <= skew_engine >= 0 ? engine_rsp_data[skew_engine] : '0;
  end

  always_comb begin
    seen_valid = engine_rsp_valid;
    seen_data = engine_rsp_data;
    if (skew_engine >= 0 && pending_bank[skew_engine] == skew_bank) begin
      seen_valid[skew_engine] = skew_valid;
      seen_data[skew_engine] = skew_data;
    end
  end

  int errors;
  int cycle;

  // report an error and count it
  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // move to a quarter period after the next edge
  task automatic step();
    @(posedge clk);
    cycle++;
    #(PERIOD_NS / 4.0);
  endtask

  // clear every request input
  task automatic idle_requests();
    engine_req_valid = '0;
    engine_req_write = '0;
    engine_req_bank = '0;
    engine_req_coef_addr = '0;
    engine_req_hist_addr = '0;
    engine_req_wdata = '0;
    hist_valid = '0;
    hist_addr = '0;
    hist_data = '0;
  endtask

  // expected words of a bank
  function automatic logic [COEF_WORD_WIDTH-1:0] coef_word(input int bank, input int addr);
    return {8'hC0, 8'(bank), 8'(addr), 8'h5A, 8'h3C, 8'(bank), 8'(addr), 8'hA5};
  endfunction

  function automatic logic [HIST_WORD_WIDTH-1:0] hist_word(input int bank, input int addr);
    return {8'h4D, 8'(bank), 8'(addr), 8'h69};
  endfunction

  // fill addresses 0 to 7 of every bank, coefficients through engine 0 and history through port A
  task automatic fill_banks();
    for (int addr = 0; addr < 8; addr++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        idle_requests();
        engine_req_valid[0] = 1'b1;
        engine_req_write[0] = 1'b1;
        engine_req_bank[0] = 2'(bank);
        engine_req_coef_addr[0] = COEF_ADDR_WIDTH'(addr);
        engine_req_wdata[0] = coef_word(bank, addr);
        hist_valid[bank] = 1'b1;
        hist_addr[bank] = HIST_ADDR_WIDTH'(addr);
        hist_data[bank] = hist_word(bank, addr);
        step();
      end
    end
    idle_requests();
    repeat (10) begin
      step();
    end
  endtask

  // measure one engine-bank pair: edges from the request register load to the response capture
  task automatic measure_pair(input int engine, input int bank);
    int latency;
    int addr;
    logic [RSP_WIDTH-1:0] expected;
    addr = (engine + bank) % 8;
    expected = {coef_word(bank, addr), hist_word(bank, addr)};
    idle_requests();
    engine_req_valid[engine] = 1'b1;
    engine_req_bank[engine] = 2'(bank);
    engine_req_coef_addr[engine] = COEF_ADDR_WIDTH'(addr);
    engine_req_hist_addr[engine] = HIST_ADDR_WIDTH'(addr);
    pending_bank[engine] = bank;
    latency = 0;
    for (int edge_count = 1; edge_count <= WAIT_LIMIT && latency == 0; edge_count++) begin
      #(PERIOD_NS / 2.0);
      if (seen_valid[engine]) begin
        latency = edge_count;
        if (seen_data[engine] !== expected) begin
          fail($sformatf("engine %0d bank %0d: data %h, expected %h", engine, bank, seen_data[engine], expected));
        end
      end
      for (int other = 0; other < ENGINES; other++) begin
        if (other != engine && seen_valid[other]) begin
          fail($sformatf("engine %0d bank %0d: response also at engine %0d", engine, bank, other));
        end
      end
      step();
      idle_requests();
    end
    pending_bank[engine] = -1;
    if (latency == 0) begin
      fail($sformatf("engine %0d bank %0d: no response within %0d cycles", engine, bank, WAIT_LIMIT));
    end
    $display("PAIR %0d %0d %0d", engine, bank, latency);
    repeat (10) begin
      step();
    end
  endtask

  // four engines on four banks in one cycle, as in a slot
  task automatic measure_slot(input int shift);
    int latency [ENGINES];
    idle_requests();
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_req_valid[engine] = 1'b1;
      engine_req_bank[engine] = 2'((shift + 3 * engine) % BANKS);
      engine_req_coef_addr[engine] = COEF_ADDR_WIDTH'(engine);
      engine_req_hist_addr[engine] = HIST_ADDR_WIDTH'(engine);
      latency[engine] = 0;
    end
    for (int edge_count = 1; edge_count <= WAIT_LIMIT; edge_count++) begin
      #(PERIOD_NS / 2.0);
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (seen_valid[engine] && latency[engine] == 0) begin
          latency[engine] = edge_count;
          if (seen_data[engine] !== {coef_word((shift + 3 * engine) % BANKS, engine), hist_word((shift + 3 * engine) % BANKS, engine)}) begin
            fail($sformatf("slot %0d engine %0d: data %h is not from bank %0d", shift, engine, seen_data[engine], (shift + 3 * engine) % BANKS));
          end
        end
      end
      if (conflict) begin
        fail($sformatf("slot %0d: conflict with four different banks", shift));
      end
      step();
      idle_requests();
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      $display("SLOT %0d %0d %0d", shift, engine, latency[engine]);
    end
  endtask

  // two engines on one bank: the lower engine wins and conflict pulses
  task automatic check_conflict();
    int winner_latency;
    bit loser_seen;
    bit conflict_seen;
    idle_requests();
    engine_req_valid[1] = 1'b1;
    engine_req_bank[1] = 2'd2;
    engine_req_coef_addr[1] = COEF_ADDR_WIDTH'(5);
    engine_req_hist_addr[1] = HIST_ADDR_WIDTH'(5);
    engine_req_valid[3] = 1'b1;
    engine_req_bank[3] = 2'd2;
    engine_req_coef_addr[3] = COEF_ADDR_WIDTH'(6);
    engine_req_hist_addr[3] = HIST_ADDR_WIDTH'(6);
    winner_latency = 0;
    loser_seen = 0;
    conflict_seen = 0;
    for (int edge_count = 1; edge_count <= WAIT_LIMIT; edge_count++) begin
      #(PERIOD_NS / 2.0);
      if (engine_rsp_valid[1] && winner_latency == 0) begin
        winner_latency = edge_count;
        if (engine_rsp_data[1] !== {coef_word(2, 5), hist_word(2, 5)}) begin
          fail($sformatf("conflict: engine 1 data %h is not bank 2 address 5", engine_rsp_data[1]));
        end
      end
      loser_seen |= engine_rsp_valid[3];
      conflict_seen |= conflict;
      step();
      idle_requests();
    end
    if (winner_latency == 0) begin
      fail("conflict: the lower engine got no data");
    end
    if (loser_seen) begin
      fail("conflict: the dropped request of engine 3 returned data");
    end
    if (!conflict_seen) begin
      fail("conflict: no conflict pulse");
    end
    $display("conflict: engine 1 served after %0d cycles, engine 3 dropped, conflict pulse %0d", winner_latency, conflict_seen);
  endtask

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // sequence
  initial begin
    int extra;
    errors = 0;
    cycle = 0;
    skew_engine = -1;
    skew_bank = -1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      pending_bank[engine] = -1;
    end
    if ($value$plusargs("extra_stage=%d", extra)) begin
      skew_engine = extra / 10;
      skew_bank = extra % 10;
      $display("test-only extra stage on engine %0d bank %0d", skew_engine, skew_bank);
    end
    rst_n = 1'b0;
    clear = 1'b0;
    idle_requests();

    // reset, then the memory clear
    repeat (4) begin
      step();
    end
    rst_n = 1'b1;
    clear = 1'b1;
    repeat (CLEAR_CYCLES) begin
      step();
    end
    clear = 1'b0;
    step();

    $display("filling the banks");
    fill_banks();

    // The crossbar's own assertion fires on a conflict, so that check runs alone.
    if ($test$plusargs("conflict")) begin
      check_conflict();
    end else begin
      $display("measuring all engine-bank pairs");
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          measure_pair(engine, bank);
        end
      end

      $display("measuring four engines at once");
      for (int shift = 0; shift < BANKS; shift++) begin
        measure_slot(shift);
      end
    end

    $display("DONE %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 20000.0);
    $display("ERROR watchdog expired");
    $display("DONE watchdog");
    $finish;
  end

endmodule
