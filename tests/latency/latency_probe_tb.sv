// Latency probe testbench

module latency_probe_tb;

  localparam int Heads = 4;
  localparam int Limit = 5;
  localparam int WordsPerHead = 13;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        line_lock = 1'b0;
  logic        in_valid = 1'b0;
  logic [1:0]  in_head = 2'd0;
  logic [31:0] in_data = 32'd0;
  logic [3:0]  in_ready;
  logic        eg_valid [Heads];
  logic [31:0] eg_data [Heads];
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [5:0]  scan_out;

  arvensis_vpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .line_lock (line_lock),
    .in_valid  (in_valid),
    .in_head   (in_head),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .eg0_valid (eg_valid[0]),
    .eg0_data  (eg_data[0]),
    .eg0_ready (1'b1),
    .eg1_valid (eg_valid[1]),
    .eg1_data  (eg_data[1]),
    .eg1_ready (1'b1),
    .eg2_valid (eg_valid[2]),
    .eg2_data  (eg_data[2]),
    .eg2_ready (1'b1),
    .eg3_valid (eg_valid[3]),
    .eg3_data  (eg_data[3]),
    .eg3_ready (1'b1),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (6'd0),
    .scan_out  (scan_out)
  );

  // Run the core at 108 MHz and APB at 50 MHz
  always #4.63 clk = ~clk;
  always #10 pclk = ~pclk;

  // Probe the four registers of every head
  logic [Heads-1:0] fifo_read;
  logic [Heads-1:0] slice_input;
  logic [Heads-1:0] slice_output;
  logic [Heads-1:0] port_output;

  assign fifo_read[0]    = dut.u_reader0.rd_en;
  assign fifo_read[1]    = dut.u_reader1.rd_en;
  assign fifo_read[2]    = dut.u_reader2.rd_en;
  assign fifo_read[3]    = dut.u_reader3.rd_en;
  assign slice_input[0]  = dut.u_slice0.u_input.src_valid_q;
  assign slice_input[1]  = dut.u_slice1.u_input.src_valid_q;
  assign slice_input[2]  = dut.u_slice2.u_input.src_valid_q;
  assign slice_input[3]  = dut.u_slice3.u_input.src_valid_q;
  assign slice_output[0] = dut.u_slice0.u_output.u_out_reg.out_valid & dut.u_slice0.u_output.u_out_reg.out_ready;
  assign slice_output[1] = dut.u_slice1.u_output.u_out_reg.out_valid & dut.u_slice1.u_output.u_out_reg.out_ready;
  assign slice_output[2] = dut.u_slice2.u_output.u_out_reg.out_valid & dut.u_slice2.u_output.u_out_reg.out_ready;
  assign slice_output[3] = dut.u_slice3.u_output.u_out_reg.out_valid & dut.u_slice3.u_output.u_out_reg.out_ready;
  assign port_output[0]  = dut.u_port0.out_valid;
  assign port_output[1]  = dut.u_port1.out_valid;
  assign port_output[2]  = dut.u_port2.out_valid;
  assign port_output[3]  = dut.u_port3.out_valid;

  // Time-stamp every event on both ends of each path
  longint cycle = 0;
  longint read_time [Heads][$];
  longint input_time [Heads][$];
  longint output_time [Heads][$];
  longint port_time [Heads][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    for (int h = 0; h < Heads; h++) begin
      if (fifo_read[h]) read_time[h].push_back(cycle);
      if (slice_input[h]) input_time[h].push_back(cycle);
      if (slice_output[h]) output_time[h].push_back(cycle);
      if (port_output[h]) port_time[h].push_back(cycle);
    end
  end

  // Return the delay of a path, or -1 where its words do not pair up
  function automatic int path_delay(ref longint first [$], ref longint second [$], output int words);
    int delay;
    words = first.size();
    if (words == 0 || second.size() != words) begin
      return -1;
    end
    delay = int'(second[0] - first[0]);
    for (int k = 1; k < words; k++) begin
      if (int'(second[k] - first[k]) != delay) begin
        return -1;
      end
    end
    return delay;
  endfunction

  int failures = 0;
  int input_delay [Heads];
  int output_delay [Heads];
  int input_words;
  int output_words;

  initial begin
    $display("latency: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (in_ready == 4'hf);

    // Send a frame header and part of a luma record to every head
    $display("latency: sending %0d words to each head", WordsPerHead);
    for (int k = 0; k < WordsPerHead; k++) begin
      for (int h = 0; h < Heads; h++) begin
        @(negedge clk);
        while (!in_ready[h]) @(negedge clk);
        in_valid = 1'b1;
        in_head  = 2'(h);
        in_data  = (k == 0) ? 32'hF5A0_0000 : {8'(h), 8'(k), 8'(k + 1), 8'(k + 2)};
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (50) @(negedge clk);

    // Start one line on every head and let it reach the ports
    $display("latency: line_lock strobe");
    line_lock = 1'b1;
    @(negedge clk);
    line_lock = 1'b0;
    repeat (2400) @(negedge clk);

    for (int h = 0; h < Heads; h++) begin
      input_delay[h]  = path_delay(read_time[h], input_time[h], input_words);
      output_delay[h] = path_delay(output_time[h], port_time[h], output_words);
      $display("latency: head %0d  FIFO read -> slice input register: %0d cycles (%0d words)  slice output register -> egress port register: %0d cycles (%0d words)",
               h, input_delay[h], input_words, output_delay[h], output_words);
      if (input_delay[h] < 0 || output_delay[h] < 0) begin
        $display("latency: FAIL head %0d: words missing or delays vary (reads %0d, inputs %0d, outputs %0d, ports %0d)",
                 h, read_time[h].size(), input_time[h].size(), output_time[h].size(), port_time[h].size());
        failures++;
      end
      if (input_delay[h] > Limit || output_delay[h] > Limit) begin
        $display("latency: FAIL head %0d exceeds %0d cycles", h, Limit);
        failures++;
      end
      if (input_delay[h] != input_delay[0] || output_delay[h] != output_delay[0]) begin
        $display("latency: FAIL head %0d differs from head 0", h);
        failures++;
      end
    end

    if (failures != 0) begin
      $fatal(1, "latency: FAIL (%0d findings)", failures);
    end
    $display("latency: PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $fatal(1, "latency: FAIL timeout");
  end

endmodule
