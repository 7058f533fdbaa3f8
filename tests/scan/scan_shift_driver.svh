// Shift driver shared by the scan testbenches

  string log_path;
  int    cycles;
  int    seed;
  int    log_file;

  // Random bits go in a quarter period after each edge, and scan_out is logged a quarter
  // period before the next, so scan_out of cycle j shows scan_in of cycle j - L for a
  // chain of L flops.
  initial begin
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("scan_shift: no +log=FILE given");
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: no +cycles=N given");
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("scan_shift: cannot write %s", log_path);
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    void'($urandom(seed));
    clk = 1'b0;
    scan_in = '0;
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, cycles);

    // The clock starts low, so the clock gates' latches open before the first edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4.0);
      scan_in = CHAINS'($urandom());
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      #(PERIOD_NS / 4.0);
      $fdisplay(log_file, "%b %b", scan_in, scan_out);
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      if (cycle % 1000 == 999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(log_file);
    $display("scan_shift: log written to %s", log_path);
    $display("SCAN-SHIFT DONE");
    $finish;
  end
