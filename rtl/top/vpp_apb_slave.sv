// APB slave and bridge pclk side

module vpp_apb_slave (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic [3:0]  status_error,
  input  logic        core_rst_n,
  output logic        core_alive,
  output logic        req,
  output logic        held_core,
  output logic [1:0]  held_head,
  output logic [6:0]  held_addr,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam logic [31:0] BlockId = 32'h5650_0001;

  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        req_q;
  logic [3:0]  irq_enable_q;
  logic        irq_q;
  logic        core_alive_q;
  logic        core_in_reset;
  logic        ack_sync;
  logic [3:0]  status_sync;
  logic        access_start;
  logic        global_sel;
  logic        core_sel;
  logic        head_sel;
  logic        bridge_sel;
  logic        bridge_start;
  logic        bridge_done;
  logic        immediate;
  logic        respond;
  logic        error;
  logic [31:0] global_rdata;
  logic [31:0] response_data;
  logic        request_clk;
  logic        response_clk;

  // Catch a core reset of any length
  always_ff @(posedge pclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  // Keep the core and ack views running through an APB reset, so that the
  // first access after it sees the true state of the clk side.
  vpp_sync u_core_alive_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (core_alive_q),
    .sync_out (core_alive)
  );

  assign core_in_reset = ~core_alive;

  vpp_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  vpp_sync #(.WIDTH(4)) u_status_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (status_error),
    .sync_out (status_sync)
  );

  // Decode the access
  assign access_start = psel & ~pready_q & ~req_q;
  assign global_sel   = ~paddr[11] & (paddr[10:4] == 7'd0);
  assign core_sel     = ~paddr[11] & (paddr[10:6] == 5'b00100);
  assign head_sel     = paddr[11];
  assign bridge_sel   = head_sel | core_sel;

  // Start a bridge access only after the previous handshake has drained
  assign bridge_start = access_start & bridge_sel & ~core_in_reset & ~ack_sync;
  assign bridge_done  = req_q & (ack_sync | core_in_reset);
  assign immediate    = access_start & (~bridge_sel | core_in_reset);
  assign respond      = immediate | bridge_done;
  assign error        = immediate ? (bridge_sel | ~global_sel) : core_in_reset;

  always_comb begin
    case (paddr[3:2])
      2'd0:    global_rdata = BlockId;
      2'd1:    global_rdata = {28'd0, irq_enable_q};
      2'd2:    global_rdata = {28'd0, status_sync};
      default: global_rdata = {31'd0, core_in_reset};
    endcase
  end

  always_comb begin
    response_data = 32'd0;
    if (immediate && global_sel && !pwrite) begin
      response_data = global_rdata;
    end else if (bridge_done && !core_in_reset && !held_write) begin
      response_data = rdata;
    end
  end

  // Answer and hand over to the bridge
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      req_q     <= 1'b0;
    end else begin
      pready_q  <= respond;
      pslverr_q <= respond & error;
      if (bridge_start) begin
        req_q <= 1'b1;
      end else if (bridge_done) begin
        req_q <= 1'b0;
      end
    end
  end

  vpp_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    prdata_q <= response_data;
  end

  // Hold the request without reset so the clk side never sees it change
  vpp_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (bridge_start),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_core  <= ~paddr[11];
    held_head  <= paddr[10:9];
    held_addr  <= paddr[8:2];
    held_write <= pwrite;
    held_wdata <= pwdata;
  end

  // Keep the global registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 4'd0;
      irq_q        <= 1'b0;
    end else begin
      if (psel && penable && pready_q && pwrite && global_sel && paddr[3:2] == 2'd1) begin
        irq_enable_q <= pwdata[3:0];
      end
      irq_q <= |(status_sync & irq_enable_q);
    end
  end

  assign prdata  = prdata_q;
  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign irq     = irq_q;
  assign req     = req_q;

endmodule
