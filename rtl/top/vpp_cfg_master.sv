// Bridge clk side

module vpp_cfg_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         apb_rst_n,
  input  logic         core_alive,
  input  logic         req,
  input  logic         held_core,
  input  logic [1:0]   held_head,
  input  logic [6:0]   held_addr,
  input  logic         held_write,
  input  logic [31:0]  held_wdata,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [6:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_rvalid,
  input  logic [127:0] cfg_rdata,
  output logic         core_write,
  input  logic [31:0]  core_rdata,
  input  logic [3:0]   status_error,
  output logic [3:0]   status_flags
);

  typedef enum logic [1:0] {
    Idle,
    Read,
    Acked
  } state_t;

  state_t      state_q;
  logic        armed_q;
  logic        ack_q;
  logic [3:0]  cfg_valid_q;
  logic        core_write_q;
  logic        core_q;
  logic [1:0]  head_q;
  logic        cfg_write_q;
  logic [6:0]  cfg_addr_q;
  logic [31:0] cfg_wdata_q;
  logic [31:0] rdata_q;
  logic        apb_alive_q;
  logic        apb_alive;
  logic        req_sync;
  logic        core_alive_sync;
  logic        reset_shown_q;
  logic        bridge_open;
  logic        issue;
  logic        read_done;
  logic        cfg_clk;
  logic        rdata_clk;
  logic [3:0]  status_q;

  // Catch an APB reset of any length
  always_ff @(posedge clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_alive_q <= 1'b0;
    end else begin
      apb_alive_q <= 1'b1;
    end
  end

  vpp_sync u_apb_alive_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apb_alive_q),
    .sync_out (apb_alive)
  );

  // Keep req_sync true through a core reset, so that a request raised before
  // the reset is seen and waited out rather than served after it.
  vpp_sync u_req_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Wait until the pclk side has shown this core reset and cleared it
  // The pclk side ends a pending request with pslverr while its view shows a core reset, and
  // that view lags the reset by two pclk cycles. A request raised in that gap is ended there, so
  // it must not be taken here.
  vpp_sync u_core_alive_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_alive),
    .sync_out (core_alive_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_shown_q <= 1'b0;
    end else if (!core_alive_sync) begin
      reset_shown_q <= 1'b1;
    end
  end

  assign bridge_open = reset_shown_q & core_alive_sync;

  // Take a request only after req was seen low
  assign issue     = (state_q == Idle) & armed_q & req_sync & apb_alive & bridge_open;
  assign read_done = (state_q == Read) & (core_q | cfg_rvalid[head_q]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= Idle;
      armed_q      <= 1'b0;
      ack_q        <= 1'b0;
      cfg_valid_q  <= 4'd0;
      core_write_q <= 1'b0;
    end else if (!apb_alive) begin
      state_q      <= Idle;
      armed_q      <= ~req_sync;
      ack_q        <= 1'b0;
      cfg_valid_q  <= 4'd0;
      core_write_q <= 1'b0;
    end else begin
      cfg_valid_q  <= (issue && !held_core) ? 4'(1) << held_head : 4'd0;
      core_write_q <= issue & held_core & held_write;
      case (state_q)
        Idle: begin
          armed_q <= ~req_sync;
          if (issue) begin
            state_q <= held_write ? Acked : Read;
            ack_q   <= held_write;
          end
        end
        Read: begin
          if (read_done) begin
            state_q <= Acked;
            ack_q   <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= Idle;
            armed_q <= 1'b1;
            ack_q   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Register the cfg bus once per access
  // A core register access takes the same bus without a cfg_valid, and is served here.
  vpp_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    core_q      <= held_core;
    head_q      <= held_head;
    cfg_write_q <= held_write;
    cfg_addr_q  <= held_addr;
    cfg_wdata_q <= held_wdata;
  end

  // Hold the read data for the pclk side
  vpp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= core_q ? core_rdata : cfg_rdata[32*head_q+:32];
  end

  // Register the status flags, which the slices form with gates, so that only
  // flop outputs cross to pclk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= 4'd0;
    end else begin
      status_q <= status_error;
    end
  end

  assign ack          = ack_q;
  assign rdata        = rdata_q;
  assign cfg_valid    = cfg_valid_q;
  assign core_write   = core_write_q;
  assign cfg_write    = cfg_write_q;
  assign cfg_addr     = cfg_addr_q;
  assign cfg_wdata    = cfg_wdata_q;
  assign status_flags = status_q;

endmodule
