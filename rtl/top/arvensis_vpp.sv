// Arvensis-VPP top

module arvensis_vpp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_lock,
  input  logic        in_valid,
  input  logic [1:0]  in_head,
  input  logic [31:0] in_data,
  output logic [3:0]  in_ready,
  output logic        eg0_valid,
  output logic [31:0] eg0_data,
  input  logic        eg0_ready,
  output logic        eg1_valid,
  output logic [31:0] eg1_data,
  input  logic        eg1_ready,
  output logic        eg2_valid,
  output logic [31:0] eg2_data,
  input  logic        eg2_ready,
  output logic        eg3_valid,
  output logic [31:0] eg3_data,
  input  logic        eg3_ready,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  logic         test_enable;
  logic [3:0]   slice_rst_n;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [3:0]   line_start;
  logic [3:0]   frame_start;
  logic [3:0]   fifo_wr_en;
  logic [31:0]  fifo_wr_addr;
  logic [31:0]  fifo_wr_data;
  logic [3:0]   fifo_filled;
  logic [3:0]   fifo_rd_en;
  logic [31:0]  fifo_rd_addr;
  logic [127:0] fifo_rd_data;
  logic [3:0]   src_valid;
  logic [127:0] src_data;
  logic [3:0]   src_credit;
  logic         req;
  logic         core_alive;
  logic         held_core;
  logic [1:0]   held_head;
  logic [6:0]   held_addr;
  logic         held_write;
  logic [31:0]  held_wdata;
  logic         ack;
  logic [31:0]  bridge_rdata;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [6:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic         core_write;
  logic [31:0]  core_rdata;
  logic [3:0]   ingress_hold;
  logic [3:0]   mbist_start;
  logic [3:0]   mbist_busy;
  logic [3:0]   mbist_done;
  logic [15:0]  mbist_fail;
  logic [39:0]  mbist_fail_addr;
  logic         fifo_mbist_start;
  logic         fifo_mbist_busy;
  logic         fifo_mbist_done;
  logic [3:0]   fifo_mbist_fail;
  logic [7:0]   fifo_mbist_fail_addr;
  logic         bist_active;
  logic         bist_write;
  logic         bist_read;
  logic [7:0]   bist_addr;
  logic         bist_invert;
  logic         bist_checker;
  logic [3:0]   bist_error;
  logic [3:0]   status_error;
  logic [3:0]   status_flags;
  logic [3:0]   east_valid [4];
  logic [127:0] east_data [4];
  logic [3:0]   east_ready [4];
  logic [2:0]   west_ready [1:3];
  logic [3:0]   scan_link [4];
  logic         align1_valid;
  logic [31:0]  align1_data;
  logic         align1_ready;
  logic         align2_valid [2];
  logic [31:0]  align2_data [2];
  logic         align2_ready [2];
  logic         align3_valid [3];
  logic [31:0]  align3_data [3];
  logic         align3_ready [3];

  // Open the clock gates in shift alone, so that capture tests their enables
  assign test_enable = scan_en;

  // Synchronize the resets
  vpp_core_reset u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (core_rst_n)
  );

  vpp_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n_out   (apb_rst_n)
  );

  // Count lines
  vpp_line_lock u_line_lock (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .line_lock   (line_lock),
    .line_start  (line_start),
    .frame_start (frame_start)
  );

  // Accept ingress words
  vpp_ingress u_ingress (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .in_valid (in_valid),
    .in_head  (in_head),
    .in_data  (in_data),
    .in_ready (in_ready),
    .hold     (ingress_hold),
    .pop      (fifo_rd_en),
    .wr_en    (fifo_wr_en),
    .wr_addr  (fifo_wr_addr),
    .wr_data  (fifo_wr_data),
    .filled   (fifo_filled)
  );

  // Buffer and read head 0
  vpp_sram_256x32 u_fifo0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[0]),
    .wr_addr      (fifo_wr_addr[7:0]),
    .wr_data      (fifo_wr_data),
    .rd_en        (fifo_rd_en[0]),
    .rd_addr      (fifo_rd_addr[7:0]),
    .rd_data      (fifo_rd_data[31:0]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[0])
  );

  vpp_fifo_reader u_reader0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .filled     (fifo_filled[0]),
    .rd_en      (fifo_rd_en[0]),
    .rd_addr    (fifo_rd_addr[7:0]),
    .rd_data    (fifo_rd_data[31:0]),
    .src_valid  (src_valid[0]),
    .src_data   (src_data[31:0]),
    .src_credit (src_credit[0])
  );

  // Buffer and read head 1
  vpp_sram_256x32 u_fifo1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[1]),
    .wr_addr      (fifo_wr_addr[15:8]),
    .wr_data      (fifo_wr_data),
    .rd_en        (fifo_rd_en[1]),
    .rd_addr      (fifo_rd_addr[15:8]),
    .rd_data      (fifo_rd_data[63:32]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[1])
  );

  vpp_fifo_reader u_reader1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .filled     (fifo_filled[1]),
    .rd_en      (fifo_rd_en[1]),
    .rd_addr    (fifo_rd_addr[15:8]),
    .rd_data    (fifo_rd_data[63:32]),
    .src_valid  (src_valid[1]),
    .src_data   (src_data[63:32]),
    .src_credit (src_credit[1])
  );

  // Buffer and read head 2
  vpp_sram_256x32 u_fifo2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[2]),
    .wr_addr      (fifo_wr_addr[23:16]),
    .wr_data      (fifo_wr_data),
    .rd_en        (fifo_rd_en[2]),
    .rd_addr      (fifo_rd_addr[23:16]),
    .rd_data      (fifo_rd_data[95:64]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[2])
  );

  vpp_fifo_reader u_reader2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .filled     (fifo_filled[2]),
    .rd_en      (fifo_rd_en[2]),
    .rd_addr    (fifo_rd_addr[23:16]),
    .rd_data    (fifo_rd_data[95:64]),
    .src_valid  (src_valid[2]),
    .src_data   (src_data[95:64]),
    .src_credit (src_credit[2])
  );

  // Buffer and read head 3
  vpp_sram_256x32 u_fifo3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_en        (fifo_wr_en[3]),
    .wr_addr      (fifo_wr_addr[31:24]),
    .wr_data      (fifo_wr_data),
    .rd_en        (fifo_rd_en[3]),
    .rd_addr      (fifo_rd_addr[31:24]),
    .rd_data      (fifo_rd_data[127:96]),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_error   (bist_error[3])
  );

  vpp_fifo_reader u_reader3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .filled     (fifo_filled[3]),
    .rd_en      (fifo_rd_en[3]),
    .rd_addr    (fifo_rd_addr[31:24]),
    .rd_data    (fifo_rd_data[127:96]),
    .src_valid  (src_valid[3]),
    .src_data   (src_data[127:96]),
    .src_credit (src_credit[3])
  );

  // Serve APB
  vpp_apb_slave u_apb_slave (
    .pclk         (pclk),
    .rst_n        (apb_rst_n),
    .test_enable  (test_enable),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .status_error (status_flags),
    .core_rst_n   (core_rst_n),
    .core_alive   (core_alive),
    .req          (req),
    .held_core    (held_core),
    .held_head    (held_head),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .ack          (ack),
    .rdata        (bridge_rdata)
  );

  vpp_cfg_master u_cfg_master (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .apb_rst_n    (apb_rst_n),
    .core_alive   (core_alive),
    .req          (req),
    .held_core    (held_core),
    .held_head    (held_head),
    .held_addr    (held_addr),
    .held_write   (held_write),
    .held_wdata   (held_wdata),
    .ack          (ack),
    .rdata        (bridge_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .core_write   (core_write),
    .core_rdata   (core_rdata),
    .status_error (status_error),
    .status_flags (status_flags)
  );

  // Keep the memory test registers
  vpp_mbist_regs u_mbist_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (test_enable),
    .reg_write       (core_write),
    .reg_addr        (cfg_addr[3:0]),
    .reg_wdata       (cfg_wdata[4:0]),
    .reg_rdata       (core_rdata),
    .in_valid        (in_valid),
    .in_head         (in_head),
    .in_ready        (in_ready),
    .line_lock       (line_lock),
    .ingress_hold    (ingress_hold),
    .slice_start     (mbist_start),
    .slice_busy      (mbist_busy),
    .slice_done      (mbist_done),
    .slice_fail      (mbist_fail),
    .slice_fail_addr (mbist_fail_addr),
    .fifo_start      (fifo_mbist_start),
    .fifo_busy       (fifo_mbist_busy),
    .fifo_done       (fifo_mbist_done),
    .fifo_fail       (fifo_mbist_fail),
    .fifo_fail_addr  (fifo_mbist_fail_addr)
  );

  // Test the FIFOs
  vpp_mbist #(.ADDR_WIDTH(8)) u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .start        (fifo_mbist_start),
    .error        (bist_error),
    .busy         (fifo_mbist_busy),
    .done         (fifo_mbist_done),
    .fail         (fifo_mbist_fail),
    .fail_addr    (fifo_mbist_fail_addr),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker)
  );

  // Place slice 0
  vpp_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .line_start      (line_start[0]),
    .frame_start     (frame_start[0]),
    .src_valid       (src_valid[0]),
    .src_data        (src_data[31:0]),
    .src_credit      (src_credit[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[0]),
    .cfg_rdata       (cfg_rdata[31:0]),
    .status_error    (status_error[0]),
    .ftw_valid       (3'd0),
    .ftw_data        (96'd0),
    .ftw_ready       (),
    .fte_valid       (east_valid[0]),
    .fte_data        (east_data[0]),
    .fte_ready       (east_ready[0]),
    .mbist_start     (mbist_start[0]),
    .mbist_busy      (mbist_busy[0]),
    .mbist_done      (mbist_done[0]),
    .mbist_fail      (mbist_fail[3:0]),
    .mbist_fail_addr (mbist_fail_addr[9:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_link[0])
  );

  // Place slice 1
  vpp_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .line_start      (line_start[1]),
    .frame_start     (frame_start[1]),
    .src_valid       (src_valid[1]),
    .src_data        (src_data[63:32]),
    .src_credit      (src_credit[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[1]),
    .cfg_rdata       (cfg_rdata[63:32]),
    .status_error    (status_error[1]),
    .ftw_valid       (east_valid[0][2:0]),
    .ftw_data        (east_data[0][95:0]),
    .ftw_ready       (west_ready[1]),
    .fte_valid       (east_valid[1]),
    .fte_data        (east_data[1]),
    .fte_ready       (east_ready[1]),
    .mbist_start     (mbist_start[1]),
    .mbist_busy      (mbist_busy[1]),
    .mbist_done      (mbist_done[1]),
    .mbist_fail      (mbist_fail[7:4]),
    .mbist_fail_addr (mbist_fail_addr[19:10]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[0]),
    .scan_out        (scan_link[1])
  );

  // Place slice 2
  vpp_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .line_start      (line_start[2]),
    .frame_start     (frame_start[2]),
    .src_valid       (src_valid[2]),
    .src_data        (src_data[95:64]),
    .src_credit      (src_credit[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[2]),
    .cfg_rdata       (cfg_rdata[95:64]),
    .status_error    (status_error[2]),
    .ftw_valid       (east_valid[1][2:0]),
    .ftw_data        (east_data[1][95:0]),
    .ftw_ready       (west_ready[2]),
    .fte_valid       (east_valid[2]),
    .fte_data        (east_data[2]),
    .fte_ready       (east_ready[2]),
    .mbist_start     (mbist_start[2]),
    .mbist_busy      (mbist_busy[2]),
    .mbist_done      (mbist_done[2]),
    .mbist_fail      (mbist_fail[11:8]),
    .mbist_fail_addr (mbist_fail_addr[29:20]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2])
  );

  // Place slice 3
  vpp_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .line_start      (line_start[3]),
    .frame_start     (frame_start[3]),
    .src_valid       (src_valid[3]),
    .src_data        (src_data[127:96]),
    .src_credit      (src_credit[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid[3]),
    .cfg_rdata       (cfg_rdata[127:96]),
    .status_error    (status_error[3]),
    .ftw_valid       (east_valid[2][2:0]),
    .ftw_data        (east_data[2][95:0]),
    .ftw_ready       (west_ready[3]),
    .fte_valid       (east_valid[3]),
    .fte_data        (east_data[3]),
    .fte_ready       (east_ready[3]),
    .mbist_start     (mbist_start[3]),
    .mbist_busy      (mbist_busy[3]),
    .mbist_done      (mbist_done[3]),
    .mbist_fail      (mbist_fail[15:12]),
    .mbist_fail_addr (mbist_fail_addr[39:30]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3])
  );

  // Close the lanes between slices; east lane 3 has no neighbour
  assign east_ready[0] = {1'b1, west_ready[1]};
  assign east_ready[1] = {1'b1, west_ready[2]};
  assign east_ready[2] = {1'b1, west_ready[3]};

  // Align head 3 (lane 0)
  vpp_skid #(.WIDTH(32)) u_align3_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (east_valid[3][0]),
    .in_data     (east_data[3][31:0]),
    .in_ready    (east_ready[3][0]),
    .out_valid   (align3_valid[0]),
    .out_data    (align3_data[0]),
    .out_ready   (align3_ready[0])
  );

  vpp_skid #(.WIDTH(32)) u_align3_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align3_valid[0]),
    .in_data     (align3_data[0]),
    .in_ready    (align3_ready[0]),
    .out_valid   (align3_valid[1]),
    .out_data    (align3_data[1]),
    .out_ready   (align3_ready[1])
  );

  vpp_skid #(.WIDTH(32)) u_align3_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align3_valid[1]),
    .in_data     (align3_data[1]),
    .in_ready    (align3_ready[1]),
    .out_valid   (align3_valid[2]),
    .out_data    (align3_data[2]),
    .out_ready   (align3_ready[2])
  );

  // Align head 2 (lane 1)
  vpp_skid #(.WIDTH(32)) u_align2_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (east_valid[3][1]),
    .in_data     (east_data[3][63:32]),
    .in_ready    (east_ready[3][1]),
    .out_valid   (align2_valid[0]),
    .out_data    (align2_data[0]),
    .out_ready   (align2_ready[0])
  );

  vpp_skid #(.WIDTH(32)) u_align2_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align2_valid[0]),
    .in_data     (align2_data[0]),
    .in_ready    (align2_ready[0]),
    .out_valid   (align2_valid[1]),
    .out_data    (align2_data[1]),
    .out_ready   (align2_ready[1])
  );

  // Align head 1 (lane 2)
  vpp_skid #(.WIDTH(32)) u_align1_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (east_valid[3][2]),
    .in_data     (east_data[3][95:64]),
    .in_ready    (east_ready[3][2]),
    .out_valid   (align1_valid),
    .out_data    (align1_data),
    .out_ready   (align1_ready)
  );

  // Drive the egress ports
  vpp_skid #(.WIDTH(32)) u_port0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (east_valid[3][3]),
    .in_data     (east_data[3][127:96]),
    .in_ready    (east_ready[3][3]),
    .out_valid   (eg0_valid),
    .out_data    (eg0_data),
    .out_ready   (eg0_ready)
  );

  vpp_skid #(.WIDTH(32)) u_port1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align1_valid),
    .in_data     (align1_data),
    .in_ready    (align1_ready),
    .out_valid   (eg1_valid),
    .out_data    (eg1_data),
    .out_ready   (eg1_ready)
  );

  vpp_skid #(.WIDTH(32)) u_port2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align2_valid[1]),
    .in_data     (align2_data[1]),
    .in_ready    (align2_ready[1]),
    .out_valid   (eg2_valid),
    .out_data    (eg2_data),
    .out_ready   (eg2_ready)
  );

  vpp_skid #(.WIDTH(32)) u_port3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_enable (test_enable),
    .in_valid    (align3_valid[2]),
    .in_data     (align3_data[2]),
    .in_ready    (align3_ready[2]),
    .out_valid   (eg3_valid),
    .out_data    (eg3_data),
    .out_ready   (eg3_ready)
  );

  // Chain the scan through the slices
  assign scan_out[3:0] = scan_link[3];

  // Tie off the top chains until scan insertion
  assign scan_out[5:4] = 2'b00;

endmodule
