// Top-level testbench

`timescale 1ns / 1ps

module fbc_tb;

  localparam int FB_DELAY = 56;
  localparam int BLOCK = 8;
  localparam int DEPTH = 65536;
  localparam int SYNC_EDGES = 2;
  localparam int POWER_ON_RESET_CYCLES = 8;
  localparam int MIN_RESET_CYCLES = 4;
  localparam int IDLE_LIMIT = 4000;
  localparam int LONG_STALL_CYCLES = 1200;
  localparam int REPORT_EVERY = 800;
  localparam int MAX_ERROR_LINES = 50;
  localparam int BOUND_EDGES = 2;
  localparam real SPEC_MSPS = 15.36;
  localparam real LATENCY_LIMIT_NS = 5000.0;
  localparam logic [31:0] STATUS_READ = 32'h2004_0001;
  localparam logic [31:0] ID_VALUE = 32'h4642_4301;
  localparam int REGISTERS = 6;
  localparam int READ_EARLIEST = 28;
  localparam int READ_LATEST = 4;
  localparam int KINDS = 7;
  localparam int FILL_BLOCKS = 4;
  localparam int REPLY_LIMIT = 60;
  localparam int REPLY_READS = 4;
  localparam logic [31:0] ALL_READ = 32'h2000_0006;
  localparam logic [31:0] STATUS_WRITE = 32'h1004_0001;
  localparam logic [31:0] BAD_READ = 32'h2006_0001;

  // design ports
  logic        clk;
  logic        rst_n;
  logic        rx_valid;
  logic        rx_ready;
  logic [31:0] rx_data;
  logic        rx_tag;
  logic        rx_last;
  logic        ref_valid;
  logic        ref_ready;
  logic [31:0] ref_data;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic        out_tag;
  logic        out_last;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  fbc_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_ready  (rx_ready),
    .rx_data   (rx_data),
    .rx_tag    (rx_tag),
    .rx_last   (rx_last),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_data  (ref_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // run options
  string case_name;
  string second_case;
  string then_list;
  string options;
  string then_cases [$];
  string reads_pattern;
  bit    reads_on;
  string cases_dir;
  string pace;
  bit    late_ref;
  bit    stall;
  bit    mid_reset;
  bit    scan_test;
  int    clear_edges;
  int    seed;
  int    reset_offset;
  int    out_every;
  int    reply_frame;
  bit    reply_run;
  bit    reset_offset_given;
  real   period_ns;
  real   samples_per_cycle;

  // vectors of the current case
  logic [35:0] rx_words [DEPTH];
  logic [31:0] ref_words [DEPTH];
  logic [35:0] out_words [DEPTH];
  logic [31:0] counts [3];
  logic [33:0] expected_samples [DEPTH];
  logic [33:0] expected_status [DEPTH];
  int rx_total;
  int ref_total;
  int sample_total;
  int status_total;

  // stimulus state
  int  rx_index;
  int  ref_index;
  bit  rx_offer;
  bit  ref_offer;
  bit  traffic_on;
  bit  pacing_on;
  real rx_allowance;
  real ref_allowance;
  int  stall_left;
  bit  long_stall_done;
  bit  stall_reached_input;

  // response state
  int  rx_samples_in;
  int  ref_samples_in;
  int  samples_out;
  int  status_out;
  bit  in_status_packet;
  bit  status_read_sent;
  int  reply_words;
  int  rx_accept_cycle [DEPTH];
  int  ref_accept_cycle [DEPTH];
  int  block_out_cycle [DEPTH / BLOCK];
  int  rx_frame_end_cycle;
  int  ref_frame_end_cycle;
  int  rx_bound_gap;
  int  ref_bound_gap;

  // values sampled just before each edge
  logic        seen_rx_valid;
  logic        seen_rx_ready;
  logic        seen_rx_tag;
  logic        seen_ref_valid;
  logic        seen_ref_ready;
  logic        seen_out_valid;
  logic        seen_out_ready;
  logic [33:0] seen_out_word;

  // protocol and bookkeeping
  int          cycle;
  int          errors;
  int          other_errors;
  int          value_errors;
  int          last_progress;
  int          cycle_budget;
  bit          checks_on;
  bit          in_reset;
  int          quiet_until;
  bit          held;
  logic [33:0] held_word;
  int          worst_latency_cycles;
  bit          latency_seen;
  int          run_worst_latency_cycles;
  bit          run_latency_seen;
  real         run_smallest_msps;
  bit          run_rate_seen;

  // packets that the bench places in the RX stream
  typedef struct {
    int frame;
    int target;
    int due;
  } block_read_t;
  logic [35:0] bench_words [$];
  int          bench_frame [$];
  bit          rx_offer_bench;
  logic [33:0] bench_replies [$];
  block_read_t block_reads [$];
  int          block_reads_planned;
  logic [31:0] registers [REGISTERS];
  bit          case_in_packet;
  logic [31:0] case_header;
  int          case_packet_words;
  logic [7:0][31:0] case_values;
  bit          bench_in_packet;
  logic [31:0] bench_header;
  int          bench_packet_words;
  logic [7:0][31:0] bench_values;
  int          frames_complete;
  int          smallest_processing [2];
  int          last_frame_placed;
  int          placements [KINDS];
  int          missed_placements;
  int          blocks_seen;
  int          skipped_after;
  int          read_due [DEPTH / BLOCK];
  int          read_accept [DEPTH / BLOCK];
  int          predicted_leads [2];
  int          actual_leads [2];
  int          leads_seen;
  int          actual_leads_seen;
  int          worst_by_kind [KINDS];

  // read of the back-pressure run
  bit          reply_phase;
  bit          reply_read_placed;
  int          reply_read_cycle;
  int          reply_header_cycle;
  int          reply_blocks_ahead;
  int          reply_blocks_allowed;

  // reads whose replies are still to come, by accept cycle
  int          reply_reads [$];
  int          read_history [$];
  bit          reads_spaced;
  int          worst_reply_cycles;

  // Report an error and count it. Wrong residual values have their own line limit,
  // because the engine stand-in gets every one wrong and would hide the other errors.
  task automatic fail(input string message);
    errors++;
    other_errors++;
    if (other_errors <= MAX_ERROR_LINES) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // report a wrong residual value and count it
  task automatic fail_value(input string message);
    errors++;
    value_errors++;
    if (value_errors <= MAX_ERROR_LINES) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  // load one case from its folder
  task automatic load_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    $display("loading case %s from %s", name, folder);
    counts[0] = 0;
    counts[1] = 0;
    counts[2] = 0;
    $readmemh({folder, "/counts.hex"}, counts);
    rx_total = int'(counts[0]);
    ref_total = int'(counts[1]);
    if (rx_total < 1 || rx_total > DEPTH - 2 || ref_total > DEPTH || counts[2] > DEPTH) begin
      $error("case %s: counts %0d %0d %0d are missing or out of range", name, counts[0], counts[1], counts[2]);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/rx.hex"}, rx_words, 0, rx_total - 1);
    if (ref_total > 0) begin
      $readmemh({folder, "/ref.hex"}, ref_words, 0, ref_total - 1);
    end
    sample_total = 0;
    status_total = 0;
    if (counts[2] > 0) begin
      $readmemh({folder, "/out.hex"}, out_words, 0, int'(counts[2]) - 1);
    end

    // split expected words into residual samples and status words
    for (int i = 0; i < int'(counts[2]); i++) begin
      if (out_words[i][33]) begin
        expected_status[status_total] = out_words[i][33:0];
        status_total++;
      end else begin
        expected_samples[sample_total] = out_words[i][33:0];
        sample_total++;
      end
    end
    $display("case %s: %0d rx words, %0d reference samples, %0d residual samples and %0d status words expected",
             name, rx_total, ref_total, sample_total, status_total);
  endtask

  // clear the per-case stimulus and response state
  task automatic restart_case();
    rx_index = 0;
    ref_index = 0;
    rx_offer = 0;
    ref_offer = 0;
    traffic_on = 0;
    pacing_on = 0;
    rx_allowance = 1.0;
    ref_allowance = late_ref ? 0.0 : 1.0;
    stall_left = 0;
    long_stall_done = 0;
    stall_reached_input = 0;
    rx_samples_in = 0;
    ref_samples_in = 0;
    samples_out = 0;
    status_out = 0;
    in_status_packet = 0;
    status_read_sent = 0;
    reply_words = 0;
    held = 0;
    held_word = '0;
    worst_latency_cycles = 0;
    latency_seen = 0;
    rx_frame_end_cycle = -1;
    ref_frame_end_cycle = -1;
    bench_words.delete();
    bench_frame.delete();
    rx_offer_bench = 0;
    bench_replies.delete();
    block_reads.delete();
    block_reads_planned = 0;
    registers[0] = 32'h0000_0000;
    registers[1] = 32'h0000_0C00;
    registers[2] = 32'h0000_1000;
    registers[3] = 32'h0000_0100;
    registers[4] = 32'h0000_0000;
    registers[5] = ID_VALUE;
    case_in_packet = 0;
    case_packet_words = 0;
    bench_in_packet = 0;
    bench_packet_words = 0;
    frames_complete = 0;
    smallest_processing = '{-1, -1};
    last_frame_placed = -1;
    missed_placements = 0;
    blocks_seen = 0;
    skipped_after = 0;
    leads_seen = 0;
    actual_leads_seen = 0;
    reply_reads.delete();
    read_history.delete();
    reads_spaced = 1;
    worst_reply_cycles = 0;
    reply_read_placed = 0;
    reply_read_cycle = -1;
    reply_header_cycle = -1;
    reply_blocks_ahead = 0;
    reply_blocks_allowed = 2;
    for (int k = 0; k < KINDS; k++) begin
      placements[k] = 0;
      worst_by_kind[k] = 0;
    end
    for (int i = 0; i < DEPTH / BLOCK; i++) begin
      read_accept[i] = -1;
    end
    last_progress = cycle;
    cycle_budget = cycle + 40 * rx_total + 30000;
  endtask

  // check one residual sample against the model
  task automatic take_sample(input logic [33:0] word);
    int source;
    int latency;
    int last;
    int processing;
    int kind;
    if (in_status_packet) begin
      fail($sformatf("residual sample %0d inside a status packet", samples_out));
    end
    if (samples_out >= sample_total) begin
      fail($sformatf("unexpected residual sample %0d (%08h), the case has %0d", samples_out, word[31:0], sample_total));
    end else if (word !== expected_samples[samples_out]) begin
      fail_value($sformatf("residual sample %0d: got %09h, expected %09h", samples_out, word, expected_samples[samples_out]));
    end
    if (reply_phase && samples_out % BLOCK == 0 && reply_read_cycle >= 0 && reply_header_cycle < 0) begin
      reply_blocks_ahead++;
    end
    if (reply_phase && samples_out == BLOCK * (reply_frame + 2) && reply_header_cycle < 0) begin
      fail($sformatf("block %0d started before the reply to the read after frame %0d, which was accepted at cycle %0d",
                     reply_frame + 2, reply_frame, reply_read_cycle));
    end
    if (samples_out % BLOCK == 0 && samples_out / BLOCK < DEPTH / BLOCK) begin
      block_out_cycle[samples_out / BLOCK] = cycle;
      if (read_accept[samples_out / BLOCK] >= 0) begin
        note_lead(actual_leads, actual_leads_seen, cycle - read_accept[samples_out / BLOCK]);
      end
    end

    // Keep the shortest time from a frame's last sample to its first output word for
    // each phase. The first blocks are skipped, because they leave a few cycles early.
    last = samples_out + BLOCK - 1;
    if (samples_out % BLOCK == 0 && samples_out >= FILL_BLOCKS * BLOCK && last < rx_samples_in && last < ref_samples_in) begin
      processing = cycle - (rx_accept_cycle[last] > ref_accept_cycle[last] ? rx_accept_cycle[last] : ref_accept_cycle[last]);
      if (smallest_processing[(samples_out / BLOCK) % 2] < 0 || processing < smallest_processing[(samples_out / BLOCK) % 2]) begin
        smallest_processing[(samples_out / BLOCK) % 2] = processing;
      end
    end

    // end-to-end latency from the RX accept of sample k - FB_DELAY
    source = samples_out - FB_DELAY;
    if (source >= 0 && source < rx_samples_in) begin
      latency = cycle - rx_accept_cycle[source];
      if (!latency_seen || latency > worst_latency_cycles) begin
        worst_latency_cycles = latency;
      end
      latency_seen = 1;
      kind = block_kind(samples_out / BLOCK);
      if (latency > worst_by_kind[kind]) begin
        worst_by_kind[kind] = latency;
      end
    end
    samples_out++;
    if (samples_out % REPORT_EVERY == 0) begin
      $display("cycle %0d: %0d of %0d residual samples checked, %0d rx samples in", cycle, samples_out, sample_total, rx_samples_in);
    end
  endtask

  // Check how long the reply of the oldest read took. At 15.36 Msps, with out_ready high and
  // at most four read packets in any 60 cycles, every reply has left within 60 cycles of its read.
  task automatic check_reply_time();
    int read_cycle;
    if (reply_reads.size() == 0) begin
      fail("status packet with no read packet before it");
      return;
    end
    read_cycle = reply_reads.pop_front();
    if (cycle - read_cycle > worst_reply_cycles) begin
      worst_reply_cycles = cycle - read_cycle;
    end
    if (pace == "spec" && !stall && reads_spaced && cycle - read_cycle > REPLY_LIMIT) begin
      fail($sformatf("reply to the read accepted at cycle %0d left %0d cycles after it", read_cycle, cycle - read_cycle));
    end
  endtask

  // note a read packet and whether the reads so far keep to four in any 60 cycles
  task automatic note_read();
    int recent;
    recent = 1;
    foreach (read_history[i]) begin
      if (cycle - read_history[i] < REPLY_LIMIT) begin
        recent++;
      end
    end
    if (recent > REPLY_READS) begin
      reads_spaced = 0;
    end
    read_history.push_back(cycle);
    while (read_history.size() > REPLY_READS) begin
      void'(read_history.pop_front());
    end
    reply_reads.push_back(cycle);
  endtask

  // check one status word against the model or the closing STATUS read
  task automatic take_status(input logic [33:0] word);
    logic [33:0] expected;
    // A waiting reply lets the rest of the block in progress and one more block go ahead
    if (reply_phase && !in_status_packet && reply_header_cycle < 0) begin
      reply_header_cycle = cycle;
      $display("cycle %0d: reply header out, %0d cycles after its read, %0d residual samples out, %0d blocks started in between", cycle,
               cycle - reply_read_cycle, samples_out, reply_blocks_ahead);
      if (reply_blocks_ahead > reply_blocks_allowed) begin
        fail($sformatf("%0d blocks started between the read after frame %0d and its reply, more than the %0d allowed",
                       reply_blocks_ahead, reply_frame, reply_blocks_allowed));
      end
    end
    if (samples_out % BLOCK != 0) begin
      fail($sformatf("status word %08h inside output block %0d", word[31:0], samples_out / BLOCK));
    end
    if (word[32]) begin
      check_reply_time();
    end
    if (bench_replies.size() > 0) begin
      expected = bench_replies.pop_front();
      if (word !== expected) begin
        fail($sformatf("reply to a bench read: got %09h, expected %09h", word, expected));
      end
    end else if (status_out < status_total) begin
      if (word !== expected_status[status_out]) begin
        fail($sformatf("status word %0d: got %09h, expected %09h", status_out, word, expected_status[status_out]));
      end
      status_out++;
    end else if (status_read_sent && reply_words == 0) begin
      if (word !== {1'b1, 1'b0, STATUS_READ}) begin
        fail($sformatf("STATUS reply header: got %09h, expected %09h", word, {1'b1, 1'b0, STATUS_READ}));
      end
      reply_words++;
    end else if (status_read_sent && reply_words == 1) begin
      if (word[33:32] !== 2'b11) begin
        fail($sformatf("STATUS reply value %09h does not end the packet", word));
      end
      if (word[0] !== 1'b0) begin
        fail("bank_conflict is set in STATUS");
      end
      $display("STATUS reads %08h, bank_conflict %0d, packet_error %0d", word[31:0], word[0], word[1]);
      reply_words++;
    end else begin
      fail($sformatf("unexpected status word %09h", word));
    end
    in_status_packet = !word[32];
  endtask

  // sample what the next edge will see
  task automatic sample_ports();
    seen_rx_valid = rx_valid;
    seen_rx_ready = rx_ready;
    seen_rx_tag = rx_tag;
    seen_ref_valid = ref_valid;
    seen_ref_ready = ref_ready;
    seen_out_valid = out_valid;
    seen_out_ready = out_ready;
    seen_out_word = {out_tag, out_last, out_data};
  endtask

  // check the outputs seen at this edge
  task automatic check_outputs();
    if (checks_on) begin
      if ($isunknown(seen_out_valid) || $isunknown(seen_rx_ready) || $isunknown(seen_ref_ready)) begin
        fail($sformatf("unknown handshake: out_valid %b rx_ready %b ref_ready %b", seen_out_valid, seen_rx_ready, seen_ref_ready));
      end
      if (seen_out_valid === 1'b1 && $isunknown(seen_out_word)) begin
        fail($sformatf("unknown output word %b", seen_out_word));
      end
    end

    // hold rule of the output stream
    if (held && !in_reset) begin
      if (seen_out_valid !== 1'b1) begin
        fail("out_valid fell before the word was taken");
      end else if (seen_out_word !== held_word) begin
        fail($sformatf("held output word changed from %09h to %09h", held_word, seen_out_word));
      end
    end
    held = seen_out_valid === 1'b1 && seen_out_ready !== 1'b1 && !in_reset;
    held_word = seen_out_word;

    // quiet during reset and memory clear
    if (checks_on && (in_reset || cycle <= quiet_until)) begin
      if (seen_rx_ready !== 1'b0 || seen_ref_ready !== 1'b0 || seen_out_valid !== 1'b0) begin
        fail($sformatf("during reset or clear: rx_ready %b ref_ready %b out_valid %b", seen_rx_ready, seen_ref_ready, seen_out_valid));
      end
    end

    // input bound of both streams
    check_bound("rx", seen_rx_ready, rx_frame_end_cycle, rx_bound_gap);
    check_bound("ref", seen_ref_ready, ref_frame_end_cycle, ref_bound_gap);

    // output transfer
    if (seen_out_valid === 1'b1 && seen_out_ready === 1'b1 && !in_reset) begin
      last_progress = cycle;
      if (seen_out_word[33]) begin
        take_status(seen_out_word);
      end else begin
        take_sample(seen_out_word);
      end
    end
  endtask

  // check the input bound of one stream after the last sample of a frame
  // A port takes frame f+1 only once frame f is commanded, at the earliest two cycles after its last sample, so
  // the registered ready must stay low for BOUND_EDGES edges after that sample.
  task automatic check_bound(input string stream, input logic ready, inout int frame_end_cycle, inout int smallest_gap);
    int gap;
    if (in_reset || frame_end_cycle < 0 || ready !== 1'b1) begin
      return;
    end
    gap = cycle - frame_end_cycle;
    if (smallest_gap == 0 || gap < smallest_gap) begin
      smallest_gap = gap;
    end
    if (gap <= BOUND_EDGES) begin
      fail($sformatf("%s_ready high %0d cycles after the last sample of a frame, before the frame can be commanded", stream, gap));
    end
    frame_end_cycle = -1;
  endtask

  // record the input transfers of this edge
  task automatic account_inputs();
    logic [35:0] word;
    int frame;
    if (seen_rx_valid === 1'b1 && seen_rx_ready === 1'b1) begin
      last_progress = cycle;
      if (rx_offer_bench) begin
        word = bench_words.pop_front();
        frame = bench_frame.pop_front();
        track_bench_word(word);
        // The output register and its skid entry hold at most two words beyond those
        // that have left, so a read accepted with one to four words of a block out is
        // taken while that block is still in progress, and only one more block may start
        // ahead of its reply. Otherwise the block in progress may still start at the port.
        if (reply_phase && reply_read_cycle < 0) begin
          reply_read_cycle = cycle;
          if (samples_out % BLOCK >= 1 && samples_out % BLOCK <= BLOCK - 4) begin
            reply_blocks_allowed = 1;
          end
          $display("cycle %0d: read after frame %0d accepted, %0d residual samples out, %0d block starts allowed before its reply", cycle,
                   reply_frame, samples_out, reply_blocks_allowed);
        end
        if (frame >= 0) begin
          read_accept[frame] = cycle;
          note_lead(predicted_leads, leads_seen, read_due[frame] - cycle);
        end
        rx_offer_bench = 0;
      end else begin
        track_case_word(rx_words[rx_index]);
        if (!seen_rx_tag) begin
          if (rx_samples_in % BLOCK == BLOCK - 1) begin
            rx_frame_end_cycle = cycle;
          end
          rx_accept_cycle[rx_samples_in] = cycle;
          rx_samples_in++;
          pacing_on = 1;
        end
        rx_index++;
      end
      rx_offer = 0;
    end
    if (seen_ref_valid === 1'b1 && seen_ref_ready === 1'b1) begin
      last_progress = cycle;
      if (ref_samples_in % BLOCK == BLOCK - 1) begin
        ref_frame_end_cycle = cycle;
      end
      ref_accept_cycle[ref_samples_in] = cycle;
      ref_samples_in++;
      ref_index++;
      ref_offer = 0;
    end
    plan_block_reads();
  endtask

  // kind of bench reads for a frame: 0 none, 1 A, 2 B, 3 C, 4 D, 5 W, 6 E
  function automatic int read_kind(input int frame);
    if (!reads_on) begin
      return 0;
    end
    case (reads_pattern.getc(frame % reads_pattern.len()))
      "A": return 1;
      "B": return 2;
      "C": return 3;
      "D": return 4;
      "W": return 5;
      "E": return 6;
      default: return 0;
    endcase
  endfunction

  // kind of the reads that can delay a block, those of its frame or else of the frame before
  function automatic int block_kind(input int block);
    if (read_kind(block) != 0 || block == 0) begin
      return read_kind(block);
    end
    return read_kind(block - 1);
  endfunction

  // follow the case's packets, so that the bench knows what a read returns
  task automatic track_case_word(input logic [35:0] word);
    if (!word[33]) begin
      if (case_in_packet) begin
        registers[4][1] = 1'b1;
      end
      case_in_packet = 0;
      return;
    end
    if (!case_in_packet) begin
      case_header = word[31:0];
      case_packet_words = 0;
    end else begin
      if (case_packet_words < 8) begin
        case_values[case_packet_words] = word[31:0];
      end
      case_packet_words++;
    end
    case_in_packet = !word[32];
    if (word[32]) begin
      close_packet(case_header, case_packet_words, case_values, 0);
    end
  endtask

  // follow the packets of the bench, which never hold a sample
  task automatic track_bench_word(input logic [35:0] word);
    if (!bench_in_packet) begin
      bench_header = word[31:0];
      bench_packet_words = 0;
    end else begin
      if (bench_packet_words < 8) begin
        bench_values[bench_packet_words] = word[31:0];
      end
      bench_packet_words++;
    end
    bench_in_packet = !word[32];
    if (word[32]) begin
      close_packet(bench_header, bench_packet_words, bench_values, 1);
    end
  endtask

  // Apply a complete packet as the interface describes it. A bench read also
  // queues its reply, with the registers as they stand at its last word.
  task automatic close_packet(input logic [31:0] header, input int words, input logic [7:0][31:0] values, input bit bench);
    int command;
    int address;
    int count;
    bit malformed;
    command = int'(header[31:28]);
    address = int'(header[23:16]);
    count = int'(header[7:0]);
    malformed = (command != 1 && command != 2) || count < 1 || count > 8 || address + count > REGISTERS;
    if (command == 1) begin
      malformed |= words != count;
    end else begin
      malformed |= words != 0;
    end
    if (!malformed && command == 1) begin
      for (int i = 0; i < count; i++) begin
        if (address + i == 5 || (address + i == 1 && (values[i][11:8] < 4'd1 || values[i][11:8] > 4'd12))) begin
          malformed = 1;
        end
      end
    end
    if (malformed) begin
      registers[4][1] = 1'b1;
      return;
    end
    if (command == 2 && bench) begin
      expect_reply(header);
    end
    if (command == 2) begin
      note_read();
    end
    if (command == 1) begin
      for (int i = 0; i < count; i++) begin
        case (address + i)
          0: registers[0] = values[i] & 32'h0000_0003;
          1: registers[1] = values[i] & 32'h0000_0F0F;
          2: registers[2] = values[i] & 32'h0000_FFFF;
          3: registers[3] = values[i] & 32'h0000_FFFF;
          default: registers[4] = registers[4] & ~values[i] & 32'h0000_0003;
        endcase
      end
    end
  endtask

  // queue the reply words that a bench read must bring back
  task automatic expect_reply(input logic [31:0] header);
    int address;
    int count;
    address = int'(header[23:16]);
    count = int'(header[7:0]);
    bench_replies.push_back({1'b1, 1'b0, header});
    for (int i = 0; i < count; i++) begin
      bench_replies.push_back({1'b1, i == count - 1, registers[address + i]});
    end
  endtask

  // keep the range of the leads of the reads ahead of a block
  task automatic note_lead(inout int range [2], inout int seen, input int lead);
    if (seen == 0 || lead < range[0]) begin
      range[0] = lead;
    end
    if (seen == 0 || lead > range[1]) begin
      range[1] = lead;
    end
    seen++;
  endtask

  // Plan a read ahead of the block of each completed frame of kind A. The lead over the
  // predicted first word steps through 4 to 28 cycles from one placement to the next,
  // because the reply delays the block most when it starts just before the block is ready.
  task automatic plan_block_reads();
    block_read_t entry;
    int last;
    int complete;
    while (rx_samples_in >= BLOCK * (frames_complete + 1) && ref_samples_in >= BLOCK * (frames_complete + 1)) begin
      if (read_kind(frames_complete) == 1 && smallest_processing[0] >= 0 && smallest_processing[1] >= 0) begin
        last = BLOCK * frames_complete + BLOCK - 1;
        complete = rx_accept_cycle[last] > ref_accept_cycle[last] ? rx_accept_cycle[last] : ref_accept_cycle[last];
        entry.frame = frames_complete;
        entry.due = complete + smallest_processing[frames_complete % 2];
        entry.target = entry.due - READ_LATEST - block_reads_planned % (READ_EARLIEST - READ_LATEST + 1);
        block_reads.push_back(entry);
        block_reads_planned++;
      end
      frames_complete++;
    end
  endtask

  // a packet word of the case within the next frame of RX words
  function automatic bit case_packet_near();
    for (int i = rx_index; i < rx_index + BLOCK && i < rx_total; i++) begin
      if (rx_words[i][33]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // queue one packet word of the bench that belongs to no block read
  task automatic push_bench_word(input logic [31:0] data, input bit last);
    bench_words.push_back({2'b00, 1'b1, last, data});
    bench_frame.push_back(-1);
  endtask

  // put the read of the back-pressure run right behind the last sample of its frame
  task automatic place_reply_read();
    if (!reply_phase || reply_read_placed || rx_samples_in != BLOCK * (reply_frame + 1) || case_in_packet) begin
      return;
    end
    push_bench_word(ALL_READ, 1);
    reply_read_placed = 1;
  endtask

  // put bench reads into the RX stream between the case's packets
  task automatic place_reads();
    block_read_t entry;
    int frame;
    int kind;
    int count;
    int head_start;
    if (!reads_on || reply_phase || status_read_sent || case_in_packet || bench_words.size() > 0) begin
      return;
    end

    // read every register ahead of a block, or count the window as missed
    while (block_reads.size() > 0 && cycle + 1 > block_reads[0].due - READ_LATEST) begin
      missed_placements++;
      void'(block_reads.pop_front());
    end
    if (block_reads.size() > 0 && cycle + 1 >= block_reads[0].target) begin
      entry = block_reads.pop_front();
      bench_words.push_back({2'b00, 1'b1, 1'b1, ALL_READ});
      bench_frame.push_back(entry.frame);
      read_due[entry.frame] = entry.due;
      placements[1]++;
      return;
    end

    // Send four reads right after the last word of a block, so that their replies start at
    // a block boundary. Skip the block when the sample that completes a frame comes next
    // or a case packet follows within a frame, so that the four reads hold no sample or case
    // packet behind them. Skip it too when a read came in the last 60 cycles, to keep to four
    // reads in any 60 cycles.
    if (samples_out / BLOCK > blocks_seen) begin
      frame = samples_out / BLOCK - 1;
      blocks_seen = samples_out / BLOCK;
      if (read_kind(frame) == 4 && (rx_samples_in % BLOCK == BLOCK - 1 || case_packet_near() ||
                                    (read_history.size() > 0 && cycle - read_history[$] < REPLY_LIMIT))) begin
        skipped_after++;
      end else if (read_kind(frame) == 4) begin
        for (int i = 0; i < 4; i++) begin
          push_bench_word(ALL_READ, 1);
        end
        placements[4]++;
        return;
      end
    end

    // Send reads back to back ahead of the sample that completes a frame. They start
    // from count to eight cycles before the sample is due, a cycle earlier at every
    // other placement, because the sample waits longest when the first reply meets a
    // block, and the blocks of the two phases leave at different times.
    if (rx_index >= rx_total || rx_words[rx_index][33] || rx_samples_in % BLOCK != BLOCK - 1) begin
      return;
    end
    frame = rx_samples_in / BLOCK;
    kind = read_kind(frame);

    // Send reads with a write or a malformed packet right behind them as soon as the
    // seventh sample of the frame is in, so that the eighth sample follows them. W reads
    // every register and writes zero to STATUS, twice. It leaves STEP alone, because a
    // write to registers 0 to 3 makes a quiet frame even with the value the register
    // holds, and that changes the case's residual. E sets packet_error, reads STATUS,
    // clears the bit, reads STATUS again and sets the bit once more, so the first reply
    // must show the bit and the second must not.
    if ((kind == 5 || kind == 6) && frame != last_frame_placed) begin
      if (kind == 5) begin
        for (int i = 0; i < 2; i++) begin
          push_bench_word(ALL_READ, 1);
          push_bench_word(STATUS_WRITE, 0);
          push_bench_word(32'h0000_0000, 1);
        end
      end else begin
        push_bench_word(BAD_READ, 1);
        push_bench_word(STATUS_READ, 1);
        push_bench_word(STATUS_WRITE, 0);
        push_bench_word(32'h0000_0002, 1);
        push_bench_word(STATUS_READ, 1);
        push_bench_word(BAD_READ, 1);
      end
      placements[kind]++;
      last_frame_placed = frame;
      return;
    end
    count = kind == 2 ? 3 : 4;
    head_start = count + placements[kind] / 2 % (BLOCK + 1 - count);
    if (frame == last_frame_placed || kind < 2 || kind > 3 || rx_allowance + real'(head_start) * samples_per_cycle < 1.0) begin
      return;
    end
    for (int i = 0; i < count; i++) begin
      if (kind == 2) begin
        push_bench_word({8'h20, 8'((count * placements[2] + i) % REGISTERS), 16'h0001}, 1);
      end else begin
        push_bench_word(ALL_READ, 1);
      end
    end
    placements[kind]++;
    last_frame_placed = frame;
  endtask

  // decide whether the next word may be offered
  function automatic bit may_offer(input bit is_sample, input real allowance);
    if (pace == "sat") begin
      return 1;
    end else if (pace == "random") begin
      return $urandom_range(99) < 12;
    end else begin
      return !is_sample || allowance >= 1.0;
    end
  endfunction

  // drive the inputs for the next cycle
  task automatic drive_inputs();
    logic [35:0] word;
    if (pacing_on) begin
      rx_allowance += samples_per_cycle;
      ref_allowance += samples_per_cycle;
    end
    if (!rx_offer && traffic_on) begin
      place_reply_read();
      place_reads();
    end
    if (!rx_offer && traffic_on && bench_words.size() > 0) begin
      rx_offer = 1;
      rx_offer_bench = 1;
      rx_data = bench_words[0][31:0];
      rx_tag = bench_words[0][33];
      rx_last = bench_words[0][32];
    end else if (!rx_offer && traffic_on && rx_index < rx_total) begin
      word = rx_words[rx_index];
      if (may_offer(!word[33], rx_allowance)) begin
        rx_offer = 1;
        if (!word[33]) begin
          rx_allowance -= 1.0;
        end
        rx_data = word[31:0];
        rx_tag = word[33];
        rx_last = word[32];
      end
    end
    if (!ref_offer && traffic_on && ref_index < ref_total) begin
      if (may_offer(1, ref_allowance)) begin
        ref_offer = 1;
        ref_allowance -= 1.0;
        ref_data = ref_words[ref_index];
      end
    end
    rx_valid = rx_offer;
    ref_valid = ref_offer;
  endtask

  // drive out_ready, with random stalls and one long stall in the stall run
  task automatic drive_out_ready();
    if (reply_phase) begin
      out_ready = cycle % out_every == 0;
    end else if (!stall) begin
      out_ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      if (rx_ready === 1'b0 && rx_index < rx_total) begin
        stall_reached_input = 1;
      end
      out_ready = 1'b0;
    end else if (!long_stall_done && samples_out >= sample_total / 3) begin
      long_stall_done = 1;
      stall_left = LONG_STALL_CYCLES;
      $display("cycle %0d: out_ready held low for %0d cycles", cycle, LONG_STALL_CYCLES);
      out_ready = 1'b0;
    end else begin
      out_ready = $urandom_range(99) < 65;
    end
  endtask

  // one clock cycle of the bench
  // Inputs change a quarter period after the edge and are sampled a quarter period before the next one, so
  // the bench never races the design at an edge.
  task automatic tick();
    @(posedge clk);
    cycle++;
    check_outputs();
    if (!in_reset) begin
      account_inputs();
    end
    #(period_ns / 4.0);
    if (!in_reset) begin
      drive_inputs();
      drive_out_ready();
    end
    #(period_ns / 2.0);
    sample_ports();
    if (cycle - last_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
    if (cycle > cycle_budget) begin
      fail($sformatf("watchdog: cycle budget of %0d exhausted", cycle_budget));
      finish_run();
    end
  endtask

  // print the verdict and stop
  task automatic finish_run();
    $display("cycle %0d: %0d of %0d residual samples, %0d of %0d status words, %0d rx and %0d reference samples accepted",
             cycle, samples_out, sample_total, status_out, status_total, rx_samples_in, ref_samples_in);
    $display("input bound: ready rose %0d (rx) and %0d (reference) cycles after the last sample of a frame at the earliest",
             rx_bound_gap, ref_bound_gap);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // assert the reset between edges for a whole number of cycles
  task automatic pulse_reset(input int length);
    rst_n = 1'b0;
    in_reset = 1;
    rx_valid = 1'b0;
    ref_valid = 1'b0;
    rx_offer = 0;
    ref_offer = 0;
    held = 0;
    #(period_ns / 8.0);
    sample_ports();
    repeat (length) begin
      tick();
    end
    release_reset();
  endtask

  // release the reset between edges and start the clear window
  task automatic release_reset();
    rst_n = 1'b1;
    in_reset = 0;
    quiet_until = cycle + clear_edges;
  endtask

  // wait for the end of the memory clear, which opens both inputs at once
  task automatic wait_for_ready();
    int start;
    start = cycle;
    while (cycle <= quiet_until) begin
      tick();
    end
    while (rx_ready !== 1'b1 || ref_ready !== 1'b1) begin
      if (cycle - start > clear_edges + 1000) begin
        fail("rx_ready and ref_ready did not rise after the memory clear");
        finish_run();
      end
      tick();
    end
    $display("cycle %0d: inputs ready %0d cycles after the reset", cycle, cycle - start);
    if (cycle - start != clear_edges + 1) begin
      fail($sformatf("inputs ready %0d cycles after the reset, expected %0d", cycle - start, clear_edges + 1));
    end
  endtask

  // all expected words are out and all stimulus is in
  function automatic bit case_done();
    return rx_index >= rx_total && ref_index >= ref_total && samples_out >= sample_total && status_out >= status_total &&
           bench_words.size() == 0 && bench_replies.size() == 0;
  endfunction

  // read STATUS at the end and check bank_conflict
  task automatic read_status();
    repeat (100) begin
      tick();
    end
    $display("cycle %0d: reading STATUS", cycle);
    rx_words[rx_total] = {2'b00, 1'b1, 1'b1, STATUS_READ};
    rx_total++;
    status_read_sent = 1;
    while (reply_words < 2) begin
      tick();
    end
    if (pace != "spec" || stall) begin
      $display("replies: the slowest left %0d cycles after its read, not checked at this pace or with stalls", worst_reply_cycles);
    end else if (reads_spaced) begin
      $display("replies: the slowest left %0d cycles after its read", worst_reply_cycles);
    end else begin
      $display("replies: the slowest left %0d cycles after its read, not checked, since the reads came denser than %0d in %0d cycles",
               worst_reply_cycles, REPLY_READS, REPLY_LIMIT);
    end
  endtask

  // print the rate over the middle half of the accepted samples
  task automatic report_rate();
    int first;
    int last;
    real msps;
    first = rx_samples_in / 4;
    last = (3 * rx_samples_in) / 4;
    if (last - first < 64) begin
      fail($sformatf("only %0d rx samples accepted, too few for a rate", rx_samples_in));
      return;
    end
    msps = real'(last - first) * 1000.0 / (real'(rx_accept_cycle[last] - rx_accept_cycle[first]) * period_ns);
    $display("rate: rx samples %0d to %0d accepted in cycles %0d to %0d, %0.3f Msps", first, last, rx_accept_cycle[first],
             rx_accept_cycle[last], msps);
    if (!run_rate_seen || msps < run_smallest_msps) begin
      run_smallest_msps = msps;
    end
    run_rate_seen = 1;
    if (msps < SPEC_MSPS) begin
      fail($sformatf("saturated rx rate %0.3f Msps is below %0.2f Msps", msps, SPEC_MSPS));
    end
  endtask

  // print the worst end-to-end latency and check the limit in paced runs
  task automatic report_latency();
    real latency_ns;
    real limit_ns;
    string names [KINDS];
    if (!latency_seen) begin
      fail("no output sample at or beyond FB_DELAY, so no latency");
      return;
    end
    latency_ns = real'(worst_latency_cycles) * period_ns;
    $display("latency: worst %0d cycles from rx accept to residual", worst_latency_cycles);
    if (!run_latency_seen || worst_latency_cycles > run_worst_latency_cycles) begin
      run_worst_latency_cycles = worst_latency_cycles;
    end
    run_latency_seen = 1;

    // split the latency by the bench reads that can delay each block
    if (reads_on) begin
      names = '{"", "A", "B", "C", "D", "W", "E"};
      if (worst_by_kind[0] > 0) begin
        $display("latency: worst %0d cycles (%0.1f ns) in blocks away from bench reads", worst_by_kind[0],
                 real'(worst_by_kind[0]) * period_ns);
      end
      for (int k = 1; k < KINDS; k++) begin
        if (worst_by_kind[k] > 0) begin
          $display("latency: worst %0d cycles (%0.1f ns) in blocks at and after reads %s", worst_by_kind[k],
                   real'(worst_by_kind[k]) * period_ns, names[k]);
        end
      end
      $display("reads: A %0d times, %0d windows missed, B %0d times, C %0d times, D %0d times, %0d blocks skipped, W %0d times, E %0d times",
               placements[1], missed_placements, placements[2], placements[3], placements[4], skipped_after, placements[5], placements[6]);
      if (leads_seen > 0 && actual_leads_seen > 0) begin
        $display("reads: A accepted %0d to %0d cycles ahead of the predicted and %0d to %0d ahead of the actual first word of its block",
                 predicted_leads[0], predicted_leads[1], actual_leads[0], actual_leads[1]);
      end
      for (int k = 1; k < KINDS; k++) begin
        for (int i = 0; i < reads_pattern.len(); i++) begin
          if (read_kind(i) == k && placements[k] == 0) begin
            fail($sformatf("+reads=%s asks for reads %s, which were never placed", reads_pattern, names[k]));
            break;
          end
        end
      end
    end

    // A late reference adds its own delay to the latency, so it has a figure and limit of its own.
    limit_ns = LATENCY_LIMIT_NS;
    if (late_ref) begin
      limit_ns += 1000.0 / SPEC_MSPS;
    end
    if (pace == "spec" || pace == "sat") begin
      if (latency_ns > limit_ns) begin
        fail($sformatf("rx to residual latency %0.1f ns is above %0.1f ns", latency_ns, limit_ns));
      end
    end
  endtask

  // print the figures of the whole run once
  task automatic report_figures();
    if (run_rate_seen) begin
      $display("FIGURE rx_msps %0.3f", run_smallest_msps);
    end
    if (run_latency_seen && late_ref) begin
      $display("FIGURE late_ref_rx_to_residual_ns %0.1f", real'(run_worst_latency_cycles) * period_ns);
    end else if (run_latency_seen) begin
      $display("FIGURE rx_to_residual_ns %0.1f", real'(run_worst_latency_cycles) * period_ns);
    end
  endtask

  // check that the bench reads fit the case and the pace
  task automatic check_reads_case();
    if (!reads_on) begin
      return;
    end
    if (pace != "spec" || status_total > 0) begin
      $error("+reads needs +pace=spec and a case without read packets of its own");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // run the current case from the ready inputs to its last expected word
  task automatic run_case();
    traffic_on = 1;
    while (!case_done()) begin
      tick();
    end
    $display("cycle %0d: all %0d residual samples and %0d status words checked", cycle, samples_out, status_out);
  endtask

  // run the current case, report it and read STATUS
  task automatic run_and_report();
    run_case();
    if (pace == "sat") begin
      report_rate();
    end
    if (!stall) begin
      report_latency();
    end else begin
      $display("output stall reached the inputs: %s", stall_reached_input ? "yes" : "no");
    end
    read_status();
  endtask

  // reset for the minimum length and run the next case of +then from the start
  task automatic run_next_case(input string name);
    repeat (200) begin
      tick();
    end
    traffic_on = 0;
    load_case(name);
    check_reads_case();
    restart_case();
    $display("cycle %0d: reset for %0d cycles before case %s", cycle, MIN_RESET_CYCLES, name);
    pulse_reset(MIN_RESET_CYCLES);
    wait_for_ready();
    restart_case();
    run_and_report();
  endtask

  // Run the case again after a reset, with out_ready high one cycle in out_every and a read
  // right behind the last sample of frame reply_frame. Once a block has gone ahead of a
  // waiting reply, the reply takes the next boundary, so it must leave before the first
  // word of block reply_frame + 2. The input stops after block reply_frame + 4.
  task automatic run_reply_phase();
    int limit;
    repeat (200) begin
      tick();
    end
    traffic_on = 0;
    load_case(case_name);
    restart_case();
    if (BLOCK * (reply_frame + 5) > sample_total) begin
      fail($sformatf("+reply_frame=%0d needs %0d frames, case %s has %0d", reply_frame, reply_frame + 5, case_name, sample_total / BLOCK));
      return;
    end
    $display("cycle %0d: reset for %0d cycles before case %s with out_ready high one cycle in %0d and a read after frame %0d",
             cycle, MIN_RESET_CYCLES, case_name, out_every, reply_frame);
    pulse_reset(MIN_RESET_CYCLES);
    wait_for_ready();
    restart_case();
    reply_phase = 1;
    traffic_on = 1;
    while (samples_out < BLOCK * (reply_frame + 4)) begin
      tick();
    end
    traffic_on = 0;

    // wait for the whole reply, which can still be queued behind the last blocks
    limit = cycle + IDLE_LIMIT;
    while ((reply_header_cycle < 0 || bench_replies.size() > 0) && cycle < limit) begin
      tick();
    end
    if (reply_header_cycle < 0 || bench_replies.size() > 0) begin
      fail($sformatf("the reply to the read after frame %0d has not left %0d cycles after block %0d", reply_frame, IDLE_LIMIT,
                     reply_frame + 4));
    end
    $display("cycle %0d: back-pressure run stopped after %0d residual samples, read accepted at cycle %0d, reply header out at cycle %0d, block %0d out at cycle %0d",
             cycle, samples_out, reply_read_cycle, reply_header_cycle, reply_frame + 2, block_out_cycle[reply_frame + 2]);
  endtask

  // run reset_a up to an engine write-back, reset for the minimum length, then run the second case
  task automatic run_reset_case();
    int probe_frame;
    int reset_frame;
    int processing;
    int complete;
    int reset_cycle;
    probe_frame = sample_total / BLOCK / 2 - 3;
    reset_frame = probe_frame + 3;
    if (probe_frame < 1) begin
      fail($sformatf("case %s is too short for the reset run", case_name));
      finish_run();
    end
    traffic_on = 1;

    // measure the processing latency of an earlier frame
    while (samples_out <= probe_frame * BLOCK || rx_samples_in <= reset_frame * BLOCK + 7 || ref_samples_in <= reset_frame * BLOCK + 7) begin
      tick();
    end
    complete = rx_accept_cycle[probe_frame * BLOCK + 7];
    if (ref_accept_cycle[probe_frame * BLOCK + 7] > complete) begin
      complete = ref_accept_cycle[probe_frame * BLOCK + 7];
    end
    processing = block_out_cycle[probe_frame] - complete;

    // Aim for the write-backs after the third slot, which the latency budget puts about 18 cycles ahead of the first output.
    complete = rx_accept_cycle[reset_frame * BLOCK + 7];
    if (ref_accept_cycle[reset_frame * BLOCK + 7] > complete) begin
      complete = ref_accept_cycle[reset_frame * BLOCK + 7];
    end
    reset_cycle = complete + (reset_offset_given ? reset_offset : processing - 18);
    $display("cycle %0d: frame %0d took %0d cycles to its first output, reset planned at cycle %0d, frame %0d completed at %0d",
             cycle, probe_frame, processing, reset_cycle, reset_frame, complete);
    while (cycle < reset_cycle) begin
      tick();
    end
    $display("cycle %0d: reset for %0d cycles after %0d residual samples of %s", cycle, MIN_RESET_CYCLES, samples_out, case_name);
    pulse_reset(MIN_RESET_CYCLES);

    // offer the second case in the first cycle after the reset
    load_case(second_case);
    restart_case();
    traffic_on = 1;
    rx_offer = 1;
    ref_offer = ref_total > 0;
    rx_data = rx_words[0][31:0];
    rx_tag = rx_words[0][33];
    rx_last = rx_words[0][32];
    rx_valid = 1'b1;
    ref_data = ref_words[0];
    ref_valid = ref_offer;
    if (!rx_words[0][33]) begin
      rx_allowance -= 1.0;
    end
    if (ref_offer) begin
      ref_allowance -= 1.0;
    end
    #(period_ns / 8.0);
    sample_ports();
    wait_for_ready();
    cycle_budget = cycle + 40 * rx_total + 30000;
    run_case();
  endtask

  // main sequence
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    held = 0;
    held_word = '0;
    rx_valid = 1'b0;
    rx_data = '0;
    rx_tag = 1'b0;
    rx_last = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    other_errors = 0;
    value_errors = 0;
    checks_on = 0;
    in_reset = 1;
    quiet_until = 0;
    rx_total = 0;
    rx_bound_gap = 0;
    ref_bound_gap = 0;
    run_latency_seen = 0;
    run_rate_seen = 0;
    reply_phase = 0;
    for (int i = 0; i < DEPTH / BLOCK; i++) begin
      block_out_cycle[i] = 0;
    end

    // read the run options
    if (!$value$plusargs("case=%s", case_name)) begin
      $error("no +case=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("pace=%s", pace)) begin
      pace = "spec";
    end
    if (pace != "spec" && pace != "sat" && pace != "random") begin
      $error("unknown +pace=%s", pace);
      $display("BENCH FAIL");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.5;
      $display("no +period_ns given, using %0.2f ns", period_ns);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    late_ref = $test$plusargs("late_ref");
    stall = $test$plusargs("stall");
    mid_reset = $value$plusargs("reset_into=%s", second_case);
    reply_run = $value$plusargs("reply_frame=%d", reply_frame);
    if (!$value$plusargs("out_every=%d", out_every)) begin
      out_every = 8;
    end
    if (reply_run && (reply_frame < 0 || out_every < 1)) begin
      $error("+reply_frame=%0d and +out_every=%0d must be at least 0 and 1", reply_frame, out_every);
      $display("BENCH FAIL");
      $finish;
    end
    scan_test = $test$plusargs("test_mode");
    reset_offset_given = $value$plusargs("reset_offset=%d", reset_offset);
    reads_on = $value$plusargs("reads=%s", reads_pattern);
    for (int i = 0; reads_on && i < reads_pattern.len(); i++) begin
      if (reads_pattern.getc(i) != "A" && reads_pattern.getc(i) != "B" && reads_pattern.getc(i) != "C" && reads_pattern.getc(i) != "D" &&
          reads_pattern.getc(i) != "W" && reads_pattern.getc(i) != "E" && reads_pattern.getc(i) != ".") begin
        $error("+reads=%s has a letter other than A, B, C, D, W, E and a dot", reads_pattern);
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (reads_on && reads_pattern.len() == 0) begin
      reads_on = 0;
    end

    // split the comma-separated list of +then into case names
    if ($value$plusargs("then=%s", then_list)) begin
      int start;
      start = 0;
      for (int i = 0; i <= then_list.len(); i++) begin
        if (i == then_list.len() || then_list.getc(i) == ",") begin
          if (i > start) begin
            then_cases.push_back(then_list.substr(start, i - 1));
          end
          start = i + 1;
        end
      end
    end
    samples_per_cycle = SPEC_MSPS * period_ns / 1000.0;

    // In test mode the reset port bypasses the synchronizer, so the clear starts at once.
    test_mode = scan_test;
    clear_edges = scan_test ? fbc_pkg::CLEAR_CYCLES : SYNC_EDGES + fbc_pkg::CLEAR_CYCLES;

    void'($urandom(seed));
    options = "";
    if (late_ref) begin
      options = {options, ", reference one sample late"};
    end
    if (stall) begin
      options = {options, ", output stalls"};
    end
    if (mid_reset) begin
      options = {options, ", reset into ", second_case};
    end
    if (scan_test) begin
      options = {options, ", test mode"};
    end
    if (reply_run) begin
      options = {options, $sformatf(", then a read after frame %0d with out_ready one cycle in %0d", reply_frame, out_every)};
    end
    if (reads_on) begin
      options = {options, ", bench reads ", reads_pattern};
    end
    if (then_cases.size() > 0) begin
      options = {options, ", then ", then_list};
    end
    $display("run: case %s, pace %s, period %0.3f ns, %0.5f samples a cycle%s", case_name, pace, period_ns, samples_per_cycle, options);

    // start the clock
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // Drop the reset an eighth of a period in, before the first edge. A gate-level run
    // starts it at random, and one that starts low gives no falling edge, so the
    // asynchronous resets would act only at the first edge, after the assertions there
    // have sampled the random state.
    #(period_ns / 8.0);
    rst_n = 1'b0;

    load_case(case_name);
    check_reads_case();
    restart_case();

    // power-on reset, then the memory clear
    repeat (POWER_ON_RESET_CYCLES) begin
      tick();
      checks_on = 1;
    end
    release_reset();
    wait_for_ready();
    restart_case();

    if (mid_reset) begin
      run_reset_case();
    end else begin
      run_and_report();
      foreach (then_cases[i]) begin
        run_next_case(then_cases[i]);
      end
      report_figures();
      if (reply_run) begin
        run_reply_phase();
      end
    end

    // watch for stray words after the end
    repeat (200) begin
      tick();
    end
    finish_run();
  end

endmodule
