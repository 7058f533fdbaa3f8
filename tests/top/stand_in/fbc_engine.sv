// Engine stand-in for top-level tests

module fbc_engine
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        task_start,
  input  logic        task_valid,
  input  logic [3:0]  task_subband,
  input  logic [1:0]  task_bank,
  input  logic [1:0]  task_slot,
  input  logic [4:0]  task_hist_index,
  input  logic        task_phase,
  input  logic        task_fresh,
  input  logic        task_zero,
  input  logic [15:0] task_step,
  input  logic [15:0] task_reg,
  input  logic        task_freeze,
  input  logic        task_quiet,
  output logic        task_busy,
  output logic        bank_req_valid,
  output logic        bank_req_write,
  output logic [1:0]  bank_req_bank,
  output logic [5:0]  bank_req_coef_addr,
  output logic [7:0]  bank_req_hist_addr,
  output logic [63:0] bank_req_wdata,
  input  logic        bank_rsp_valid,
  input  logic [95:0] bank_rsp_data,
  output logic        res_valid,
  output logic [3:0]  res_subband,
  output logic [31:0] res_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // Deliver each residual at the latest time the engine allows, 2 TAPS + 12
  // cycles after task_start on the ports. It is e = d, as in a frozen band
  // with zero coefficients.
  localparam int RESIDUAL_DELAY = 2 * TAPS + 12;
  localparam int LAST_READ = TAPS + 4;
  localparam int FIRST_WRITE = TAPS + 5;

  // registered task inputs
  logic        start_q;
  logic        valid_q;
  logic        quiet_q;
  logic [3:0]  band_q;
  logic [1:0]  slot_q;
  logic [4:0]  index_q;

  // slot state
  int          slot_cycle;
  logic        reading;
  logic [3:0]  read_band;
  logic [4:0]  read_index;
  logic [1:0]  read_slot;
  int          responses;
  logic [1:0]  response_slot;
  logic [31:0] d_word [SLOTS];

  // residual delay line, one entry per cycle since the registered start
  logic [RESIDUAL_DELAY-3:0] due_valid;
  logic [3:0]  due_band [RESIDUAL_DELAY-2];
  logic [1:0]  due_slot [RESIDUAL_DELAY-2];

  // write-back holding, age counted in task_start pulses
  logic [1:0]  hold_valid;
  logic [3:0]  hold_band [2];
  logic [1:0]  hold_age [2];
  logic        writing;
  logic [3:0]  write_band;
  logic [1:0]  kept_valid;
  logic [1:0]  next_valid;
  int          cycle_now;
  logic [3:0]  band;
  logic [4:0]  index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      valid_q <= 1'b0;
      quiet_q <= 1'b0;
      band_q <= '0;
      slot_q <= '0;
      index_q <= '0;
    end else begin
      start_q <= task_start;
      valid_q <= task_valid & task_start;
      quiet_q <= task_quiet;
      band_q <= task_subband;
      slot_q <= task_slot;
      index_q <= task_hist_index;
    end
  end

  // slot cycle of this cycle, held write-backs after this slot start
  assign cycle_now = start_q ? 1 : slot_cycle;
  assign band = start_q ? band_q : read_band;
  assign index = start_q ? index_q : read_index;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      kept_valid[h] = hold_valid[h] & (hold_age[h] != 2'd1);
    end
    next_valid = kept_valid;
    if (valid_q && !quiet_q) begin
      if (!kept_valid[0]) begin
        next_valid[0] = 1'b1;
      end else begin
        next_valid[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 1000;
      reading <= 1'b0;
      read_band <= '0;
      read_index <= '0;
      read_slot <= '0;
      responses <= 0;
      response_slot <= '0;
      bank_req_valid <= 1'b0;
      bank_req_write <= 1'b0;
      bank_req_bank <= '0;
      bank_req_coef_addr <= '0;
      bank_req_hist_addr <= '0;
      bank_req_wdata <= '0;
      hold_valid <= '0;
      writing <= 1'b0;
      write_band <= '0;
      due_valid <= '0;
      res_valid <= 1'b0;
      res_subband <= '0;
      res_data <= '0;
    end else begin
      slot_cycle <= cycle_now + 1;
      bank_req_valid <= 1'b0;
      bank_req_write <= 1'b0;

      // age the held write-backs at each slot start, take on a new one
      if (start_q) begin
        writing <= 1'b0;
        for (int h = 0; h < 2; h++) begin
          if (hold_valid[h]) begin
            hold_age[h] <= hold_age[h] + 1'b1;
            if (hold_age[h] == 2'd1) begin
              writing <= 1'b1;
              write_band <= hold_band[h];
            end
          end
        end
        if (valid_q && !quiet_q) begin
          if (!kept_valid[0]) begin
            hold_band[0] <= band_q;
            hold_age[0] <= '0;
          end else begin
            hold_band[1] <= band_q;
            hold_age[1] <= '0;
          end
        end
        hold_valid <= next_valid;
      end

      // reads appear on the ports in slot cycles 2 to TAPS + 4
      if (valid_q) begin
        reading <= 1'b1;
        read_band <= band_q;
        read_index <= index_q;
        read_slot <= slot_q;
      end
      if ((start_q && valid_q) || (reading && cycle_now >= 2 && cycle_now <= LAST_READ - 1)) begin
        bank_req_valid <= 1'b1;
        bank_req_bank <= band[1:0];
        bank_req_coef_addr <= {band[3:2], 4'(cycle_now - 1)};
        if (cycle_now == 1) begin
          bank_req_hist_addr <= {index, band[3:2], 1'b0};
        end else begin
          bank_req_hist_addr <= {5'(index - 5'(cycle_now - 2)), band[3:2], 1'b1};
        end
        if (cycle_now == LAST_READ - 1) begin
          reading <= 1'b0;
        end
      end

      // write-backs appear in slot cycles TAPS + 5 to 2 TAPS + 6
      if (writing && cycle_now >= FIRST_WRITE - 1 && cycle_now <= FIRST_WRITE + WRITE_WORDS - 2) begin
        bank_req_valid <= 1'b1;
        bank_req_write <= 1'b1;
        bank_req_bank <= write_band[1:0];
        bank_req_coef_addr <= {write_band[3:2], 4'(cycle_now - FIRST_WRITE + 1)};
        bank_req_wdata <= {32'(cycle_now), 28'd0, write_band};
        if (cycle_now == FIRST_WRITE + WRITE_WORDS - 2) begin
          writing <= 1'b0;
        end
      end

      // the first response of a slot carries d(n)
      if (start_q && valid_q) begin
        response_slot <= slot_q;
      end
      if (bank_rsp_valid) begin
        responses <= responses + 1;
        if (responses % READ_WINDOW == 0) begin
          d_word[response_slot] <= bank_rsp_data[31:0];
        end
      end

      // residual at its fixed delay after task_start
      due_valid <= {due_valid[RESIDUAL_DELAY-4:0], valid_q};
      due_band[0] <= band_q;
      due_slot[0] <= slot_q;
      for (int i = 1; i < RESIDUAL_DELAY - 2; i++) begin
        due_band[i] <= due_band[i-1];
        due_slot[i] <= due_slot[i-1];
      end
      res_valid <= due_valid[RESIDUAL_DELAY-3];
      res_subband <= due_band[RESIDUAL_DELAY-3];
      res_data <= d_word[due_slot[RESIDUAL_DELAY-3]];
    end
  end

  assign task_busy = (hold_valid != '0) | writing;
  assign scan_out = '0;

endmodule
