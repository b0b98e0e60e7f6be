// Slice testbench
`timescale 1ns / 1ps

module vpp_slice_tb;
  import vpp_model_pkg::*;

  localparam int LINE_CLOCKS = 2400;
  localparam int FRAME_LINES = 750;
  localparam int ACTIVE_LINES = 720;
  localparam int LATENCY = 128;
  localparam int LINE_PIXELS = 1280;
  localparam int SCALER_TAPS = vpp_config_pkg::SCALER_TAPS;  // the build's configuration
  localparam int CREDITS = 8;
  localparam int CREDIT_DELAY = 4;
  localparam int MAX_REPORTS = 20;

  // Clock and reset
  // The period is a parameter, not the plusarg itself, because a delay that a plusarg sets puts
  // the simulator into a form that runs the bench about three times slower. +period_ns must
  // give the same period.
  parameter real PERIOD_NS = 9.259;
  real period_ns = PERIOD_NS;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // Slice ports
  logic         line_start = 1'b0;
  logic         frame_start = 1'b0;
  logic         src_valid = 1'b0;
  logic [31:0]  src_data = '0;
  logic         src_credit;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [6:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_rvalid;
  logic [31:0]  cfg_rdata;
  logic         status_error;
  logic [2:0]   ftw_valid = '0;
  logic [95:0]  ftw_data = '0;
  logic [2:0]   ftw_ready;
  logic [3:0]   fte_valid;
  logic [127:0] fte_data;
  logic [3:0]   fte_ready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_busy;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic [9:0]   mbist_fail_addr;

  // Each ready has one driving process, so that no two processes write one vector
  logic         own_ready = 1'b1;
  logic [3:1]   lane_ready = '1;

  assign fte_ready = {lane_ready, own_ready};

  vpp_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .line_start   (line_start),
    .frame_start  (frame_start),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_credit   (src_credit),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .status_error (status_error),
    .ftw_valid    (ftw_valid),
    .ftw_data     (ftw_data),
    .ftw_ready    (ftw_ready),
    .fte_valid    (fte_valid),
    .fte_data     (fte_data),
    .fte_ready    (fte_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_start     (mbist_start),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_fail_addr (mbist_fail_addr)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 400000;
  int reset_cycle = 0;
  bit hold_drivers = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_REPORTS) $display("further errors are counted only");
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(ref int unsigned state, input int percent);
    return int'(next_random(state) % 100) < percent;
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d clocks", test_name, watchdog_cycles));
      finish_run();
    end

  // Source: words against credits
  bit [31:0]   source_words[$];
  bit          source_enable = 1'b0;
  int          source_gap_percent = 0;
  int          credits = CREDITS;
  int          credit_due[$];
  int          words_sent = 0;
  int          credits_back = 0;
  int          last_credit_cycle = 0;
  int          first_word_cycle = 0;
  int unsigned source_state = 32'h1234_5678;

  // Drivers run from the clock before the reset release, so that a word can
  // reach the slice in the first clock after reset
  always @(posedge clk) begin
    if (hold_drivers) begin
      src_valid <= 1'b0;
      credits = CREDITS;
      credit_due.delete();
      words_sent = 0;
      credits_back = 0;
    end else begin
      if (src_credit) begin
        if (credits_back >= words_sent)
          fail($sformatf("src_credit with no word outstanding (%0d sent, %0d returned)", words_sent, credits_back));
        credits_back++;
        credit_due.push_back(cycle + CREDIT_DELAY);
        last_credit_cycle = cycle;
      end
      while (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        credits++;
        void'(credit_due.pop_front());
      end
      if (source_enable && credits > 0 && source_words.size() > 0 &&
          (source_gap_percent == 0 || !chance(source_state, source_gap_percent))) begin
        if (words_sent == 0) first_word_cycle = cycle;
        src_valid <= 1'b1;
        src_data <= source_words.pop_front();
        credits--;
        words_sent++;
      end else begin
        src_valid <= 1'b0;
      end
    end
  end

  // Note where each picture starts in the stream, counting every word queued since reset
  vpp_picture stream_pictures[$];
  int         stream_first[$];

  task automatic push_picture(vpp_picture picture);
    stream_pictures.push_back(picture);
    stream_first.push_back(words_sent + source_words.size());
    for (int n = 0; n < picture.num_words(); n++) source_words.push_back(picture.stream_word(n));
  endtask

  // Wait until the slice has stopped taking words, so its stores are full
  task automatic preroll();
    int start = cycle;
    last_credit_cycle = cycle;
    while (!(cycle - start > 4000 && cycle - last_credit_cycle > 1500) && cycle - start < 40000)
      @(posedge clk);
    $display("preroll: %0d clocks, %0d words taken", cycle - start, credits_back);
  endtask

  // Line timing
  bit lines_enable = 1'b0;
  int line_timer = 0;
  int strobes = 0;

  always @(posedge clk) begin
    line_start <= 1'b0;
    frame_start <= 1'b0;
    if (hold_drivers) begin
      line_timer = 0;
      strobes = 0;
    end else if (lines_enable) begin
      if (line_timer == 0) begin
        line_start <= 1'b1;
        frame_start <= strobes % FRAME_LINES == 0;
        strobes++;
        line_timer = LINE_CLOCKS - 1;
      end else begin
        line_timer--;
      end
    end
  end

  task automatic start_lines();
    line_timer = 0;
    strobes = 0;
    lines_enable = 1'b1;
  endtask

  // Output lane 0 against the model
  typedef struct {
    int line;
    bit check_pixels;
    bit check_latency;
    int start;
    bit first_seen;
    int chroma_sequence;
    int chroma_high;
    int luma_low;
    int luma_high;
    bit [2:0] near_wraps;
    int mismatches;
  } line_job_t;

  vpp_picture    frame_pictures[$];
  vpp_picture    output_picture;
  vpp_head_model head;
  line_job_t     jobs[$];
  int            output_line = -1;
  int            pixel_index = 0;
  int            lines_done = 0;
  int            lines_checked = 0;
  int            lines_skipped = 0;
  int            worst_line_clocks = 0;
  int            check_from = 0;
  int            check_to = 1000;
  bit            unchecked_line[int];
  bit            latency_free_line[int];
  int            strobe_cycle = 0;
  int            chroma_lowest = 0;
  bit            verbose_lines = 1'b1;
  bit            line_reports = 1'b1;
  bit            reset_reported = 1'b0;

  // Chroma lines count on across frames, so the output frame's line k is chroma line base + k
  localparam int CHROMA_COUNT = 8192;
  int            chroma_sequence_base = 0;
  int            lines_past_count = 0;
  int            highest_chroma_checked = -1;

  // Sequence wraps: deblocked lines at 65,536 and 131,072, chroma lines at 65,536
  // A frame whose source lines come within one 576p frame of a wrap is near it, and every line
  // of a near frame must be compared pixel by pixel.
  localparam int SEQUENCE_COUNT = 65536;
  localparam int WRAPS = 3;
  localparam int NEAR_LINES = 576;
  localparam int WRAP_AT[WRAPS] = '{SEQUENCE_COUNT, 2 * SEQUENCE_COUNT, SEQUENCE_COUNT};
  localparam bit WRAP_CHROMA[WRAPS] = '{1'b0, 1'b0, 1'b1};
  int            luma_sequence_base = 0;
  int            frames_taken = 0;
  int            luma_taken = 0;
  bit [2:0]      frame_near_wraps = '0;
  int            wrap_before[WRAPS] = '{default: 0};
  int            wrap_across[WRAPS] = '{default: 0};
  int            wrap_after[WRAPS] = '{default: 0};
  int            wrap_differing[WRAPS] = '{default: 0};

  function automatic string wrap_name(int w);
    if (WRAP_CHROMA[w]) return $sformatf("chroma line %0d", WRAP_AT[w]);
    return $sformatf("deblocked line %0d", WRAP_AT[w]);
  endfunction

  // Return the wraps near a frame whose first source line has sequence number luma_base
  function automatic bit [2:0] wraps_near_frame(int luma_base, int lines);
    bit [2:0] near = '0;
    for (int w = 0; w < WRAPS; w++) begin
      int scale = WRAP_CHROMA[w] ? 2 : 1;
      int first = luma_base / scale;
      int last = (luma_base + lines) / scale - 1;
      near[w] = last >= WRAP_AT[w] - NEAR_LINES / scale && first < WRAP_AT[w] + NEAR_LINES / scale;
    end
    return near;
  endfunction

  // Sort a compared line by the source lines it reads: all before a wrap, across it or all after
  function automatic void count_wrap_line(line_job_t job);
    for (int w = 0; w < WRAPS; w++) begin
      int low = WRAP_CHROMA[w] ? job.chroma_sequence : job.luma_low;
      int high = WRAP_CHROMA[w] ? job.chroma_high : job.luma_high;
      if (!job.near_wraps[w]) continue;
      if (job.mismatches > 0) wrap_differing[w]++;
      if (high < WRAP_AT[w]) wrap_before[w]++;
      else if (low >= WRAP_AT[w]) wrap_after[w]++;
      else wrap_across[w]++;
    end
  endfunction

  function automatic bit [31:0] lane_word(int lane);
    return fte_data[32 * lane +: 32];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      jobs.delete();
      pixel_index = 0;
      output_line = -1;
      if (cycle > reset_cycle + 1 && !reset_reported &&
          (fte_valid != 4'b0 || src_credit || cfg_rvalid || ftw_ready != 3'b0)) begin
        fail($sformatf("outputs during reset: fte_valid %b, src_credit %b, cfg_rvalid %b, ftw_ready %b",
                       fte_valid, src_credit, cfg_rvalid, ftw_ready));
        reset_reported = 1'b1;
      end
    end else begin
      reset_reported = 1'b0;

      // First pixel latency
      if (fte_valid[0]) begin
        if (jobs.size() == 0) begin
          fail($sformatf("lane 0 valid outside a line (%h)", lane_word(0)));
        end else if (!jobs[0].first_seen) begin
          jobs[0].first_seen = 1'b1;
          if (jobs[0].check_latency && cycle - jobs[0].start - 1 != LATENCY)
            fail($sformatf("line %0d: first pixel %0d clocks after line_start, expected %0d",
                           jobs[0].line, cycle - jobs[0].start - 1, LATENCY));
        end
      end

      // Pixel transfer
      if (fte_valid[0] && fte_ready[0] && jobs.size() > 0) begin
        bit [31:0] seen;
        bit [31:0] expected;
        int line;
        seen = lane_word(0);
        line = jobs[0].line;
        if (jobs[0].check_pixels) begin
          expected = head.egress_word(line, pixel_index);
        end else begin
          expected = {pixel_index == 0 && line == 0, pixel_index == 0, seen[29:0]};
        end
        if (seen != expected) begin
          jobs[0].mismatches++;
          fail($sformatf("line %0d pixel %0d: seen %h, expected %h", line, pixel_index, seen, expected));
        end
        pixel_index++;
        if (pixel_index == LINE_PIXELS) begin
          int clocks;
          clocks = cycle - jobs[0].start;
          if (jobs[0].check_latency && clocks > worst_line_clocks) worst_line_clocks = clocks;
          if (line_reports && (verbose_lines || jobs[0].check_pixels))
            $display("line %0d done: %0d clocks from line_start to last pixel%s", line, clocks,
                     jobs[0].check_pixels ? ", pixels checked" : "");
          if (jobs[0].near_wraps != 0 && !jobs[0].check_pixels)
            fail($sformatf("line %0d near a sequence wrap (deblocked lines %0d to %0d) not compared",
                           line, jobs[0].luma_low, jobs[0].luma_high));
          if (jobs[0].check_pixels) begin
            count_wrap_line(jobs[0]);
            lines_checked++;
            if (jobs[0].chroma_sequence >= CHROMA_COUNT) lines_past_count++;
            if (jobs[0].chroma_sequence > highest_chroma_checked) highest_chroma_checked = jobs[0].chroma_sequence;
          end
          lines_done++;
          void'(jobs.pop_front());
          pixel_index = 0;
        end
      end

      // Line start, as the slice samples it
      if (line_start) begin
        strobe_cycle = cycle;
        if (frame_start) begin
          output_line = 0;
          if (frame_pictures.size() > 0) begin
            if (output_picture != null) begin
              chroma_sequence_base += output_picture.chroma_lines;
              luma_sequence_base += output_picture.lines;
            end
            output_picture = frame_pictures.pop_front();
          end
          if (output_picture != null) begin
            head.load(output_picture);
            frame_near_wraps = wraps_near_frame(luma_sequence_base, output_picture.lines);
          end
        end else begin
          output_line = output_line + 1;
        end
        if (output_picture != null) chroma_lowest = head.chroma_lowest_needed(output_line);
        if (output_line >= 0 && output_line < ACTIVE_LINES) begin
          if (jobs.size() > 0) begin
            lines_skipped++;
            $display("line %0d: strobe during a running line, line skipped", output_line);
          end else begin
            line_job_t job;
            job.line = output_line;
            job.check_pixels = output_picture != null && output_line >= check_from &&
                               output_line <= check_to && !unchecked_line.exists(output_line);
            job.check_latency = !latency_free_line.exists(output_line);
            job.start = cycle;
            job.first_seen = 1'b0;
            job.chroma_sequence = chroma_sequence_base + chroma_lowest;
            job.chroma_high = 0;
            job.luma_low = 0;
            job.luma_high = 0;
            job.near_wraps = '0;
            job.mismatches = 0;
            if (output_picture != null) begin
              job.chroma_high = chroma_sequence_base + head.chroma_highest_needed(output_line);
              job.luma_low = luma_sequence_base + head.lowest_needed(output_line);
              job.luma_high = luma_sequence_base + head.highest_needed(output_line);
              job.near_wraps = frame_near_wraps;
            end
            jobs.push_back(job);
          end
        end
      end
    end
  end

  // East lane data holds while valid is low, and a refused word holds until it is taken
  bit [3:0]   last_valid = '0;
  bit [3:0]   last_ready = '0;
  bit [127:0] last_data = '0;
  bit         last_in_reset = 1'b1;

  always @(posedge clk) begin
    if (rst_n && !last_in_reset) begin
      for (int j = 0; j < 4; j++) begin
        bit [31:0] held;
        held = last_data[32 * j +: 32];
        if (last_valid[j] && !last_ready[j] && (!fte_valid[j] || lane_word(j) != held))
          fail($sformatf("lane %0d dropped or changed a word while not ready (%h -> valid %b %h)",
                         j, held, fte_valid[j], lane_word(j)));
        else if (!fte_valid[j] && lane_word(j) != held)
          fail($sformatf("lane %0d data changed while valid is low (%h -> %h)", j, held, lane_word(j)));
      end
    end
    last_valid = fte_valid;
    last_ready = fte_ready;
    last_data = fte_data;
    last_in_reset = !rst_n;
  end

  // Chroma store release
  // A chroma record whose slot the running output line frees must be taken soon. The release
  // settles through the line plan within about 10 clocks of line_start, inside the grace.
  // After it only the registered slot check and the 3 clocks from src_valid into the input
  // queue remain, so 40 clocks leave wide margin and are still far below the 2,400 clocks
  // that a release one line late would cost.
  localparam int RELEASE_GRACE = 64;
  localparam int CHROMA_TAKE_CLOCKS = 40;

  bit check_chroma_release = 1'b0;
  int chroma_due_word = -1;
  int chroma_due_clocks = 0;
  int chroma_records_due = 0;
  int chroma_records_late = 0;

  // Return the chroma line whose record starts at stream word n of the output frame, else -1
  function automatic int chroma_record_at(int n);
    int line = -1;
    for (int i = 0; i < stream_pictures.size(); i++) begin
      int offset = n - stream_first[i] - 1;
      int record = offset / RECORD_WORDS;
      if (stream_pictures[i] == output_picture && offset >= 0 &&
          offset < stream_pictures[i].num_words() - 1 && offset % RECORD_WORDS == 0 &&
          stream_pictures[i].is_chroma_record(record))
        line = stream_pictures[i].record_line(record);
    end
    return line;
  endfunction

  // Check one clock: only active lines after the first, with no line skipped, and only
  // words already sent
  function automatic void check_chroma_take();
    int line = -1;
    if (!rst_n) chroma_due_word = -1;
    if (check_chroma_release && rst_n && !hold_drivers && output_picture != null &&
        output_line >= 1 && output_line < ACTIVE_LINES &&
        (jobs.size() == 0 || jobs[0].line == output_line) && credits_back < words_sent) begin
      line = chroma_record_at(credits_back);
    end

    if (line >= 0 && line < chroma_lowest + 5 && cycle - strobe_cycle >= RELEASE_GRACE) begin
      if (chroma_due_word != credits_back) begin
        chroma_due_word = credits_back;
        chroma_due_clocks = 0;
        chroma_records_due++;
      end
      chroma_due_clocks++;
      if (chroma_due_clocks == CHROMA_TAKE_CLOCKS + 1) begin
        chroma_records_late++;
        fail($sformatf("line %0d: chroma line %0d not taken %0d clocks after its slot was free (lowest needed %0d)",
                       output_line, line, CHROMA_TAKE_CLOCKS, chroma_lowest));
      end
    end else begin
      chroma_due_clocks = 0;
    end
  endfunction

  always @(posedge clk) check_chroma_take();

  // Wait for a number of strobes, then for every running line to end
  task automatic wait_strobes(int count);
    while (strobes < count) @(posedge clk);
  endtask

  task automatic wait_lines_idle();
    int start = cycle;
    repeat (2) @(posedge clk);
    while (jobs.size() > 0 && cycle - start < 3 * LINE_CLOCKS) @(posedge clk);
    if (jobs.size() > 0) fail("a line did not end");
  endtask

  task automatic stop_lines();
    lines_enable = 1'b0;
    wait_lines_idle();
  endtask

  // Wait to a given clock of the running strobe period
  task automatic wait_line_clock(int clock);
    while (!(lines_enable && line_timer == LINE_CLOCKS - 1 - clock)) @(posedge clk);
  endtask

  // Lanes 1 to 3 against west lanes 0 to 2
  bit          lane_traffic = 1'b0;
  int          lane_valid_percent = 60;
  int          lane_ready_percent = 100;
  bit [31:0]   lane_buffer[3][64];
  int          lane_first[3] = '{default: 0};
  int          lane_count[3] = '{default: 0};
  int          lane_sent[3] = '{default: 0};
  int          lane_received[3] = '{default: 0};
  int unsigned lane_state = 32'h0BAD_F00D;
  int unsigned idle_state = 32'h1D1E_5EED;
  int unsigned ready_state = 32'h7777_1234;

  // Words in flight are kept in ring buffers, not queues, because an array of
  // queues indexed in a loop misbehaved in the simulator
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        lane_first[j] = 0;
        lane_count[j] = 0;
      end
    end else begin
      for (int j = 0; j < 3; j++) begin
        int held;
        bit settled;
        held = lane_count[j];
        settled = cycle > reset_cycle + 1;

        // Registered ready of a two-entry queue, one clock from west to east, and
        // high from the second clock after reset
        if (settled && ftw_ready[j] != (held < 2))
          fail($sformatf("lane %0d: ftw_ready %b with %0d words held", j, ftw_ready[j], held));
        if (fte_valid[j + 1] != (held > 0))
          fail($sformatf("lane %0d: east valid %b with %0d words held", j + 1, fte_valid[j + 1], held));
        if (held > 0 && fte_valid[j + 1] && lane_word(j + 1) != lane_buffer[j][lane_first[j]])
          fail($sformatf("lane %0d: east word %h, expected %h", j + 1, lane_word(j + 1),
                         lane_buffer[j][lane_first[j]]));

        if (fte_valid[j + 1] && fte_ready[j + 1] && held > 0) begin
          lane_first[j] = (lane_first[j] + 1) % 64;
          lane_count[j]--;
          lane_received[j]++;
        end
        if (ftw_valid[j] && ftw_ready[j]) begin
          if (lane_count[j] == 64) fail($sformatf("lane %0d: more than 64 words held", j));
          else lane_buffer[j][(lane_first[j] + lane_count[j]) % 64] = ftw_data[32 * j +: 32];
          lane_count[j]++;
          lane_sent[j]++;
        end
      end
    end

    // Hold an offer until it is taken
    for (int j = 0; j < 3; j++) begin
      if (hold_drivers) begin
        ftw_valid[j] <= 1'b0;
      end else if (!ftw_valid[j] || (ftw_ready[j] && rst_n)) begin
        if (lane_traffic && chance(lane_state, lane_valid_percent)) begin
          ftw_valid[j] <= 1'b1;
          ftw_data[32 * j +: 32] <= {j[1:0], 30'(next_random(lane_state))};
        end else begin
          ftw_valid[j] <= 1'b0;
          // Toggle idle west data, which a station must not pass on
          if (lane_traffic) ftw_data[32 * j +: 32] <= next_random(idle_state);
        end
      end
    end
    if (lane_ready_percent < 100)
      for (int j = 1; j < 4; j++) lane_ready[j] <= chance(ready_state, lane_ready_percent);
    else
      lane_ready <= 3'b111;
  end

  // Memory test outputs stay low in every run that starts no test
  bit mbist_expect_idle = 1'b1;
  bit mbist_idle_reported = 1'b0;

  always @(negedge clk)
    if (mbist_expect_idle && cycle > 2 && !mbist_idle_reported &&
        {mbist_busy, mbist_done, mbist_fail, mbist_fail_addr} != '0) begin
      fail($sformatf("memory test outputs with no start: busy %b, done %b, fail %b, fail_addr %0d",
                     mbist_busy, mbist_done, mbist_fail, mbist_fail_addr));
      mbist_idle_reported = 1'b1;
    end

  // Configuration access
  bit [1:0]  cfg_read_history = '0;
  bit [1:0]  cfg_write_history = '0;
  bit [31:0] cfg_last_rdata = '0;
  int        cfg_reads = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_history <= '0;
      cfg_write_history <= '0;
    end else begin
      cfg_read_history <= {cfg_read_history[0], cfg_valid && !cfg_write};
      cfg_write_history <= {cfg_write_history[0], cfg_valid && cfg_write};
      if (cfg_read_history[1] && !cfg_rvalid)
        fail("cfg_rvalid missing 2 clocks after a read");
      if (cfg_rvalid && !cfg_read_history[1] && !cfg_write_history[1])
        fail("cfg_rvalid with no access 2 clocks before");
      if (cfg_rvalid) begin
        cfg_last_rdata = cfg_rdata;
        cfg_reads++;
      end
    end
  end

  // Drive the access on falling edges, away from the edge at which the slice samples it
  task automatic cfg_issue(bit write, int address, bit [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 7'(address);
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
  endtask

  task automatic cfg_write_register(int address, bit [31:0] data);
    @(posedge clk);
    cfg_issue(1'b1, address, data);
    if (address == 0) head.matrix = data[0];
    if (address >= 16 && address < 67) head.knot[(address - 16) / 17][(address - 16) % 17] = data[9:0];
    repeat (2) @(posedge clk);
  endtask

  task automatic cfg_read_register(int address, output bit [31:0] data);
    int reads = cfg_reads;
    @(posedge clk);
    cfg_issue(1'b0, address, 32'h0);
    repeat (3) @(posedge clk);
    if (cfg_reads != reads + 1) fail($sformatf("read of offset %0d gave %0d replies", address, cfg_reads - reads));
    data = cfg_last_rdata;
  endtask

  task automatic expect_register(int address, bit [31:0] expected, bit [31:0] mask = '1);
    bit [31:0] data;
    cfg_read_register(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("offset %0d reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic expect_status(bit [2:0] flags);
    expect_register(1, {29'd0, flags});
    @(posedge clk);
    if (status_error != (flags != 0)) fail($sformatf("status_error %b with STATUS %b", status_error, flags));
  endtask

  function automatic bit [9:0] reset_knot(int i);
    return i * 64 > 1023 ? 10'd1023 : 10'(i * 64);
  endfunction

  // Common steps
  // Release the drivers a quarter clock ahead of the edge that releases rst_n
  task automatic release_reset();
    #(PERIOD_NS * 0.25);
    hold_drivers = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    reset_cycle = cycle;
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    hold_drivers = 1'b1;
    repeat (8) @(posedge clk);
    release_reset();
    @(posedge clk);
  endtask

  // Assert rst_n between clock edges and clear the bench side
  task automatic assert_reset();
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    hold_drivers = 1'b1;
    lines_enable = 1'b0;
    source_enable = 1'b0;
    cfg_valid <= 1'b0;
    source_words.delete();
    stream_pictures.delete();
    stream_first.delete();
    frame_pictures.delete();
    output_picture = null;
    chroma_sequence_base = 0;
    luma_sequence_base = 0;
    frame_near_wraps = '0;
    head = new(SCALER_TAPS);
  endtask

  task automatic pulse_reset(int clocks);
    assert_reset();
    repeat (clocks) @(posedge clk);
    release_reset();
    @(posedge clk);
  endtask

  task automatic expect_frame_register(vpp_picture picture, int line);
    bit interlaced = format_interlaced(picture.format);
    expect_register(2, {6'd0, 10'(line), 13'd0, interlaced & picture.parity[0], 2'(picture.format)},
                    interlaced ? 32'h03FF_0007 : 32'h03FF_0003);
  endtask

  // Stream a picture, fill the stores, then run lines from a frame start
  task automatic run_picture(vpp_picture picture, int lines, int first_checked = 0);
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    check_from = first_checked;
    check_to = lines - 1;
    start_lines();
    wait_strobes(lines);
    wait_lines_idle();
    lines_enable = 1'b0;
  endtask

  // Runs
  task automatic run_workload();
    vpp_picture picture = new(FMT_576I, 0, seed);
    $display("workload: 576i top field, 14 lines");
    initial_reset();
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    start_lines();
    wait_strobes(3);
    wait_line_clock(600);
    expect_frame_register(picture, 2);
    wait_strobes(14);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_checked != 14) fail($sformatf("%0d lines checked, expected 14", lines_checked));
    expect_status(3'b000);
    $display("FIGURE line_clocks %0d", worst_line_clocks);
  endtask

  // Paint the last block of the first block row as a 45 degree edge whose filter sum at pixel
  // (719, 2) lies 2 below a rounding step. That filter reads the clamped pixels past the line
  // end, so an error in them shows in output line 3 at 480p.
  function automatic void paint_corner_edge(vpp_picture picture);
    for (int r = 0; r < 8; r++)
      for (int c = 0; c < 8; c++)
        picture.luma[r][712 + c] = (r < 4 && c < 4) ? 8'd20 : (r >= 4 && c >= 4) ? 8'd197 : 8'd57;
    picture.luma[0][719] = 8'd60;
  endfunction

  task automatic run_formats();
    int formats[3] = '{FMT_480P, FMT_576P, FMT_480I};
    int parities[3] = '{0, 0, 1};
    initial_reset();
    for (int i = 0; i < 3; i++) begin
      vpp_picture picture = new(formats[i], parities[i], seed + i);
      $display("formats: format %0d parity %0d", formats[i], parities[i]);
      paint_corner_edge(picture);
      if (i > 0) pulse_reset(4);
      run_picture(picture, 4);
      frame_pictures.delete();
      expect_status(3'b000);
    end
    if (lines_checked != 12) fail($sformatf("%0d lines checked, expected 12", lines_checked));
  endtask

  task automatic run_backpressure();
    vpp_picture picture = new(FMT_576I, 1, seed + 3);
    int unsigned state = 32'h5EED_0001 ^ seed;
    $display("backpressure: 576i bottom field, random egress ready and source gaps");
    initial_reset();
    source_gap_percent = 30;
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    latency_free_line[4] = 1'b1;
    start_lines();
    for (int line = 0; line < 8; line++) begin
      wait_strobes(line + 1);
      // Stall from the first pixel on, and in line 4 from its strobe on
      if (line != 4) while (!fte_valid[0]) @(posedge clk);
      repeat (LINE_PIXELS + 300) begin
        own_ready <= chance(state, 72);
        @(posedge clk);
      end
      own_ready <= 1'b1;
    end
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_checked != 8) fail($sformatf("%0d lines checked, expected 8", lines_checked));
    if (lines_skipped != 0) fail("a line was skipped");
    expect_status(3'b000);
  endtask

  task automatic run_mixed();
    vpp_picture picture = new(FMT_480I, 0, seed + 12);
    int unsigned state = 32'hC0FF_EE00 ^ seed;
    $display("mixed: 480i top field with lane traffic, egress stalls, source gaps and curve changes");
    initial_reset();
    source_gap_percent = 50;
    lane_traffic = 1'b1;
    lane_valid_percent = 70;
    lane_ready_percent = 80;
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    start_lines();
    for (int line = 0; line < 8; line++) begin
      wait_strobes(line + 1);
      while (!fte_valid[0]) @(posedge clk);
      repeat (LINE_PIXELS + 200) begin
        own_ready <= chance(state, 85);
        @(posedge clk);
      end
      own_ready <= 1'b1;
      wait_line_clock(1900);
      cfg_write_register(0, 32'(line % 2));
      cfg_write_register(16 + 17 * (line % 3) + (next_random(state) % 17), next_random(state));
    end
    wait_lines_idle();
    lines_enable = 1'b0;
    lane_traffic = 1'b0;
    lane_ready_percent = 100;
    repeat (10) @(posedge clk);
    if (lines_checked != 8) fail($sformatf("%0d lines checked, expected 8", lines_checked));
    for (int j = 0; j < 3; j++)
      if (lane_sent[j] != lane_received[j] || lane_sent[j] < 1000)
        fail($sformatf("lane %0d: %0d words sent, %0d received", j, lane_sent[j], lane_received[j]));
    expect_status(3'b000);
  endtask

  task automatic run_lanes();
    $display("lanes: west lanes 0..2 to east lanes 1..3");
    initial_reset();
    lane_traffic = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      case (phase)
        0: begin lane_valid_percent = 100; lane_ready_percent = 100; end
        1: begin lane_valid_percent = 60;  lane_ready_percent = 50;  end
        2: begin lane_valid_percent = 100; lane_ready_percent = 0;   end
        3: begin lane_valid_percent = 100; lane_ready_percent = 30;  end
        4: begin lane_valid_percent = 20;  lane_ready_percent = 90;  end
        default: begin lane_valid_percent = 90; lane_ready_percent = 70; end
      endcase
      repeat (400) @(posedge clk);
      $display("lanes phase %0d: sent %0d %0d %0d, received %0d %0d %0d", phase,
               lane_sent[0], lane_sent[1], lane_sent[2],
               lane_received[0], lane_received[1], lane_received[2]);
    end
    lane_traffic = 1'b0;
    lane_ready_percent = 100;
    repeat (10) @(posedge clk);
    for (int j = 0; j < 3; j++)
      if (lane_sent[j] != lane_received[j] || lane_sent[j] < 500)
        fail($sformatf("lane %0d: %0d words sent, %0d received", j, lane_sent[j], lane_received[j]));
  endtask

  task automatic run_overrun_skip();
    vpp_picture picture = new(FMT_480P, 0, seed + 4);
    $display("overrun_skip: 480p, egress held for more than a line in line 3");
    initial_reset();
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    start_lines();
    wait_strobes(4);
    wait_line_clock(700);
    own_ready <= 1'b0;
    repeat (2500) @(posedge clk);
    own_ready <= 1'b1;
    wait_strobes(7);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_skipped != 1) fail($sformatf("%0d lines skipped, expected 1", lines_skipped));
    if (lines_checked != 6) fail($sformatf("%0d lines checked, expected 6", lines_checked));
    expect_status(3'b001);
    cfg_write_register(1, 32'h1);
    expect_status(3'b000);
  endtask

  task automatic run_underflow();
    vpp_picture picture = new(FMT_576P, 0, seed + 5);
    $display("underflow: 576p, line_start 40 clocks after the stream begins");
    initial_reset();
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    repeat (40) @(posedge clk);
    check_from = 4;
    start_lines();
    wait_strobes(1);
    wait_line_clock(1000);
    expect_status(3'b010);
    wait_strobes(8);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_done != 8) fail($sformatf("%0d lines done, expected 8", lines_done));
    if (lines_checked != 4) fail($sformatf("%0d lines checked, expected 4", lines_checked));
    cfg_write_register(1, 32'h7);
    expect_status(3'b000);
  endtask

  task automatic run_frame_change();
    vpp_picture first = new(FMT_576I, 0, seed + 6);
    vpp_picture second = new(FMT_480I, 0, seed + 7);
    $display("frame_change: 576i top field, then 480i top field");
    initial_reset();
    verbose_lines = 1'b0;
    push_picture(first);
    push_picture(second);
    frame_pictures.push_back(first);
    frame_pictures.push_back(second);
    source_enable = 1'b1;
    preroll();
    for (int line = 4; line < 714; line++) if (line % 16 != 0) unchecked_line[line] = 1'b1;
    start_lines();
    wait_strobes(FRAME_LINES - 20);
    wait_line_clock(600);
    expect_frame_register(first, FRAME_LINES - 21);
    wait_strobes(FRAME_LINES);
    unchecked_line.delete();
    wait_strobes(FRAME_LINES + 1);
    wait_line_clock(600);
    expect_frame_register(second, 0);
    wait_strobes(FRAME_LINES + 6);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_checked != 60) fail($sformatf("%0d lines checked, expected 60", lines_checked));
    expect_status(3'b000);
  endtask

  task automatic run_header_error();
    vpp_picture picture = new(FMT_480P, 0, seed + 8);
    int unsigned state = 32'hABCD_0123;
    $display("header_error: bad headers and junk, then a valid frame");
    initial_reset();
    source_words.push_back(32'hF5A1_0000);
    for (int i = 0; i < 60; i++) source_words.push_back({16'h1234, 16'(next_random(state))});
    source_words.push_back(32'hF5A0_0008);
    for (int i = 0; i < 30; i++) source_words.push_back(next_random(state) | 32'h0000_0100);
    source_enable = 1'b1;
    repeat (300) @(posedge clk);
    if (credits_back != 92) fail($sformatf("%0d words taken of 92 junk words", credits_back));
    expect_status(3'b100);
    cfg_write_register(1, 32'h3);
    expect_status(3'b100);
    run_picture(picture, 4);
    expect_status(3'b100);
    cfg_write_register(1, 32'h4);
    expect_status(3'b000);
    if (lines_checked != 4) fail($sformatf("%0d lines checked, expected 4", lines_checked));
  endtask

  task automatic run_registers();
    vpp_picture picture = new(FMT_576I, 1, seed + 9);
    int unsigned state = 32'h600D_CAFE;
    bit [31:0] written[128];
    $display("registers: reset values, read back, gamma and matrix on pixels");
    initial_reset();

    // Reset values
    for (int address = 0; address < 128; address++) begin
      bit [31:0] expected = 0;
      if (address >= 16 && address < 67) expected = reset_knot((address - 16) % 17);
      expect_register(address, expected);
    end

    // Clear STATUS bit by bit after a bad header
    source_words.push_back(32'h0000_0000);
    source_enable = 1'b1;
    repeat (20) @(posedge clk);
    expect_status(3'b100);
    cfg_write_register(1, 32'hFFFF_FFFB);
    expect_status(3'b100);
    cfg_write_register(1, 32'h0000_0004);
    expect_status(3'b000);

    // Write every offset, then read back
    for (int address = 0; address < 128; address++) begin
      written[address] = next_random(state);
      if (address != 1) cfg_write_register(address, written[address]);
    end
    for (int address = 0; address < 128; address++) begin
      bit [31:0] expected = 0;
      if (address == 0) expected = {31'd0, written[0][0]};
      if (address >= 16 && address < 67) expected = {22'd0, written[address][9:0]};
      if (address != 1) expect_register(address, expected);
    end

    // Pixels with random curves and BT.709, then BT.601 and rising curves
    push_picture(picture);
    frame_pictures.push_back(picture);
    source_enable = 1'b1;
    preroll();
    start_lines();
    wait_strobes(2);
    wait_line_clock(1700);
    expect_frame_register(picture, 1);
    cfg_write_register(0, 32'h0);
    for (int c = 0; c < 3; c++)
      for (int i = 0; i < 17; i++) cfg_write_register(16 + 17 * c + i, 32'(reset_knot(16 - i)));
    wait_strobes(3);
    wait_line_clock(1700);
    cfg_write_register(0, 32'hFFFF_FFFF);
    cfg_write_register(16 + 5, 32'h3FF);
    cfg_write_register(16 + 17 + 9, 32'h0);
    cfg_write_register(16 + 34 + 16, 32'h155);
    wait_strobes(4);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_checked != 4) fail($sformatf("%0d lines checked, expected 4", lines_checked));
    expect_frame_register(picture, 3);
    expect_status(3'b000);
    expect_register(0, 32'h1);
    cfg_write_register(2, 32'hFFFF_FFFF);
    expect_frame_register(picture, 3);
  endtask

  task automatic run_reset();
    vpp_picture first = new(FMT_576P, 0, seed + 10);
    vpp_picture second = new(FMT_480I, 1, seed + 11);
    int lines_before;
    $display("reset: rst_n during a line, streaming and lane traffic, then a new frame at once");
    initial_reset();
    lane_traffic = 1'b1;
    lane_valid_percent = 100;
    lane_ready_percent = 70;
    cfg_write_register(16 + 3, 32'h2A5);
    source_words.push_back(32'h0BAD_0BAD);
    push_picture(first);
    frame_pictures.push_back(first);
    source_enable = 1'b1;
    preroll();
    expect_status(3'b100);
    start_lines();
    wait_strobes(2);
    wait_line_clock(700);
    assert_reset();
    repeat (5) @(posedge clk);

    // First clock after reset: a header and a register write
    push_picture(second);
    frame_pictures.push_back(second);
    source_enable = 1'b1;
    release_reset();
    cfg_issue(1'b1, 0, 32'h1);
    head.matrix = 1'b1;
    repeat (2) @(posedge clk);
    if (first_word_cycle != reset_cycle)
      fail($sformatf("first word after reset offered at clock %0d, reset ended at %0d", first_word_cycle, reset_cycle));
    expect_register(16 + 3, 32'(reset_knot(3)));
    expect_status(3'b000);
    expect_register(2, 32'h0);
    preroll();
    check_from = 0;
    check_to = 3;
    lines_before = lines_checked;
    start_lines();
    wait_strobes(4);
    wait_lines_idle();
    lines_enable = 1'b0;
    if (lines_checked != lines_before + 4)
      fail($sformatf("%0d lines checked after reset, expected 4", lines_checked - lines_before));
    expect_register(0, 32'h1);
    expect_status(3'b000);
    lane_traffic = 1'b0;
    lane_ready_percent = 100;
    repeat (10) @(posedge clk);
    for (int j = 0; j < 3; j++)
      if (lane_count[j] != 0 || lane_received[j] < 1000)
        fail($sformatf("lane %0d: %0d words left, %0d received", j, lane_count[j], lane_received[j]));
  endtask

  // Memory test
  // Edge 0 samples mbist_start at the slice's input register. The controller takes the start at
  // edge 1, and done rises with busy falling at edge 20N + 4, N = 1,024 (Arvensis-VPP
  // specification, Memory test).
  localparam int MBIST_CLOCKS = 20 * 1024 + 4;
  localparam int MBIST_SECOND_START = 1000;
  localparam int MBIST_DONE_HOLD = 300;
  localparam int MBIST_RESET_AT = 5000;

  int mbist_reports = 0;

  function automatic void mbist_mismatch(int k, string what);
    mbist_reports++;
    if (mbist_reports <= 5)
      fail($sformatf("memory test, clock %0d after the start: %s (busy %b, done %b, fail %b, fail_addr %0d)",
                     k, what, mbist_busy, mbist_done, mbist_fail, mbist_fail_addr));
    else
      errors++;
  endfunction

  // Pulse mbist_start for one clock on falling edges, and return the edge that samples it
  task automatic pulse_mbist_start(output int sampled);
    @(negedge clk);
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    sampled = cycle;
  endtask

  // Follow a test clock by clock from the edge that sampled its start
  // Outputs are read on falling edges, so clock k shows what edge k of the test loaded. A second
  // start while busy and a reset are placed by clock; a reset ends the follow.
  task automatic follow_mbist(int started, bit done_before, int second_start, int reset_at,
                              output int clocks);
    bit seen_done = 1'b0;
    int k;
    clocks = -1;
    while (!seen_done) begin
      k = cycle - started;

      // Check the outputs of clock k
      if (mbist_fail != 4'd0 || mbist_fail_addr != 10'd0) mbist_mismatch(k, "a fail in a passing test");
      if (k == 0) begin
        if (mbist_busy) mbist_mismatch(k, "busy before the controller takes the start");
        if (mbist_done != done_before) mbist_mismatch(k, "done changed before the controller takes the start");
      end else if (mbist_done) begin
        seen_done = 1'b1;
        clocks = k;
        if (mbist_busy) mbist_mismatch(k, "busy still high with done");
      end else if (!mbist_busy) begin
        mbist_mismatch(k, "busy low before done");
      end
      if (k >= MBIST_CLOCKS + 2 * MBIST_SECOND_START && !seen_done) begin
        fail($sformatf("memory test: no done %0d clocks after the start", k));
        break;
      end

      // Start again while busy
      if (k == second_start - 1) mbist_start = 1'b1;
      if (k == second_start) mbist_start = 1'b0;

      if (k == reset_at) break;
      if (!seen_done) @(negedge clk);
    end
  endtask

  // Expect done to stay, with busy low and no fail
  task automatic expect_mbist_done(int clocks);
    repeat (clocks) begin
      @(negedge clk);
      if (!mbist_done || mbist_busy || mbist_fail != 4'd0 || mbist_fail_addr != 10'd0) begin
        fail($sformatf("memory test result did not hold: busy %b, done %b, fail %b, fail_addr %0d",
                       mbist_busy, mbist_done, mbist_fail, mbist_fail_addr));
        break;
      end
    end
  endtask

  task automatic check_mbist_clocks(string test, int clocks);
    if (clocks < 0) return;
    $display("%s: done %0d clocks after the edge that sampled mbist_start", test, clocks);
    if (clocks != MBIST_CLOCKS)
      fail($sformatf("%s: done rose %0d clocks after the edge that sampled mbist_start, expected %0d",
                     test, clocks, MBIST_CLOCKS));
  endtask

  task automatic run_mbist();
    vpp_picture picture = new(FMT_576P, 0, seed + 13);
    int started;
    int clocks;
    int unused;
    int errors_before;
    mbist_expect_idle = 1'b0;
    $display("mbist: two tests, a start while busy, a reset in mid-test, then a stream");
    initial_reset();
    @(negedge clk);
    if ({mbist_busy, mbist_done, mbist_fail, mbist_fail_addr} != '0)
      fail($sformatf("memory test outputs after reset: busy %b, done %b, fail %b, fail_addr %0d",
                     mbist_busy, mbist_done, mbist_fail, mbist_fail_addr));

    // First test, started again while busy
    pulse_mbist_start(started);
    follow_mbist(started, 1'b0, MBIST_SECOND_START, -1, clocks);
    check_mbist_clocks("first test", clocks);
    $display("FIGURE mbist_clocks %0d", clocks);
    expect_mbist_done(MBIST_DONE_HOLD);

    // Second test from done
    pulse_mbist_start(started);
    follow_mbist(started, 1'b1, -1, -1, clocks);
    check_mbist_clocks("second test", clocks);
    expect_mbist_done(MBIST_DONE_HOLD);

    // Reset in mid-test
    pulse_mbist_start(started);
    follow_mbist(started, 1'b1, -1, MBIST_RESET_AT, unused);
    assert_reset();
    #1;
    if ({mbist_busy, mbist_done, mbist_fail, mbist_fail_addr} != '0)
      fail($sformatf("memory test outputs in reset: busy %b, done %b, fail %b, fail_addr %0d",
                     mbist_busy, mbist_done, mbist_fail, mbist_fail_addr));
    repeat (4) @(posedge clk);

    // Start in the first clock after the reset
    // reset_cycle counts the clocks before the edge that releases rst_n, so the first edge after
    // the reset is reset_cycle + 2.
    release_reset();
    pulse_mbist_start(started);
    if (started != reset_cycle + 2)
      fail($sformatf("start sampled at edge %0d, the first edge after the reset is %0d", started, reset_cycle + 2));
    follow_mbist(started, 1'b0, -1, -1, clocks);
    check_mbist_clocks("test after the reset", clocks);
    expect_mbist_done(MBIST_DONE_HOLD);

    // Stream after the test, with no reset
    errors_before = errors;
    run_picture(picture, 4);
    if (lines_checked != 4) fail($sformatf("%0d lines checked after the test, expected 4", lines_checked));
    // Report the stream's errors past the report limit too
    if (errors != errors_before) begin
      $display("ERROR cycle %0d: stream after the test: %0d errors", cycle, errors - errors_before);
      errors++;
    end
    expect_status(3'b000);
    expect_mbist_done(1);
  endtask

  // Run whole frames until the chroma line count has passed 8,192, so that the count's bit 13
  // is set in the output side's release target. Every active line is compared with the model.
  // The frames are mostly 576p, which has the most chroma lines, with a frame of each other
  // format in every eight. +frames=N cuts the plan short.
  localparam int PAST_COUNT_LINES = 64;

  task automatic run_long_chroma();
    int formats[$];
    int parities[$];
    int planned = 0;
    int frame_limit = 0;
    int queued = 0;
    int minimum_past;

    // Plan frames until the last ends past the count
    void'($value$plusargs("frames=%d", frame_limit));
    while (planned < CHROMA_COUNT + PAST_COUNT_LINES && (frame_limit == 0 || formats.size() < frame_limit)) begin
      int f = formats.size();
      formats.push_back(long_run_format(f));
      parities.push_back(long_run_parity(f));
      planned += format_source_lines(formats[f]) / 2;
    end
    $display("long_chroma: %0d frames with %0d chroma lines", formats.size(), planned);
    watchdog_cycles = cycle + formats.size() * FRAME_LINES * LINE_CLOCKS + 100000;

    initial_reset();
    line_reports = 1'b0;
    while (queued < 2 && queued < formats.size()) queue_planned_frame(queued, formats, parities, seed + 100);
    source_enable = 1'b1;
    preroll();
    start_lines();

    for (int f = 0; f < formats.size(); f++) begin
      // Queue one more frame once this one shows, and forget the frames before it
      wait_strobes(f * FRAME_LINES + 2);
      if (queued < formats.size()) queue_planned_frame(queued, formats, parities, seed + 100);
      forget_shown_frames();

      // Check the flags in the blanking lines
      wait_strobes(f * FRAME_LINES + ACTIVE_LINES + 2);
      wait_line_clock(600);
      expect_status(3'b000);
      $display("frame %0d (format %0d) done at clock %0d: chroma lines %0d to %0d, %0d lines checked, %0d errors",
               f, formats[f], cycle, chroma_sequence_base, chroma_sequence_base + output_picture.chroma_lines - 1,
               lines_checked, errors);
      if (errors > 0) begin
        $display("long_chroma: stopped after frame %0d on its errors", f);
        break;
      end
    end
    stop_lines();

    // Expect every active line checked, and enough of them past the count
    minimum_past = PAST_COUNT_LINES * ACTIVE_LINES / (format_source_lines(FMT_576P) / 2);
    if (lines_checked != formats.size() * ACTIVE_LINES)
      fail($sformatf("%0d lines checked, expected %0d", lines_checked, formats.size() * ACTIVE_LINES));
    if (lines_skipped != 0) fail($sformatf("%0d lines skipped", lines_skipped));
    if (lines_past_count < minimum_past)
      fail($sformatf("%0d lines checked past chroma line %0d, expected at least %0d", lines_past_count,
                     CHROMA_COUNT, minimum_past));
    expect_status(3'b000);
    $display("TOTAL frames %0d, lines checked %0d, chroma lines released %0d", formats.size(), lines_checked,
             chroma_sequence_base + (output_picture != null ? output_picture.chroma_lines : 0));
    $display("TOTAL lines checked past chroma line %0d: %0d, highest lowest needed chroma line of a checked line %0d",
             CHROMA_COUNT, lines_past_count, highest_chroma_checked);
  endtask

  task automatic queue_frame(vpp_picture picture);
    push_picture(picture);
    frame_pictures.push_back(picture);
  endtask

  // Queue planned frame number queued, with its own picture seed, and count it
  task automatic queue_planned_frame(ref int queued, input int formats[$], input int parities[$],
                                     input int seed_base);
    vpp_picture picture = new(formats[queued], parities[queued], seed_base + queued);
    queue_frame(picture);
    queued++;
  endtask

  // Forget the source pictures of the frames before the one that shows
  task automatic forget_shown_frames();
    while (stream_pictures.size() > 0 && stream_pictures[0] != output_picture) begin
      void'(stream_pictures.pop_front());
      void'(stream_first.pop_front());
    end
  endtask

  // Format schedule of the long runs: mostly 576p, the format with the most lines, with a frame
  // of each other format in every eight, and the interlaced parities alternating
  function automatic int long_run_format(int f);
    case (f % 8)
      3:       return FMT_480I;
      5:       return FMT_480P;
      7:       return FMT_576I;
      default: return FMT_576P;
    endcase
  endfunction

  function automatic int long_run_parity(int f);
    case (f % 8)
      3:       return f / 8 % 2;
      7:       return 1 - f / 8 % 2;
      default: return 0;
    endcase
  endfunction

  // Sequence registers of a drained slice
  // After whole frames with nothing more queued, every line count, written count, release
  // target and released count of the slice equals the lines taken since reset modulo 65,536,
  // and every slot counter equals it modulo 5. The header bases and slots, and the output
  // side's frame bases and slots, still hold the first line of the last frame. The frame id is
  // the frame count modulo 2 and the header sequence the frame count modulo 256. Chroma counts
  // are half the luma counts, because every format has half as many chroma lines as lines.
  // The plan's margins are left out: each strobe recomputes them from the written counts and
  // bases before the underflow check reads them. Every other register is frame local and is
  // loaded again by the next header or frame start.
  typedef enum {
    FRAME_PARITY, FRAME_COUNT, LUMA, LUMA_SLOT, CHROMA, CHROMA_SLOT,
    LUMA_BEFORE, LUMA_BEFORE_SLOT, CHROMA_BEFORE, CHROMA_BEFORE_SLOT
  } sequence_kind_t;

  function automatic int sequence_value(sequence_kind_t kind, int frames, int luma, int last_lines);
    int chroma = luma / 2;
    int luma_before = luma - last_lines;
    int chroma_before = chroma - last_lines / 2;
    case (kind)
      FRAME_PARITY:       return frames % 2;
      FRAME_COUNT:        return frames % 256;
      LUMA:               return luma % SEQUENCE_COUNT;
      LUMA_SLOT:          return luma % 5;
      CHROMA:             return chroma % SEQUENCE_COUNT;
      CHROMA_SLOT:        return chroma % 5;
      LUMA_BEFORE:        return luma_before % SEQUENCE_COUNT;
      LUMA_BEFORE_SLOT:   return luma_before % 5;
      CHROMA_BEFORE:      return chroma_before % SEQUENCE_COUNT;
      default:            return chroma_before % 5;
    endcase
  endfunction

  // Reach the slice's sequence registers only in the long-run build
  // Sign-off builds the bench without this access, so the wrap runs then fail at their first
  // preload or drain check.
`ifdef VPP_SEQUENCE_ACCESS
`include "vpp_slice_sequence.svh"
`else
  task automatic visit_sequence_registers(bit write, int frames, int luma, int last_lines);
    fail("the sequence registers need the bench built by tests/slice_bench.sh");
  endtask

  task automatic check_drained(string where, int frames, int luma, int last_lines);
    fail($sformatf("%s: the sequence registers need the bench built by tests/slice_bench.sh", where));
  endtask
`endif

  // Load the sequence registers of a slice drained after a number of frames
  // The state must be reachable: every format has a multiple of 48 lines, and the lines of the
  // frames before the last must lie between 240 and 576 a frame.
  task automatic preload_drained(int frames, int luma, int last_lines);
    if (luma % 48 != 0 || !(last_lines inside {240, 288, 480, 576}) ||
        luma - last_lines < 240 * (frames - 1) || luma - last_lines > 576 * (frames - 1))
      fail($sformatf("no run of %0d frames ends at deblocked line %0d after a frame of %0d lines",
                     frames, luma, last_lines));
    @(negedge clk);
    visit_sequence_registers(1'b1, frames, luma, last_lines);
    luma_sequence_base = luma;
    chroma_sequence_base = luma / 2;
    frames_taken = frames;
    luma_taken = luma;
    @(posedge clk);
    check_drained("preload", frames, luma, last_lines);
  endtask

  // Wrap runs
  localparam int SOURCE_GAP_PERCENT = 30;
  localparam int SINK_READY_PERCENT = 80;
  localparam int DRAIN_FRAMES = 100;

  int          wrap_formats[$];
  int          wrap_parities[$];
  int          wrap_luma_base[$];
  int          luma_planned = 0;
  int unsigned sink_state = 32'h51C4_0B0E;

  function automatic void plan_frame(int format, int parity);
    wrap_formats.push_back(format);
    wrap_parities.push_back(parity);
    wrap_luma_base.push_back(luma_planned);
    luma_planned += format_source_lines(format);
  endfunction

  // Wait for a number of strobes with the egress refusing words at random
  task automatic wait_strobes_stalled(int count);
    while (strobes < count) begin
      own_ready <= chance(sink_state, SINK_READY_PERCENT);
      @(posedge clk);
    end
    own_ready <= 1'b1;
  endtask

  task automatic start_traffic();
    source_gap_percent = SOURCE_GAP_PERCENT;
    lane_traffic = 1'b1;
    lane_valid_percent = 70;
    lane_ready_percent = 80;
  endtask

  task automatic stop_traffic();
    lane_traffic = 1'b0;
    lane_ready_percent = 100;
    repeat (10) @(posedge clk);
    for (int j = 0; j < 3; j++)
      if (lane_sent[j] != lane_received[j] || lane_count[j] != 0)
        fail($sformatf("lane %0d: %0d words sent, %0d received", j, lane_sent[j], lane_received[j]));
  endtask

  // Show planned frames first to first + count - 1 from a drained slice, then drain it again
  // Every line is compared pixel by pixel, and each frame's flags and frame register are read in
  // its blanking lines.
  task automatic show_frames(int first, int count);
    int queued = first;
    int last = first + count - 1;

    if (wrap_luma_base[first] != luma_taken)
      fail($sformatf("frame %0d planned at deblocked line %0d, the slice is at %0d", first,
                     wrap_luma_base[first], luma_taken));
    while (queued < first + 2 && queued <= last) queue_planned_frame(queued, wrap_formats, wrap_parities, seed + 200);
    source_enable = 1'b1;
    preroll();
    check_from = 0;
    check_to = ACTIVE_LINES - 1;
    start_lines();

    for (int f = 0; f < count; f++) begin
      // Queue one more frame once this one shows, and forget the frames before it
      wait_strobes_stalled(f * FRAME_LINES + 2);
      if (queued <= last) queue_planned_frame(queued, wrap_formats, wrap_parities, seed + 200);
      forget_shown_frames();

      // Check the flags and the frame register in the blanking lines
      wait_strobes_stalled(f * FRAME_LINES + ACTIVE_LINES + 2);
      wait_line_clock(600);
      expect_status(3'b000);
      expect_frame_register(output_picture, ACTIVE_LINES + 1);
      $display("frame %0d (format %0d) done at clock %0d: deblocked lines %0d to %0d, chroma lines %0d to %0d, %0d lines compared, %0d errors",
               first + f, wrap_formats[first + f], cycle, luma_sequence_base,
               luma_sequence_base + output_picture.lines - 1, chroma_sequence_base,
               chroma_sequence_base + output_picture.chroma_lines - 1, lines_checked, errors);
      if (errors > 0) begin
        $display("stopped after frame %0d on its errors", first + f);
        stop_lines();
        return;
      end
    end

    // Drain through the last blanking line
    wait_strobes_stalled(count * FRAME_LINES);
    stop_lines();
    frames_taken += count;
    luma_taken = wrap_luma_base[last] + format_source_lines(wrap_formats[last]);
    check_drained($sformatf("frame %0d", last), frames_taken, luma_taken, format_source_lines(wrap_formats[last]));
  endtask

  // Expect every wrap crossed, with a frame of compared lines on each side
  task automatic check_wraps(int frames);
    for (int w = 0; w < WRAPS; w++) begin
      $display("TOTAL wrap at %s: %0d lines compared before, %0d across, %0d after", wrap_name(w),
               wrap_before[w], wrap_across[w], wrap_after[w]);
      if (wrap_differing[w] > 0)
        $display("TOTAL lines near the wrap at %s that differ from the model: %0d", wrap_name(w),
                 wrap_differing[w]);
      if (wrap_before[w] < ACTIVE_LINES || wrap_across[w] == 0 || wrap_after[w] < ACTIVE_LINES)
        fail($sformatf("wrap at %s not crossed with a frame compared on each side", wrap_name(w)));
    end
    if (lines_done != frames * ACTIVE_LINES)
      fail($sformatf("%0d lines done, expected %0d", lines_done, frames * ACTIVE_LINES));
    if (lines_skipped != 0) fail($sformatf("%0d lines skipped", lines_skipped));
    if (lines_checked != lines_done) fail($sformatf("%0d of %0d lines compared", lines_checked, lines_done));
    $display("TOTAL frames planned %0d, lines done %0d, compared %0d, deblocked lines %0d, chroma lines %0d, clocks %0d",
             frames, lines_done, lines_checked, luma_taken, luma_taken / 2, cycle);
  endtask

  // Run frames from reset through both wraps of the deblocked line count and the wrap of the
  // chroma line count, which falls in the second, with no register preloaded. The formats follow
  // long_chroma, so the wraps fall in frames 134 (576p) and 269 (480p). The slice is drained and
  // its sequence registers checked every 100 frames and at the end. +frames=N cuts the plan short.
  task automatic run_wrap_full();
    int frame_limit = 0;
    void'($value$plusargs("frames=%d", frame_limit));
    while (luma_planned < 2 * SEQUENCE_COUNT + 2 * NEAR_LINES &&
           (frame_limit == 0 || wrap_formats.size() < frame_limit)) begin
      int f = wrap_formats.size();
      plan_frame(long_run_format(f), long_run_parity(f));
    end
    $display("wrap_full: %0d frames, %0d deblocked lines", wrap_formats.size(), luma_planned);
    watchdog_cycles = wrap_formats.size() * FRAME_LINES * LINE_CLOCKS +
                      (wrap_formats.size() / DRAIN_FRAMES + 1) * 100000;
    line_reports = 1'b0;
    initial_reset();
    start_traffic();
    for (int first = 0; first < wrap_formats.size() && errors == 0; first += DRAIN_FRAMES)
      show_frames(first, first + DRAIN_FRAMES <= wrap_formats.size() ? DRAIN_FRAMES : wrap_formats.size() - first);
    stop_traffic();
    expect_status(3'b000);
    check_wraps(wrap_formats.size());
  endtask

  // Run the frames around the wraps from preloaded sequence registers, in two parts with a reset
  // between them. The first starts after 254 frames of 480i and 480p (238 and 16) and crosses
  // deblocked line 65,536, chroma line 32,768 and header sequence 255. The second starts after
  // 300 frames of 480i, 576i and 576p (123, 4 and 173) and crosses deblocked line 131,072 and
  // chroma line 65,536. See visit_sequence_registers for the preloaded registers.
  task automatic run_wrap();
    $display("wrap: preloaded sequence registers, three frames across each wrap");
    watchdog_cycles = 6 * FRAME_LINES * LINE_CLOCKS + 400000;
    line_reports = 1'b0;
    initial_reset();
    preload_drained(254, 64800, 240);
    luma_planned = 64800;
    plan_frame(FMT_576I, 1);
    plan_frame(FMT_480P, 0);
    plan_frame(FMT_480I, 0);
    start_traffic();
    show_frames(0, 3);
    stop_traffic();

    // Skip the second part after errors in the first
    if (errors == 0) begin
      pulse_reset(4);
      preload_drained(300, 130320, 576);
      luma_planned = 130320;
      plan_frame(FMT_576P, 0);
      plan_frame(FMT_576I, 1);
      plan_frame(FMT_480P, 0);
      start_traffic();
      show_frames(3, 3);
      stop_traffic();
      expect_status(3'b000);
    end
    check_wraps(6);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period_ns) &&
        (period_ns < PERIOD_NS - 0.0005 || period_ns > PERIOD_NS + 0.0005)) begin
      fail($sformatf("+period_ns=%0.3f, but the bench was built for %0.3f ns", period_ns, PERIOD_NS));
      finish_run();
    end
    head = new(SCALER_TAPS);
    case (test_name)
      "workload":     watchdog_cycles = 100000;
      "formats":      watchdog_cycles = 150000;
      "backpressure": watchdog_cycles = 100000;
      "lanes":        watchdog_cycles = 10000;
      "mixed":        watchdog_cycles = 100000;
      "overrun_skip": watchdog_cycles = 100000;
      "underflow":    watchdog_cycles = 100000;
      "frame_change": watchdog_cycles = 2100000;
      "header_error": watchdog_cycles = 100000;
      "registers":    watchdog_cycles = 100000;
      "reset":        watchdog_cycles = 100000;
      "mbist":        watchdog_cycles = 200000;
      "long_chroma":  watchdog_cycles = 100000;
      "wrap":         watchdog_cycles = 100000;
      "wrap_full":    watchdog_cycles = 100000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("run %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);
    check_chroma_release = test_name inside {"workload", "formats", "backpressure", "mixed", "underflow",
                                             "frame_change", "header_error", "long_chroma", "wrap",
                                             "wrap_full"};
    case (test_name)
      "workload":     run_workload();
      "formats":      run_formats();
      "backpressure": run_backpressure();
      "lanes":        run_lanes();
      "mixed":        run_mixed();
      "overrun_skip": run_overrun_skip();
      "underflow":    run_underflow();
      "frame_change": run_frame_change();
      "header_error": run_header_error();
      "registers":    run_registers();
      "mbist":        run_mbist();
      "long_chroma":  run_long_chroma();
      "wrap":         run_wrap();
      "wrap_full":    run_wrap_full();
      default:        run_reset();
    endcase
    repeat (20) @(posedge clk);
    $display("%0d lines done, %0d checked pixel by pixel, %0d skipped, %0d clocks",
             lines_done, lines_checked, lines_skipped, cycle);
    if (check_chroma_release) begin
      $display("chroma release: %0d records due after the grace, %0d late", chroma_records_due,
               chroma_records_late);
      // Demand a due record at two taps only
      // At four taps the deblocked store, not the chroma store, holds the input back, so a
      // chroma record need never wait for its slot.
      if (chroma_records_due == 0 && SCALER_TAPS == 2)
        fail("no chroma record came due in the checked lines");
    end
    finish_run();
  end

endmodule
