// ---------------------------------------------------------------
// tb_reset_xcheck.sv  Four-state check of control outputs after reset
// ---------------------------------------------------------------
`timescale 1ns/1ps

module tb_reset_xcheck;

  // Control outputs are checked from CHECK_START lclk cycles after a
  // release for CHECK_CYCLES lclk cycles. Every reset is held for
  // RESET_LENGTH, above the longest minimum of the specification (64 ns).
  localparam int  CHECK_START  = 16;
  localparam int  CHECK_CYCLES = 512;
  localparam real RESET_LENGTH = 200.0;

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  logic cclk = 1'b0;
  logic lclk = 1'b0;
  logic sclk = 1'b0;
  logic tclk = 1'b0;

  always #3.6364 cclk = ~cclk;
  always #4.0    lclk = ~lclk;
  always #5.0    sclk = ~sclk;
  always #20.0   tclk = ~tclk;

  // ---------------------------------------------------------------
  // Inputs, all driven
  // ---------------------------------------------------------------
  logic         cclk_rst_n       = 1'b0;
  logic         lclk_rst_n       = 1'b0;
  logic         sclk_rst_n       = 1'b0;
  logic         test_mode        = 1'b0;
  logic         scan_en          = 1'b0;
  logic [7:0]   scan_in          = 8'h00;
  logic [127:0] pipe_rx_data     = '0;
  logic [15:0]  pipe_rx_datak    = '0;
  logic [3:0]   pipe_rx_valid    = 4'hF;
  logic [11:0]  pipe_rx_status   = '0;
  logic         pipe_phy_link_up = 1'b1;
  logic [127:0] tl_tx_data       = '0;
  logic         tl_tx_valid      = 1'b0;
  logic         tl_tx_sop        = 1'b0;
  logic         tl_tx_eop        = 1'b0;
  logic         tl_tx_vc         = 1'b0;
  logic         tl_rx_ready      = 1'b1;
  logic         tl_fc_valid      = 1'b0;
  logic         tl_fc_vc         = 1'b0;
  logic [1:0]   tl_fc_type       = 2'd0;
  logic [4:0]   tl_fc_data       = 5'd0;
  logic         ahb_hsel         = 1'b0;
  logic [11:0]  ahb_haddr        = '0;
  logic [1:0]   ahb_htrans       = 2'd0;
  logic         ahb_hwrite       = 1'b0;
  logic [2:0]   ahb_hsize        = 3'd2;
  logic [2:0]   ahb_hburst       = 3'd0;
  logic [3:0]   ahb_hprot        = 4'd0;
  logic [31:0]  ahb_hwdata       = '0;
  logic         ahb_hready       = 1'b1;
  logic [271:0] sample_in        = '0;
  logic         mbist_run        = 1'b0;

  // Outputs
  logic [7:0]   scan_out;
  logic [127:0] pipe_tx_data;
  logic [15:0]  pipe_tx_datak;
  logic         pipe_retrain;
  logic         tl_tx_ready;
  logic [5:0]   tl_tx_room;
  logic [127:0] tl_rx_data;
  logic         tl_rx_valid;
  logic         tl_rx_sop;
  logic         tl_rx_eop;
  logic         tl_rx_vc;
  logic         tl_rx_discard;
  logic         tl_dl_up;
  logic [1:0]   tl_vc_up;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [271:0] sample_out;
  logic         mbist_done;
  logic [6:0]   mbist_fail;

  nooksack_dll u_dut (
    .cclk             (cclk),
    .lclk             (lclk),
    .sclk             (sclk),
    .tclk             (tclk),
    .cclk_rst_n       (cclk_rst_n),
    .lclk_rst_n       (lclk_rst_n),
    .sclk_rst_n       (sclk_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pipe_rx_data     (pipe_rx_data),
    .pipe_rx_datak    (pipe_rx_datak),
    .pipe_rx_valid    (pipe_rx_valid),
    .pipe_rx_status   (pipe_rx_status),
    .pipe_phy_link_up (pipe_phy_link_up),
    .pipe_tx_data     (pipe_tx_data),
    .pipe_tx_datak    (pipe_tx_datak),
    .pipe_retrain     (pipe_retrain),
    .tl_tx_data       (tl_tx_data),
    .tl_tx_valid      (tl_tx_valid),
    .tl_tx_ready      (tl_tx_ready),
    .tl_tx_room       (tl_tx_room),
    .tl_tx_sop        (tl_tx_sop),
    .tl_tx_eop        (tl_tx_eop),
    .tl_tx_vc         (tl_tx_vc),
    .tl_rx_data       (tl_rx_data),
    .tl_rx_valid      (tl_rx_valid),
    .tl_rx_ready      (tl_rx_ready),
    .tl_rx_sop        (tl_rx_sop),
    .tl_rx_eop        (tl_rx_eop),
    .tl_rx_vc         (tl_rx_vc),
    .tl_rx_discard    (tl_rx_discard),
    .tl_fc_valid      (tl_fc_valid),
    .tl_fc_vc         (tl_fc_vc),
    .tl_fc_type       (tl_fc_type),
    .tl_fc_data       (tl_fc_data),
    .tl_dl_up         (tl_dl_up),
    .tl_vc_up         (tl_vc_up),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .sample_in        (sample_in),
    .sample_out       (sample_out),
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  int passed = 0;
  int failed = 0;
  int unknown_count;
  bit reported [17];

  // Each output is reported once per phase, at its first unknown sample
  task automatic check_output(input string phase, input int index, input string name,
                              input logic [127:0] value, input int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 128'd1);
    if ($isunknown(value & mask)) begin
      if (!reported[index]) begin
        $display("reset_xcheck: %s: %s is unknown (%b) at %0t ps", phase, name, value[31:0] & mask[31:0],
                 $time);
        reported[index] = 1'b1;
      end
      unknown_count++;
    end
  endtask

  task automatic check_phase(input string phase);
    unknown_count = 0;
    for (int i = 0; i < 17; i++) begin
      reported[i] = 1'b0;
    end
    repeat (CHECK_START) @(posedge lclk);
    repeat (CHECK_CYCLES) begin
      @(negedge lclk);
      // scan_out is left out because it carries the last flop of each chain,
      // which can be a data register without a reset once the chains are stitched
      check_output(phase, 1,  "pipe_tx_datak", 128'(pipe_tx_datak), 16);
      check_output(phase, 2,  "pipe_retrain",  128'(pipe_retrain),  1);
      check_output(phase, 3,  "tl_tx_ready",   128'(tl_tx_ready),   1);
      check_output(phase, 4,  "tl_tx_room",    128'(tl_tx_room),    6);
      check_output(phase, 5,  "tl_rx_valid",   128'(tl_rx_valid),   1);
      check_output(phase, 6,  "tl_rx_sop",     128'(tl_rx_sop),     1);
      check_output(phase, 7,  "tl_rx_eop",     128'(tl_rx_eop),     1);
      check_output(phase, 8,  "tl_rx_vc",      128'(tl_rx_vc),      1);
      check_output(phase, 9,  "tl_rx_discard", 128'(tl_rx_discard), 1);
      check_output(phase, 10, "tl_dl_up",      128'(tl_dl_up),      1);
      check_output(phase, 11, "tl_vc_up",      128'(tl_vc_up),      2);
      check_output(phase, 12, "ahb_hreadyout", 128'(ahb_hreadyout), 1);
      check_output(phase, 13, "ahb_hresp",     128'(ahb_hresp),     1);
      check_output(phase, 14, "ahb_irq",       128'(ahb_irq),       1);
      check_output(phase, 15, "mbist_done",    128'(mbist_done),    1);
      check_output(phase, 16, "mbist_fail",    128'(mbist_fail),    7);
    end
    if (unknown_count == 0) begin
      $display("reset_xcheck: %s: no control output unknown", phase);
      passed++;
    end else begin
      $display("reset_xcheck: %s: %0d unknown samples", phase, unknown_count);
      failed++;
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  initial begin
    // Power-up: every flop starts unknown, all three resets together
    #(RESET_LENGTH);
    @(posedge cclk);
    #1.3 cclk_rst_n = 1'b1;
    @(posedge lclk);
    #2.1 lclk_rst_n = 1'b1;
    @(posedge sclk);
    #0.7 sclk_rst_n = 1'b1;
    check_phase("all resets");

    // Each reset alone
    #0.9 cclk_rst_n = 1'b0;
    #(RESET_LENGTH) cclk_rst_n = 1'b1;
    check_phase("cclk reset alone");

    #1.7 lclk_rst_n = 1'b0;
    #(RESET_LENGTH) lclk_rst_n = 1'b1;
    check_phase("lclk reset alone");

    #2.3 sclk_rst_n = 1'b0;
    #(RESET_LENGTH) sclk_rst_n = 1'b1;
    check_phase("sclk reset alone");

    $display("reset_xcheck: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

endmodule
