// Memory test registers

module vpp_mbist_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [4:0]  reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        in_valid,
  input  logic [1:0]  in_head,
  input  logic [3:0]  in_ready,
  input  logic        line_lock,
  output logic [3:0]  ingress_hold,
  output logic [3:0]  slice_start,
  input  logic [3:0]  slice_busy,
  input  logic [3:0]  slice_done,
  input  logic [15:0] slice_fail,
  input  logic [39:0] slice_fail_addr,
  output logic        fifo_start,
  input  logic        fifo_busy,
  input  logic        fifo_done,
  input  logic [3:0]  fifo_fail,
  input  logic [7:0]  fifo_fail_addr
);

  localparam logic [3:0] StartOffset        = 4'd0;
  localparam logic [3:0] StatusOffset       = 4'd1;
  localparam logic [3:0] FailOffset         = 4'd2;
  localparam logic [3:0] FailAddrOffset     = 4'd3;
  localparam logic [3:0] FailAddrFifoOffset = 4'd7;

  logic [3:0]  streamed_q;
  logic        strobed_q;
  logic [4:0]  start_q;
  logic [3:0]  running_q;
  logic [4:0]  refused_q;
  logic [3:0]  busy_in_q;
  logic [3:0]  done_in_q;
  logic [15:0] fail_in_q;
  logic [39:0] fail_addr_in_q;
  logic [3:0]  transfer;
  logic [3:0]  streaming;
  logic [4:0]  active;
  logic [4:0]  blocked;
  logic [4:0]  request;
  logic [4:0]  accept;
  logic [4:0]  refuse;
  logic        stream_enable;
  logic        control_enable;
  logic        stream_clk;
  logic        control_clk;

  // Decode a transfer at the ingress port in this clock
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      transfer[h] = in_valid & (in_head == 2'(h)) & in_ready[h];
    end
  end

  // Remember streaming since reset
  // The pin's strobe is taken here as its own register takes it. The clock stops once every
  // head has streamed and a strobe has come, and runs while rst_n is low.
  assign stream_enable = ~(&streamed_q & strobed_q) | ~rst_n;

  vpp_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      streamed_q <= 4'd0;
      strobed_q  <= 1'b0;
    end else begin
      streamed_q <= streamed_q | transfer;
      strobed_q  <= strobed_q | line_lock;
    end
  end

  // Decide each start on its own
  // A transfer or a strobe in the clock of the start counts, so no word reaches a tested head.
  assign streaming = streamed_q | transfer | {4{strobed_q | line_lock}};
  assign blocked   = {|streaming, streaming};
  assign active    = {start_q[4] | fifo_busy, running_q | busy_in_q};
  assign request   = {5{reg_write & (reg_addr == StartOffset)}} & reg_wdata;
  assign accept    = request & ~active & ~blocked;
  assign refuse    = request & ~active & blocked;

  // Open the control clock for a write, while a slice test runs and while rst_n is low
  assign control_enable = reg_write | (|start_q) | (|running_q) | (|busy_in_q) | ~rst_n;

  vpp_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // Start, track and refuse
  // A slice counts as running from its start until its own busy comes back to the top.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q   <= 5'd0;
      running_q <= 4'd0;
      refused_q <= 5'd0;
    end else begin
      start_q   <= accept;
      running_q <= accept[3:0] | (running_q & ~busy_in_q);
      refused_q <= (refused_q & ~accept) | refuse;
    end
  end

  // Register the slices' results
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_in_q <= 4'd0;
    end else begin
      busy_in_q <= slice_busy;
    end
  end

  // Clear the copies at a start and hold them until the slice shows busy
  // Until then the slice still drives the last test's result.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in_q      <= 4'd0;
      fail_in_q      <= 16'd0;
      fail_addr_in_q <= 40'd0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (accept[h]) begin
          done_in_q[h]             <= 1'b0;
          fail_in_q[4*h+:4]        <= 4'd0;
          fail_addr_in_q[10*h+:10] <= 10'd0;
        end else if (!running_q[h]) begin
          done_in_q[h]             <= slice_done[h];
          fail_in_q[4*h+:4]        <= slice_fail[4*h+:4];
          fail_addr_in_q[10*h+:10] <= slice_fail_addr[10*h+:10];
        end
      end
    end
  end

  // Hold in_ready low from an accepted start to the end of its test
  assign ingress_hold = accept[3:0] | active[3:0] | {4{accept[4] | active[4]}};

  // Read a register
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr)
      StatusOffset: begin
        reg_rdata[4:0]   = active;
        reg_rdata[12:8]  = {fifo_done, done_in_q};
        reg_rdata[20:16] = refused_q;
      end
      FailOffset: begin
        reg_rdata[15:0]  = fail_in_q;
        reg_rdata[19:16] = fifo_fail;
      end
      FailAddrFifoOffset: begin
        reg_rdata[31]  = |fifo_fail;
        reg_rdata[7:0] = fifo_fail_addr;
      end
      default: begin
        for (int h = 0; h < 4; h++) begin
          if (reg_addr == FailAddrOffset + 4'(h)) begin
            reg_rdata[31]  = |fail_in_q[4*h+:4];
            reg_rdata[9:0] = fail_addr_in_q[10*h+:10];
          end
        end
      end
    endcase
  end

  assign slice_start = start_q[3:0];
  assign fifo_start  = start_q[4];

endmodule
