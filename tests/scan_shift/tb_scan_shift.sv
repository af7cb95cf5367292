// ---------------------------------------------------------------
// tb_scan_shift.sv  Load and unload of every scan chain
// ---------------------------------------------------------------
`timescale 1ns/1ps

module tb_scan_shift;

  // Chain lengths, output inversions and check_every_flop come from the
  // chain trace of the netlist under test
  `include "scan_chains.svh"

  localparam real TCLK_HALF    = 20.0;
  localparam int  SHIFT_CYCLES = 2 * LONGEST_CHAIN;

  // ---------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------
  // The functional clocks stay low, so that only tclk through the clock
  // muxes can move the chains.
  logic         cclk             = 1'b0;
  logic         lclk             = 1'b0;
  logic         sclk             = 1'b0;
  logic         tclk             = 1'b0;
  logic         cclk_rst_n       = 1'b1;
  logic         lclk_rst_n       = 1'b1;
  logic         sclk_rst_n       = 1'b1;
  logic         test_mode        = 1'b1;
  logic         scan_en          = 1'b1;
  logic [7:0]   scan_in          = 8'h00;
  logic [127:0] pipe_rx_data     = '0;
  logic [15:0]  pipe_rx_datak    = '0;
  logic [3:0]   pipe_rx_valid    = '0;
  logic [11:0]  pipe_rx_status   = '0;
  logic         pipe_phy_link_up = 1'b0;
  logic [127:0] tl_tx_data       = '0;
  logic         tl_tx_valid      = 1'b0;
  logic         tl_tx_sop        = 1'b0;
  logic         tl_tx_eop        = 1'b0;
  logic         tl_tx_vc         = 1'b0;
  logic         tl_rx_ready      = 1'b0;
  logic         tl_fc_valid      = 1'b0;
  logic         tl_fc_vc         = 1'b0;
  logic [1:0]   tl_fc_type       = '0;
  logic [4:0]   tl_fc_data       = '0;
  logic         ahb_hsel         = 1'b0;
  logic [11:0]  ahb_haddr        = '0;
  logic [1:0]   ahb_htrans       = '0;
  logic         ahb_hwrite       = 1'b0;
  logic [2:0]   ahb_hsize        = '0;
  logic [2:0]   ahb_hburst       = '0;
  logic [3:0]   ahb_hprot        = '0;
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
  logic pattern [8][SHIFT_CYCLES];
  int   flops_held    [8];
  int   flops_wrong   [8];
  int   bits_compared [8];
  int   bits_wrong    [8];
  int   bits_unknown  [8];
  int   flop_total;

  // After LONGEST_CHAIN edges the flop at position p holds the bit driven
  // before edge LONGEST_CHAIN - 1 - p
  task automatic check_flop(input int chain, input int position, input bit inverted,
                            input logic value, input string name);
    logic expected;
    expected = pattern[chain][LONGEST_CHAIN - 1 - position] ^ inverted;
    flop_total++;
    if (value === expected) begin
      flops_held[chain]++;
    end else begin
      if (flops_wrong[chain] < 5) begin
        $display("scan_shift: chain %0d position %0d (%s) holds %b, expected %b",
                 chain, position, name, value, expected);
      end
      flops_wrong[chain]++;
    end
  endtask

  // Before edge k each scan_out shows the bit driven before edge k - length
  task automatic check_outputs(input int edges);
    logic expected;
    for (int c = 0; c < 8; c++) begin
      if (edges >= chain_length[c]) begin
        expected = pattern[c][edges - chain_length[c]] ^ output_inverted[c];
        bits_compared[c]++;
        if ($isunknown(scan_out[c])) begin
          if (bits_unknown[c] == 0) begin
            $display("scan_shift: chain %0d: scan_out unknown after %0d edges", c, edges);
          end
          bits_unknown[c]++;
        end else if (scan_out[c] !== expected) begin
          if (bits_wrong[c] < 5) begin
            $display("scan_shift: chain %0d: scan_out %b after %0d edges, expected %b",
                     c, scan_out[c], edges, expected);
          end
          bits_wrong[c]++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------
  int seed = 32'h5ca9_0001;
  int failures = 0;
  bit good;

  initial begin
    for (int c = 0; c < 8; c++) begin
      for (int k = 0; k < SHIFT_CYCLES; k++) begin
        pattern[c][k] = $random(seed);
      end
    end

    // Load, then unload while the next pattern goes in
    #(TCLK_HALF);
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      if (k == LONGEST_CHAIN) begin
        check_every_flop();
      end
      check_outputs(k);
      for (int c = 0; c < 8; c++) begin
        scan_in[c] = pattern[c][k];
      end
      #(TCLK_HALF) tclk = 1'b1;
      #(TCLK_HALF) tclk = 1'b0;
    end
    check_outputs(SHIFT_CYCLES);

    // Results by chain
    for (int c = 0; c < 8; c++) begin
      good = flops_held[c] == chain_length[c] && flops_wrong[c] == 0 &&
             bits_compared[c] == SHIFT_CYCLES - chain_length[c] + 1 &&
             bits_wrong[c] == 0 && bits_unknown[c] == 0;
      $display("scan_shift: chain %0d  length %4d  flops held %4d  wrong %4d  out bits %4d  wrong %4d  unknown %4d  %s",
               c, chain_length[c], flops_held[c], flops_wrong[c], bits_compared[c], bits_wrong[c],
               bits_unknown[c], good ? "ok" : "FAILED");
      if (!good) begin
        failures++;
      end
    end

    if (flop_total != FLOP_COUNT) begin
      $display("scan_shift: %0d flops checked of %0d registers", flop_total, FLOP_COUNT);
      failures++;
    end
    if (failures == 0) begin
      $display("scan_shift: PASS (%0d flops in 8 chains, %0d shift cycles)", flop_total, SHIFT_CYCLES);
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
