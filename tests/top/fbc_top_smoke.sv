// Top smoke test

`timescale 1ns / 1ps

module fbc_top_smoke;

  localparam real PERIOD_NS = 7.5;
  localparam int FB_DELAY = 56;
  localparam logic [31:0] IDENTIFICATION = 32'h46424301;

  logic          clk;
  logic          rst_n;
  logic          rx_valid;
  logic          rx_ready;
  logic [31:0]   rx_data;
  logic          rx_tag;
  logic          rx_last;
  logic          ref_valid;
  logic          ref_ready;
  logic [31:0]   ref_data;
  logic          out_valid;
  logic          out_ready;
  logic [31:0]   out_data;
  logic          out_tag;
  logic          out_last;
  logic [11:0]   scan_out;

  int            frames;
  int            errors;
  int            cycle;
  logic [33:0]   rx_words [$];
  logic [31:0]   ref_words [$];
  logic [31:0]   rx_samples [$];
  logic [31:0]   out_samples [$];
  logic [31:0]   status_words [$];
  real           rate;
  bit            control;
  logic [31:0]   plan;
  bit            adapt;
  bit            stall;
  real           rx_credit;
  real           ref_credit;
  int            rx_sent;
  int            ref_sent;
  int            rx_accept_cycle [$];
  int            out_cycle [$];

  fbc_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .rx_valid (rx_valid),
    .rx_ready (rx_ready),
    .rx_data  (rx_data),
    .rx_tag   (rx_tag),
    .rx_last  (rx_last),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data (ref_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_tag  (out_tag),
    .out_last (out_last),
    .scan_en  (1'b0),
    .test_mode(1'b0),
    .scan_in  (12'd0),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // build a sample from two tones
  function automatic logic [31:0] tone_sample(input int k);
    real phase_a;
    real phase_b;
    int i_part;
    int q_part;
    phase_a = 2.0 * 3.14159265358979 * 0.031 * k;
    phase_b = 2.0 * 3.14159265358979 * 0.17 * k;
    i_part = $rtoi(7000.0 * $cos(phase_a) + 2500.0 * $sin(phase_b));
    q_part = $rtoi(7000.0 * $sin(phase_a) - 2500.0 * $cos(phase_b));
    return {i_part[15:0], q_part[15:0]};
  endfunction

  // Queue a write of CONTROL and PLAN, a read of STATUS and ID, then the
  // samples. Freeze keeps the coefficients at zero, so the output is the RX
  // stream delayed by FB_DELAY. The adapt case leaves freeze off, and then
  // only the counts and the checks of the design apply.
  task automatic build_streams();
    rx_words.push_back({2'b10, 32'h1000_0002});
    rx_words.push_back({2'b10, adapt ? 32'h0000_0000 : 32'h0000_0002});
    rx_words.push_back({2'b11, plan});
    rx_words.push_back({2'b11, 32'h2004_0002});
    for (int k = 0; k < 8 * frames; k++) begin
      // In the control case, a plan change is taken at frame 6, squelch is
      // set at frame 10 and cleared at frame 20, and a malformed packet
      // (count 9) comes before a read of PLAN at the end.
      if (control && k == 8 * 6) begin
        rx_words.push_back({2'b10, 32'h1001_0001});
        rx_words.push_back({2'b11, 32'h0000_0705});
      end
      if (control && k == 8 * 10) begin
        rx_words.push_back({2'b10, 32'h1000_0001});
        rx_words.push_back({2'b11, 32'h0000_0003});
      end
      if (control && k == 8 * 20) begin
        rx_words.push_back({2'b10, 32'h1000_0001});
        rx_words.push_back({2'b11, 32'h0000_0002});
      end
      if (control && k == 8 * (frames - 2)) begin
        rx_words.push_back({2'b11, 32'h2000_0009});
        rx_words.push_back({2'b11, 32'h2001_0001});
      end
      rx_words.push_back({2'b00, tone_sample(k)});
      rx_samples.push_back(tone_sample(k));
      ref_words.push_back($urandom() & 32'h0fff_0fff);
    end
  endtask

  // Offer samples at the sample rate, with credit from a fractional
  // accumulator, and packet words at once. A rate of zero offers back to back.
  always @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
      rx_sent <= 0;
      rx_credit <= 0.0;
    end else begin
      if (rx_valid && rx_ready) begin
        if (!rx_tag) rx_accept_cycle.push_back(cycle);
        rx_sent <= rx_sent + 1;
      end
      if (!rx_valid || rx_ready) begin
        if (rx_sent + (rx_valid ? 1 : 0) < rx_words.size() && (rate == 0.0 || rx_credit >= 1.0 || rx_words[rx_sent + (rx_valid ? 1 : 0)][33])) begin
          rx_valid <= 1'b1;
          {rx_tag, rx_last, rx_data} <= rx_words[rx_sent + (rx_valid ? 1 : 0)];
          if (rate != 0.0 && !rx_words[rx_sent + (rx_valid ? 1 : 0)][33]) rx_credit <= rx_credit - 1.0 + rate * PERIOD_NS / 1000.0;
          else rx_credit <= rx_credit + rate * PERIOD_NS / 1000.0;
        end else begin
          rx_valid <= 1'b0;
          rx_credit <= rx_credit + rate * PERIOD_NS / 1000.0;
        end
      end else if (rx_credit < 1.0) begin
        rx_credit <= rx_credit + rate * PERIOD_NS / 1000.0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_sent <= 0;
      ref_credit <= 0.0;
    end else begin
      if (ref_valid && ref_ready) begin
        ref_sent <= ref_sent + 1;
      end
      if (!ref_valid || ref_ready) begin
        if (ref_sent + (ref_valid ? 1 : 0) < ref_words.size() && (rate == 0.0 || ref_credit >= 1.0)) begin
          ref_valid <= 1'b1;
          ref_data <= ref_words[ref_sent + (ref_valid ? 1 : 0)];
          if (rate != 0.0) ref_credit <= ref_credit - 1.0 + rate * PERIOD_NS / 1000.0;
        end else begin
          ref_valid <= 1'b0;
          ref_credit <= ref_credit + rate * PERIOD_NS / 1000.0;
        end
      end else if (ref_credit < 1.0) begin
        ref_credit <= ref_credit + rate * PERIOD_NS / 1000.0;
      end
    end
  end

  // Drop out_ready at random, with one long stall, in the stall case.
  always @(posedge clk) begin
    if (stall) begin
      out_ready <= ($urandom_range(0, 2) != 0) && !(cycle > 1500 && cycle < 1850);
    end
  end

  // collect the output stream
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && out_valid && out_ready) begin
      if (out_tag) begin
        status_words.push_back(out_data);
      end else begin
        out_samples.push_back(out_data);
        out_cycle.push_back(cycle);
      end
    end
  end

  // check the ports during the clear
  task automatic check_clear();
    for (int c = 0; c < 256; c++) begin
      @(negedge clk);
      if (rx_ready !== 1'b0 || ref_ready !== 1'b0 || out_valid !== 1'b0) begin
        $error("ready or out_valid not low during the clear (cycle %0d)", c);
        errors++;
        break;
      end
    end
  endtask

  // compare the output with the delayed RX stream
  task automatic check_reconstruction();
    real signal_power;
    real error_power;
    real snr;
    int checked;
    int max_error;
    signal_power = 0.0;
    error_power = 0.0;
    checked = 0;
    max_error = 0;
    for (int k = FB_DELAY + 64; k < out_samples.size(); k++) begin
      int expect_i;
      int expect_q;
      int got_i;
      int got_q;
      int block;
      block = k / 8;

      // squelch from frame 11, output zero until the refill ends at frame 44
      if (control && block >= 11 && block <= 44) begin
        if (out_samples[k] !== 32'd0) begin
          $error("output sample %0d not zero in squelch or refill", k);
          errors++;
        end
        continue;
      end
      expect_i = $signed(rx_samples[k - FB_DELAY][31:16]);
      expect_q = $signed(rx_samples[k - FB_DELAY][15:0]);
      got_i = $signed(out_samples[k][31:16]);
      got_q = $signed(out_samples[k][15:0]);
      signal_power += real'(expect_i * expect_i + expect_q * expect_q);
      error_power += real'((got_i - expect_i) * (got_i - expect_i) + (got_q - expect_q) * (got_q - expect_q));
      if ((got_i - expect_i) > max_error) max_error = got_i - expect_i;
      if ((expect_i - got_i) > max_error) max_error = expect_i - got_i;
      checked++;
    end
    snr = (error_power > 0.0) ? 10.0 * $log10(signal_power / error_power) : 200.0;
    $display("smoke: reconstruction of %0d samples, SNR %0.1f dB, max error %0d", checked, snr, max_error);
    if (!adapt && (checked == 0 || snr < 30.0)) begin
      $error("output does not reproduce the RX stream delayed by %0d samples", FB_DELAY);
      errors++;
    end
  endtask

  // report processing latency and input rate
  task automatic report_timing();
    int worst;
    int best;
    int worst_end;
    int span;
    worst = 0;
    best = 1 << 30;
    worst_end = 0;
    for (int f = 0; 8 * f + 7 < rx_accept_cycle.size() && 8 * f < out_cycle.size(); f++) begin
      int latency;
      latency = out_cycle[8 * f] - rx_accept_cycle[8 * f + 7];
      if (latency > worst) worst = latency;
      if (latency < best) best = latency;
    end
    for (int k = FB_DELAY; k < out_cycle.size() && k - FB_DELAY < rx_accept_cycle.size(); k++) begin
      if (out_cycle[k] - rx_accept_cycle[k - FB_DELAY] > worst_end) worst_end = out_cycle[k] - rx_accept_cycle[k - FB_DELAY];
    end
    $display("smoke: processing latency %0d to %0d cycles, end to end at most %0d cycles (%0.1f ns)", best, worst, worst_end, worst_end * PERIOD_NS);
    if (rx_accept_cycle.size() > 200) begin
      span = rx_accept_cycle[rx_accept_cycle.size() - 1] - rx_accept_cycle[100];
      $display("smoke: input rate %0.2f Msps after warm-up", 1000.0 * (rx_accept_cycle.size() - 101) / (span * PERIOD_NS));
    end
  endtask

  initial begin
    if (!$value$plusargs("frames=%d", frames)) frames = 40;
    if (!$value$plusargs("rate=%f", rate)) rate = 15.36;
    control = $test$plusargs("control");
    if (!$value$plusargs("plan=%h", plan)) plan = 32'h0000_0c00;
    adapt = $test$plusargs("adapt");
    stall = $test$plusargs("stall");
    errors = 0;
    cycle = 0;
    out_ready = 1'b1;
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    rx_tag = 1'b0;
    rx_last = 1'b0;
    rx_data = '0;
    ref_data = '0;
    build_streams();

    // reset for four cycles
    $display("smoke: reset");
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);
    $display("smoke: clear");
    check_clear();
    wait (rx_ready === 1'b1);
    $display("smoke: streaming %0d frames at %0.2f Msps (0 for back to back)", frames, rate);

    // wait for every block
    fork
      wait (out_samples.size() >= 8 * frames && status_words.size() >= (control ? 5 : 3));
      repeat (frames * 80 + 3000) @(posedge clk);
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    $display("smoke: %0d RX words sent, %0d output samples, %0d status words", rx_sent, out_samples.size(), status_words.size());
    if (out_samples.size() != 8 * frames) begin
      $error("expected %0d output samples", 8 * frames);
      errors++;
    end
    if (control) begin
      if (status_words.size() != 5 || status_words[3] !== 32'h2001_0001 || status_words[4] !== 32'h0000_0705) begin
        $error("PLAN read back wrong");
        errors++;
      end
    end
    if (status_words.size() < 3 || status_words[0] !== 32'h2004_0002 || status_words[1] !== 32'd0 || status_words[2] !== IDENTIFICATION) begin
      $error("status reply wrong");
      foreach (status_words[i]) $display("smoke: status word %0d = %08x", i, status_words[i]);
      errors++;
    end
    check_reconstruction();
    report_timing();
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
