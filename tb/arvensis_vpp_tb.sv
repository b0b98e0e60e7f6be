// Arvensis-VPP top testbench

`timescale 1ns/1ps

module arvensis_vpp_tb;

  import vpp_model_pkg::*;

  localparam int HEADS       = 4;
  localparam int SCALER_TAPS = vpp_config_pkg::SCALER_TAPS;  // the build's configuration
  localparam int LINE_TIME   = 2400;
  localparam int ACTIVE_LINES = 720;
  localparam int FRAME_LINES  = 750;
  localparam int LINE_PIXELS = 1280;
  localparam int LINE_LIMIT  = 1600;
  localparam int FIRST_PIXEL = 136;
  localparam int MAX_LINES   = 48;
  localparam int LONG_FRAMES = 2;
  localparam int LONG_LINES  = LONG_FRAMES * FRAME_LINES + 12;
  localparam int TRACKED     = LONG_LINES;
  localparam int PREFILL_LOW   = 1000;
  localparam int PREFILL_WORDS = 3000;

  localparam int SINK_ON     = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_HOLD   = 2;

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CORE_STATUS = 12'h00C;

  localparam int REG_CONTROL = 0;
  localparam int REG_STATUS  = 1;
  localparam int REG_FRAME   = 2;
  localparam int REG_GAMMA   = 16;

  localparam logic [31:0] ID_VALUE = 32'h5650_0001;

  // Memory test registers, test times and units (bit h slice h, bit 4 the FIFOs)
  localparam logic [11:0] ADDR_MBIST_START          = 12'h100;
  localparam logic [11:0] ADDR_MBIST_STATUS         = 12'h104;
  localparam logic [11:0] ADDR_MBIST_FAIL           = 12'h108;
  localparam logic [11:0] ADDR_MBIST_FAIL_ADDR      = 12'h10C;
  localparam logic [11:0] ADDR_MBIST_FIFO_FAIL_ADDR = 12'h11C;
  localparam logic [11:0] ADDR_MBIST_LAST           = 12'h13C;
  localparam int MBIST_UNITS        = 5;
  localparam int FIFO_UNIT          = 4;
  localparam int MBIST_SLICE_CLOCKS = 20486;
  localparam int MBIST_FIFO_CLOCKS  = 5124;

  // Clocks and ports
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  period_ns = 9.259;
  longint cycle = 0;

  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        line_lock = 1'b0;
  logic        in_valid  = 1'b0;
  logic [1:0]  in_head   = '0;
  logic [31:0] in_data   = '0;
  wire  [3:0]  in_ready;
  wire  [3:0]  eg_valid;
  wire  [31:0] eg_data [HEADS];
  logic [3:0]  eg_ready  = '0;
  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [11:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire         irq;
  wire  [5:0]  scan_out;

  // The ingress inputs reach the ports a picosecond after the clock block below writes them, in a
  // time step of their own. Written straight to the ports, the gate-level simulation of the top's
  // netlist computed the input decode of the memory test registers from the block's first
  // assignment to in_valid (0) and missed every word to heads 0 and 1 there; the RTL run did not.
  wire        port_line_lock;
  wire        port_in_valid;
  wire [1:0]  port_in_head;
  wire [31:0] port_in_data;
  assign #0.001 port_line_lock = line_lock;
  assign #0.001 port_in_valid = in_valid;
  assign #0.001 port_in_head = in_head;
  assign #0.001 port_in_data = in_data;

  arvensis_vpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_lock (port_line_lock),
    .in_valid  (port_in_valid),
    .in_head   (port_in_head),
    .in_data   (port_in_data),
    .in_ready  (in_ready),
    .eg0_valid (eg_valid[0]),
    .eg0_data  (eg_data[0]),
    .eg0_ready (eg_ready[0]),
    .eg1_valid (eg_valid[1]),
    .eg1_data  (eg_data[1]),
    .eg1_ready (eg_ready[1]),
    .eg2_valid (eg_valid[2]),
    .eg2_data  (eg_data[2]),
    .eg2_ready (eg_ready[2]),
    .eg3_valid (eg_valid[3]),
    .eg3_data  (eg_data[3]),
    .eg3_ready (eg_ready[3]),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (6'd0),
    .scan_out  (scan_out)
  );

  // Generate the core clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Generate the APB clock at 50 MHz with an odd phase
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Errors and progress
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Streams and models of the four heads
  vpp_picture    picture [HEADS];
  vpp_head_model model   [HEADS];
  int            stream_words [HEADS];
  int            word_index   [HEADS];
  int            word_limit   [HEADS];
  int            stream_origin [HEADS];
  vpp_picture    stream_queue [HEADS][$];
  bit [31:0]     lead_words   [HEADS][$];
  bit            reader_on = 1'b0;
  int            reader_percent = 94;

  function automatic string format_name(int format, int parity);
    case (format)
      FMT_480P: return "480p";
      FMT_576P: return "576p";
      FMT_480I: return parity ? "480i bottom" : "480i top";
      default:  return parity ? "576i bottom" : "576i top";
    endcase
  endfunction

  task automatic setup_head(int h, int format, int parity, int seed);
    picture[h] = new(format, parity, seed);
    model[h] = new(SCALER_TAPS);
    model[h].load(picture[h]);
    stream_words[h] = picture[h].num_words();
    word_index[h] = 0;
    word_limit[h] = 32'h7FFF_FFFF;
    stream_origin[h] = 0;
    stream_queue[h].delete();
    lead_words[h].delete();
    note($sformatf("head %0d streams %s, seed %0d", h, format_name(format, parity), seed));
  endtask

  // Take the next stream word of head h. The picture repeats unless another is queued behind it.
  function automatic logic [31:0] next_stream_word(int h);
    logic [31:0] word;
    if (stream_queue[h].size() > 0 && word_index[h] - stream_origin[h] == stream_words[h]) begin
      picture[h] = stream_queue[h].pop_front();
      stream_words[h] = picture[h].num_words();
      stream_origin[h] = word_index[h];
    end
    word = picture[h].stream_word((word_index[h] - stream_origin[h]) % stream_words[h]);
    word_index[h]++;
    return word;
  endfunction

  // Line lock and line tracking
  bit     lock_on = 1'b0;
  longint next_strobe = 0;
  longint lone_strobe = -1;
  int     strobe_gap = LINE_TIME;
  int     strobe_total = 0;
  int     strobe_limit = 32'h7FFF_FFFF;
  int     strobe_count = 0;
  bit     tracking_on = 1'b1;
  int     tracked_lines = MAX_LINES;
  longint strobe_cycle [TRACKED + 8];

  bit     line_seen     [HEADS][TRACKED];
  int     line_pixels   [HEADS][TRACKED];
  longint line_first    [HEADS][TRACKED];
  longint line_last     [HEADS][TRACKED];
  bit     line_expected [HEADS][TRACKED];
  bit     pixel_check   [HEADS][TRACKED];
  int     line_mismatch [HEADS][TRACKED];
  bit     timing_check  [HEADS][TRACKED];
  int     current_line  [HEADS];
  int     pixel_index   [HEADS];
  int     mismatches    [HEADS];
  longint words_out     [HEADS];
  int     switch_line     [HEADS];
  bit     switch_seen     [HEADS];
  longint switch_deadline [HEADS];

  // Models of each frame and the strobes that gave a frame start, for the long run
  bit            frames_on = 1'b0;
  vpp_picture    frame_picture [HEADS][LONG_FRAMES + 1];
  vpp_head_model frame_model   [HEADS][LONG_FRAMES + 1];
  int            frame_starts  [HEADS][$];

  // Expected egress word of pixel j in the line of strobe label
  function automatic logic [31:0] model_word(int h, int label, int j);
    if (frames_on) return frame_model[h][label / FRAME_LINES].egress_word(label % FRAME_LINES, j);
    return model[h].egress_word(label, j);
  endfunction

  function automatic void clear_tracking();
    strobe_count = 0;
    for (int k = 0; k < TRACKED + 8; k++) strobe_cycle[k] = 0;
    for (int h = 0; h < HEADS; h++) begin
      current_line[h] = -1;
      pixel_index[h] = 0;
      mismatches[h] = 0;
      switch_line[h] = -1;
      switch_seen[h] = 1'b0;
      frame_starts[h].delete();
      for (int l = 0; l < TRACKED; l++) begin
        line_seen[h][l] = 1'b0;
        line_pixels[h][l] = 0;
        line_mismatch[h][l] = 0;
        line_first[h][l] = 0;
        line_last[h][l] = 0;
        line_expected[h][l] = 1'b1;
        pixel_check[h][l] = 1'b1;
        timing_check[h][l] = 1'b1;
      end
    end
  endfunction

  // Find the last strobe sampled before clock t
  function automatic int line_at(longint t);
    for (int k = strobe_count - 1; k >= 0; k--)
      if (k < TRACKED + 8 && strobe_cycle[k] < t) return k;
    return -1;
  endfunction

  // Check one egress word against the model
  function automatic void accept_word(int h, logic [31:0] word, longint t);
    int label;
    logic [31:0] expected;
    logic [31:0] mask;

    words_out[h]++;
    if (!tracking_on) return;
    if (word[30]) begin
      if (current_line[h] >= 0 && pixel_index[h] != LINE_PIXELS)
        fail($sformatf("head %0d: line %0d cut after %0d pixels", h, current_line[h], pixel_index[h]));
      label = line_at(t);
      if (label < 0) begin
        fail($sformatf("head %0d: line start before any line_lock", h));
        current_line[h] = -1;
        return;
      end
      if (label >= tracked_lines) begin
        fail($sformatf("head %0d: line %0d beyond the tracked lines", h, label));
        current_line[h] = -1;
        return;
      end
      if (label <= current_line[h] || line_seen[h][label])
        fail($sformatf("head %0d: second start of line %0d", h, label));
      if (frames_on && label % FRAME_LINES >= ACTIVE_LINES)
        fail($sformatf("head %0d: line start at strobe %0d, in blanking line %0d", h, label, label % FRAME_LINES));
      if (word[31]) frame_starts[h].push_back(label);
      if (frames_on && word[31] && label % FRAME_LINES != 0)
        fail($sformatf("head %0d: frame start at strobe %0d, expected at %0d", h, label,
                       (label + FRAME_LINES / 2) / FRAME_LINES * FRAME_LINES));
      if (frames_on && !word[31] && label % FRAME_LINES == 0)
        fail($sformatf("head %0d: no frame start at strobe %0d", h, label));
      current_line[h] = label;
      pixel_index[h] = 0;
      line_seen[h][label] = 1'b1;
      line_first[h][label] = t;
    end else if (current_line[h] < 0 || pixel_index[h] >= LINE_PIXELS) begin
      fail($sformatf("head %0d: word %h outside a line", h, word));
      return;
    end

    label = current_line[h];
    if (pixel_check[h][label] && label == switch_line[h]) begin
      logic [31:0] previous;
      expected = model[h].egress_word(label, pixel_index[h]);
      model[h].matrix = ~model[h].matrix;
      previous = model[h].egress_word(label, pixel_index[h]);
      model[h].matrix = ~model[h].matrix;
      mask = 32'hFFFF_FFFF;
      if (word == expected && previous != expected) switch_seen[h] = 1'b1;
      if (word == previous && !switch_seen[h] && (t <= switch_deadline[h] || previous == expected)) expected = previous;
    end else if (pixel_check[h][label]) begin
      expected = model_word(h, label, pixel_index[h]);
      mask = 32'hFFFF_FFFF;
    end else begin
      expected = model_word(h, label, pixel_index[h]);
      mask = 32'hC000_0000;
      if (word != expected) line_mismatch[h][label]++;
    end
    if ((word & mask) != (expected & mask)) begin
      mismatches[h]++;
      if (mismatches[h] <= 5)
        fail($sformatf("head %0d line %0d pixel %0d: got %h, expected %h", h, label, pixel_index[h], word, expected));
      else
        errors++;
    end

    line_pixels[h][label]++;
    if (pixel_index[h] == LINE_PIXELS - 1) line_last[h][label] = t;
    pixel_index[h]++;
  endfunction

  // Egress sinks
  int     sink_mode     [HEADS];
  int     pause_left    [HEADS];
  int     pause_percent [HEADS];
  int     drop_pixel    [HEADS];
  int     dropped_line  [HEADS];
  bit     hold_armed    [HEADS];
  int     hold_line     [HEADS];
  int     hold_pixel    [HEADS];
  bit     offer_held    [HEADS];
  logic [31:0] offer_word [HEADS];
  bit     port_seen     [HEADS];
  logic [31:0] port_word [HEADS];

  function automatic bit sink_ready(int h);
    int next_pixel;
    int line;

    next_pixel = eg_data[h][30] ? 0 : pixel_index[h];
    line = eg_data[h][30] ? line_at(cycle + 1) : current_line[h];

    // Arm a long hold at a chosen pixel
    if (hold_armed[h] && eg_valid[h] && line == hold_line[h] && next_pixel == hold_pixel[h]) begin
      hold_armed[h] = 1'b0;
      sink_mode[h] = SINK_HOLD;
      note($sformatf("head %0d egress held at line %0d pixel %0d", h, line, next_pixel));
    end

    case (sink_mode[h])
      SINK_HOLD: return 1'b0;
      SINK_RANDOM: begin
        if (pause_left[h] > 0) begin
          pause_left[h]--;
          return 1'b0;
        end
        if (int'(next_random() % 100) < pause_percent[h]) begin
          pause_left[h] = int'(next_random() % 4);
          return 1'b0;
        end
      end
      default: ;
    endcase

    // Drop ready for one clock before a chosen pixel of every line
    if (drop_pixel[h] >= 0 && eg_valid[h] && next_pixel == drop_pixel[h] && dropped_line[h] != line) begin
      dropped_line[h] = line;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Ingress and reset monitors
  longint ready_fell_at [HEADS];
  longint ready_rose_at [HEADS];
  logic [3:0] ready_before = '0;
  int     single_head = 0;
  longint single_edge = -1;
  longint ingress_words [HEADS];
  longint ingress_last_edge [HEADS];
  realtime clk_rise_time = 0.0;
  realtime clk_period_seen = 0.0;
  int  ready_low_run [HEADS];
  int  ready_low_max [HEADS];
  int  ready_high_count [HEADS];
  logic rst_n_at_edge = 1'b0;
  logic rst_n_edge_before = 1'b0;
  logic rst_n_late;

  // Judge the outputs against rst_n a picosecond late, since a fall on a clock edge clears them
  // only after the checks of that edge
  assign #0.001 rst_n_late = rst_n;

  always @(posedge clk) begin
    rst_n_at_edge <= rst_n;
    rst_n_edge_before <= rst_n_at_edge;
  end

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Count the words that transfer at each edge
  always @(posedge clk)
    if (in_valid && in_ready[in_head]) begin
      ingress_words[in_head]++;
      ingress_last_edge[in_head] = cycle + 1;
    end

  // Drive every clk input half a cycle before the edge that samples it
  always @(negedge clk) begin
    int candidates [$];
    int h;

    candidates.delete();

    // Note the edge at which each in_ready bit last fell and rose
    for (int k = 0; k < HEADS; k++) begin
      if (in_ready[k] !== ready_before[k]) begin
        if (in_ready[k]) ready_rose_at[k] = cycle;
        else ready_fell_at[k] = cycle;
      end
      ready_before[k] = in_ready[k];
    end

    // Check the outputs held in core reset
    if (cycle > 4 && (!rst_n_late || !rst_n_at_edge || !rst_n_edge_before) && in_ready != 4'd0)
      fail($sformatf("in_ready %b during core reset", in_ready));
    if (cycle > 4 && !rst_n_late && eg_valid != 4'd0)
      fail($sformatf("egress valid %b during core reset", eg_valid));

    for (int k = 0; k < HEADS; k++) begin
      ready_low_run[k] = in_ready[k] ? 0 : ready_low_run[k] + 1;
      if (in_ready[k]) ready_high_count[k]++;
      if (ready_low_run[k] > ready_low_max[k]) ready_low_max[k] = ready_low_run[k];
    end

    // Drive the sinks and check what they take
    for (int k = 0; k < HEADS; k++) begin
      bit ready;
      if (rst_n && offer_held[k] && (!eg_valid[k] || eg_data[k] != offer_word[k]))
        fail($sformatf("head %0d: egress word %h changed to %h while ready was low", k, offer_word[k], eg_data[k]));
      if (rst_n && port_seen[k] && !eg_valid[k] && eg_data[k] != port_word[k])
        fail($sformatf("head %0d: idle egress data changed from %h to %h", k, port_word[k], eg_data[k]));
      port_seen[k] = rst_n;
      port_word[k] = eg_data[k];
      ready = sink_ready(k);
      eg_ready[k] = ready;
      offer_held[k] = rst_n && eg_valid[k] && !ready;
      offer_word[k] = eg_data[k];
      if (rst_n && eg_valid[k] && ready) accept_word(k, eg_data[k], cycle + 1);
    end

    // Offer a word to a ready head
    in_valid = 1'b0;
    in_head = 2'(next_random());
    in_data = next_random();
    if (reader_on && rst_n && int'(next_random() % 100) < reader_percent) begin
      for (int k = 0; k < HEADS; k++)
        if (in_ready[k] && (lead_words[k].size() > 0 || word_index[k] < word_limit[k]))
          candidates.push_back(k);
      if (candidates.size() > 0) begin
        h = candidates[next_random() % candidates.size()];
        in_valid = 1'b1;
        in_head = 2'(h);
        if (lead_words[h].size() > 0) begin
          in_data = lead_words[h].pop_front();
        end else begin
          in_data = next_stream_word(h);
        end
      end
    end

    // Offer one word at a chosen edge, to a ready head
    if (!in_valid && cycle + 1 == single_edge && in_ready[single_head]) begin
      in_valid = 1'b1;
      in_head = 2'(single_head);
      in_data = next_stream_word(single_head);
    end

    // Strobe line_lock
    line_lock = 1'b0;
    if (lock_on && rst_n && cycle + 1 >= next_strobe && strobe_total < strobe_limit) begin
      line_lock = 1'b1;
      if (strobe_count < TRACKED + 8) strobe_cycle[strobe_count] = cycle + 1;
      strobe_count++;
      strobe_total++;
      next_strobe = cycle + 1 + strobe_gap;
    end
    if (cycle + 1 == lone_strobe) line_lock = 1'b1;
  end

  // APB master
  realtime apb_free_at = -1.0;
  int      apb_waits;
  bit      apb_aborted;
  longint  apb_start_cycle;
  longint  apb_end_cycle;

  int pclk_cycles = 0;

  always @(negedge pclk) begin
    pclk_cycles++;
    if (pclk_cycles > 2 && !presetn && pready) fail("pready high during APB reset");
  end

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    int waits;

    if ($realtime != apb_free_at) @(negedge pclk);
    apb_start_cycle = cycle;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : next_random();
    apb_aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    forever begin
      #1;
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        apb_end_cycle = cycle;
        break;
      end
      @(negedge pclk);
      waits++;
      if (waits > 300) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
    end
    apb_waits = waits;
    if (apb_aborted) begin
      psel = 1'b0;
      penable = 1'b0;
      return;
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_free_at = $realtime;
  endtask

  function automatic logic [11:0] head_address(int h, int offset);
    return 12'(12'h800 + h * 12'h200 + offset * 4);
  endfunction

  // The memory test window 0x100 to 0x13C answers through the bridge, like a head
  function automatic bit is_global(logic [11:0] addr);
    return addr < 12'h800 && addr[11:6] != 6'b000100;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_xfer(1'b1, addr, data, rdata, error);
    if (apb_aborted) fail($sformatf("write to %h aborted", addr));
    else if (error) fail($sformatf("write to %h ended with pslverr", addr));
    else if (is_global(addr) && apb_waits != 0) fail($sformatf("global write to %h took %0d wait states", addr, apb_waits));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_xfer(1'b0, addr, 32'd0, data, error);
    if (apb_aborted) fail($sformatf("read of %h aborted", addr));
    else if (error) fail($sformatf("read of %h ended with pslverr", addr));
    else if (is_global(addr) && apb_waits != 0) fail($sformatf("global read of %h took %0d wait states", addr, apb_waits));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s (%h) reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  task automatic head_write(int h, int offset, logic [31:0] data);
    reg_write(head_address(h, offset), data);
  endtask

  task automatic head_expect(int h, int offset, logic [31:0] value, string what);
    reg_expect(head_address(h, offset), 32'hFFFF_FFFF, value, $sformatf("head %0d %s", h, what));
  endtask

  task automatic pclk_wait(int n);
    repeat (n) @(negedge pclk);
  endtask

  task automatic expect_irq(bit value);
    pclk_wait(6);
    if (irq !== value) fail($sformatf("irq is %b, expected %b", irq, value));
  endtask

  // Run control
  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_cycle(longint c);
    while (cycle < c) @(posedge clk);
  endtask

  task automatic wait_strobe(int k);
    while (strobe_count <= k) @(posedge clk);
  endtask

  task automatic wait_core_status(bit value);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_CORE_STATUS, data);
      polls++;
    end while (data[0] != value && polls < 100);
    if (data[0] != value) fail($sformatf("CORE_STATUS never showed %b", value));
  endtask

  task automatic bring_up();
    clear_tracking();
    strobe_total = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_wait(6);
    #1.3 presetn = 1'b1;
    pclk_wait(4);
    clk_wait(5);
    #2.1 rst_n = 1'b1;
    wait_core_status(1'b0);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    note("out of reset");
  endtask

  // Start the reader, wait until every head has filled, then start line lock.
  // A head counts as filled only when its ready has stayed low for longer than
  // the deblocking of a line, because the FIFO also fills for a while behind
  // every raw line that waits for the deblocking filter.
  task automatic start_lines(bit [3:0] filled_heads);
    longint started;
    bit done;

    reader_on = 1'b1;
    started = cycle;
    done = 1'b0;
    while (!done && cycle < started + 60000) begin
      @(posedge clk);
      done = 1'b1;
      for (int h = 0; h < HEADS; h++)
        if (filled_heads[h] && (ready_low_run[h] < PREFILL_LOW || word_index[h] < PREFILL_WORDS)) done = 1'b0;
    end
    if (!done) fail($sformatf("input FIFOs did not fill (in_ready %b)", in_ready));
    note($sformatf("prefill took %0d clocks, line lock starts", cycle - started));
    lock_on = 1'b1;
    next_strobe = cycle + 4;
  endtask

  // Let the last line end, stop line lock and check which lines came
  task automatic end_lines(int last);
    wait_strobe(last);
    wait_cycle(strobe_cycle[last] + LINE_TIME - 10);
    lock_on = 1'b0;
    verify_lines(0, last);
  endtask

  task automatic verify_lines(int first, int last);
    for (int h = 0; h < HEADS; h++)
      for (int l = first; l <= last; l++) begin
        if (line_expected[h][l]) begin
          if (!line_seen[h][l]) fail($sformatf("head %0d: line %0d missing", h, l));
          else if (line_pixels[h][l] != LINE_PIXELS)
            fail($sformatf("head %0d: line %0d has %0d pixels", h, l, line_pixels[h][l]));
        end else if (line_seen[h][l]) begin
          fail($sformatf("head %0d: line %0d was not skipped", h, l));
        end
      end
    note($sformatf("lines %0d to %0d checked, words out %0d %0d %0d %0d", first, last,
                   words_out[0], words_out[1], words_out[2], words_out[3]));
  endtask

  // Largest strobe-to-last-pixel count and largest first-pixel spread
  task automatic measure(int first, int last, output int line_clocks, output int head_skew);
    line_clocks = 0;
    head_skew = 0;
    for (int l = first; l <= last; l++) begin
      longint earliest;
      longint latest;
      earliest = 64'h7FFF_FFFF_FFFF_FFFF;
      latest = 0;
      for (int h = 0; h < HEADS; h++)
        if (timing_check[h][l] && line_expected[h][l] && line_seen[h][l] && line_pixels[h][l] == LINE_PIXELS) begin
          if (int'(line_last[h][l] - strobe_cycle[l]) > line_clocks)
            line_clocks = int'(line_last[h][l] - strobe_cycle[l]);
          if (line_first[h][l] < earliest) earliest = line_first[h][l];
          if (line_first[h][l] > latest) latest = line_first[h][l];
        end
      if (latest >= earliest && int'(latest - earliest) > head_skew) head_skew = int'(latest - earliest);
    end
  endtask

  task automatic check_timing(int first, int last, bit figures);
    int line_clocks;
    int head_skew;

    // Expect the fixed latency and a gapless line wherever the sink was ready
    for (int l = first; l <= last; l++)
      for (int h = 0; h < HEADS; h++)
        if (timing_check[h][l] && line_expected[h][l] && line_seen[h][l] && line_pixels[h][l] == LINE_PIXELS) begin
          if (line_first[h][l] - strobe_cycle[l] != FIRST_PIXEL)
            fail($sformatf("head %0d line %0d: first pixel %0d clocks after line_lock, expected %0d",
                           h, l, line_first[h][l] - strobe_cycle[l], FIRST_PIXEL));
          if (line_last[h][l] - line_first[h][l] != LINE_PIXELS - 1)
            fail($sformatf("head %0d line %0d: pixels spread over %0d clocks", h, l, line_last[h][l] - line_first[h][l] + 1));
        end

    measure(first, last, line_clocks, head_skew);
    if (figures) begin
      $display("FIGURE line_clocks %0d", line_clocks);
      $display("FIGURE head_skew %0d", head_skew);
    end else begin
      note($sformatf("line_clocks %0d, head_skew %0d", line_clocks, head_skew));
    end
    if (line_clocks == 0) fail("no line was timed");
    if (line_clocks > LINE_LIMIT) fail($sformatf("line_clocks %0d over %0d", line_clocks, LINE_LIMIT));
    if (head_skew > 0) fail($sformatf("head_skew %0d", head_skew));
  endtask

  task automatic expect_status(int h, logic [2:0] flags);
    reg_expect(head_address(h, REG_STATUS), 32'hFFFF_FFFF, {29'd0, flags}, $sformatf("head %0d STATUS", h));
  endtask

  task automatic expect_frame(int h, int line);
    expect_frame_of(h, picture[h], line);
  endtask

  task automatic expect_frame_of(int h, vpp_picture shown, int line);
    logic [31:0] value;
    value = {6'd0, 10'(line), 13'd0, 1'(shown.parity & format_interlaced(shown.format)), 2'(shown.format)};
    reg_expect(head_address(h, REG_FRAME), 32'hFFFF_FFFF, value, $sformatf("head %0d FRAME", h));
  endtask

  function automatic logic [9:0] reset_knot(int i);
    return 10'(i * 64 > 1023 ? 1023 : i * 64);
  endfunction

  task automatic load_curve(int h, int c, bit [9:0] knots [17]);
    for (int i = 0; i < 17; i++) begin
      head_write(h, REG_GAMMA + 17 * c + i, {22'h3F_FFFF, knots[i]});
      model[h].knot[c][i] = knots[i];
    end
  endtask

  task automatic set_matrix(int h, bit matrix);
    head_write(h, REG_CONTROL, {31'd0, matrix});
    model[h].matrix = matrix;
  endtask

  task automatic workload_heads(int seed);
    setup_head(0, FMT_576P, 0, seed + 1);
    setup_head(1, FMT_480P, 0, seed + 2);
    setup_head(2, FMT_576I, 0, seed + 3);
    setup_head(3, FMT_480I, 1, seed + 4);
  endtask

  // Runs

  task automatic run_workload();
    workload_heads(10);
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_lines(4'hF);

    wait_strobe(3);
    wait_cycle(strobe_cycle[3] + 300);
    for (int h = 0; h < HEADS; h++) expect_frame(h, 3);

    end_lines(19);
    check_timing(0, 19, 1'b1);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
    expect_irq(1'b0);
  endtask

  // Paint the last block column of the first two block rows with rows that alternate between
  // two patterns. The pair through the clamped pixels past the line end then wins in column 719
  // of every built line, so an error in the clamp changes the last pixels of the output lines.
  function automatic void paint_line_end(vpp_picture shown);
    for (int y = 0; y < 16; y++)
      for (int x = 712; x < 720; x++)
        if (y % 2 == 0) shown.luma[y][x] = (x == 716) ? 8'd128 : 8'd0;
        else shown.luma[y][x] = (x == 718) ? 8'd128 : 8'd255;
  endfunction

  task automatic run_interlaced();
    setup_head(0, FMT_480I, 0, 21);
    setup_head(1, FMT_480I, 1, 22);
    paint_line_end(picture[1]);
    model[1].load(picture[1]);
    setup_head(2, FMT_576I, 0, 23);
    setup_head(3, FMT_480I, 0, 24);
    bring_up();
    start_lines(4'hF);
    end_lines(11);
    check_timing(0, 11, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    second_frame(3);
  endtask

  // Strobe line_lock every few clocks until the strobe count reaches total.
  // Each strobe during a running line counts as a skipped line.
  task automatic fast_strobes(int total);
    if (!lock_on) next_strobe = cycle + 4;
    strobe_gap = 8;
    strobe_limit = total;
    lock_on = 1'b1;
    while (strobe_total < total) @(posedge clk);
  endtask

  // Check that irq follows the flags of head h alone, then clear them one at a time
  task automatic clear_flags(int h, logic [2:0] flags, bit upward);
    logic [2:0] left;

    left = flags;
    reg_write(ADDR_IRQ_ENABLE, 32'(1 << h));
    expect_status(h, flags);
    reg_expect(ADDR_IRQ_STATUS, 32'(1 << h), 32'(1 << h), $sformatf("IRQ_STATUS of head %0d", h));
    expect_irq(1'b1);
    if (flags != 3'b111) begin
      head_write(h, REG_STATUS, 32'(~flags & 3'b111));
      expect_status(h, flags);
    end
    for (int k = 0; k < 3; k++) begin
      int b;
      b = upward ? k : 2 - k;
      if (flags[b]) begin
        head_write(h, REG_STATUS, 32'(1 << b));
        left[b] = 1'b0;
        expect_status(h, left);
        expect_irq(left != 3'b000);
      end
    end
    reg_expect(ADDR_IRQ_STATUS, 32'(1 << h), 32'h0, $sformatf("IRQ_STATUS of head %0d after its clears", h));
  endtask

  // Skip the rest of the frame while head h alone reads its field, then check
  // lines of the next frame. From line 15 on a 480i head needs field lines past
  // the five that are deblocked before the frame starts, so those lines show
  // whether the new frame's store positions follow on from the last frame.
  task automatic second_frame(int h);
    localparam int SKIP_TO = 16;
    longint started;

    // Skip to blanking, so every head overruns and underflows
    for (int k = 0; k < HEADS; k++) if (k != h) word_limit[k] = word_index[k];
    tracking_on = 1'b0;
    fast_strobes(ACTIVE_LINES + 1);
    wait_cycle(cycle + LINE_TIME);
    note($sformatf("skipped to blanking, head %0d has read %0d of %0d words", h, word_index[h], stream_words[h]));

    // Clear every flag of every head while head h reads on
    for (int k = 0; k < HEADS; k++) clear_flags(k, 3'b011, k[0]);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    expect_irq(1'b0);

    // Wait for the next header and a full FIFO behind it
    started = cycle;
    while (cycle < started + 200000 && (word_index[h] < stream_words[h] + PREFILL_WORDS || ready_low_run[h] < PREFILL_LOW))
      @(posedge clk);
    if (word_index[h] < stream_words[h] + PREFILL_WORDS) fail($sformatf("head %0d did not read its field", h));
    note($sformatf("head %0d read the rest of its field in %0d clocks", h, cycle - started));
    fast_strobes(FRAME_LINES);

    // Run line 0, then skip to line SKIP_TO and run two lines
    clear_tracking();
    tracking_on = 1'b1;
    for (int k = 0; k < HEADS; k++)
      for (int l = 0; l < MAX_LINES; l++) begin
        pixel_check[k][l] = (k == h);
        line_expected[k][l] = (l == 0 || l >= SKIP_TO);
      end
    fast_strobes(FRAME_LINES + 1);
    wait_cycle(strobe_cycle[0] + FIRST_PIXEL + 8);
    fast_strobes(FRAME_LINES + SKIP_TO);
    strobe_gap = LINE_TIME;
    strobe_limit = 32'h7FFF_FFFF;
    next_strobe = strobe_cycle[0] + 2 * LINE_TIME;
    end_lines(SKIP_TO + 1);
    check_timing(0, SKIP_TO + 1, 1'b0);
    expect_frame(h, SKIP_TO + 1);
    for (int k = 0; k < HEADS; k++) expect_status(k, k == h ? 3'b001 : 3'b011);
  endtask

  task automatic run_sparse_ingress();
    bit [9:0] curve [17];

    setup_head(0, FMT_480I, 0, 91);
    setup_head(1, FMT_576I, 1, 92);
    setup_head(2, FMT_480P, 0, 93);
    setup_head(3, FMT_576P, 0, 94);
    bring_up();
    set_matrix(1, 1'b1);
    set_matrix(3, 1'b1);
    for (int i = 0; i < 17; i++) curve[i] = 10'(next_random());
    load_curve(3, 2, curve);
    start_lines(4'hF);

    // Offer words on a third of the clocks only, so the FIFOs run below full
    reader_percent = 33;
    for (int h = 0; h < HEADS; h++) ready_high_count[h] = 0;
    end_lines(15);
    note($sformatf("in_ready high on %0d %0d %0d %0d of %0d clocks", ready_high_count[0], ready_high_count[1],
                   ready_high_count[2], ready_high_count[3], 16 * LINE_TIME));
    check_timing(0, 15, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
  endtask

  task automatic run_backpressure();
    workload_heads(30);
    bring_up();
    sink_mode[1] = SINK_RANDOM;
    pause_percent[1] = 3;
    sink_mode[2] = SINK_RANDOM;
    pause_percent[2] = 8;
    drop_pixel[2] = 600;
    drop_pixel[3] = 600;
    start_lines(4'hF);

    // Move the single drop of head 3 along the line
    for (int l = 0; l < 8; l++) begin
      wait_strobe(l);
      drop_pixel[3] = (l == 0) ? 600 : (l * 389) % LINE_PIXELS;
    end
    end_lines(7);

    for (int l = 0; l < MAX_LINES; l++) begin
      timing_check[1][l] = 1'b0;
      timing_check[2][l] = 1'b0;
      timing_check[3][l] = 1'b0;
    end
    check_timing(0, 7, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
  endtask

  task automatic run_ingress_stall();
    logic [31:0] data;
    int release_line;
    int longest;

    workload_heads(40);
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    start_lines(4'hF);

    hold_armed[1] = 1'b1;
    hold_line[1] = 2;
    hold_pixel[1] = 600;
    wait_strobe(3);
    for (int h = 0; h < HEADS; h++) ready_low_max[h] = 0;

    // Read the flags while head 1 is held
    wait_strobe(5);
    wait_cycle(strobe_cycle[5] + 500);
    expect_status(1, 3'b001);
    for (int h = 0; h < HEADS; h++) if (h != 1) expect_status(h, 3'b000);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS");
    expect_irq(1'b1);

    // Release head 1 just after a strobe
    release_line = 7;
    wait_strobe(release_line);
    wait_cycle(strobe_cycle[release_line] + 50);
    sink_mode[1] = SINK_ON;
    longest = ready_low_max[1];
    note($sformatf("head 1 released, its in_ready was low for up to %0d clocks", longest));
    if (longest < 2 * LINE_TIME) fail($sformatf("in_ready[1] fell for only %0d clocks", longest));

    for (int l = 3; l <= release_line; l++) line_expected[1][l] = 1'b0;
    for (int l = 2; l <= release_line + 2; l++) begin
      pixel_check[1][l] = (l == 2);
      timing_check[1][l] = 1'b0;
    end

    // Clear the flags once head 1 has caught up. Without an underflow the
    // lines after the stall must match the model too.
    wait_strobe(release_line + 2);
    wait_cycle(strobe_cycle[release_line + 2] + 300);
    reg_read(head_address(1, REG_STATUS), data);
    note($sformatf("head 1 STATUS %h after the stall", data));
    if (data[0] != 1'b1) fail("head 1 lost its overrun flag");
    head_write(1, REG_STATUS, 32'h7);
    expect_irq(1'b0);

    end_lines(release_line + 5);
    if (!data[1])
      for (int l = release_line + 1; l <= release_line + 2; l++)
        if (line_mismatch[1][l] != 0)
          fail($sformatf("head 1 line %0d: %0d pixels differ from the model without an underflow", l, line_mismatch[1][l]));
    check_timing(0, release_line + 5, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit write_error;
    bit [9:0] curve [17];

    workload_heads(50);
    bring_up();
    set_matrix(0, 1'b1);
    for (int i = 0; i < 17; i++) curve[i] = 10'(1023 - reset_knot(i));
    load_curve(1, 0, curve);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_lines(4'hF);

    // Keep the APB busy while lines run
    for (int l = 0; l < 4; l++) begin
      wait_strobe(l);
      for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    end
    wait_strobe(4);
    wait_cycle(strobe_cycle[4] + 700);
    verify_lines(0, 3);

    // Assert rst_n just after the setup clock of a head write. Any later, and
    // the write may already be done and acknowledged on the core side, so the
    // transfer can end without pslverr.
    fork
      begin
        logic [31:0] unused;
        apb_xfer(1'b1, head_address(2, REG_CONTROL), 32'h1, unused, write_error);
      end
      begin
        wait (psel && !penable);
        @(posedge pclk);
        #2.0 rst_n = 1'b0;
        note("rst_n asserted after the setup clock of a head write");
      end
    join
    note($sformatf("the head write ended after %0d wait states, pslverr %b", apb_waits, write_error));
    if (!write_error) fail("head write caught by the core reset ended without pslverr");
    reader_on = 1'b0;
    lock_on = 1'b0;
    clear_tracking();

    // Head registers refuse at once, global registers work
    wait_core_status(1'b1);
    apb_xfer(1'b0, head_address(1, REG_CONTROL), 32'd0, data, error);
    if (!error || apb_waits != 0) fail($sformatf("head read in core reset: pslverr %b after %0d waits", error, apb_waits));
    apb_xfer(1'b1, head_address(3, REG_CONTROL), 32'h1, data, error);
    if (!error || apb_waits != 0) fail($sformatf("head write in core reset: pslverr %b after %0d waits", error, apb_waits));
    apb_xfer(1'b1, head_address(3, REG_GAMMA + 5), 32'h3FF, data, error);
    if (!error || apb_waits != 0) fail($sformatf("gamma write in core reset: pslverr %b after %0d waits", error, apb_waits));
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID in core reset");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE in core reset");
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS in core reset");
    pclk_wait(20);

    // Restart every head at a new frame in another format
    setup_head(0, FMT_480I, 1, 55);
    setup_head(1, FMT_576P, 0, 56);
    setup_head(2, FMT_480P, 0, 57);
    setup_head(3, FMT_576I, 0, 58);
    #3.3 rst_n = 1'b1;
    note("rst_n released");

    // Access a head in the first pclk cycle that CORE_STATUS shows out of reset
    wait_core_status(1'b0);
    apb_xfer(1'b1, head_address(0, REG_CONTROL), 32'h1, data, error);
    if (error || apb_aborted) fail("first head write after core reset failed");
    model[0].matrix = 1'b1;
    head_expect(0, REG_CONTROL, 32'h1, "CONTROL after core reset");
    head_expect(2, REG_CONTROL, 32'h0, "CONTROL after the interrupted write");
    head_expect(3, REG_CONTROL, 32'h0, "CONTROL written during core reset");
    head_expect(3, REG_GAMMA + 5, 32'(reset_knot(5)), "GAMMA_0_5 written during core reset");
    head_expect(1, REG_GAMMA + 3, 32'(reset_knot(3)), "GAMMA_0_3 after core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE after core reset");

    reader_on = 1'b0;
    start_lines(4'hF);
    end_lines(5);
    check_timing(0, 5, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);

    // Assert both resets together, and expect every register at its reset value
    #1.7 rst_n = 1'b0;
    presetn = 1'b0;
    reader_on = 1'b0;
    note("rst_n and presetn asserted");
    pclk_wait(6);
    release_presetn_and_read(ADDR_IRQ_ENABLE, data);
    if (data != 0) fail($sformatf("IRQ_ENABLE reads %h after both resets", data));
    reg_expect(ADDR_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS with rst_n low");
    #2.3 rst_n = 1'b1;
    wait_core_status(1'b0);
    head_expect(0, REG_CONTROL, 32'h0, "CONTROL after both resets");
    head_expect(0, REG_STATUS, 32'h0, "STATUS after both resets");
    head_expect(0, REG_FRAME, 32'h0, "FRAME after both resets");
    strobe_at_reset_end();
  endtask

  // Strobe line_lock on the last clock edge before in_ready rises after rst_n. The core is
  // still in reset at that edge, so the strobe must start no line on any head.
  task automatic strobe_at_reset_end();
    longint released;
    int ready_edge;
    longint words_before [HEADS];

    // Find the edge at which in_ready rises
    @(posedge clk);
    #2.0 rst_n = 1'b0;
    clk_wait(6);
    #2.0 rst_n = 1'b1;
    released = cycle;
    while (in_ready == 4'd0 && cycle < released + 20) @(negedge clk);
    ready_edge = int'(cycle - released);
    note($sformatf("in_ready rises at the clock edge %0d after the release of rst_n", ready_edge));
    if (in_ready != 4'hF) fail($sformatf("in_ready %b after the release of rst_n", in_ready));

    // Repeat the reset with a strobe at the edge before
    clear_tracking();
    for (int h = 0; h < HEADS; h++) words_before[h] = words_out[h];
    @(posedge clk);
    #2.0 rst_n = 1'b0;
    clk_wait(6);
    #2.0 rst_n = 1'b1;
    lone_strobe = cycle + ready_edge - 1;
    clk_wait(LINE_TIME);
    lone_strobe = -1;
    for (int h = 0; h < HEADS; h++) begin
      if (words_out[h] != words_before[h])
        fail($sformatf("head %0d: %0d egress words after a strobe in core reset", h, words_out[h] - words_before[h]));
      expect_status(h, 3'b000);
    end
  endtask

  // Release presetn on a falling pclk edge and start an access at once
  task automatic release_presetn_and_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    @(negedge pclk);
    presetn = 1'b1;
    apb_free_at = $realtime;
    apb_xfer(1'b0, addr, 32'd0, data, error);
    note($sformatf("first access after presetn read %h from %h after %0d wait states", data, addr, apb_waits));
    if (error || apb_aborted) fail($sformatf("first access after presetn (%h) failed", addr));
    if (apb_waits > 20) fail($sformatf("first access after presetn took %0d wait states", apb_waits));
  endtask

  // Abandon a head write with presetn, then read what it left
  task automatic apb_reset_during_write(int h, int delay, output bit matrix);
    logic [31:0] data;

    fork
      begin
        logic [31:0] unused;
        bit unused_error;
        apb_xfer(1'b1, head_address(h, REG_CONTROL), 32'h1, unused, unused_error);
      end
      begin
        wait (psel && penable);
        pclk_wait(delay);
        #6.1 presetn = 1'b0;
        note($sformatf("presetn asserted %0d pclk cycles into a write of head %0d", delay, h));
      end
    join
    if (!apb_aborted) note("the head write completed before presetn came");
    pclk_wait(8);
    release_presetn_and_read(head_address(h, REG_CONTROL), data);
    if (data > 1) fail($sformatf("head %0d CONTROL reads %h after the interrupted write", h, data));
    matrix = data[0];
    model[h].matrix = matrix;
    note($sformatf("head %0d CONTROL is %0d after the interrupted write", h, matrix));
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit matrix;
    bit [9:0] curve [17];

    workload_heads(60);
    bring_up();
    set_matrix(0, 1'b1);
    for (int i = 0; i < 17; i++) curve[i] = 10'(next_random());
    load_curve(2, 1, curve);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_lines(4'hF);

    // Reset APB in the gap after line 1, before the head write's first access clock
    wait_strobe(1);
    wait_cycle(strobe_cycle[1] + 1650);
    apb_reset_during_write(1, 0, matrix);
    if (cycle >= strobe_cycle[1] + LINE_TIME) fail("APB reset sequence ran into line 2");
    head_expect(0, REG_CONTROL, 32'h1, "CONTROL after APB reset");
    for (int i = 0; i < 17; i++)
      head_expect(2, REG_GAMMA + 17 + i, 32'(curve[i]), $sformatf("GAMMA_1_%0d after APB reset", i));
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");

    // Reset APB in the gap after line 3, two clocks into a head write
    wait_strobe(3);
    wait_cycle(strobe_cycle[3] + 1650);
    apb_reset_during_write(3, 2, matrix);
    if (cycle >= strobe_cycle[3] + LINE_TIME) fail("APB reset sequence ran into line 4");

    // Reset APB in the middle of a line
    wait_strobe(5);
    wait_cycle(strobe_cycle[5] + 600);
    #2.9 presetn = 1'b0;
    note("presetn asserted during a line");
    pclk_wait(10);
    release_presetn_and_read(ADDR_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID reads %h first after presetn", data));
    head_expect(0, REG_CONTROL, 32'h1, "CONTROL after the last APB reset");

    end_lines(7);
    check_timing(0, 7, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit error;
    bit [9:0] curve [17];
    int undecoded [3] = '{12'h010, 12'h400, 12'h7FC};
    int unused_offsets [5] = '{3, 8, 15, 67, 127};

    workload_heads(70);
    bring_up();

    // Check the global registers
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE reset");
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS reset");
    reg_expect(ADDR_CORE_STATUS, 32'hFFFF_FFFF, 32'h0, "CORE_STATUS");
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'h5, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'hA);
    reg_expect(ADDR_IRQ_ENABLE, 32'hF, 32'hA, "IRQ_ENABLE");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Check undecoded addresses
    foreach (undecoded[k]) begin
      apb_xfer(1'b1, 12'(undecoded[k]), 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write to undecoded %h without pslverr", undecoded[k]));
      apb_xfer(1'b0, 12'(undecoded[k]), 32'd0, data, error);
      if (!error || data != 0) fail($sformatf("read of undecoded %h: pslverr %b data %h", undecoded[k], error, data));
    end
    reg_expect(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after undecoded writes");
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after undecoded writes");

    // Check head reset values, unused offsets and the read-only FRAME
    for (int h = 0; h < HEADS; h++) begin
      head_expect(h, REG_CONTROL, 32'h0, "CONTROL reset");
      head_expect(h, REG_STATUS, 32'h0, "STATUS reset");
      head_expect(h, REG_FRAME, 32'h0, "FRAME reset");
      head_write(h, REG_FRAME, 32'hFFFF_FFFF);
      head_expect(h, REG_FRAME, 32'h0, "FRAME after a write");
      head_write(h, REG_STATUS, 32'hFFFF_FFFF);
      head_expect(h, REG_STATUS, 32'h0, "STATUS after a clear");
      head_write(h, REG_CONTROL, 32'hFFFF_FFFF);
      head_expect(h, REG_CONTROL, 32'h1, "CONTROL");
      head_write(h, REG_CONTROL, 32'h0);
      head_expect(h, REG_CONTROL, 32'h0, "CONTROL");
      foreach (unused_offsets[k]) begin
        head_write(h, unused_offsets[k], 32'hFFFF_FFFF);
        head_expect(h, unused_offsets[k], 32'h0, $sformatf("offset %0d", unused_offsets[k]));
      end
    end

    // Put a bad header ahead of every head
    lead_words[0].push_back(32'h8000_0000 ^ picture[0].header_word());
    lead_words[1].push_back(32'hF5A0_0008 | picture[1].header_word());
    lead_words[2].push_back(32'hF5A1_0000 | picture[2].header_word());
    lead_words[3].push_back(32'hF5A0_8000 | picture[3].header_word());
    reader_on = 1'b1;

    // Read every gamma knot at reset, then load and read a test curve
    for (int h = 0; h < HEADS; h++)
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 17; i++)
          head_expect(h, REG_GAMMA + 17 * c + i, 32'(reset_knot(i)), $sformatf("GAMMA_%0d_%0d reset", c, i));
        for (int i = 0; i < 17; i++)
          case ((h + c) % 3)
            0: curve[i] = 10'(1023 - reset_knot(i));
            1: curve[i] = 10'(next_random());
            default: curve[i] = 10'(i < 9 ? 700 - 60 * i : 300 + 40 * (i - 9));
          endcase
        load_curve(h, c, curve);
        for (int i = 0; i < 17; i++)
          head_expect(h, REG_GAMMA + 17 * c + i, 32'(curve[i]), $sformatf("GAMMA_%0d_%0d", c, i));
      end
    set_matrix(0, 1'b1);
    set_matrix(2, 1'b1);
    head_expect(2, REG_CONTROL, 32'h1, "CONTROL");

    // Check header errors and the interrupt
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b100);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF, "IRQ_STATUS");
    expect_irq(1'b0);
    for (int h = 0; h < HEADS; h++) clear_flags(h, 3'b100, h[0]);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the clears");

    // Check pixels with the new matrices and curves
    reader_on = 1'b0;
    start_lines(4'hF);
    wait_strobe(2);
    wait_cycle(strobe_cycle[2] + 400);
    for (int h = 0; h < HEADS; h++) expect_frame(h, 2);

    // Switch the matrix of head 1 in the middle of line 3
    wait_strobe(3);
    wait_cycle(strobe_cycle[3] + 600);
    switch_line[1] = 3;
    switch_deadline[1] = 64'h7FFF_FFFF_FFFF_FFFF;
    model[1].matrix = 1'b1;
    head_write(1, REG_CONTROL, 32'h1);
    switch_deadline[1] = cycle + 40;
    wait_strobe(4);
    if (!switch_seen[1]) fail("the matrix written in line 3 of head 1 never showed in it");
    end_lines(4);
    check_timing(0, 4, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
  endtask

  task automatic run_overrun_underflow();
    workload_heads(80);
    bring_up();
    reg_write(ADDR_IRQ_ENABLE, 32'hF);

    // Let head 3 have its header and two records only
    word_limit[3] = 1 + 2 * 180;
    start_lines(4'h7);
    for (int l = 0; l < 4; l++) pixel_check[3][l] = 1'b0;
    wait_strobe(0);
    wait_cycle(strobe_cycle[0] + 200);
    word_limit[3] = 32'h7FFF_FFFF;

    // Expect an underflow on head 3 only
    wait_cycle(strobe_cycle[0] + 1600);
    expect_status(3, 3'b010);
    for (int h = 0; h < 3; h++) expect_status(h, 3'b000);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS after underflow");
    expect_irq(1'b1);
    wait_strobe(3);
    wait_cycle(strobe_cycle[3] + 1600);
    head_write(3, REG_STATUS, 32'h2);
    expect_irq(1'b0);

    // Strobe early during line 5, so every head skips line 6
    wait_strobe(5);
    next_strobe = strobe_cycle[5] + 1000;
    for (int h = 0; h < HEADS; h++) line_expected[h][6] = 1'b0;
    wait_strobe(7);
    wait_cycle(strobe_cycle[7] + 1500);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b001);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF, "IRQ_STATUS after overrun");
    for (int h = 0; h < HEADS; h++) head_write(h, REG_STATUS, 32'h1);
    expect_irq(1'b0);

    // Stall the sink of head 1 across the strobe of line 9
    hold_armed[1] = 1'b1;
    hold_line[1] = 8;
    hold_pixel[1] = 1000;
    line_expected[1][9] = 1'b0;
    timing_check[1][8] = 1'b0;
    wait_strobe(8);
    wait_cycle(strobe_cycle[8] + 2900);
    sink_mode[1] = SINK_ON;
    note("head 1 egress released");
    wait_strobe(10);
    wait_cycle(strobe_cycle[10] + 1500);
    expect_status(1, 3'b001);
    for (int h = 0; h < HEADS; h++) if (h != 1) expect_status(h, 3'b000);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after the stall");

    end_lines(11);
    check_timing(0, 11, 1'b0);
  endtask

  // Run two whole frames and the first lines of a third, with a new picture on every head in
  // every frame. Every active line is compared with the model of its frame, and every head must
  // show its frame starts at strobes 0, 750 and 1500 alone.
  task automatic run_long_frames();
    int formats [HEADS][LONG_FRAMES + 1] = '{'{FMT_576P, FMT_480I, FMT_576P}, '{FMT_480P, FMT_480P, FMT_576I},
                                             '{FMT_576I, FMT_576I, FMT_480P}, '{FMT_480I, FMT_576P, FMT_480I}};
    int parities [HEADS][LONG_FRAMES + 1] = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 0}, '{1, 0, 0}};
    bit [9:0] curve [17];
    longint compared;
    int lines_compared;
    longint started;

    // Queue the pictures of every frame behind the first
    for (int h = 0; h < HEADS; h++) begin
      setup_head(h, formats[h][0], parities[h][0], 100 + 10 * h);
      frame_picture[h][0] = picture[h];
      for (int f = 1; f <= LONG_FRAMES; f++) begin
        frame_picture[h][f] = new(formats[h][f], parities[h][f], 100 + 10 * h + f);
        stream_queue[h].push_back(frame_picture[h][f]);
        note($sformatf("head %0d frame %0d streams %s", h, f, format_name(formats[h][f], parities[h][f])));
      end
    end

    // Set two heads to BT.709 and give head 2 a falling red curve
    bring_up();
    set_matrix(1, 1'b1);
    set_matrix(3, 1'b1);
    for (int i = 0; i < 17; i++) curve[i] = 10'(1023 - reset_knot(i));
    load_curve(2, 0, curve);
    for (int h = 0; h < HEADS; h++)
      for (int f = 0; f <= LONG_FRAMES; f++) begin
        frame_model[h][f] = new(SCALER_TAPS);
        frame_model[h][f].load(frame_picture[h][f]);
        frame_model[h][f].matrix = model[h].matrix;
        frame_model[h][f].knot = model[h].knot;
      end

    // Expect output on active lines only
    frames_on = 1'b1;
    tracked_lines = LONG_LINES;
    for (int h = 0; h < HEADS; h++)
      for (int l = 0; l < TRACKED; l++) line_expected[h][l] = (l % FRAME_LINES < ACTIVE_LINES);
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    start_lines(4'hF);
    started = cycle;

    // Read FRAME of every head on both sides of each wrap
    for (int f = 1; f <= LONG_FRAMES; f++) begin
      int wrap = f * FRAME_LINES;
      wait_strobe(wrap - FRAME_LINES / 2);
      note($sformatf("strobe %0d, words out %0d %0d %0d %0d, %0d errors", wrap - FRAME_LINES / 2,
                     words_out[0], words_out[1], words_out[2], words_out[3], errors));
      wait_strobe(wrap - 1);
      wait_cycle(strobe_cycle[wrap - 1] + 300);
      for (int h = 0; h < HEADS; h++) begin
        expect_frame_of(h, frame_picture[h][f - 1], FRAME_LINES - 1);
        expect_status(h, 3'b000);
      end
      wait_strobe(wrap);
      wait_cycle(strobe_cycle[wrap] + 300);
      for (int h = 0; h < HEADS; h++) expect_frame_of(h, frame_picture[h][f], 0);
      note($sformatf("wrap %0d at strobe %0d, FRAME read on every head, %0d errors", f, wrap, errors));
    end

    end_lines(LONG_LINES - 1);
    check_timing(0, LONG_LINES - 1, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    reg_expect(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");

    // Expect a frame start in every frame
    for (int h = 0; h < HEADS; h++)
      if (frame_starts[h].size() != (LONG_LINES - 1) / FRAME_LINES + 1)
        fail($sformatf("head %0d: %0d frame starts, expected %0d", h, frame_starts[h].size(),
                       (LONG_LINES - 1) / FRAME_LINES + 1));

    // Count what was compared
    compared = 0;
    lines_compared = 0;
    for (int h = 0; h < HEADS; h++)
      for (int l = 0; l < LONG_LINES; l++)
        if (pixel_check[h][l] && line_seen[h][l]) begin
          compared += line_pixels[h][l];
          if (line_pixels[h][l] == LINE_PIXELS) lines_compared++;
        end
    if (lines_compared != HEADS * (LONG_FRAMES * ACTIVE_LINES + LONG_LINES - LONG_FRAMES * FRAME_LINES))
      fail($sformatf("%0d lines compared on the four heads", lines_compared));
    $display("TOTAL strobes %0d, frames %0d whole, line counter wraps %0d, %0d clocks", strobe_count,
             LONG_FRAMES, LONG_FRAMES, cycle - started);
    $display("TOTAL lines compared %0d on %0d heads, pixels compared %0d", lines_compared, HEADS, compared);
    for (int h = 0; h < HEADS; h++) begin
      string starts = "";
      for (int k = 0; k < frame_starts[h].size(); k++) starts = {starts, $sformatf(" %0d", frame_starts[h][k])};
      $display("TOTAL head %0d frame starts at strobes%s", h, starts);
    end
  endtask

  // Memory test
  // MBIST_STATUS holds busy in [4:0], done in [12:8] and refused in [20:16], a bit for each unit.
  logic [4:0]  mbist_units = '0;
  logic [31:0] mbist_others = '0;
  logic [31:0] mbist_status = '0;
  longint      mbist_write_start = 0;
  longint      mbist_write_end = 0;
  longint      mbist_quiet_start [MBIST_UNITS];
  longint      mbist_done_end    [MBIST_UNITS];

  function automatic logic [31:0] mbist_fields(logic [4:0] busy, logic [4:0] done, logic [4:0] refused);
    return {11'd0, refused, 3'd0, done, 3'd0, busy};
  endfunction

  function automatic int mbist_clocks_of(int k);
    return k == FIFO_UNIT ? MBIST_FIFO_CLOCKS : MBIST_SLICE_CLOCKS;
  endfunction

  function automatic string mbist_unit_name(int k);
    return k == FIFO_UNIT ? "FIFOs" : $sformatf("slice %0d", k);
  endfunction

  task automatic mbist_expect_status(logic [31:0] value, string when);
    reg_expect(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, value, $sformatf("MBIST_STATUS %s", when));
  endtask

  // Clear the in_ready edges before a start
  function automatic void clear_ready_edges();
    for (int h = 0; h < HEADS; h++) begin
      ready_fell_at[h] = -1;
      ready_rose_at[h] = -1;
    end
  endfunction

  // Write MBIST_START and expect the units in accepted to start
  // others gives the status expected of every other unit until the tests end. With at_once the
  // write starts on the present falling pclk edge.
  task automatic mbist_start(logic [4:0] bits, logic [4:0] accepted, logic [31:0] others, bit at_once = 1'b0);
    clear_ready_edges();
    if (at_once) apb_free_at = $realtime;
    reg_write(ADDR_MBIST_START, {27'd0, bits});
    mbist_write_start = apb_start_cycle;
    mbist_write_end = apb_end_cycle;
    mbist_units = accepted;
    mbist_others = others;
    for (int k = 0; k < MBIST_UNITS; k++) begin
      mbist_quiet_start[k] = mbist_write_start;
      mbist_done_end[k] = -1;
    end
    note($sformatf("MBIST_START %b written in clocks %0d to %0d", bits, mbist_write_start, mbist_write_end));
  endtask

  // Read MBIST_STATUS once
  // For each running unit this keeps the start of the last read that showed it running and the
  // end of the first read that showed it done.
  task automatic mbist_poll();
    logic [31:0] status;
    logic [31:0] others_mask;

    reg_read(ADDR_MBIST_STATUS, status);
    mbist_status = status;
    others_mask = mbist_fields(~mbist_units, ~mbist_units, ~mbist_units);
    if ((status & others_mask) != (mbist_others & others_mask))
      fail($sformatf("MBIST_STATUS %h at clock %0d: units outside %b should read %h", status, apb_end_cycle,
                     mbist_units, mbist_others & others_mask));
    for (int k = 0; k < MBIST_UNITS; k++) begin
      bit busy;
      bit done;
      if (!mbist_units[k]) continue;
      busy = status[k];
      done = status[8 + k];
      if (status[16 + k]) fail($sformatf("%s: refused set by an accepted start (MBIST_STATUS %h)", mbist_unit_name(k), status));
      if (busy == done)
        fail($sformatf("%s: busy %b and done %b at clock %0d (MBIST_STATUS %h)", mbist_unit_name(k), busy, done,
                       apb_end_cycle, status));
      if (mbist_done_end[k] < 0) begin
        if (done) mbist_done_end[k] = apb_end_cycle;
        else mbist_quiet_start[k] = apb_start_cycle;
      end else if (!done) begin
        fail($sformatf("%s: done fell at clock %0d", mbist_unit_name(k), apb_end_cycle));
      end
    end
  endtask

  task automatic mbist_poll_until(longint limit);
    while (cycle < limit) mbist_poll();
  endtask

  // Poll until every running unit shows done
  task automatic mbist_wait_done();
    longint limit;
    bit all_done;
    limit = mbist_write_end + MBIST_SLICE_CLOCKS + 2000;
    do begin
      mbist_poll();
      all_done = 1'b1;
      for (int k = 0; k < MBIST_UNITS; k++) if (mbist_units[k] && mbist_done_end[k] < 0) all_done = 1'b0;
    end while (!all_done && cycle < limit);
    if (!all_done) fail($sformatf("no done from units %b by clock %0d (MBIST_STATUS %h)", mbist_units, cycle, mbist_status));
  endtask

  // Check the test times against the write and the reads around each done
  // The register block takes the start at an edge inside the write's transfer, since the clk side
  // acts between the setup clock and the acknowledge that completes it. A read samples the status
  // inside its own transfer in the same way. So done, N clocks after the start, lies after the
  // start of the last read that showed the unit running and before the end of the first read
  // that showed it done, and N lies between those reads' bounds less the write's. in_ready
  // shows the test edge by edge. It falls at the edge that takes the start, which mbist_refused
  // shows with a word at that edge, and rises when the top sees done, 20,486 or 5,124 clocks
  // later, or a clock after that through its own register.
  task automatic mbist_check_times(string test, bit figures);
    longint first_fall;
    bit fifo_figure;
    first_fall = -1;
    fifo_figure = figures;
    for (int k = 0; k < MBIST_UNITS; k++) begin
      longint low;
      longint high;
      longint measured;
      if (!mbist_units[k] || mbist_done_end[k] < 0) continue;
      low = mbist_quiet_start[k] - mbist_write_end - 1;
      high = mbist_done_end[k] - mbist_write_start + 1;
      measured = mbist_done_end[k] - mbist_write_end;
      note($sformatf("%s, %s: done read %0d clocks after the write ended, the test time lies in %0d to %0d clocks",
                     test, mbist_unit_name(k), measured, low, high));
      if (mbist_clocks_of(k) < low || mbist_clocks_of(k) > high)
        fail($sformatf("%s, %s: done outside %0d to %0d clocks after the start, expected at %0d", test,
                       mbist_unit_name(k), low, high, mbist_clocks_of(k)));
      if (figures && mbist_units == 5'h1F && k == 0) $display("FIGURE mbist_slice_clocks %0d", measured);
      if (figures && mbist_units == 5'h1F && k == FIFO_UNIT) $display("FIGURE mbist_fifo_clocks %0d", measured);
    end

    for (int h = 0; h < HEADS; h++) begin
      int expected;
      longint low_clocks;
      expected = 0;
      if (mbist_units[h]) expected = MBIST_SLICE_CLOCKS;
      if (mbist_units[FIFO_UNIT] && expected < MBIST_FIFO_CLOCKS) expected = MBIST_FIFO_CLOCKS;
      if (expected == 0) begin
        if (ready_fell_at[h] >= 0) fail($sformatf("%s: in_ready[%0d] fell at clock %0d with no test of head %0d", test, h,
                                                  ready_fell_at[h], h));
        continue;
      end
      if (ready_fell_at[h] < 0 || ready_rose_at[h] < ready_fell_at[h]) begin
        fail($sformatf("%s: in_ready[%0d] fell at clock %0d and rose at %0d", test, h, ready_fell_at[h], ready_rose_at[h]));
        continue;
      end
      if (ready_fell_at[h] <= mbist_write_start || ready_fell_at[h] > mbist_write_end)
        fail($sformatf("%s: in_ready[%0d] fell at clock %0d, outside the write in clocks %0d to %0d", test, h,
                       ready_fell_at[h], mbist_write_start, mbist_write_end));
      if (first_fall < 0) first_fall = ready_fell_at[h];
      else if (ready_fell_at[h] != first_fall)
        fail($sformatf("%s: in_ready[%0d] fell at clock %0d, another head at %0d", test, h, ready_fell_at[h], first_fall));
      low_clocks = ready_rose_at[h] - ready_fell_at[h];
      note($sformatf("%s: in_ready[%0d] low for %0d clocks from clock %0d", test, h, low_clocks, ready_fell_at[h]));
      if (low_clocks < expected || low_clocks > expected + 1)
        fail($sformatf("%s: in_ready[%0d] low for %0d clocks, expected %0d", test, h, low_clocks, expected));
      if (figures && mbist_units == 5'h1F && h == 0) $display("FIGURE mbist_slice_ready_clocks %0d", low_clocks);
      if (fifo_figure && !mbist_units[h]) begin
        $display("FIGURE mbist_fifo_ready_clocks %0d", low_clocks);
        fifo_figure = 1'b0;
      end
    end
  endtask

  // Expect no fail and no failing address
  task automatic mbist_expect_pass(string when);
    reg_expect(ADDR_MBIST_FAIL, 32'hFFFF_FFFF, 32'h0, $sformatf("MBIST_FAIL %s", when));
    for (int h = 0; h < HEADS; h++)
      reg_expect(12'(ADDR_MBIST_FAIL_ADDR + 4 * h), 32'hFFFF_FFFF, 32'h0, $sformatf("MBIST_FAIL_ADDR_%0d %s", h, when));
    reg_expect(ADDR_MBIST_FIFO_FAIL_ADDR, 32'hFFFF_FFFF, 32'h0, $sformatf("MBIST_FAIL_ADDR_FIFO %s", when));
  endtask

  // Check the window's reset values, that writes outside MBIST_START's bits change nothing, and
  // the addresses on either side
  task automatic mbist_check_window();
    logic [31:0] data;
    bit error;
    logic [11:0] outside [2] = '{12'h0FC, 12'h140};

    for (logic [11:0] a = ADDR_MBIST_START; a <= ADDR_MBIST_LAST; a += 4)
      reg_expect(a, 32'hFFFF_FFFF, 32'h0, "memory test register at reset");
    for (logic [11:0] a = ADDR_MBIST_STATUS; a <= ADDR_MBIST_LAST; a += 4) reg_write(a, 32'hFFFF_FFFF);
    reg_write(ADDR_MBIST_START, 32'hFFFF_FFE0);
    for (logic [11:0] a = ADDR_MBIST_START; a <= ADDR_MBIST_LAST; a += 4)
      reg_expect(a, 32'hFFFF_FFFF, 32'h0, "memory test register after writes");
    if (in_ready != 4'hF) fail($sformatf("in_ready %b after writes that start no test", in_ready));
    foreach (outside[k]) begin
      apb_xfer(1'b1, outside[k], 32'h1F, data, error);
      if (!error) fail($sformatf("write to %h outside the memory test window without pslverr", outside[k]));
      apb_xfer(1'b0, outside[k], 32'd0, data, error);
      if (!error || data != 0) fail($sformatf("read of %h outside the window: pslverr %b data %h", outside[k], error, data));
    end
    note("memory test window checked");
  endtask

  // Reset the core alone and wait until CORE_STATUS shows it out of reset
  task automatic core_reset_pulse();
    @(posedge clk);
    #2.0 rst_n = 1'b0;
    wait_core_status(1'b1);
    #2.1 rst_n = 1'b1;
    wait_core_status(1'b0);
  endtask

  // Wait for a falling pclk edge whose phase to the last rising clk edge is the given one, within
  // 25 ps. Without a phase, take one that keeps every rising pclk edge of the next 8 cycles 0.3 ns
  // or more from a rising clk edge, so that a phase 25 ps away gives the same sampling edges.
  task automatic wait_phase(inout realtime phase, input bit chosen);
    int tries;
    tries = 0;
    forever begin
      realtime now_phase;
      bit good;
      @(negedge pclk);
      #0;
      now_phase = $realtime - clk_rise_time;
      good = 1'b1;
      if (chosen) begin
        realtime apart;
        apart = now_phase - phase;
        if (apart < 0) apart = -apart;
        if (clk_period_seen - apart < apart) apart = clk_period_seen - apart;
        good = apart <= 0.025;
      end else begin
        for (int j = 0; j < 8; j++) begin
          realtime offset;
          offset = now_phase + 10.0 + 20.0 * j;
          while (offset >= clk_period_seen) offset -= clk_period_seen;
          if (offset < 0.3 || clk_period_seen - offset < 0.3) good = 1'b0;
        end
      end
      if (good) break;
      tries++;
      if (tries > 500) begin
        fail("no falling pclk edge at the wanted phase in 500 cycles");
        break;
      end
    end
    if (!chosen) phase = $realtime - clk_rise_time;
  endtask

  task automatic run_mbist();
    longint words_before [HEADS];

    workload_heads(140);
    bring_up();
    mbist_check_window();
    for (int h = 0; h < HEADS; h++) words_before[h] = words_out[h];

    // Test every memory with one write
    mbist_start(5'h1F, 5'h1F, 32'h0);
    mbist_poll();
    if (mbist_status != mbist_fields(5'h1F, 5'h00, 5'h00))
      fail($sformatf("MBIST_STATUS %h in the first read after the start", mbist_status));
    mbist_expect_pass("in mid-test");
    mbist_wait_done();
    mbist_check_times("all five tests", 1'b1);
    mbist_expect_status(mbist_fields(5'h00, 5'h1F, 5'h00), "after the tests");
    mbist_expect_pass("after the tests");
    reg_expect(ADDR_MBIST_START, 32'hFFFF_FFFF, 32'h0, "MBIST_START");

    // Test slice 0 and the FIFOs again: their done clears, the other slices' stays
    mbist_start(5'h11, 5'h11, mbist_fields(5'h00, 5'h0E, 5'h00));
    mbist_poll();
    if (mbist_status != mbist_fields(5'h11, 5'h0E, 5'h00))
      fail($sformatf("MBIST_STATUS %h in the first read after the second start", mbist_status));
    mbist_wait_done();
    mbist_check_times("slice 0 and FIFO tests", 1'b1);
    mbist_expect_status(mbist_fields(5'h00, 5'h1F, 5'h00), "after the second tests");
    mbist_expect_pass("after the second tests");

    // Expect nothing at the heads from the tests
    for (int h = 0; h < HEADS; h++) begin
      if (words_out[h] != words_before[h])
        fail($sformatf("head %0d: %0d egress words during the tests", h, words_out[h] - words_before[h]));
      expect_status(h, 3'b000);
    end

    // Stream after the tests, with no reset
    start_lines(4'hF);
    end_lines(5);
    check_timing(0, 5, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    mbist_expect_status(mbist_fields(5'h00, 5'h1F, 5'h00), "after streaming");
  endtask

  task automatic run_mbist_refused();
    realtime phase;
    longint words_head [HEADS];
    longint delay;
    longint predicted;
    longint words_before;

    workload_heads(150);
    bring_up();

    // Test the FIFOs at a chosen phase, and start them again while they run
    wait_phase(phase, 1'b0);
    mbist_start(5'h10, 5'h10, 32'h0, 1'b1);
    delay = ready_fell_at[0] - mbist_write_start;
    note($sformatf("FIFO test written at phase %0.3f ns, in_ready fell %0d clocks after the write began", phase, delay));
    mbist_poll_until(mbist_write_end + 1000);
    reg_write(ADDR_MBIST_START, 32'h10);
    mbist_wait_done();
    mbist_check_times("FIFO test started twice", 1'b0);
    mbist_expect_status(mbist_fields(5'h00, 5'h10, 5'h00), "after the FIFO test started twice");

    // Start slice 0 and the FIFOs at the same phase, with a word for head 0 at the predicted edge
    wait_phase(phase, 1'b1);
    clear_ready_edges();
    single_head = 0;
    single_edge = cycle + delay;
    words_before = ingress_words[0];
    apb_free_at = $realtime;
    reg_write(ADDR_MBIST_START, 32'h11);
    single_edge = -1;
    note($sformatf("MBIST_START written with a word for head 0 at clock %0d", cycle + delay));
    if (ingress_words[0] != words_before + 1 || ingress_last_edge[0] != apb_start_cycle + delay)
      fail($sformatf("the word for head 0 did not transfer at clock %0d (%0d words, last at %0d)", apb_start_cycle + delay,
                     ingress_words[0] - words_before, ingress_last_edge[0]));
    mbist_expect_status(mbist_fields(5'h00, 5'h10, 5'h11), "after a start in the clock of a transfer");
    for (int h = 0; h < HEADS; h++)
      if (ready_fell_at[h] >= 0) fail($sformatf("in_ready[%0d] fell at clock %0d after a refused start", h, ready_fell_at[h]));

    // Repeat the start at the same phase with no word, to show the predicted edge is the start's
    core_reset_pulse();
    mbist_expect_status(32'h0, "after rst_n");
    wait_phase(phase, 1'b1);
    predicted = cycle + delay;
    mbist_start(5'h11, 5'h11, 32'h0, 1'b1);
    for (int h = 0; h < HEADS; h++)
      if (ready_fell_at[h] != predicted)
        fail($sformatf("in_ready[%0d] fell at clock %0d, the start at the same phase was predicted at %0d", h,
                       ready_fell_at[h], predicted));
    mbist_poll_until(mbist_write_end + 500);
    if (mbist_status != mbist_fields(5'h11, 5'h00, 5'h00)) fail($sformatf("MBIST_STATUS %h in mid-test", mbist_status));

    // A line_lock strobe at the edge that takes the start refuses every start, and so does one before
    core_reset_pulse();
    mbist_expect_status(32'h0, "after rst_n in mid-test");
    clk_wait(4);
    if (in_ready != 4'hF) fail($sformatf("in_ready %b after rst_n in mid-test", in_ready));
    tracking_on = 1'b0;
    wait_phase(phase, 1'b1);
    clear_ready_edges();
    lone_strobe = cycle + delay;
    apb_free_at = $realtime;
    reg_write(ADDR_MBIST_START, 32'h1F);
    note($sformatf("MBIST_START written with a line_lock strobe at clock %0d", lone_strobe));
    lone_strobe = -1;
    mbist_expect_status(mbist_fields(5'h00, 5'h00, 5'h1F), "after a start in the clock of a strobe");
    clk_wait(300);
    mbist_start(5'h1F, 5'h00, mbist_fields(5'h00, 5'h00, 5'h1F));
    mbist_poll_until(mbist_write_end + 300);
    for (int h = 0; h < HEADS; h++)
      if (ready_fell_at[h] >= 0) fail($sformatf("in_ready[%0d] fell at clock %0d after starts refused for a strobe", h,
                                                ready_fell_at[h]));

    // A word for head 2 refuses slice 2 and the FIFOs, and the other slices start
    core_reset_pulse();
    tracking_on = 1'b1;
    words_before = ingress_words[2];
    single_head = 2;
    single_edge = cycle + 10;
    clk_wait(20);
    single_edge = -1;
    if (ingress_words[2] != words_before + 1) fail("the word for head 2 did not transfer");
    mbist_start(5'h1F, 5'h0B, mbist_fields(5'h00, 5'h00, 5'h14));
    mbist_poll_until(mbist_write_end + 500);
    for (int h = 0; h < HEADS; h++) begin
      if (h == 2 && ready_fell_at[h] >= 0) fail($sformatf("in_ready[2] fell at clock %0d with slice 2 refused", ready_fell_at[h]));
      if (h != 2 && (ready_fell_at[h] <= mbist_write_start || ready_fell_at[h] > mbist_write_end || ready_rose_at[h] >= 0))
        fail($sformatf("in_ready[%0d] fell at clock %0d and rose at %0d, the write was in clocks %0d to %0d", h,
                       ready_fell_at[h], ready_rose_at[h], mbist_write_start, mbist_write_end));
    end

    // Heads that stream refuse every start. The start comes while the FIFOs fill, so in_ready
    // stays high and words go on transferring to every head.
    workload_heads(155);
    bring_up();
    for (int h = 0; h < HEADS; h++) words_head[h] = ingress_words[h];
    reader_on = 1'b1;
    while (ingress_words[0] < words_head[0] + 64 || ingress_words[1] < words_head[1] + 64 ||
           ingress_words[2] < words_head[2] + 64 || ingress_words[3] < words_head[3] + 64)
      @(posedge clk);
    clear_ready_edges();
    reg_write(ADDR_MBIST_START, 32'h1F);
    mbist_write_start = apb_start_cycle;
    mbist_write_end = apb_end_cycle;
    for (int h = 0; h < HEADS; h++) words_head[h] = ingress_words[h];
    clk_wait(100);
    for (int h = 0; h < HEADS; h++) begin
      note($sformatf("head %0d took %0d words in the 100 clocks after a refused start", h, ingress_words[h] - words_head[h]));
      if (ready_fell_at[h] >= 0 || ingress_words[h] == words_head[h])
        fail($sformatf("head %0d after a refused start: in_ready fell at clock %0d, %0d words in 100 clocks", h,
                       ready_fell_at[h], ingress_words[h] - words_head[h]));
    end
    mbist_expect_status(mbist_fields(5'h00, 5'h00, 5'h1F), "after starts while streaming");
    start_lines(4'hF);
    wait_strobe(3);
    wait_cycle(strobe_cycle[3] + 300);
    reg_write(ADDR_MBIST_START, 32'h1F);
    mbist_expect_status(mbist_fields(5'h00, 5'h00, 5'h1F), "after a refused start during a line");
    end_lines(5);
    check_timing(0, 5, 1'b0);
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b000);
    mbist_expect_status(mbist_fields(5'h00, 5'h00, 5'h1F), "after streaming");
  endtask

  task automatic run_mbist_reset();
    logic [31:0] data;
    bit error;

    workload_heads(160);
    bring_up();

    // Reset the core alone in mid-test
    mbist_start(5'h1F, 5'h1F, 32'h0);
    mbist_poll_until(mbist_write_end + 3000);
    if (mbist_status != mbist_fields(5'h1F, 5'h00, 5'h00)) fail($sformatf("MBIST_STATUS %h in mid-test", mbist_status));
    @(posedge clk);
    #2.0 rst_n = 1'b0;
    note("rst_n asserted in mid-test");
    wait_core_status(1'b1);
    apb_xfer(1'b0, ADDR_MBIST_STATUS, 32'd0, data, error);
    if (!error || apb_waits != 0) fail($sformatf("MBIST_STATUS read in core reset: pslverr %b after %0d waits", error, apb_waits));
    apb_xfer(1'b1, ADDR_MBIST_START, 32'h1F, data, error);
    if (!error || apb_waits != 0) fail($sformatf("MBIST_START write in core reset: pslverr %b after %0d waits", error, apb_waits));
    pclk_wait(20);
    #3.3 rst_n = 1'b1;
    note("rst_n released");

    // Read the status in the first access after CORE_STATUS shows the core out of reset
    wait_core_status(1'b0);
    apb_xfer(1'b0, ADDR_MBIST_STATUS, 32'd0, data, error);
    if (error || apb_aborted || data != 0)
      fail($sformatf("first MBIST_STATUS read after core reset: pslverr %b, %h", error, data));
    mbist_expect_pass("after core reset");
    if (in_ready != 4'hF) fail($sformatf("in_ready %b after core reset in mid-test", in_ready));

    // Test again, with three line_lock strobes, an APB reset and a second start during the test
    mbist_start(5'h1F, 5'h1F, 32'h0);
    tracking_on = 1'b0;
    strobe_limit = 3;
    next_strobe = cycle + 1000;
    lock_on = 1'b1;
    // Reset the APB side once the FIFO test has ended and the slices' still run
    mbist_poll_until(mbist_write_end + 8000);
    #2.9 presetn = 1'b0;
    note("presetn asserted in mid-test");
    pclk_wait(10);
    release_presetn_and_read(ADDR_MBIST_STATUS, data);
    if (data != mbist_fields(5'h0F, 5'h10, 5'h00)) fail($sformatf("MBIST_STATUS %h first after presetn in mid-test", data));

    // Start the running slice tests again after the strobes: ignored, not refused
    if (strobe_total != 3) fail($sformatf("%0d strobes before the second start, expected 3", strobe_total));
    reg_write(ADDR_MBIST_START, 32'h0F);
    mbist_wait_done();
    lock_on = 1'b0;
    mbist_check_times("test with strobes and an APB reset", 1'b0);
    mbist_expect_status(mbist_fields(5'h00, 5'h1F, 5'h00), "after the test");
    mbist_expect_pass("after the test");
    for (int h = 0; h < HEADS; h++) expect_status(h, 3'b010);
  endtask

  // Cut one write with a short rst_n pulse that falls fall ns after a falling pclk edge, while
  // the write's setup phase starts 60 ns after that edge, and read what the write left
  task automatic reset_cut_write(logic [11:0] addr, logic [11:0] read_addr, logic [31:0] value, realtime fall,
                                 realtime width, output bit error, output logic [31:0] after);
    logic [31:0] unused;
    bit read_error;

    @(negedge pclk);
    fork
      begin
        #(fall) rst_n = 1'b0;
        #(width) rst_n = 1'b1;
      end
      begin
        pclk_wait(3);
        apb_free_at = $realtime;
        apb_xfer(1'b1, addr, value, unused, error);
      end
    join

    // Let the reset pass both sides of the bridge
    pclk_wait(8);
    wait_core_status(1'b0);
    apb_xfer(1'b0, read_addr, 32'd0, after, read_error);
    if (read_error) fail($sformatf("read of %h after a cut write ended with pslverr", read_addr));
  endtask

  // Sweep the pulse against a write to one register, and expect a write that ended with pslverr
  // to have changed nothing. The register at read_addr then reads reset_value, and written after a
  // write that the core performed after the reset.
  task automatic reset_cut_sweep(string name, logic [11:0] addr, logic [11:0] read_addr, logic [31:0] value,
                                 logic [31:0] reset_value, logic [31:0] written, realtime width);
    int refused;
    int completed;
    int wrong;

    refused = 0;
    completed = 0;
    wrong = 0;
    for (int k = 0; k < 240; k++) begin
      bit error;
      logic [31:0] after;

      reset_cut_write(addr, read_addr, value, 0.5 * k, width, error, after);
      if (error) refused++;
      else completed++;
      if (error && after != reset_value) begin
        wrong++;
        fail($sformatf("%s, rst_n %0.3f ns wide at %0.1f ns: the write ended with pslverr and %h reads %h, not %h",
                       name, width, 0.5 * k, read_addr, after, reset_value));
      end else if (!error && after != reset_value && after != written) begin
        wrong++;
        fail($sformatf("%s, rst_n %0.3f ns wide at %0.1f ns: %h reads %h after a completed write", name, width,
                       0.5 * k, read_addr, after));
      end

      // Stop a memory test that a cut write started
      if (addr == ADDR_MBIST_START && in_ready != 4'hF) core_reset_pulse();
    end
    note($sformatf("%s, rst_n %0.3f ns wide: %0d writes ended with pslverr, %0d without, %0d wrong", name, width,
                   refused, completed, wrong));
    if (refused == 0 || completed == 0) fail($sformatf("%s: the sweep did not cross the reset", name));
  endtask

  task automatic run_reset_cut();
    workload_heads(170);
    bring_up();
    reset_cut_sweep("GAMMA_0_5 of head 1", head_address(1, REG_GAMMA + 5), head_address(1, REG_GAMMA + 5), 32'h121,
                    32'(reset_knot(5)), 32'h121, 0.1);
    reset_cut_sweep("CONTROL of head 2", head_address(2, REG_CONTROL), head_address(2, REG_CONTROL), 32'h1, 32'h0, 32'h1,
                    3.0);
    reset_cut_sweep("MBIST_START", ADDR_MBIST_START, ADDR_MBIST_STATUS, 32'h1F, 32'h0, mbist_fields(5'h1F, 5'h00, 5'h00),
                    0.1);
    reset_cut_sweep("GAMMA_1_9 of head 3", head_address(3, REG_GAMMA + 17 + 9), head_address(3, REG_GAMMA + 17 + 9),
                    32'h121, 32'(reset_knot(9)), 32'h121, period_ns);
    mbist_expect_status(32'h0, "after the sweeps");
  endtask

  // Power up with rst_n low from the start, so that no falling edge resets a register, and expect
  // the memory test registers at their reset values and a start accepted
  task automatic run_power_up();
    clear_tracking();
    strobe_total = 0;
    clk_wait(3);
    #1.3 presetn = 1'b1;
    clk_wait(7);
    #2.1 rst_n = 1'b1;
    wait_core_status(1'b0);
    mbist_expect_status(32'h0, "after power-up");
    reg_expect(ADDR_MBIST_FAIL, 32'hFFFF_FFFF, 32'h0, "MBIST_FAIL after power-up");
    for (int h = 0; h < HEADS; h++)
      reg_expect(ADDR_MBIST_FAIL_ADDR + 12'(4 * h), 32'hFFFF_FFFF, 32'h0, $sformatf("MBIST_FAIL_ADDR_%0d after power-up", h));
    reg_expect(ADDR_MBIST_FIFO_FAIL_ADDR, 32'hFFFF_FFFF, 32'h0, "MBIST_FIFO_FAIL_ADDR after power-up");
    mbist_start(5'h1F, 5'h1F, 32'h0);
    mbist_poll();
    if (mbist_status != mbist_fields(5'h1F, 5'h00, 5'h00))
      fail($sformatf("MBIST_STATUS %h after the first start after power-up", mbist_status));

    // End the tests with a core reset
    core_reset_pulse();
    mbist_expect_status(32'h0, "after the core reset");
    clk_wait(4);
    if (in_ready != 4'hF) fail($sformatf("in_ready %b after the core reset", in_ready));
  endtask

  // Main sequence
  initial begin
    string test_name;
    string tests [$];
    int seed;
    real watchdog_ns;

    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_F491;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 9.259;
    if (random_state == 0) random_state = 1;

    for (int h = 0; h < HEADS; h++) begin
      sink_mode[h] = SINK_ON;
      pause_left[h] = 0;
      pause_percent[h] = 0;
      drop_pixel[h] = -1;
      dropped_line[h] = -1;
      hold_armed[h] = 1'b0;
      offer_held[h] = 1'b0;
      port_seen[h] = 1'b0;
      words_out[h] = 0;
      ingress_words[h] = 0;
      ingress_last_edge[h] = -1;
      ready_fell_at[h] = -1;
      ready_rose_at[h] = -1;
      ready_low_run[h] = 0;
      ready_low_max[h] = 0;
    end
    clear_tracking();

    // Stop a run that hangs
    watchdog_ns = (test_name == "interlaced" ? 300000.0 : 200000.0) * period_ns;
    if (test_name == "long_frames") watchdog_ns = real'((LONG_LINES + 60) * LINE_TIME) * period_ns;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog at cycle %0d in %s", cycle, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    // Run each test of a comma-separated list in turn
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end

    foreach (tests[t]) begin
      note($sformatf("test %s, clk period %0.3f ns", tests[t], period_ns));
      case (tests[t])
        "workload":          run_workload();
        "interlaced":        run_interlaced();
        "backpressure":      run_backpressure();
        "ingress_stall":     run_ingress_stall();
        "core_reset":        run_core_reset();
        "apb_reset":         run_apb_reset();
        "registers":         run_registers();
        "overrun_underflow": run_overrun_underflow();
        "sparse_ingress":    run_sparse_ingress();
        "mbist":             run_mbist();
        "mbist_refused":     run_mbist_refused();
        "mbist_reset":       run_mbist_reset();
        "reset_cut":         run_reset_cut();
        "power_up":          run_power_up();
        "long_frames":       run_long_frames();
        default:             fail($sformatf("unknown test %s", tests[t]));
      endcase
    end

    note($sformatf("%s ended at cycle %0d with %0d errors", test_name, cycle, errors));

    // Give the clocks of the whole run, reset included, for its budget
    $display("TOTAL clocks %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

endmodule
