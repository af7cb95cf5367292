// ---------------------------------------------------------------
// nooksack_dll_tb.sv  Self-checking testbench of the data link layer
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module nooksack_dll_tb;

  import pcie_tlp_pkg::*;
  import dll_model_pkg::*;

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [11:0] R_ID          = 12'h000;
  localparam logic [11:0] R_CONTROL     = 12'h004;
  localparam logic [11:0] R_STATUS      = 12'h008;
  localparam logic [11:0] R_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] R_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] R_TC_MAP      = 12'h014;
  localparam logic [11:0] R_ACK_LATENCY = 12'h018;
  localparam logic [11:0] R_REPLAY_TIME = 12'h01C;
  localparam logic [11:0] R_RX_CREDIT0  = 12'h020;
  localparam logic [11:0] R_CUT_COUNT   = 12'h040;
  localparam logic [11:0] R_ERROR_COUNT = 12'h044;
  localparam logic [11:0] R_REPLAYS     = 12'h048;
  localparam logic [11:0] R_ROLLOVERS   = 12'h04C;
  localparam logic [11:0] R_PHASE       = 12'h400;

  localparam int REGION_SIZE [6] = '{48, 12, 48, 96, 12, 40};

  // ---------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------
  real  cclk_period = 7.2727;
  real  lclk_period = 8.0;
  real  sclk_period = 10.0;
  real  tclk_period = 40.0;
  bit   lclk_run = 1;

  logic cclk = 0;
  logic lclk = 0;
  logic sclk = 0;
  logic tclk = 0;
  logic cclk_rst_n = 0;
  logic lclk_rst_n = 0;
  logic sclk_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic mbist_run = 1'b0;
  wire        mbist_done;
  wire  [6:0] mbist_fail;

  bit   clocks_aligned = 0;

  // Bench resets, held low until the first full reset of the block
  bit   reset_acted = 0;
  wire  cclk_bench_rst_n = cclk_rst_n && reset_acted;
  wire  sclk_bench_rst_n = sclk_rst_n && reset_acted;

  initial begin
    #0.001;
    if (!clocks_aligned) begin
      #(cclk_period * $urandom_range(99, 0) / 100.0);
      forever #(cclk_period / 2.0) cclk = ~cclk;
    end
  end

  initial begin
    #0.001;
    if (!clocks_aligned) begin
      #(lclk_period * $urandom_range(99, 0) / 100.0);
      forever begin
        #(lclk_period / 2.0);
        if (lclk_run)
          lclk = ~lclk;
      end
    end
  end

  initial begin
    #0.001;
    if (!clocks_aligned) begin
      #(sclk_period * $urandom_range(99, 0) / 100.0);
      forever #(sclk_period / 2.0) sclk = ~sclk;
    end
  end

  // In capture mode the bench runs on tclk as every domain does
  always @(tclk)
    if (clocks_aligned) begin
      cclk = tclk;
      lclk = tclk;
      sclk = tclk;
    end

  initial begin
    #0.001;
    forever #(tclk_period / 2.0) tclk = ~tclk;
  end

  // ---------------------------------------------------------------
  // Block and its neighbours
  // ---------------------------------------------------------------
  wire [127:0] pipe_rx_data;
  wire [15:0]  pipe_rx_datak;
  wire [3:0]   pipe_rx_valid;
  wire [11:0]  pipe_rx_status;
  wire         pipe_phy_link_up;
  wire [127:0] pipe_tx_data;
  wire [15:0]  pipe_tx_datak;
  wire         pipe_retrain;
  wire [127:0] tl_tx_data;
  wire         tl_tx_valid;
  wire         tl_tx_ready;
  wire [5:0]   tl_tx_room;
  wire         tl_tx_sop;
  wire         tl_tx_eop;
  wire         tl_tx_vc;
  wire [127:0] tl_rx_data;
  wire         tl_rx_valid;
  wire         tl_rx_ready;
  wire         tl_rx_sop;
  wire         tl_rx_eop;
  wire         tl_rx_vc;
  wire         tl_rx_discard;
  wire         tl_fc_valid;
  wire         tl_fc_vc;
  wire [1:0]   tl_fc_type;
  wire [4:0]   tl_fc_data;
  wire         tl_dl_up;
  wire [1:0]   tl_vc_up;
  wire         ahb_hsel;
  wire [11:0]  ahb_haddr;
  wire [1:0]   ahb_htrans;
  wire         ahb_hwrite;
  wire [2:0]   ahb_hsize;
  wire [2:0]   ahb_hburst;
  wire [3:0]   ahb_hprot;
  wire [31:0]  ahb_hwdata;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         ahb_irq;
  wire [271:0] sample_in;
  wire [271:0] sample_out;

  nooksack_dll dut (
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
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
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
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .sample_in        (sample_in),
    .sample_out       (sample_out)
  );

  pipe_partner u_partner (
    .lclk        (lclk),
    .rx_data     (pipe_rx_data),
    .rx_datak    (pipe_rx_datak),
    .rx_valid    (pipe_rx_valid),
    .rx_status   (pipe_rx_status),
    .phy_link_up (pipe_phy_link_up),
    .tx_data     (pipe_tx_data),
    .tx_datak    (pipe_tx_datak),
    .retrain     (pipe_retrain)
  );

  tl_tx_driver u_tl_tx (
    .cclk        (cclk),
    .rst_n       (cclk_bench_rst_n),
    .tl_tx_data  (tl_tx_data),
    .tl_tx_valid (tl_tx_valid),
    .tl_tx_ready (tl_tx_ready),
    .tl_tx_room  (tl_tx_room),
    .tl_tx_sop   (tl_tx_sop),
    .tl_tx_eop   (tl_tx_eop),
    .tl_tx_vc    (tl_tx_vc),
    .tl_vc_up    (tl_vc_up)
  );

  tl_rx_sink u_tl_rx (
    .cclk          (cclk),
    .rst_n         (cclk_bench_rst_n),
    .tl_rx_data    (tl_rx_data),
    .tl_rx_valid   (tl_rx_valid),
    .tl_rx_ready   (tl_rx_ready),
    .tl_rx_sop     (tl_rx_sop),
    .tl_rx_eop     (tl_rx_eop),
    .tl_rx_vc      (tl_rx_vc),
    .tl_rx_discard (tl_rx_discard),
    .tl_fc_valid   (tl_fc_valid),
    .tl_fc_vc      (tl_fc_vc),
    .tl_fc_type    (tl_fc_type),
    .tl_fc_data    (tl_fc_data)
  );

  ahb_master u_ahb (
    .cclk   (cclk),
    .rst_n  (cclk_bench_rst_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hburst (ahb_hburst),
    .hprot  (ahb_hprot),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  sample_checker u_sample (
    .sclk       (sclk),
    .rst_n      (sclk_bench_rst_n),
    .bypass     (test_mode),
    .sample_in  (sample_in),
    .sample_out (sample_out)
  );

  // ---------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------
  string   test_name = "workload";
  int      seed = 1;
  int      workload_vc = -1;
  longint  lclk_count = 0;
  longint  cclk_count = 0;
  int      next_tx_id = 1;
  int      next_rx_id = 0;
  bit      cclk_armed = 0;
  bit      in_drain = 0;
  realtime drain_start;
  realtime drain_end;
  logic [1:0] vc_up_last = 0;
  bit      vc1_expected = 1;
  bit      poll_enable = 0;
  int      rx_credit_header [6] = '{16, 8, 0, 16, 8, 0};
  int      rx_credit_data   [6] = '{128, 8, 0, 128, 8, 0};
  logic [31:0] poll_irq_status = 0;
  int      poll_error_count = 0;
  int      poll_cut_count = 0;
  bit      room_seen_low [6] = '{0, 0, 0, 0, 0, 0};
  int      room_low_run [6] = '{0, 0, 0, 0, 0, 0};
  bit      room_check = 0;
  int      partner_sent_at_cut = 0;

  always @(posedge lclk)
    lclk_count++;

  // Link status seen by the scoreboard
  always @(posedge cclk) begin
    cclk_count++;
    if (tl_vc_up != 0 && vc_up_last == 0 && cclk_bench_rst_n) begin
      model().link_up();
      u_tl_rx.lclk_reset_closed();
    end
    vc_up_last = cclk_bench_rst_n ? tl_vc_up : 2'b00;
  end

  // The lclk reset window of the receive stream ends with new traffic
  always @(posedge cclk)
    if (u_tl_rx.cut_window && u_partner.partner_tlps_sent != partner_sent_at_cut)
      u_tl_rx.lclk_reset_closed();

  // Port rules that hold in every run
  always @(posedge cclk) begin
    if (cclk_armed && cclk_rst_n) begin
      if ($isunknown(scan_out))
        fail("1.2 scan_out", $sformatf("scan_out is %b in func", scan_out));
      for (int q = 0; q < 6; q++) begin
        if (!tl_tx_room[q])
          room_seen_low[q] = 1;
        if (room_check && tl_vc_up[q / 3] && !tl_tx_room[q] && model().pending_count(q) == 0 && !in_drain)
          room_low_run[q]++;
        else
          room_low_run[q] = 0;
        if (room_low_run[q] == 60)
          fail("2.3 room", $sformatf("tl_tx_room[%0d] low for 60 cycles with an empty queue", q));
      end
    end
    if (in_drain) begin
      if (tl_tx_room != 0 && !tl_tx_ready)
        fail("R7 drain", $sformatf("tl_tx_room %02h before the drain after the cclk reset", tl_tx_room));
      if (tl_tx_ready && cclk_rst_n) begin
        in_drain = 0;
        drain_end = $realtime;
        model().cclk_drained();
      end
    end
  end

  // ---------------------------------------------------------------
  // Memory test ports
  // ---------------------------------------------------------------
  // Link cycles from the rise of mbist_run to the rise of mbist_done, and
  // the bound on a refusal or a release, synchronizer included
  localparam int MBIST_CYCLES = 5129;
  localparam int MBIST_ANSWER_CYCLES = 8;

  int  mbist_low_cycles = 0;
  bit  mbist_hold_check = 0;

  // Idle outputs once mbist_run has been low for a while
  always @(posedge lclk) begin
    mbist_low_cycles = mbist_run ? 0 : mbist_low_cycles + 1;
    if (cclk_armed && mbist_low_cycles > 16 && (mbist_done || mbist_fail != 0))
      fail("mbist idle", $sformatf("mbist_done %0d, mbist_fail %02h with mbist_run low for %0d link cycles",
           mbist_done, mbist_fail, mbist_low_cycles));
  end

  // While a test holds the lclk side, the cclk side sees it as in reset
  always @(posedge cclk)
    if (mbist_hold_check && cclk_bench_rst_n) begin
      if (tl_tx_ready || tl_tx_room != 0)
        fail("mbist hold", $sformatf("tl_tx_ready %0d, tl_tx_room %02h while the memory test holds the lclk side",
             tl_tx_ready, tl_tx_room));
      if (tl_dl_up || tl_vc_up != 0 || tl_rx_valid)
        fail("mbist hold", $sformatf("tl_dl_up %0d, tl_vc_up %02b, tl_rx_valid %0d while the memory test holds the lclk side",
             tl_dl_up, tl_vc_up, tl_rx_valid));
    end

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------
  task automatic lclk_wait(int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic cclk_wait(int cycles);
    repeat (cycles) @(posedge cclk);
  endtask

  function automatic int tc_for(bit vc);
    return vc ? $urandom_range(7, 1) : 0;
  endfunction

  // The contents go through a variable because Verilator drops a queue returned straight into new()
  function automatic tlp_packet tx_tlp(tlp_kind_t kind, bit vc, int payload, bit wide = 0, bit digest = 0);
    tlp_packet packet;
    bytes_t contents;
    contents = make_tlp(kind, next_tx_id, tc_for(vc), payload, wide, digest);
    packet = new(contents, vc);
    next_tx_id = (next_tx_id % 32767) + 1;
    return packet;
  endfunction

  function automatic tlp_packet rx_tlp(tlp_kind_t kind, bit vc, int payload, bit wide = 0, bit digest = 0);
    tlp_packet packet;
    bytes_t contents;
    contents = make_tlp(kind, 16'h8000 | next_rx_id, tc_for(vc), payload, wide, digest);
    packet = new(contents, vc);
    next_rx_id = (next_rx_id + 1) % 32768;
    return packet;
  endfunction

  function automatic void send_tx(tlp_kind_t kind, bit vc, int payload, bit wide = 0, bit digest = 0);
    u_tl_tx.push(tx_tlp(kind, vc, payload, wide, digest));
  endfunction

  function automatic void send_rx(tlp_kind_t kind, bit vc, int payload, bit wide = 0, bit digest = 0);
    u_partner.send(rx_tlp(kind, vc, payload, wide, digest));
  endfunction

  // A TLP with more beats than its queue's largest size, which the block
  // drops. Posted and completion TLPs carry a payload that matches their
  // beats, and a non-posted read is padded with beats after its header.
  function automatic void send_overlong(int qidx, int extra);
    tlp_packet packet;
    case (qidx % 3)
      0:       packet = tx_tlp(K_MWR, qidx / 3, 64 + 4 * extra);
      1:       packet = tx_tlp(K_MRD, qidx / 3, 1);
      default: packet = tx_tlp(K_CPLD, qidx / 3, 64 + 4 * extra);
    endcase
    packet.beats = ((qidx % 3 == 1) ? 2 : 17) + extra;
    packet.overlong = 1;
    u_tl_tx.push(packet);
  endfunction

  function automatic tlp_kind_t random_kind(bit allow_np);
    case ($urandom_range(allow_np ? 6 : 3, 0))
      0, 1:    return K_MWR;
      2:       return K_CPLD;
      3:       return K_MSG;
      4:       return K_MRD;
      5:       return K_CAS;
      default: return K_CPL;
    endcase
  endfunction

  function automatic void random_tx(int count);
    repeat (count) begin
      tlp_kind_t kind;
      kind = random_kind(1);
      send_tx(kind, 1'($urandom), $urandom_range(64, 1), 1'($urandom));
    end
  endfunction

  function automatic void random_rx(int count);
    repeat (count) begin
      tlp_kind_t kind;
      kind = random_kind(1);
      send_rx(kind, 1'($urandom), $urandom_range(64, 1), 1'($urandom));
    end
  endfunction

  function automatic bit quiet();
    return u_tl_tx.idle() && model().pending_total() == 0 && u_partner.send_backlog() == 0 &&
           u_partner.outstanding() == 0 && model().rx_expected.size() == 0 && !u_tl_tx.tl_tx_valid &&
           u_partner.next_rcv_seq == model().tx_next_seq;
  endfunction

  // Wait until every TLP has been sent, delivered and acknowledged
  task automatic wait_quiet(int timeout_cycles, string label);
    int waited;
    waited = 0;
    while (!quiet() && waited < timeout_cycles) begin
      lclk_wait(1);
      waited++;
    end
    if (!quiet())
      fail(label, $sformatf("traffic not finished after %0d link cycles: tl_tx backlog %0d, staged %0d, partner backlog %0d, partner unacknowledged %0d, undelivered %0d",
           timeout_cycles, u_tl_tx.backlog_total(), model().pending_total(), u_partner.send_backlog(),
           u_partner.outstanding(), model().rx_expected.size()));
  endtask

  // Every finite credit of the block comes back to the partner
  task automatic wait_credits_back(int timeout_cycles, string label);
    int waited;
    bit full;
    waited = 0;
    forever begin
      full = 1;
      for (int q = 0; q < 6; q++)
        if (u_partner.dut_fc_seen[q] && (!u_partner.dut_infinite_header[q] &&
            u_partner.available_header(q) != u_partner.dut_init_header[q] ||
            !u_partner.dut_infinite_data[q] && u_partner.available_data(q) != u_partner.dut_init_data[q]))
          full = 0;
      if (full || waited >= timeout_cycles)
        break;
      lclk_wait(1);
      waited++;
    end
    for (int q = 0; q < 6; q++)
      if (u_partner.dut_fc_seen[q]) begin
        if (!u_partner.dut_infinite_header[q])
          check(u_partner.available_header(q) == u_partner.dut_init_header[q], label,
                $sformatf("queue %0d has %0d of its %0d header credits back", q, u_partner.available_header(q),
                u_partner.dut_init_header[q]));
        if (!u_partner.dut_infinite_data[q])
          check(u_partner.available_data(q) == u_partner.dut_init_data[q], label,
                $sformatf("queue %0d has %0d of its %0d data credits back", q, u_partner.available_data(q),
                u_partner.dut_init_data[q]));
      end
  endtask

  task automatic wait_link_up(int timeout_cycles, string label);
    int waited;
    logic [1:0] wanted;
    wanted = vc1_expected ? 2'b11 : 2'b01;
    waited = 0;
    while (!(tl_dl_up && tl_vc_up == wanted && u_partner.vc_ready(0) && (!vc1_expected || u_partner.vc_ready(1)))
           && waited < timeout_cycles) begin
      lclk_wait(1);
      waited++;
    end
    check(tl_dl_up && tl_vc_up == wanted, label, $sformatf("link not up after %0d cycles (dl_up %0d, vc_up %02b)",
          timeout_cycles, tl_dl_up, tl_vc_up));
    cclk_wait(4);
  endtask

  // Deassertion right after a falling edge, so that the release is clean
  task automatic release_lclk_reset();
    @(negedge lclk);
    lclk_rst_n = 1;
  endtask

  task automatic bring_up(bit configure = 1);
    bring_up_resets();
    if (configure)
      configure_link();
  endtask

  task automatic bring_up_resets();
    // A two-state simulator sees no reset edge on a reset that starts low,
    // so registers behind a stopped clock gate would keep their start value.
    // The resets are therefore released for four sclk periods first, which
    // lets the reset synchronizers rise, and then asserted. The bench side
    // stays in reset until that second assertion, because a netlist that
    // starts from random values drives random outputs before it.
    cclk_rst_n = 1;
    lclk_rst_n = 1;
    sclk_rst_n = 1;
    #40;
    cclk_rst_n = 0;
    lclk_rst_n = 0;
    sclk_rst_n = 0;
    #100;
    reset_acted = 1;
    u_partner.judge_enable = 1;
    fork
      begin #($urandom_range(9, 0)); sclk_rst_n = 1; end
      begin #($urandom_range(9, 0)); cclk_rst_n = 1; end
      begin #($urandom_range(9, 0)); lclk_rst_n = 1; end
    join
    cclk_wait(3);
    cclk_armed = 1;
    u_partner.monitor_enable = 1;
  endtask

  // Firmware writes the documented values before the link comes up and
  // after a cclk reset; the table run checks the reset values themselves.
  task automatic configure_link();
    u_ahb.expect_write(R_CONTROL, 32'h1, "ahb config");
    u_ahb.expect_write(R_TC_MAP, 32'hFE, "ahb config");
    u_ahb.expect_write(R_ACK_LATENCY, 32'h40, "ahb config");
    u_ahb.expect_write(R_REPLAY_TIME, 32'h180, "ahb config");
    for (int q = 0; q < 6; q++)
      program_credit(q, rx_credit_header[q], rx_credit_data[q]);
  endtask

  task automatic link_start();
    u_partner.set_link(1);
    u_partner.start();
    wait_link_up(4000, "link up");
    u_tl_tx.ready_check = 1;
    room_check = 1;
  endtask

  // Start times of the block's InitFC sets from index first on. The DLLPs
  // of one set leave two cycles apart.
  function automatic void initfc_sets(longint times [$], int first, ref longint set_start [$]);
    longint previous;
    set_start.delete();
    previous = -1000;
    for (int i = first; i < times.size(); i++) begin
      if (times[i] - previous > 8)
        set_start.push_back(times[i]);
      previous = times[i];
    end
  endfunction

  // A SKP ordered set that falls due while a set waits to be sent delays it
  // by the one cycle of the SKP. SKP sets are at least 295 cycles apart, so
  // at most one falls between two InitFC sets.
  function automatic void check_initfc_interval(longint set_start [$], string kind);
    longint interval;
    longint shortest;
    longint longest;
    shortest = 0;
    longest = 0;
    for (int i = 1; i < set_start.size(); i++) begin
      interval = set_start[i] - set_start[i - 1];
      check(interval >= INITFC_SET_CYCLES && interval <= INITFC_SET_CYCLES + 1, "4.4 initfc",
            $sformatf("%s set repeated after %0d link cycles, %0d or one more expected", kind, interval,
            INITFC_SET_CYCLES));
      if (i == 1 || interval < shortest)
        shortest = interval;
      if (interval > longest)
        longest = interval;
    end
    note($sformatf("%0d %s sets, %0d to %0d link cycles apart", set_start.size(), kind, shortest, longest));
  endfunction

  // The partner's data link layer starts late, so the block must repeat its
  // InitFC1 set until the partner answers. The partner counts an InitFC2
  // only in its own FC_INIT2, so after a late start it may finish VC0 only
  // on the block's UpdateFC refresh, 4096 link cycles on.
  task automatic link_start_late(int delay_cycles);
    int          first;
    longint      set_start [$];
    first = u_partner.dut_initfc1_time.size();
    u_partner.set_link(1);
    lclk_wait(delay_cycles);
    check(!tl_dl_up, "4.4 initfc", "tl_dl_up rose with no InitFC from the link partner");
    initfc_sets(u_partner.dut_initfc1_time, first, set_start);
    check(set_start.size() >= delay_cycles / INITFC_SET_CYCLES, "4.4 initfc",
          $sformatf("%0d InitFC1 sets in %0d link cycles without an answer", set_start.size(), delay_cycles));
    check_initfc_interval(set_start, "InitFC1");

    // The partner then stays in FC_INIT1 for a while, so the block repeats its InitFC2 set
    first = u_partner.dut_initfc2_time.size();
    u_partner.start();
    u_partner.init1_hold_until = u_partner.cycle + 700;
    lclk_wait(700);
    initfc_sets(u_partner.dut_initfc2_time, first, set_start);
    check(set_start.size() >= 2, "4.4 initfc", $sformatf("%0d InitFC2 sets in 700 link cycles in FC_INIT2", set_start.size()));
    check_initfc_interval(set_start, "InitFC2");
    wait_link_up(6000, "4.4 initfc");
    u_tl_tx.ready_check = 1;
    room_check = 1;
  endtask

  // pipe_phy_link_up falls for a while. The link partner's data link layer
  // restarts with it, and what the block sends meanwhile is not parsed.
  task automatic link_drop(int down_cycles);
    int waited;
    u_tl_tx.ready_check = 0;
    room_check = 0;
    u_partner.monitor_enable = 0;
    u_partner.set_link(0);
    u_partner.stop();
    model().link_reset();
    waited = 0;
    while ((tl_dl_up || tl_vc_up != 0) && waited < 20) begin
      cclk_wait(1);
      waited++;
    end
    check(!tl_dl_up && tl_vc_up == 0, "4.4 link down", "tl_dl_up or tl_vc_up still high 20 cycles after the link fell");
    for (waited = 0; waited < 40 && u_tl_tx.current != null; waited++)
      cclk_wait(1);
    check(u_tl_tx.current == null, "2.3 started TLP", "a TLP started before the link fell was not accepted to its last beat");
    lclk_wait(down_cycles);
    check(tl_tx_room == 0 && !tl_tx_ready, "4.4 link down",
          $sformatf("tl_tx_room %02h, tl_tx_ready %0d with the link down", tl_tx_room, tl_tx_ready));
    u_ahb.expect_read(R_STATUS, 32'h0, 32'h1F, "4.4 link down");
    u_partner.monitor_enable = 1;
    u_partner.set_link(1);
    u_partner.start();
    wait_link_up(6000, "4.4 link down");
    u_tl_tx.ready_check = 1;
    room_check = 1;
  endtask

  // The link falls and stays down, so that a run can write the registers
  // that the lclk side takes while the data link is inactive. Traffic must
  // be quiet.
  task automatic link_down(int down_cycles);
    int waited;
    u_tl_tx.ready_check = 0;
    room_check = 0;
    u_partner.monitor_enable = 0;
    u_partner.set_link(0);
    u_partner.stop();
    model().link_reset();
    waited = 0;
    while ((tl_dl_up || tl_vc_up != 0) && waited < 20) begin
      cclk_wait(1);
      waited++;
    end
    check(!tl_dl_up && tl_vc_up == 0, "4.4 link down", "tl_dl_up or tl_vc_up still high 20 cycles after the link fell");
    lclk_wait(down_cycles);
    u_partner.monitor_enable = 1;
  endtask

  // Registers written just before need a few cycles to cross into lclk
  task automatic link_up_again(string label);
    lclk_wait(10);
    u_partner.set_link(1);
    u_partner.start();
    wait_link_up(6000, label);
    u_tl_tx.ready_check = 1;
    room_check = 1;
  endtask

  task automatic program_credit(int qidx, int header, int data);
    u_ahb.expect_write(R_RX_CREDIT0 + 12'(4 * qidx), (data << 16) | header, "ahb config");
    u_partner.expect_dut_header[qidx] = header;
    u_partner.expect_dut_data[qidx] = data;
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] value);
    u_ahb.read(address, value);
    check(!u_ahb.error, "ahb", $sformatf("read of %03h ended in ERROR", address));
  endtask

  // cclk reset alone, with the drain rules of 7.2
  task automatic pulse_cclk_reset(real length);
    u_tl_tx.ready_check = 0;
    cclk_rst_n = 0;
    model().cclk_reset();
    u_partner.tight_credit_check = 0;
    in_drain = 1;
    drain_start = $realtime;
    #(length);
    cclk_rst_n = 1;
  endtask

  task automatic finish_cclk_reset();
    int waited;
    waited = 0;
    while (in_drain && waited < 2000) begin
      lclk_wait(1);
      waited++;
    end
    check(!in_drain, "R7 drain", "tl_tx_ready did not return after the cclk reset");
    in_drain = 0;
    lclk_wait(60);
    model().rx_loss_closed();
    u_tl_tx.ready_check = 1;
  endtask

  task automatic pulse_lclk_reset(real length);
    u_tl_tx.ready_check = 0;
    room_check = 0;
    lclk_rst_n = 0;
    model().link_reset();
    u_tl_rx.lclk_reset_seen();
    partner_sent_at_cut = u_partner.partner_tlps_sent;
    u_partner.dll_reset();
    #(length);
    lclk_rst_n = 1;
    u_partner.start();
  endtask

  // Firmware polling during traffic; each read of a counter clears it, so
  // the counts are added up here and checked by the run
  task automatic poll_registers();
    logic [31:0] value;
    while (poll_enable) begin
      cclk_wait(150);
      if (!poll_enable || !cclk_rst_n)
        break;
      u_ahb.read(R_STATUS, value);
      u_ahb.read(R_IRQ_STATUS, value);
      poll_irq_status |= value;
      u_ahb.read(R_ERROR_COUNT, value);
      poll_error_count += int'(value[15:0]);
      u_ahb.read(R_CUT_COUNT, value);
      poll_cut_count += int'(value[15:0]);
    end
  endtask

  // ---------------------------------------------------------------
  // Sustained 256-byte posted TLPs both ways
  // ---------------------------------------------------------------
  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    int  first;
    int  last;
    int  count;
    realtime times [$];
    bring_up();
    u_partner.adv_header_init = '{24, 8, 0, 32, 8, 0};
    u_partner.adv_data_init   = '{384, 32, 0, 512, 32, 0};
    u_partner.free_delay = 30;
    u_partner.update_interval = 64;
    u_partner.ack_delay = 48;
    u_partner.ack_latency_check = 1;
    link_start();
    poll_enable = 1;
    fork
      poll_registers();
    join_none
    for (int i = 0; i < 160; i++) begin
      send_tx(K_MWR, workload_vc < 0 ? (i % 4) != 0 : workload_vc != 0, 64);
      send_rx(K_MWR, (i % 3) != 0, 64);
    end
    wait_quiet(12000, "workload");
    poll_enable = 0;
    cclk_wait(20);
    check(u_partner.dut_nak_count == 0, "workload", $sformatf("the block sent %0d Naks for good TLPs", u_partner.dut_nak_count));
    check(u_partner.replay_start_cycle.size() == 0, "workload",
          $sformatf("the block replayed %0d times with every TLP acknowledged", u_partner.replay_start_cycle.size()));
    check(u_partner.partner_replays == 0, "workload",
          $sformatf("the partner had to replay %0d times", u_partner.partner_replays));
    check(u_tl_rx.discards == 0, "workload", $sformatf("%0d discarded deliveries", u_tl_rx.discards));
    u_ahb.expect_read(R_CUT_COUNT, 32'h0, 32'hFFFF, "workload");
    u_ahb.expect_read(R_ERROR_COUNT, 32'h0, 32'hFFFF, "workload");
    check(poll_error_count == 0 && poll_cut_count == 0, "workload",
          $sformatf("polling read RX_ERROR_COUNT %0d and RX_CUT_COUNT %0d in error-free traffic", poll_error_count,
          poll_cut_count));
    check(poll_irq_status[4:1] == 4'b0000, "workload",
          $sformatf("IRQ_STATUS %02h read during error-free traffic", poll_irq_status));
    u_ahb.expect_read(R_STATUS, 32'hF, 32'h1F, "workload");

    // Steady-state rate, leaving out the ramp at both ends
    count = 0;
    foreach (u_partner.new_tlp_words[i])
      if (u_partner.new_tlp_words[i] == 67)
        count++;
    first = 20;
    last = count - 10;
    count = 0;
    tx_rate = 0;
    foreach (u_partner.new_tlp_words[i])
      if (u_partner.new_tlp_words[i] == 67) begin
        if (count == first)
          tx_rate = -u_partner.new_tlp_cycle[i];
        if (count == last)
          tx_rate += u_partner.new_tlp_cycle[i];
        count++;
      end
    if (last - first < 20) begin
      fail("workload", $sformatf("only %0d 256-byte TLPs reached the link partner", count));
      return;
    end
    tx_rate = tx_rate / (last - first);
    foreach (u_tl_rx.sop_words[i])
      if (u_tl_rx.sop_words[i] == 64)
        times.push_back(u_tl_rx.sop_time[i]);
    if (times.size() < 50) begin
      fail("workload", $sformatf("only %0d 256-byte TLPs delivered", times.size()));
      return;
    end
    rx_rate = (times[times.size() - 10] - times[20]) / lclk_period / (times.size() - 30);
    $display("FIGURE tx_cycles_per_tlp %0.2f", tx_rate);
    $display("FIGURE rx_cycles_per_tlp %0.2f", rx_rate);
    // VC0 alone holds one such TLP in flight, so the rate target applies
    // to the mix and to VC1 only
    if (workload_vc != 0)
      check(tx_rate <= 18.0, "req 4 throughput", $sformatf("transmit takes %0.2f link cycles per 256-byte TLP", tx_rate));
    check(rx_rate <= 18.0, "req 4 throughput", $sformatf("receive takes %0.2f link cycles per 256-byte TLP", rx_rate));
    check(u_partner.skp_count >= lclk_count / 400, "R4 skp",
          $sformatf("only %0d SKP ordered sets in %0d link cycles", u_partner.skp_count, lclk_count));
    wait_credits_back(3000, "credit return");
  endtask

  // ---------------------------------------------------------------
  // Replay start latency, replay timeout and REPLAY_NUM rollover
  // ---------------------------------------------------------------
  task automatic test_replay();
    int worst;
    int latency;
    int replays_before;
    int news_before;
    int replayed_before;
    int late_replays;
    int retrains;
    longint nak_end;
    longint ack_cycle;
    longint replay_start;
    logic [31:0] value;
    bring_up();
    u_ahb.expect_write(R_REPLAY_TIME, 32'd3000, "ahb config");
    u_partner.dut_replay_timeout = 3000;
    u_partner.ack_delay = 4;
    link_start();

    // Nak against a new TLP presented at each offset
    worst = 0;
    for (int offset = 0; offset <= 20; offset++) begin
      u_partner.nak_position = offset % 4;
      send_tx(K_MWR, 1, 16);
      send_tx(K_MWR, 0, 4);
      u_partner.silent_drop_dut = 2;
      for (int i = 0; i < 400 && !(u_tl_tx.idle() && model().pending_total() == 0); i++)
        lclk_wait(1);
      check(model().pending_total() == 0, "replay setup", "the two TLPs before the Nak were not sent");
      u_partner.silent_drop_dut = 0;
      lclk_wait(30);
      replays_before = u_partner.replay_start_cycle.size();
      news_before = u_partner.new_tlp_cycle.size();
      fork
        begin
          lclk_wait(offset);
          send_tx(K_MWR, offset % 2, 1);
        end
        begin
          lclk_wait(16);
          u_partner.nak_request = 1;
        end
      join
      lclk_wait(120);
      if (u_partner.replay_start_cycle.size() == replays_before) begin
        fail("replay", $sformatf("no replay after the Nak (offset %0d)", offset));
        continue;
      end
      nak_end = u_partner.last_nak_end_cycle;
      replay_start = u_partner.replay_start_cycle[replays_before];
      latency = int'(replay_start - nak_end);
      if (u_partner.new_tlp_cycle.size() > news_before && u_partner.new_tlp_cycle[news_before] < replay_start) begin
        note($sformatf("offset %2d: the new TLP left at Nak + %0d, replay at Nak + %0d", offset,
             u_partner.new_tlp_cycle[news_before] - nak_end, latency));
        check(u_partner.new_tlp_cycle[news_before] - nak_end <= 6, "lesser point nak decode",
              $sformatf("a TLP granted during the Nak decoding left first, at Nak + %0d", u_partner.new_tlp_cycle[news_before] - nak_end));
      end else begin
        note($sformatf("offset %2d: replay starts %0d link cycles after the last Nak beat", offset, latency));
        if (latency > worst)
          worst = latency;
        check(latency <= 12, "req 9 replay start", $sformatf("replay starts %0d link cycles after the Nak", latency));
      end
      wait_quiet(600, "replay");
    end
    u_partner.nak_position = -1;
    $display("FIGURE replay_start_cycles %0d", worst);

    // Replay timeout and rollover on the fourth replay of one TLP
    read_reg(R_REPLAYS, value);
    read_reg(R_ROLLOVERS, value);
    u_ahb.expect_write(R_IRQ_STATUS, 32'h3F, "ahb config");
    u_ahb.expect_write(R_REPLAY_TIME, 32'd200, "ahb config");
    u_partner.dut_replay_timeout = 200;
    lclk_wait(8);
    retrains = u_partner.retrain_pulses;
    replays_before = u_partner.replay_start_cycle.size();
    news_before = u_partner.new_tlp_cycle.size();
    u_partner.silent_drop_dut = 1000;
    send_tx(K_MWR, 1, 32);
    lclk_wait(1400);
    u_partner.silent_drop_dut = 0;
    check(u_partner.replay_start_cycle.size() - replays_before >= 5, "replay timeout",
          $sformatf("%0d replays in 1400 cycles with a 200-cycle timeout", u_partner.replay_start_cycle.size() - replays_before));
    if (u_partner.replay_start_cycle.size() > replays_before && u_partner.new_tlp_end.size() > news_before) begin
      latency = int'(u_partner.replay_start_cycle[replays_before] - u_partner.new_tlp_end[news_before]);
      note($sformatf("first timeout replay %0d link cycles after the end of the TLP", latency));
      check(latency >= 190 && latency <= 240, "replay timeout",
            $sformatf("replay %0d link cycles after the TLP with REPLAY_TIMEOUT 200", latency));
    end
    wait_quiet(800, "replay timeout");
    check(u_partner.retrain_pulses - retrains >= 1, "rollover retrain", "no pipe_retrain pulse after four replays");
    read_reg(R_ROLLOVERS, value);
    check(value >= 1, "rollover count", $sformatf("ROLLOVER_COUNT %0d after at least five replays of one TLP", value));
    read_reg(R_ROLLOVERS, value);
    check(value == 0, "rollover count", $sformatf("ROLLOVER_COUNT %0d after a read, RC gives 0", value));
    read_reg(R_REPLAYS, value);
    check(value == u_partner.replay_start_cycle.size() - replays_before, "replay count",
          $sformatf("REPLAY_COUNT %0d, the partner saw %0d replays", value, u_partner.replay_start_cycle.size() - replays_before));
    read_reg(R_IRQ_STATUS, value);
    check(value[3] && value[4], "irq", $sformatf("IRQ_STATUS %02h lacks replay and rollover", value));

    // An Ack resets REPLAY_NUM: three more replays give no retrain
    retrains = u_partner.retrain_pulses;
    replays_before = u_partner.replay_start_cycle.size();
    u_partner.silent_drop_dut = 3;
    send_tx(K_MWR, 0, 8);
    wait_quiet(1200, "replay timeout");
    check(u_partner.replay_start_cycle.size() - replays_before == 3, "replay timeout",
          $sformatf("%0d replays to deliver a TLP dropped three times", u_partner.replay_start_cycle.size() - replays_before));
    check(u_partner.retrain_pulses == retrains, "rollover retrain", "pipe_retrain after three replays following an Ack");

    // A Nak that also acknowledges: the TLPs before it are purged and
    // only the lost one is replayed
    u_partner.ack_hold = 1;
    replays_before = u_partner.replay_start_cycle.size();
    news_before = u_partner.new_tlp_cycle.size();
    for (int i = 0; i < 3; i++)
      send_tx(K_MWR, 0, 8);
    for (int i = 0; i < 400 && u_partner.new_tlp_cycle.size() < news_before + 3; i++)
      lclk_wait(1);
    lclk_wait(4);
    u_partner.drop_dut_tlps = 1;
    send_tx(K_MWR, 1, 8);
    for (int i = 0; i < 400 && u_partner.replay_start_cycle.size() == replays_before; i++)
      lclk_wait(1);
    u_partner.ack_hold = 0;
    wait_quiet(1000, "nak with progress");
    check(u_partner.replay_start_cycle.size() == replays_before + 1, "nak with progress",
          $sformatf("%0d replays after one Nak", u_partner.replay_start_cycle.size() - replays_before));
    if (u_partner.replay_start_cycle.size() > replays_before)
      check(u_partner.replay_start_seq[replays_before] == model().tx_next_seq - 1, "nak with progress",
            $sformatf("replay starts at seq %0d, the lost TLP has seq %0d", u_partner.replay_start_seq[replays_before],
            model().tx_next_seq - 1));

    // 7.1: an Ack during a replay purges the TLPs not yet replayed
    u_ahb.expect_write(R_REPLAY_TIME, 32'd300, "ahb config");
    u_partner.dut_replay_timeout = 300;
    lclk_wait(8);
    u_partner.ack_hold = 1;
    replays_before = u_partner.replay_start_cycle.size();
    for (int i = 0; i < 6; i++)
      send_tx(K_MWR, 0, 64);
    for (int i = 0; i < 800 && u_partner.replay_start_cycle.size() == replays_before; i++)
      lclk_wait(1);
    check(u_partner.replay_start_cycle.size() > replays_before, "7.1 ack in replay", "no replay with every Ack held");
    replayed_before = u_partner.replayed_tlp_cycle.size();
    u_partner.ack_hold = 0;
    lclk_wait(2);
    ack_cycle = u_partner.last_ack_sent_cycle;
    wait_quiet(1500, "7.1 ack in replay");
    late_replays = 0;
    for (int i = replayed_before; i < u_partner.replayed_tlp_cycle.size(); i++)
      if (u_partner.replayed_tlp_cycle[i] > ack_cycle + 30)
        late_replays++;
    note($sformatf("%0d of 6 TLPs replayed, %0d of them more than 30 link cycles after the Ack",
         u_partner.replayed_tlp_cycle.size() - replayed_before + 1, late_replays));
    check(late_replays == 0, "7.1 ack in replay",
          $sformatf("%0d acknowledged TLPs replayed more than 30 link cycles after the Ack", late_replays));

    // 7.1: a Nak during a replay restarts it at the next TLP boundary
    u_ahb.expect_write(R_REPLAY_TIME, 32'd3000, "ahb config");
    u_partner.dut_replay_timeout = 3000;
    lclk_wait(8);
    read_reg(R_REPLAYS, value);
    replays_before = u_partner.replay_start_cycle.size();
    u_partner.silent_drop_dut = 6;
    for (int i = 0; i < 6; i++)
      send_tx(K_MWR, 1, 64);
    for (int i = 0; i < 400 && u_partner.silent_drop_dut > 0; i++)
      lclk_wait(1);
    u_partner.silent_drop_dut = 1;
    u_partner.nak_request = 1;
    for (int i = 0; i < 200 && u_partner.replay_start_cycle.size() == replays_before; i++)
      lclk_wait(1);
    lclk_wait(24);
    replayed_before = u_partner.replayed_tlp_cycle.size();
    u_partner.nak_request = 1;
    for (int i = 0; i < 200 && u_partner.replay_start_cycle.size() < replays_before + 2; i++)
      lclk_wait(1);
    if (u_partner.replay_start_cycle.size() < replays_before + 2) begin
      fail("7.1 nak in replay", "the replay did not restart after a Nak during it");
    end else begin
      nak_end = u_partner.last_nak_end_cycle;
      replay_start = u_partner.replay_start_cycle[replays_before + 1];
      late_replays = 0;
      for (int i = replayed_before; i < u_partner.replayed_tlp_cycle.size(); i++)
        if (u_partner.replayed_tlp_cycle[i] > nak_end + 12 && u_partner.replayed_tlp_cycle[i] < replay_start)
          late_replays++;
      note($sformatf("replay restarted %0d link cycles after a Nak during the replay, %0d TLPs between",
           replay_start - nak_end, late_replays));
      check(late_replays == 0, "7.1 nak in replay",
            $sformatf("%0d more replayed TLPs started after the Nak before the replay restarted", late_replays));
      check(u_partner.replay_start_seq[replays_before + 1] == u_partner.replay_start_seq[replays_before],
            "7.1 nak in replay", $sformatf("the restarted replay begins at seq %0d, the first at %0d",
            u_partner.replay_start_seq[replays_before + 1], u_partner.replay_start_seq[replays_before]));
    end
    wait_quiet(1500, "7.1 nak in replay");
    read_reg(R_REPLAYS, value);
    check(value == u_partner.replay_start_cycle.size() - replays_before, "replay count",
          $sformatf("REPLAY_COUNT %0d, the partner saw %0d replays", value, u_partner.replay_start_cycle.size() - replays_before));

    // 7.1: two Acks in one beat, the later one wins. Every TLP is
    // acknowledged in time, so nothing may be replayed.
    u_ahb.expect_write(R_REPLAY_TIME, 32'd400, "ahb config");
    u_partner.dut_replay_timeout = 400;
    lclk_wait(8);
    replays_before = u_partner.replay_start_cycle.size();
    u_partner.ack_pairs = 1;
    for (int i = 0; i < 40; i++)
      send_tx(random_kind(1), 1'(i), $urandom_range(16, 1));
    for (int i = 0; i < 20; i++) begin
      u_partner.ack_hold = 1;
      lclk_wait(12);
      u_partner.ack_hold = 0;
      lclk_wait(3);
    end
    wait_quiet(2000, "7.1 ack pairs");
    lclk_wait(600);
    u_partner.ack_pairs = 0;
    note($sformatf("%0d Ack pairs", u_partner.ack_pair_count));
    check(u_partner.ack_pair_count >= 5, "7.1 ack pairs", $sformatf("only %0d Ack pairs sent", u_partner.ack_pair_count));
    check(u_partner.replay_start_cycle.size() == replays_before, "7.1 ack pairs",
          $sformatf("%0d replays with every TLP acknowledged by an Ack pair", u_partner.replay_start_cycle.size() - replays_before));

    // Retrain request from the register
    retrains = u_partner.retrain_pulses;
    u_ahb.expect_write(R_CONTROL, 32'h3, "ahb config");
    lclk_wait(20);
    check(u_partner.retrain_pulses == retrains + 1, "control retrain", "CONTROL.RETRAIN gives no single pipe_retrain pulse");
    u_ahb.expect_read(R_CONTROL, 32'h1, 32'h7, "control retrain");

    test_replay_timer();
  endtask

  // ---------------------------------------------------------------
  // Replay timer against Acks, Naks and replay passes
  // ---------------------------------------------------------------
  // Link records by the link partner's cycle count: each TLP's first and
  // last beat on pipe_tx_data, pipe_retrain, and the last Ack or Nak on
  // pipe_rx_data by the cycle of its last symbol
  bit          timer_monitor = 0;
  bit          link_tlp_open = 0;
  int          link_tlp_seq [$];
  longint      link_tlp_first [$];
  longint      link_tlp_last [$];
  longint      link_retrain [$];
  int          link_newest_seq = 4095;
  int          link_acked_seq = 4095;
  longint      link_acked_cycle = 0;
  bit          rx_dllp_half = 0;
  logic [7:0]  rx_dllp_kind;
  logic [7:0]  rx_dllp_high;

  // Staged TLPs held back with every TLP on the link acknowledged. The
  // limit allows 4 cycles to decode the Ack, 18 for the rest of a replayed
  // TLP that is being read, 12 from grant to PIPE output as for a replay
  // start, and 6 for DLLPs and a SKP ordered set that go first.
  localparam int STALL_LIMIT = 40;
  localparam int SHORT_TIMEOUTS [3] = '{1, 2, 5};
  bit          stall_check = 0;
  int          stall_run = 0;
  int          stall_longest = 0;

  function automatic int seq_gap(int later, int earlier);
    return (later - earlier + 4096) % 4096;
  endfunction

  always @(negedge lclk)
    if (timer_monitor) begin
      longint now;
      now = u_partner.cycle;
      for (int d = 0; d < 4; d++) begin
        if (pipe_tx_datak[d] && pipe_tx_data[8 * d +: 8] == STP) begin
          if (link_tlp_open)
            link_tlp_last.push_back(-1);
          link_tlp_open = 1;
          link_tlp_seq.push_back({pipe_tx_data[32 + 8 * d +: 4], pipe_tx_data[64 + 8 * d +: 8]});
          link_tlp_first.push_back(now);
          if (seq_gap(link_tlp_seq[$], link_newest_seq) inside {[1 : 2047]})
            link_newest_seq = link_tlp_seq[$];
        end else if (link_tlp_open && pipe_tx_datak[12 + d] &&
                     (pipe_tx_data[96 + 8 * d +: 8] == ENDS || pipe_tx_data[96 + 8 * d +: 8] == EDB)) begin
          link_tlp_open = 0;
          link_tlp_last.push_back(now);
        end

        // A DLLP of the partner takes two lane-0 positions
        if (rx_dllp_half) begin
          rx_dllp_half = 0;
          if (rx_dllp_kind == D_ACK || rx_dllp_kind == D_NAK) begin
            link_acked_seq = {rx_dllp_high[3:0], pipe_rx_data[8 * d +: 8]};
            link_acked_cycle = now;
          end
        end else if (pipe_rx_datak[d] && pipe_rx_data[8 * d +: 8] == SDP) begin
          rx_dllp_half = 1;
          rx_dllp_kind = pipe_rx_data[32 + 8 * d +: 8];
          rx_dllp_high = pipe_rx_data[96 + 8 * d +: 8];
        end
      end
      if (pipe_retrain)
        link_retrain.push_back(now);

      if (stall_check && link_acked_seq == link_newest_seq &&
          (model().vc_backlogged(0, $realtime, 400.0) || model().vc_backlogged(1, $realtime, 400.0)))
        stall_run++;
      else begin
        if (stall_run < STALL_LIMIT && stall_run > stall_longest)
          stall_longest = stall_run;
        stall_run = 0;
      end
      if (stall_run == STALL_LIMIT)
        fail("G1 staged after ack", $sformatf("%0d staged TLPs not sent %0d link cycles after the Ack of seq %0d (cycle %0d) acknowledged every TLP sent",
             model().pending_total(), STALL_LIMIT, link_acked_seq, link_acked_cycle));
    end

  function automatic int link_find(int seq, int first);
    for (int i = first; i < link_tlp_seq.size(); i++)
      if (link_tlp_seq[i] == seq)
        return i;
    return -1;
  endfunction

  // Index of the first record of seq from record first on, once its last
  // beat has left, or -1 if that has not happened by cycle last_cycle
  task automatic link_wait(int seq, int first, longint last_cycle, output int index);
    forever begin
      index = link_find(seq, first);
      if (index >= 0 && link_tlp_last.size() > index)
        return;
      if (u_partner.cycle > last_cycle) begin
        index = -1;
        return;
      end
      lclk_wait(1);
    end
  endtask

  task automatic cycle_wait(longint target);
    while (u_partner.cycle < target)
      lclk_wait(1);
  endtask

  function automatic int link_count(int seq, int first);
    int count;
    count = 0;
    for (int i = first; i < link_tlp_seq.size(); i++)
      if (link_tlp_seq[i] == seq)
        count++;
    return count;
  endfunction

  // G6: the Ack of the only TLP outstanding arrives offset cycles from the
  // expiry, and the next TLP, staged stage_delay cycles after the Ack, is
  // lost. PCI Express Base Specification 2.0, section 3.5.2.1, starts the
  // timer with the last symbol of a TLP and holds it while nothing is
  // unacknowledged, so the lost TLP must not be replayed earlier than
  // REPLAY_TIMEOUT after its last beat. Once the expiry is registered, the
  // replay must leave within the 12 cycles of the replay start bound.
  task automatic timer_ack_case(int timeout, int offset, int stage_delay, output bit hung);
    string       label;
    int          first;
    int          seq;
    int          sent;
    int          lost;
    int          resend;
    int          again;
    int          replays;
    longint      ack_cycle;
    longint      delay;
    logic [31:0] value;
    label = "G6 ack at expiry";
    hung = 0;
    read_reg(R_REPLAYS, value);
    first = link_tlp_seq.size();
    seq = model().tx_next_seq;
    u_partner.ack_hold = 1;
    send_tx(K_MWR, 0, 1);
    link_wait(seq, first, u_partner.cycle + 400, sent);
    if (sent < 0) begin
      fail(label, "the first TLP did not leave");
      hung = 1;
      return;
    end
    ack_cycle = link_tlp_first[sent] + timeout + offset;
    u_partner.send_timed(ack_cycle, 0, seq);
    cycle_wait(ack_cycle + 1);
    check(link_acked_cycle == ack_cycle, "timed dllp", $sformatf("Ack at cycle %0d, %0d planned", link_acked_cycle, ack_cycle));
    u_partner.ack_hold = 0;
    u_partner.silent_drop_dut = 1;
    lclk_wait(stage_delay);
    send_tx(K_MWR, 0, 1);
    link_wait((seq + 1) % 4096, sent + 1, u_partner.cycle + 400, lost);
    if (lost < 0) begin
      fail(label, "the second TLP did not leave");
      hung = 1;
      return;
    end
    link_wait((seq + 1) % 4096, lost + 1, link_tlp_last[lost] + timeout + 200, resend);
    if (resend < 0) begin
      fail(label, $sformatf("Ack %0d cycles from the expiry (REPLAY_TIMEOUT %0d): seq %0d, lost at cycle %0d, not replayed in %0d cycles",
           offset, timeout, (seq + 1) % 4096, link_tlp_first[lost], u_partner.cycle - link_tlp_last[lost]));
      hung = 1;
      return;
    end
    delay = link_tlp_first[resend] - link_tlp_last[lost];
    note($sformatf("Ack at expiry %0d, second TLP %0d cycles after it: replayed %0d cycles after its last beat",
         offset, link_tlp_first[lost] - ack_cycle, delay));
    check(delay >= timeout && delay <= timeout + 12, label,
          $sformatf("Ack %0d cycles from the expiry (REPLAY_TIMEOUT %0d): the lost seq %0d replayed %0d cycles after its last beat, %0d to %0d expected",
          offset, timeout, (seq + 1) % 4096, delay, timeout, timeout + 12));
    wait_quiet(1000, label);

    // The acknowledged TLP may be replayed once, by an expiry before its Ack
    // was decoded, and a start that the Ack purged before any TLP was read
    // is counted without a replay on the link
    again = link_find(seq, sent + 1);
    replays = link_count(seq, sent + 1) + link_count((seq + 1) % 4096, lost + 1);
    check(link_count(seq, sent + 1) <= 1, label,
          $sformatf("Ack %0d cycles from the expiry: the acknowledged seq %0d replayed %0d times", offset, seq,
          link_count(seq, sent + 1)));
    if (again >= 0)
      check(link_tlp_first[again] - link_tlp_last[sent] >= timeout &&
            link_tlp_first[again] - link_tlp_last[sent] <= timeout + 12, label,
            $sformatf("Ack %0d cycles from the expiry: the acknowledged seq %0d replayed %0d cycles after its last beat",
            offset, seq, link_tlp_first[again] - link_tlp_last[sent]));
    check(link_count((seq + 1) % 4096, lost + 1) == 1, label,
          $sformatf("Ack %0d cycles from the expiry: the lost seq %0d replayed %0d times", offset, (seq + 1) % 4096,
          link_count((seq + 1) % 4096, lost + 1)));
    read_reg(R_REPLAYS, value);
    check(value == replays || again < 0 && value == replays + 1, label,
          $sformatf("Ack %0d cycles from the expiry: REPLAY_COUNT %0d with %0d replays on the link", offset, value, replays));
  endtask

  // G8: the timer runs out while a replay pass reads its last TLPs. Every
  // pass starts with the oldest TLP, and the timer restarts with the last
  // beat of that TLP. The next pass must not start earlier than
  // REPLAY_TIMEOUT after it, nor later than the end of the TLP being read
  // at the expiry (18 cycles for a 256-byte TLP) plus the registered expiry
  // and the 12 cycles of the replay start bound. The first TLP carries
  // first_payload doublewords and the others payload.
  task automatic timer_pass_case(int timeout, int count, int first_payload, int payload, output bit hung);
    string       label;
    string       name;
    string       starts;
    int          first;
    int          oldest;
    int          index;
    int          copies;
    longint      restart;
    longint      ack_cycle;
    logic [31:0] value;
    label = "G8 timeout in replay";
    name = $sformatf("%0d TLPs, the last of %0d DW, REPLAY_TIMEOUT %0d", count, payload, timeout);
    starts = "";
    hung = 0;
    read_reg(R_REPLAYS, value);
    first = link_tlp_seq.size();
    oldest = model().tx_next_seq;
    u_partner.ack_hold = 1;
    send_tx(K_MWR, 1, first_payload);
    for (int i = 1; i < count; i++)
      send_tx(K_MWR, 1, payload);
    link_wait(oldest, first, u_partner.cycle + 600, index);
    if (index < 0) begin
      fail(label, "the first TLP did not leave");
      hung = 1;
      return;
    end
    stall_check = 1;
    for (int pass = 0; pass < 4; pass++) begin
      restart = link_tlp_last[index] + timeout;
      link_wait(oldest, index + 1, restart + 31 + 20, index);
      if (index < 0) begin
        fail(label, $sformatf("%s: no replay of seq %0d from cycle %0d to %0d, after pass %0d", name, oldest, restart,
             restart + 31, pass));
        break;
      end
      if (pass == 0) begin
        send_tx(K_MWR, 0, 4);
        send_tx(K_MWR, 1, 4);
      end
      starts = $sformatf("%s %0d", starts, link_tlp_first[index] - restart + timeout);
      check(link_tlp_first[index] >= restart, "G6 timer in replay",
            $sformatf("%s: pass %0d starts %0d cycles after the last beat of the TLP that started the timer", name, pass + 1,
            link_tlp_first[index] - restart + timeout));
      check(link_tlp_first[index] <= restart + 31, label,
            $sformatf("%s: pass %0d starts %0d cycles after the last beat of the TLP that started the timer, at most %0d expected",
            name, pass + 1, link_tlp_first[index] - restart + timeout, timeout + 31));
    end
    note($sformatf("%s: passes start%s cycles after the TLP that started the timer", name, starts));

    // Everything acknowledged: the staged TLPs follow. They leave with the
    // reset timeout, so that REPLAY_COUNT holds only the replays of this
    // case's TLPs and not replays of the staged ones.
    u_ahb.expect_write(R_REPLAY_TIME, 32'h180, "ahb config");
    lclk_wait(8);
    ack_cycle = u_partner.cycle + 3;
    u_partner.send_timed(ack_cycle, 0, link_newest_seq);
    cycle_wait(ack_cycle + 1);
    u_partner.ack_hold = 0;
    for (int i = 0; i < 4000 && !quiet() && stall_run < STALL_LIMIT; i++)
      lclk_wait(1);
    stall_check = 0;
    if (!quiet()) begin
      if (stall_run < STALL_LIMIT)
        fail(label, $sformatf("%s: traffic not finished 4000 cycles after the Ack", name));
      hung = 1;
      return;
    end

    // The Ack can purge a restart that has read nothing yet
    copies = link_count(oldest, first);
    read_reg(R_REPLAYS, value);
    check(value == copies - 1 || value == copies, label,
          $sformatf("%s: REPLAY_COUNT %0d with %0d replays on the link", name, value, copies - 1));
    u_partner.dut_replay_timeout = timeout;
    u_ahb.expect_write(R_REPLAY_TIME, timeout, "ahb config");
    lclk_wait(8);
  endtask

  // The same with a timeout shorter than any TLP, in mixed traffic that the
  // partner acknowledges as usual
  task automatic timer_short_case(int timeout, output bit hung);
    stall_check = 1;
    random_tx(60);
    random_rx(40);
    for (int i = 0; i < 8000 && !quiet() && stall_run < STALL_LIMIT; i++)
      lclk_wait(1);
    stall_check = 0;
    hung = !quiet();
    if (hung && stall_run < STALL_LIMIT)
      fail("G8 short timeout", $sformatf("REPLAY_TIMEOUT %0d: traffic not finished in 8000 cycles", timeout));
  endtask

  // 7.1 and 4.4: a Nak naming the TLP before the only one outstanding
  // arrives offset cycles from the expiry, and the partner then drops every
  // copy until the fourth replay. The Nak and the timeout are one replay, so
  // pipe_retrain and ROLLOVER_COUNT come with the fourth replay on the link.
  task automatic timer_nak_case(int timeout, int offset, output bit hung);
    string       label;
    int          first;
    int          seq;
    int          index;
    int          retrain_first;
    int          copies [$];
    longint      nak_cycle;
    longint      expiry;
    longint      start;
    longint      gap;
    logic [31:0] value;
    label = "7.1 nak at expiry";
    hung = 0;
    read_reg(R_REPLAYS, value);
    read_reg(R_ROLLOVERS, value);
    u_ahb.expect_write(R_IRQ_STATUS, 32'h3F, "ahb config");
    first = link_tlp_seq.size();
    retrain_first = link_retrain.size();
    seq = model().tx_next_seq;
    u_partner.silent_drop_dut = 1000;
    send_tx(K_MWR, 1, 1);
    link_wait(seq, first, u_partner.cycle + 400, index);
    if (index < 0) begin
      fail(label, "the TLP did not leave");
      hung = 1;
      return;
    end
    copies.push_back(index);
    nak_cycle = link_tlp_first[index] + timeout + offset;
    u_partner.send_timed(nak_cycle, 1, (seq + 4095) % 4096);
    for (int replay = 1; replay <= 5; replay++) begin
      link_wait(seq, index + 1, link_tlp_last[index] + timeout + 60, index);
      if (index < 0) begin
        fail(label, $sformatf("Nak %0d cycles from the expiry: no replay %0d of seq %0d", offset, replay, seq));
        hung = 1;
        return;
      end
      copies.push_back(index);
      if (replay == 1) begin
        cycle_wait(nak_cycle + 1);
        check(link_acked_cycle == nak_cycle, "timed dllp", $sformatf("Nak at cycle %0d, %0d planned", link_acked_cycle,
              nak_cycle));
      end
      if (replay == 3) begin
        cycle_wait(link_tlp_first[index] + 100);
        read_reg(R_ROLLOVERS, value);
        check(value == 0, label, $sformatf("Nak %0d cycles from the expiry: ROLLOVER_COUNT %0d after the third replay",
              offset, value));
        read_reg(R_IRQ_STATUS, value);
        check(!value[4], label, $sformatf("Nak %0d cycles from the expiry: IRQ_STATUS %02h after the third replay",
              offset, value));
      end
      if (replay == 4) begin
        cycle_wait(link_tlp_first[index] + 40);
        u_partner.silent_drop_dut = 0;
        read_reg(R_ROLLOVERS, value);
        check(value == 1, label, $sformatf("Nak %0d cycles from the expiry: ROLLOVER_COUNT %0d after the fourth replay",
              offset, value));
        read_reg(R_IRQ_STATUS, value);
        check(value[4], label, $sformatf("Nak %0d cycles from the expiry: IRQ_STATUS %02h after the fourth replay",
              offset, value));
      end
    end
    wait_quiet(1000, label);

    // Nak or expiry, whichever comes first, starts the replay
    expiry = link_tlp_last[copies[0]] + timeout;
    start = (nak_cycle < expiry) ? nak_cycle : expiry;
    gap = link_tlp_first[copies[1]] - start;
    note($sformatf("Nak at expiry %0d: replays %0d cycles after the Nak, then every %0d cycles", offset,
         link_tlp_first[copies[1]] - nak_cycle, link_tlp_first[copies[2]] - link_tlp_first[copies[1]]));
    check(gap >= 0 && gap <= 12, label, $sformatf("Nak %0d cycles from the expiry: first replay %0d cycles after the Nak, %0d after the expiry",
          offset, link_tlp_first[copies[1]] - nak_cycle, link_tlp_first[copies[1]] - expiry));
    // A Nak that finds the replay already reading restarts it at the next
    // TLP boundary, and that restart counts as the second replay
    for (int i = 2; i < copies.size(); i++) begin
      gap = link_tlp_first[copies[i]] - link_tlp_last[copies[i - 1]];
      if (i == 2 && link_tlp_first[copies[2]] <= nak_cycle + 12 + link_tlp_last[copies[1]] - link_tlp_first[copies[1]] + 1)
        continue;
      check(gap >= timeout && gap <= timeout + 12, label,
            $sformatf("Nak %0d cycles from the expiry: replay %0d leaves %0d cycles after the last beat of replay %0d",
            offset, i, gap, i - 1));
    end
    check(link_retrain.size() - retrain_first == 1, label,
          $sformatf("Nak %0d cycles from the expiry: %0d pipe_retrain pulses in five replays", offset,
          link_retrain.size() - retrain_first));
    for (int i = retrain_first; i < link_retrain.size(); i++)
      check(link_retrain[i] >= link_tlp_first[copies[4]] - 12 && link_retrain[i] <= link_tlp_last[copies[4]], label,
            $sformatf("Nak %0d cycles from the expiry: pipe_retrain at cycle %0d, replays at %0d, %0d, %0d and %0d",
            offset, link_retrain[i], link_tlp_first[copies[1]], link_tlp_first[copies[2]], link_tlp_first[copies[3]],
            link_tlp_first[copies[4]]));
    read_reg(R_REPLAYS, value);
    check(value == copies.size() - 1, label, $sformatf("Nak %0d cycles from the expiry: REPLAY_COUNT %0d for %0d replays",
          offset, value, copies.size() - 1));
  endtask

  // Cases in run order, each a kind (0 Ack at the expiry, 1 timeout in a
  // pass of 256-byte TLPs, 2 short timeout in a pass of two TLPs, 3 short
  // timeout in mixed traffic, 4 Nak at the expiry), a REPLAY_TIMEOUT and two
  // values. Every case task is called from one place, because Verilator
  // inlines each call into the run's one large coroutine.
  int case_kind [$];
  int case_timeout [$];
  int case_value [$];
  int case_delay [$];

  function automatic void add_timer_case(int kind, int timeout, int value, int delay);
    case_kind.push_back(kind);
    case_timeout.push_back(timeout);
    case_value.push_back(value);
    case_delay.push_back(delay);
  endfunction

  task automatic test_replay_timer();
    int current;
    bit hung;
    for (int offset = -3; offset <= 6; offset++)
      add_timer_case(0, 490, offset, 30);
    for (int offset = 0; offset <= 4; offset++)
      add_timer_case(0, 490, offset, 560);

    // 121, 103 and 85 cycles make the expiry meet the last read of a pass
    // of 8, 7 and 6 TLPs of 256 bytes
    for (int count = 8; count >= 6; count--)
      for (int step = -2; step <= 2; step++)
        add_timer_case(1, 18 * count - 23 + step, count, 0);

    // With a short timeout the expiry follows the first TLP of a pass, so a
    // second TLP of the right length meets it with its last read
    foreach (SHORT_TIMEOUTS[i])
      for (int payload = 4; payload <= 40; payload += 4)
        add_timer_case(2, SHORT_TIMEOUTS[i], payload, 0);
    foreach (SHORT_TIMEOUTS[i])
      add_timer_case(3, SHORT_TIMEOUTS[i], 0, 0);
    for (int offset = -3; offset <= 4; offset++)
      add_timer_case(4, 205, offset, 0);

    u_partner.ack_delay = 4;
    timer_monitor = 1;
    link_newest_seq = (model().tx_next_seq + 4095) % 4096;
    link_acked_seq = link_newest_seq;
    current = -1;
    foreach (case_kind[i]) begin
      if (case_timeout[i] != current) begin
        lclk_wait(40);
        u_ahb.expect_write(R_REPLAY_TIME, case_timeout[i], "ahb config");
        u_partner.dut_replay_timeout = case_timeout[i];
        current = case_timeout[i];
        lclk_wait(8);
      end
      case (case_kind[i])
        0:       timer_ack_case(case_timeout[i], case_value[i], case_delay[i], hung);
        1, 2:    timer_pass_case(case_timeout[i], (case_kind[i] == 1) ? case_value[i] : 2, (case_kind[i] == 1) ? 64 : 1,
                                 (case_kind[i] == 1) ? 64 : case_value[i], hung);
        3:       timer_short_case(case_timeout[i], hung);
        default: timer_nak_case(case_timeout[i], case_value[i], hung);
      endcase

      // A hung transmitter is recovered by taking the link down, so that
      // the cases after it still run
      if (hung) begin
        note($sformatf("replay timer case %0d (kind %0d, REPLAY_TIMEOUT %0d, value %0d) hung, link taken down", i,
             case_kind[i], case_timeout[i], case_value[i]));
        stall_check = 0;
        u_partner.silent_drop_dut = 0;
        u_partner.ack_hold = 0;
        u_partner.timed_cycle = -1;
        u_ahb.expect_write(R_REPLAY_TIME, 32'h180, "ahb config");
        u_partner.dut_replay_timeout = 384;
        current = -1;
        link_drop(100);
        if (link_tlp_open)
          link_tlp_last.push_back(-1);
        link_tlp_open = 0;
        rx_dllp_half = 0;
        link_newest_seq = 4095;
        link_acked_seq = 4095;
        wait_quiet(2000, "replay timer recovery");
      end
    end
    check(u_partner.timed_misses == 0, "timed dllp",
          $sformatf("%0d Acks or Naks missed their cycle", u_partner.timed_misses));
    note($sformatf("staged TLPs left at most %0d link cycles after the Ack of every TLP sent, where they left", stall_longest));
  endtask

  // ---------------------------------------------------------------
  // Back-to-back TLPs on alternating VCs with the phase table
  // ---------------------------------------------------------------
  // R2: a table access that waits out its whole deferral takes the SRAM
  // slot of the read-ahead, which may delay the grant of a following phase
  // of weight 1. Each access starts 0 to 15 cclk cycles after a TLP ends at
  // the link partner, reads and writes alike, so that the accesses reach
  // the arbiter at every point of the two-cycle grant pattern. A write
  // stores the value that the table already holds.
  bit      table_reads_on = 0;
  bit      aimed_on = 0;
  bit      aimed_busy = 0;
  realtime aimed_start [$];
  realtime aimed_end [$];
  int      aimed_offset [$];
  int      aimed_entry [$];
  int      aimed_longest = 0;

  task automatic aimed_table_accesses();
    int seen;
    int count;
    int offset;
    int index;
    count = 0;
    while (aimed_on) begin
      seen = u_partner.new_tlp_cycle.size();
      while (aimed_on && u_partner.new_tlp_cycle.size() == seen)
        cclk_wait(1);
      if (!aimed_on)
        break;
      offset = (count / 2) % 16;
      index = count * 37 % 256;
      cclk_wait(offset);
      if (!aimed_on)
        break;
      aimed_busy = 1;
      aimed_start.push_back($realtime);
      aimed_offset.push_back(offset);
      aimed_entry.push_back(index);
      if (count % 2)
        u_ahb.expect_write(R_PHASE + 12'(4 * index), {23'h0, model().table_entry[index]}, "R2 deferral");
      else
        u_ahb.expect_read(R_PHASE + 12'(4 * index), {23'h0, model().table_entry[index]}, 32'hFFFF_FFFF, "R2 deferral");
      aimed_end.push_back($realtime);
      check(u_ahb.wait_cycles <= 16, "5.3 table",
            $sformatf("table access in traffic took %0d wait cycles", u_ahb.wait_cycles));
      if (u_ahb.wait_cycles > aimed_longest)
        aimed_longest = u_ahb.wait_cycles;
      aimed_busy = 0;
      count++;
    end
  endtask

  // Idle link cycles at each VC change between new TLPs first to last - 1,
  // leaving out the ramp at both ends; each one is reported with the table
  // access that came last before it
  function automatic int deferral_idle(int first, int last);
    int worst;
    int pairs;
    int idle;
    int access;
    worst = 0;
    pairs = 0;
    for (int i = first + 20; i + 10 < last; i++)
      if (u_partner.new_tlp_vc[i] != u_partner.new_tlp_vc[i - 1]) begin
        pairs++;
        idle = int'(u_partner.new_tlp_idle_start[i] - u_partner.new_tlp_idle_end[i - 1]);
        if (idle > worst)
          worst = idle;
        if (idle > 0) begin
          access = -1;
          foreach (aimed_start[a])
            if (aimed_start[a] < u_partner.new_tlp_start_time[i])
              access = a;
          if (access < 0)
            fail("R2 deferral", $sformatf("%0d idle link cycles before TLP %04h on VC%0d at link cycle %0d, no table access before it",
                 idle, u_partner.new_tlp_id[i], u_partner.new_tlp_vc[i], u_partner.new_tlp_cycle[i]));
          else
            fail("R2 deferral", $sformatf("%0d idle link cycles before TLP %04h on VC%0d at link cycle %0d (%0t); last table %s of PHASE[%0d] started %0d cclk cycles after a TLP end, from %0t to %0t",
                 idle, u_partner.new_tlp_id[i], u_partner.new_tlp_vc[i], u_partner.new_tlp_cycle[i],
                 u_partner.new_tlp_start_time[i], access % 2 ? "write" : "read", aimed_entry[access],
                 aimed_offset[access], aimed_start[access], aimed_end[access]));
        end
      end
    note($sformatf("%0d VC changes measured with %0d table accesses aimed at them, longest %0d wait cycles, worst %0d idle link cycles",
         pairs, aimed_start.size(), aimed_longest, worst));
    check(pairs > 1000, "R2 deferral", $sformatf("only %0d VC changes", pairs));
    check(aimed_start.size() > 150, "R2 deferral", $sformatf("only %0d table accesses", aimed_start.size()));
    return worst;
  endfunction

  task automatic test_vcswitch();
    int worst;
    int pairs;
    int weight;
    int table_reads;
    int longest_read;
    int r2_first;
    int r2_last;
    int r2_worst;
    logic [8:0] entry;
    logic [31:0] value;
    bring_up();
    for (int i = 0; i < 256; i++) begin
      weight = (i % 7 == 3) ? 2 : (i % 11 == 5) ? 0 : 1;
      entry = {1'(i % 2), 8'(weight)};
      u_ahb.expect_write(R_PHASE + 12'(4 * i), {23'h0, entry}, "phase table");
      model().table_entry[i] = entry;
    end
    u_ahb.expect_read(R_PHASE + 12'(4 * 3), {23'h0, 9'h102}, 32'hFFFF_FFFF, "phase table");
    u_ahb.expect_write(R_CONTROL, 32'h5, "ahb config");
    model().table_check = 1;
    u_partner.adv_header_init = '{0, 0, 0, 0, 0, 0};
    u_partner.adv_data_init   = '{0, 0, 0, 0, 0, 0};
    u_partner.ack_delay = 20;
    link_start();
    for (int i = 0; i < 360; i++)
      send_tx(((i / 2) % 9 == 4) ? K_MRD : K_MWR, i % 2, 1);
    // Table reads all through the traffic, so that some meet a read-ahead
    // and are deferred
    table_reads = 0;
    longest_read = 0;
    table_reads_on = 1;
    fork
      while (table_reads_on && !quiet()) begin
        cclk_wait($urandom_range(12, 1));
        u_ahb.expect_read(R_PHASE + 12'(4 * (table_reads * 17 % 256)), {23'h0, model().table_entry[table_reads * 17 % 256]},
                          32'hFFFF_FFFF, "phase table");
        check(u_ahb.wait_cycles <= 16, "5.3 table",
              $sformatf("table read in traffic took %0d wait cycles", u_ahb.wait_cycles));
        if (u_ahb.wait_cycles > longest_read)
          longest_read = u_ahb.wait_cycles;
        table_reads++;
      end
    join_none
    wait_quiet(6000, "vcswitch");
    table_reads_on = 0;

    worst = 0;
    pairs = 0;
    for (int i = 20; i + 10 < u_partner.new_tlp_cycle.size(); i++)
      if (u_partner.new_tlp_vc[i] != u_partner.new_tlp_vc[i - 1]) begin
        pairs++;
        if (u_partner.new_tlp_idle_start[i] - u_partner.new_tlp_idle_end[i - 1] > worst)
          worst = int'(u_partner.new_tlp_idle_start[i] - u_partner.new_tlp_idle_end[i - 1]);
      end
    note($sformatf("%0d VC changes measured, %0d table grants checked, %0d table reads in traffic, longest %0d wait cycles",
         pairs, model().table_grants, table_reads, longest_read));
    check(worst == 0, "R2 back to back", $sformatf("%0d idle link cycles between TLPs on different VCs", worst));
    check(pairs > 100, "R2 back to back", $sformatf("only %0d VC changes", pairs));

    // Table accesses that end their deferral at VC changes
    aimed_on = 1;
    fork
      aimed_table_accesses();
    join_none
    r2_first = u_partner.new_tlp_cycle.size();
    for (int i = 0; i < 2000; i++)
      send_tx(K_MWR, i % 2, 1);
    wait_quiet(12000, "R2 deferral");
    r2_last = u_partner.new_tlp_cycle.size();
    r2_worst = deferral_idle(r2_first, r2_last);
    if (r2_worst > worst)
      worst = r2_worst;

    // Naks cancel grants in flight; the table order must survive
    for (int i = 0; i < 120; i++)
      send_tx(K_MWR, i % 2, 1);
    for (int i = 0; i < 4; i++) begin
      lclk_wait(40 + 7 * i);
      u_partner.drop_dut_tlps = 1;
    end
    wait_quiet(4000, "vcswitch nak");
    aimed_on = 0;
    wait (!aimed_busy);
    read_reg(R_REPLAYS, value);
    check(value >= 3, "R2 cancel", $sformatf("REPLAY_COUNT %0d after four Naks", value));

    // Without the table the VCs alternate, also across cancelled grants
    u_ahb.expect_write(R_CONTROL, 32'h1, "ahb config");
    lclk_wait(10);
    model().table_check = 0;
    model().alternate_check = 1;
    for (int i = 0; i < 240; i++)
      send_tx(K_MWR, i % 2, 1);
    for (int i = 0; i < 10; i++) begin
      lclk_wait(30 + 5 * i);
      u_partner.drop_dut_tlps = 1;
    end
    wait_quiet(4000, "vcswitch alternate");
    note($sformatf("%0d VC changes without the table", model().alternate_changes));
    check(model().alternate_changes > 150, "5.4 alternate",
          $sformatf("only %0d VC changes in 240 TLPs on alternating VCs", model().alternate_changes));
    read_reg(R_REPLAYS, value);
    check(value >= 8, "5.4 alternate", $sformatf("REPLAY_COUNT %0d after ten Naks", value));

    table_read_switches(r2_worst);
    if (r2_worst > worst)
      worst = r2_worst;
    $display("FIGURE vc_switch_idle_cycles %0d", worst);
  endtask

  // ---------------------------------------------------------------
  // VC changes with back-to-back table reads
  // ---------------------------------------------------------------
  // Every table entry has weight 1 and the VCs alternate, so every grant
  // ends a phase and needs the read-ahead. Both VCs stay loaded with TLPs
  // of 3 to 12 doublewords while software reads random entries back to
  // back, so that some reads meet a read-ahead at every point of it.
  localparam int SWITCH_CYCLES = 20000;

  bit switch_feed_on = 0;
  bit switch_reads_on = 0;
  bit switch_reads_busy = 0;
  int switch_reads = 0;
  int switch_longest = 0;

  // Reads, writes and completions with at most eight doublewords of data
  function automatic tlp_packet short_tlp(bit vc);
    case ($urandom_range(3, 0))
      0:       return tx_tlp(K_MRD, vc, $urandom_range(32, 1), 1'($urandom));
      1:       return tx_tlp(K_CPL, vc, 0);
      2:       return tx_tlp(K_CPLD, vc, $urandom_range(8, 1));
      default: return tx_tlp(K_MWR, vc, $urandom_range(8, 1), 1'($urandom));
    endcase
  endfunction

  task automatic switch_feed();
    while (switch_feed_on) begin
      for (int vc = 0; vc < 2; vc++)
        while (u_tl_tx.backlog(3 * vc) + u_tl_tx.backlog(3 * vc + 1) + u_tl_tx.backlog(3 * vc + 2) < 6)
          u_tl_tx.push(short_tlp(vc));
      cclk_wait(4);
    end
  endtask

  task automatic switch_table_reads();
    int index;
    switch_reads_busy = 1;
    while (switch_reads_on) begin
      index = $urandom_range(255, 0);
      u_ahb.expect_read(R_PHASE + 12'(4 * index), {23'h0, model().table_entry[index]}, 32'hFFFF_FFFF, "5.3 table");
      check(u_ahb.wait_cycles <= 16, "5.3 table",
            $sformatf("read of PHASE[%0d] during VC changes took %0d wait cycles", index, u_ahb.wait_cycles));
      if (u_ahb.wait_cycles > switch_longest)
        switch_longest = u_ahb.wait_cycles;
      switch_reads++;
    end
    switch_reads_busy = 0;
  endtask

  // Idle link cycles between new TLPs first + 20 to last - 10 where the VC changes
  function automatic int switch_idle(int first, int last);
    int worst;
    int pairs;
    int idle;
    worst = 0;
    pairs = 0;
    for (int i = first + 20; i + 10 < last; i++)
      if (u_partner.new_tlp_vc[i] != u_partner.new_tlp_vc[i - 1]) begin
        pairs++;
        idle = int'(u_partner.new_tlp_idle_start[i] - u_partner.new_tlp_idle_end[i - 1]);
        if (idle > worst)
          worst = idle;
        if (idle > 0)
          fail("req 9 table reads", $sformatf("%0d idle link cycles between TLP %04h (VC%0d, %0d DW) ending at link cycle %0d and TLP %04h (VC%0d, %0d DW) starting at %0d",
               idle, u_partner.new_tlp_id[i - 1], u_partner.new_tlp_vc[i - 1], u_partner.new_tlp_words[i - 1],
               u_partner.new_tlp_end[i - 1], u_partner.new_tlp_id[i], u_partner.new_tlp_vc[i],
               u_partner.new_tlp_words[i], u_partner.new_tlp_cycle[i]));
      end
    note($sformatf("%0d TLPs of 3 to 12 DW with %0d VC changes, %0d table reads, longest %0d wait cycles, worst %0d idle link cycles",
         last - first, pairs, switch_reads, switch_longest, worst));
    check(pairs > (last - first) * 9 / 10 && pairs > 4000, "req 9 table reads",
          $sformatf("only %0d VC changes in %0d TLPs", pairs, last - first));
    check(switch_reads > 1000, "req 9 table reads", $sformatf("only %0d table reads", switch_reads));
    return worst;
  endfunction

  // The table is written while it is off and turned on while the link is down
  task automatic table_read_switches(output int worst);
    logic [8:0] entry;
    int first;
    int last;
    for (int i = 0; i < 256; i++) begin
      entry = {1'(i % 2), 8'd1};
      u_ahb.expect_write(R_PHASE + 12'(4 * i), {23'h0, entry}, "phase table");
      model().table_entry[i] = entry;
    end
    link_down(100);
    u_ahb.expect_write(R_CONTROL, 32'h5, "ahb config");
    link_up_again("table reads");
    model().table_check = 0;
    model().alternate_check = 1;

    first = u_partner.new_tlp_cycle.size();
    switch_feed_on = 1;
    switch_reads_on = 1;
    fork
      switch_feed();
      switch_table_reads();
    join_none
    lclk_wait(SWITCH_CYCLES);
    switch_feed_on = 0;
    wait_quiet(4000, "table reads");
    switch_reads_on = 0;
    wait (!switch_reads_busy);
    last = u_partner.new_tlp_cycle.size();
    worst = switch_idle(first, last);
    u_ahb.expect_write(R_CONTROL, 32'h1, "ahb config");
  endtask

  // ---------------------------------------------------------------
  // TLPs with a digest
  // ---------------------------------------------------------------
  // The largest and smallest TLP of each queue type with TD set, both ways.
  // The first TLP that reaches the link partner each way is lost once, so
  // digest TLPs are also replayed in both directions.
  task automatic digest_traffic();
    tlp_packet sent [$];
    tlp_packet received [$];
    sent.push_back(tx_tlp(K_MWR, 0, 64, 0, 1));
    sent.push_back(tx_tlp(K_MWR, 1, 64, 0, 1));
    sent.push_back(tx_tlp(K_CPLD, 0, 64, 0, 1));
    sent.push_back(tx_tlp(K_CAS32, 1, 4, 0, 1));
    sent.push_back(tx_tlp(K_MWR, 1, 1, 0, 1));
    sent.push_back(tx_tlp(K_MRD, 0, 1, 0, 1));
    sent.push_back(tx_tlp(K_CPL, 1, 0, 0, 1));
    received.push_back(rx_tlp(K_MWR, 0, 64, 1, 1));
    received.push_back(rx_tlp(K_CPLD, 1, 64, 0, 1));
    received.push_back(rx_tlp(K_CAS32, 1, 4, 0, 1));
    received.push_back(rx_tlp(K_MRD, 0, 1, 0, 1));
    received.push_back(rx_tlp(K_CPL, 0, 0, 0, 1));
    u_partner.drop_dut_tlps = 1;
    u_partner.inject_lcrc = 1;
    foreach (sent[i])
      u_tl_tx.push(sent[i]);
    foreach (received[i])
      u_partner.send(received[i]);
    wait_quiet(4000, "digest");
    foreach (sent[i])
      check(sent[i].seq >= 0, "2.2 digest", $sformatf("TLP %04h of %0d DW with a digest never reached the link",
            sent[i].id, sent[i].bytes.size() / 4));
    foreach (received[i])
      check(received[i].delivered, "2.2 digest", $sformatf("TLP %04h of %0d DW with a digest never reached tl_rx",
            received[i].id, received[i].bytes.size() / 4));
    note($sformatf("digest TLPs of %0d to %0d DW sent and %0d to %0d DW received",
         sent[6].bytes.size() / 4, sent[0].bytes.size() / 4, received[3].bytes.size() / 4, received[0].bytes.size() / 4));
  endtask

  // ---------------------------------------------------------------
  // Stray beats on tl_tx
  // ---------------------------------------------------------------
  // On each VC a posted write, then one beat without tl_tx_sop with
  // tl_tx_eop and one without, then TLPs on three queues. Each stray beat
  // holds a complete one-beat posted write, so the scoreboard would name
  // one that reached the link.
  task automatic stray_beats();
    tlp_packet normal [$];
    tlp_packet strays [$];
    tlp_packet packet;
    logic [5:0] room_before;
    int seq_before;
    int sent_before;
    int waited;
    int low_cycles;

    room_before = tl_tx_room;
    seq_before = model().tx_next_seq;
    for (int vc = 0; vc < 2; vc++) begin
      waited = 0;
      while (!u_tl_tx.idle() && waited < 400) begin
        cclk_wait(1);
        waited++;
      end
      normal.push_back(tx_tlp(K_MWR, vc, 8));
      u_tl_tx.push(normal[$]);
      for (int i = 0; i < 2; i++) begin
        packet = tx_tlp(K_MWR, vc, 1);
        packet.stray = 1;
        packet.stray_eop = (i == 0);
        strays.push_back(packet);
        u_tl_tx.push(packet);
      end
      normal.push_back(tx_tlp(K_MWR, vc, 16));
      u_tl_tx.push(normal[$]);

      // Other queues only once both stray beats are taken
      waited = 0;
      while (strays[$].accept_time == 0 && waited < 400) begin
        cclk_wait(1);
        waited++;
      end
      normal.push_back(tx_tlp(K_CPLD, vc, 4));
      normal.push_back(tx_tlp(K_MRD, vc, 1));
      normal.push_back(tx_tlp(K_MWR, vc, 64));
      for (int i = normal.size() - 3; i < normal.size(); i++)
        u_tl_tx.push(normal[i]);
    end
    wait_quiet(4000, "2.2 stray");

    // Strays taken, TLPs unchanged
    foreach (strays[i])
      check(strays[i].accept_time > 0, "2.2 stray", $sformatf("stray beat %04h on VC%0d with tl_tx_eop %0d never accepted",
            strays[i].id, strays[i].vc, strays[i].stray_eop));
    foreach (normal[i])
      check(normal[i].seq >= 0, "2.2 stray", $sformatf("TLP %04h of queue %0d sent around stray beats never reached the link",
            normal[i].id, normal[i].qidx));
    check((model().tx_next_seq - seq_before + 4096) % 4096 == normal.size(), "2.2 stray",
          $sformatf("%0d new TLPs on the link for %0d TLPs and %0d stray beats", (model().tx_next_seq - seq_before + 4096) % 4096,
          normal.size(), strays.size()));
    waited = 0;
    while (tl_tx_room != room_before && waited < 100) begin
      cclk_wait(1);
      waited++;
    end
    check(tl_tx_room == room_before, "2.2 stray", $sformatf("tl_tx_room %02h after the stray beats, %02h before",
          tl_tx_room, room_before));
    wait_credits_back(3000, "2.2 stray credits");

    // VC0 posted credits after the stray beats. Once the partner has
    // returned every credit, four 256-byte writes spend exactly the 4 header
    // and 64 data credits of this run, so a credit taken by a stray beat
    // would hold the last one back.
    waited = 0;
    while ((u_partner.free_due.size() > 0 || u_partner.update_due[0]) && waited < 1000) begin
      lclk_wait(1);
      waited++;
    end
    lclk_wait(100);
    u_partner.withheld[0] = 1;
    sent_before = u_partner.new_tlp_id.size();
    for (int i = 0; i < 4; i++)
      send_tx(K_MWR, 0, 64);
    waited = 0;
    while (u_partner.new_tlp_id.size() - sent_before < 4 && waited < 2000) begin
      lclk_wait(1);
      waited++;
    end
    check(u_partner.new_tlp_id.size() - sent_before == 4, "2.2 stray credits",
          $sformatf("%0d of 4 posted writes sent on the 4 header and 64 data credits of queue 0",
          u_partner.new_tlp_id.size() - sent_before));

    // A leak of one beat shows only at the flag's margin. With no header
    // credit left, 14 staged beats leave the 48-beat region room for exactly
    // two 17-beat TLPs, so the flag stays high, and one more beat lowers it.
    send_tx(K_MWR, 0, 52);
    waited = 0;
    while (!u_tl_tx.idle() && waited < 200) begin
      cclk_wait(1);
      waited++;
    end
    cclk_wait(20);
    low_cycles = 0;
    repeat (20) begin
      cclk_wait(1);
      if (!tl_tx_room[0])
        low_cycles++;
    end
    check(u_tl_tx.idle(), "2.2 stray staging", "14-beat posted write not accepted within 200 cycles");
    check(low_cycles == 0, "2.2 stray staging",
          $sformatf("tl_tx_room[0] low in %0d of 20 cycles with 14 of 48 beats staged", low_cycles));
    send_tx(K_MWR, 0, 1);
    waited = 0;
    while (!u_tl_tx.idle() && waited < 200) begin
      cclk_wait(1);
      waited++;
    end
    cclk_wait(20);
    check(!tl_tx_room[0], "2.3 room", "tl_tx_room[0] high with 15 of 48 beats staged");
    u_partner.release_credits(0);
    wait_quiet(3000, "2.2 stray staging");
  endtask

  // ---------------------------------------------------------------
  // Receive and DLLP errors
  // ---------------------------------------------------------------
  task automatic test_errors();
    logic [31:0] value;
    bit started;
    int discards_before;
    bring_up();
    u_partner.adv_header_init = '{4, 8, 0, 32, 8, 0};
    u_partner.adv_data_init   = '{64, 32, 0, 512, 32, 0};
    u_partner.ack_delay = 12;
    u_tl_rx.ignored_returns = 20;
    link_start_late(900);
    random_tx(20);
    random_rx(20);
    wait_quiet(4000, "errors");
    digest_traffic();

    // LCRC errors, receive errors and lanes not valid
    u_partner.inject_lcrc = 3;
    u_partner.inject_status = 2;
    u_partner.inject_invalid = 2;
    u_partner.inject_framing = 6;
    random_rx(40);
    random_tx(10);
    wait_quiet(8000, "errors lcrc");
    read_reg(R_ERROR_COUNT, value);
    check(value >= 13, "rx errors", $sformatf("RX_ERROR_COUNT %0d after 13 bad TLPs", value));
    read_reg(R_ERROR_COUNT, value);
    check(value == 0, "rx errors", $sformatf("RX_ERROR_COUNT %0d after a read", value));
    read_reg(R_IRQ_STATUS, value);
    check(value[2], "irq", "IRQ_STATUS.2 not set by receive errors");

    // Lost, duplicated and nullified TLPs
    discards_before = u_tl_rx.discards;
    u_partner.inject_drop = 2;
    u_partner.inject_duplicate = 3;
    u_partner.inject_stale_duplicate = 2;
    u_partner.inject_edb = 2;
    random_rx(30);
    wait_quiet(8000, "errors lost");
    check(u_tl_rx.discards - discards_before <= 2, "rx duplicates",
          $sformatf("%0d discarded deliveries for two nullified TLPs", u_tl_rx.discards - discards_before));

    // DLLP CRC errors: a bad Nak must not replay, a bad UpdateFC must not open credits
    u_partner.inject_bad_ack = 3;
    u_partner.inject_wild_ack = 2;
    u_partner.inject_bad_nak = 2;
    u_partner.withheld[0] = 1;
    u_partner.bad_update_queue = 0;
    u_partner.inject_bad_update = 2;
    for (int i = 0; i < 8; i++)
      send_tx(K_MWR, 0, 16);
    random_tx(10);
    random_rx(10);
    lclk_wait(1500);
    u_partner.release_credits(0);
    wait_quiet(6000, "errors dllp");

    // Naks and partner-side LCRC failures on the block's TLPs
    u_partner.drop_dut_tlps = 3;
    random_tx(30);
    random_rx(10);
    lclk_wait(200);
    u_partner.nak_request = 1;
    wait_quiet(6000, "errors nak");

    // Overlong TLPs on every queue, each followed by a good one
    for (int q = 0; q < 6; q++) begin
      send_overlong(q, 1);
      send_tx((q % 3 == 0) ? K_MWR : (q % 3 == 1) ? K_MRD : K_CPLD, q / 3, 8);
    end
    send_overlong(0, 3);
    send_tx(K_MWR, 0, 64);
    random_tx(10);
    wait_quiet(6000, "overlong TLP");
    check(model().tx_overlong == 7, "overlong TLP", $sformatf("%0d of 7 overlong TLPs accepted", model().tx_overlong));
    stray_beats();

    // 4.4: the physical layer leaves L0 during traffic in both directions,
    // while a long TLP is being accepted on tl_tx
    random_tx(12);
    random_rx(12);
    lclk_wait(60);
    send_tx(K_MWR, 0, 64);
    started = 0;
    for (int i = 0; i < 2000 && !started; i++) begin
      cclk_wait(1);
      // Nested tests, because Verilator may evaluate both sides of && on a class handle
      if (tl_tx_valid && tl_tx_ready && tl_tx_sop && u_tl_tx.current != null)
        if (u_tl_tx.current.beats == 17)
          started = 1;
    end
    cclk_wait(2);
    link_drop(200);
    random_tx(20);
    random_rx(20);
    wait_quiet(6000, "4.4 link down");
    wait_credits_back(3000, "credit return");
  endtask

  // ---------------------------------------------------------------
  // Receive FIFO limits, cut TLPs and packed small TLPs
  // ---------------------------------------------------------------
  task automatic test_rxflow();
    logic [31:0] value;
    int discards_before;
    bring_up();
    u_partner.ack_delay = 10;
    link_start();

    // Packed TLPs of 32 bytes of content or more: never cut
    for (int i = 0; i < 160; i++)
      case (i % 4)
        0: send_rx(K_CPLD, i % 2, $urandom_range(16, 5));
        1: send_rx(K_CPLD, i % 2, $urandom_range(8, 5));
        2: send_rx(K_MWR, i % 2, $urandom_range(12, 5));
        default: send_rx(K_MWR, i % 2, $urandom_range(12, 4), 1);
      endcase
    wait_quiet(8000, "packed");
    read_reg(R_CUT_COUNT, value);
    check(value == 0, "3.2 packed", $sformatf("%0d TLPs of 32 bytes or more were cut with tl_rx_ready high", value));
    check(u_tl_rx.discards == 0, "3.2 packed", $sformatf("%0d discarded deliveries with tl_rx_ready high", u_tl_rx.discards));

    // Shorter packed TLPs: each arrives exactly once
    for (int i = 0; i < 200; i++)
      case (i % 5)
        0: send_rx(K_MRD, i % 2, 4);
        1: send_rx(K_CPL, i % 2, 0);
        2: send_rx(K_CPLD, i % 2, $urandom_range(4, 1));
        3: send_rx(K_MWR, i % 2, $urandom_range(4, 1));
        default: send_rx(K_MSG, i % 2, 0);
      endcase
    wait_quiet(12000, "packed short");
    read_reg(R_CUT_COUNT, value);
    note($sformatf("short packed TLPs: %0d cut and replayed", value));

    // 256-byte TLPs with short tl_rx_ready gaps
    u_tl_rx.ready_mode = 2;
    u_tl_rx.gap_length = 2;
    u_tl_rx.gap_period = 19;
    for (int i = 0; i < 40; i++)
      send_rx(K_MWR, i % 2, 64);
    wait_quiet(8000, "ready gaps");
    read_reg(R_CUT_COUNT, value);
    note($sformatf("two-cycle gaps every 19 cycles: %0d TLPs cut", value));

    // Gaps beyond the FIFO: TLPs are cut, discarded and replayed
    discards_before = u_tl_rx.discards;
    u_tl_rx.gap_length = 40;
    u_tl_rx.gap_period = 90;
    for (int i = 0; i < 40; i++)
      send_rx(K_MWR, i % 2, 64);
    wait_quiet(20000, "long gaps");
    u_tl_rx.ready_mode = 0;
    read_reg(R_CUT_COUNT, value);
    check(value > 0, "R5 cut", "no TLP cut with 40-cycle tl_rx_ready gaps");
    check(u_tl_rx.discards - discards_before <= value, "R5 cut",
          $sformatf("%0d discarded deliveries, RX_CUT_COUNT %0d", u_tl_rx.discards - discards_before, value));
    read_reg(R_IRQ_STATUS, value);
    check(value[1], "irq", "IRQ_STATUS.1 not set by cut TLPs");

    // No room and a duplicate while the posted buffer of the transaction layer is full
    u_tl_rx.hold_credits = 1;
    u_tl_rx.ready_mode = 3;
    for (int i = 0; i < 12; i++)
      send_rx(K_MWR, 0, 16);
    lclk_wait(700);
    u_partner.inject_stale_duplicate = 2;
    lclk_wait(700);
    u_tl_rx.ready_mode = 0;
    lclk_wait(400);
    u_tl_rx.hold_credits = 0;
    u_tl_rx.release_held();
    wait_quiet(8000, "full buffer");
    wait_credits_back(3000, "full buffer");

    // 7.2: an lclk reset with more than 2048 credit units held by the
    // transaction layer, on the completion queues without a limit
    u_tl_rx.hold_credits = 1;
    for (int i = 0; i < 124; i++)
      send_rx(K_CPLD, i % 2, 64);
    wait_quiet(6000, "7.2 held credits");
    pulse_lclk_reset(64.0);
    u_partner.send_init_now();
    lclk_wait(400);
    check(!tl_dl_up, "7.2 held credits", "the link came up while the transaction layer holds credits");
    u_tl_rx.hold_credits = 0;
    u_tl_rx.release_held();
    wait_link_up(4000, "7.2 held credits");
    u_tl_tx.ready_check = 1;
    room_check = 1;
    random_rx(20);
    wait_quiet(4000, "7.2 held credits");
    wait_credits_back(3000, "7.2 held credits");

    // 7.2: an lclk reset while a TLP is partly delivered and tl_rx_ready is
    // mostly low; the sink checks the closing beat with eop and discard
    u_tl_rx.ready_mode = 1;
    u_tl_rx.ready_percent = 20;
    send_rx(K_MWR, 0, 64);
    send_rx(K_MWR, 1, 64);
    for (int i = 0; i < 400 && !u_tl_rx.in_tlp; i++)
      cclk_wait(1);
    cclk_wait(3);
    check(u_tl_rx.in_tlp, "7.2 lclk reset", "no TLP partly delivered before the lclk reset");
    pulse_lclk_reset(64.0);
    u_partner.send_init_now();
    lclk_wait(40);
    u_tl_rx.ready_mode = 0;
    wait_link_up(4000, "7.2 lclk reset");
    u_tl_tx.ready_check = 1;
    room_check = 1;
    random_rx(10);
    wait_quiet(4000, "7.2 lclk reset");
    wait_credits_back(3000, "credit return");
  endtask

  // ---------------------------------------------------------------
  // Flow control: withheld credits and ordering across queues
  // ---------------------------------------------------------------
  task automatic test_credits();
    int vc1_before;
    int vc1_sent;
    int posted_sent;
    int order_mark;
    bring_up();
    u_partner.adv_header_init = '{2, 1, 0, 0, 0, 0};
    u_partner.adv_data_init   = '{32, 0, 0, 0, 0, 0};
    u_partner.withheld = '{1, 1, 0, 0, 0, 0};
    u_tl_rx.ignored_returns = 30;
    link_start();

    // R1: VC0 posted credits withheld while VC1 flows
    for (int i = 0; i < 6; i++)
      send_tx(K_MWR, 0, 64);
    for (int i = 0; i < 30; i++)
      send_tx(K_MWR, 1, 64);
    lclk_wait(30 * 20 + 300);
    vc1_sent = 0;
    posted_sent = 0;
    foreach (u_partner.new_tlp_vc[i])
      if (u_partner.new_tlp_vc[i] == 1)
        vc1_sent++;
      else
        posted_sent++;
    check(vc1_sent == 30, "R1 withheld credits", $sformatf("%0d of 30 VC1 TLPs sent while VC0 posted credits are withheld", vc1_sent));
    check(posted_sent == 2, "R1 withheld credits", $sformatf("%0d VC0 posted TLPs sent on 2 credits", posted_sent));
    check(room_seen_low[0], "R1 room", "tl_tx_room[0] never fell with four 256-byte TLPs staged");
    u_partner.release_credits(0);
    wait_quiet(3000, "R1 release");

    // A posted write passes a blocked non-posted request
    order_mark = u_partner.new_tlp_cycle.size();
    for (int i = 0; i < 3; i++)
      send_tx(K_MRD, 0, 8);
    lclk_wait(10);
    for (int i = 0; i < 3; i++)
      send_tx(K_MWR, 0, 16);
    lclk_wait(200);
    check(u_partner.new_tlp_cycle.size() - order_mark == 4, "R1 posted passes",
          $sformatf("%0d TLPs sent; one read and three writes expected", u_partner.new_tlp_cycle.size() - order_mark));

    // Full non-posted queue without credits: posted and VC1 keep flowing
    for (int i = 0; i < 12; i++)
      send_tx(i % 3 == 0 ? K_CAS : K_MRD, 0, 4);
    lclk_wait(200);
    check(room_seen_low[1], "room np", "tl_tx_room[1] never fell with the non-posted queue full");
    vc1_before = u_partner.new_tlp_cycle.size();
    for (int i = 0; i < 10; i++) begin
      send_tx(K_MWR, 1, 32);
      send_tx(K_MWR, 0, 4);
      send_tx(K_CPLD, 0, 8);
    end
    lclk_wait(800);
    check(u_partner.new_tlp_cycle.size() - vc1_before == 30, "room np",
          $sformatf("%0d of 30 posted, completion and VC1 TLPs sent past the blocked reads",
          u_partner.new_tlp_cycle.size() - vc1_before));
    u_partner.release_credits(1);
    wait_quiet(6000, "np release");
    wait_credits_back(3000, "credit return");

    // Sequence numbers through a whole wrap, back to back on VC1, so that
    // the LCRC start value of every number is used
    vc1_before = u_partner.new_tlp_id.size();
    for (int i = 0; i < 4200; i++)
      send_tx(K_MWR, 1, 1);
    wait_quiet(40000, "sequence wrap");
    check(u_partner.new_tlp_id.size() - vc1_before == 4200, "sequence wrap",
          $sformatf("%0d of 4200 TLPs sent", u_partner.new_tlp_id.size() - vc1_before));
  endtask

  // ---------------------------------------------------------------
  // R3: Nak in each cycle between grant and commit, full region
  // ---------------------------------------------------------------
  task automatic test_nakgrant();
    bring_up();
    u_partner.adv_header_init = '{0, 1, 0, 0, 0, 0};
    u_partner.adv_data_init   = '{0, 4, 0, 0, 0, 0};
    u_partner.withheld = '{0, 1, 0, 0, 0, 0};
    u_partner.ack_delay = 6;
    link_start();
    for (int i = 0; i < 16; i++)
      send_tx(i % 2 ? K_CAS : K_MRD, 0, 4);
    lclk_wait(300);
    check(room_seen_low[1], "R3 setup", "tl_tx_room[1] never fell");
    for (int offset = 0; offset < 14; offset++) begin
      send_tx(K_MWR, 1, 8);
      u_partner.silent_drop_dut = 1;
      lclk_wait(60);
      u_partner.grant_credits(1, 1, 1);
      lclk_wait(offset);
      u_partner.nak_request = 1;
      lclk_wait(80);
      send_tx(K_CAS, 0, 4);
      send_tx(K_MRD, 0, 4);
    end
    u_partner.release_credits(1);
    u_partner.grant_credits(1, 64, 64);
    wait_quiet(6000, "R3");
  endtask

  // ---------------------------------------------------------------
  // R7 and R8: cclk reset during fetch, with a full receive FIFO
  // ---------------------------------------------------------------
  task automatic test_cclkreset();
    realtime accept;
    int index;
    int sent_before;
    rx_credit_header = '{16, 8, 8, 16, 8, 12};
    rx_credit_data   = '{128, 8, 64, 128, 8, 96};
    bring_up();
    u_partner.adv_header_init = '{0, 0, 0, 0, 0, 0};
    u_partner.adv_data_init   = '{0, 0, 0, 0, 0, 0};
    u_partner.ack_delay = 8;
    link_start();

    // R7: reset at each point of a TLP's fetch
    for (int step = 0; step < 20; step++) begin
      sent_before = u_partner.new_tlp_id.size();
      send_tx(K_MWR, 1, 64);
      send_tx(K_MWR, 0, 16);
      while (u_tl_tx.backlog_total() > 0)
        cclk_wait(1);
      accept = $realtime;
      #(12.0 * step);
      pulse_cclk_reset(64.0);
      finish_cclk_reset();
      for (int i = sent_before; i < u_partner.new_tlp_id.size(); i++)
        if (u_partner.new_tlp_start_time[i] < drain_start && u_partner.new_tlp_end_time[i] > drain_start)
          check(drain_end >= u_partner.new_tlp_end_time[i] - 16 * lclk_period, "R7 drain",
                $sformatf("tl_tx_ready back at %0t, before TLP %04h on the link ended at %0t", drain_end,
                u_partner.new_tlp_id[i], u_partner.new_tlp_end_time[i]));
      send_tx(K_MWR, 1, 64);
      send_tx(K_MWR, 1, 8);
      wait_quiet(1500, "R7 after reset");
    end

    // A second cclk reset at each point of the drain handshake of the first
    for (int step = 0; step < 12; step++) begin
      send_tx(K_MWR, 1, 64);
      send_tx(K_MWR, 0, 16);
      while (u_tl_tx.backlog_total() > 0)
        cclk_wait(1);
      pulse_cclk_reset(64.0);
      cclk_wait(1 + 2 * step);
      pulse_cclk_reset(64.0);
      finish_cclk_reset();
      send_tx(K_MWR, 0, 8);
      wait_quiet(1500, "R7 second reset");
    end

    // R8: reset with a full receive FIFO, then traffic on every credit
    u_partner.adv_header_init = '{0, 0, 0, 0, 0, 0};
    u_tl_rx.ready_mode = 3;
    for (int i = 0; i < 10; i++)
      send_rx(K_MWR, 0, 1);
    lclk_wait(300);
    pulse_cclk_reset(64.0);
    finish_cclk_reset();
    u_tl_rx.ready_mode = 0;
    lclk_wait(700);
    wait_credits_back(3000, "R8 credits");
    for (int i = 0; i < 16; i++)
      send_rx(K_MWR, 0, 1);
    for (int i = 0; i < 8; i++)
      send_rx(K_MWR, 1, 64);
    wait_quiet(4000, "R8 traffic");
    wait_credits_back(3000, "R8 traffic");

    // cclk reset while long TLPs arrive: the TLP being received is cut and
    // replayed, and its credits come back
    for (int i = 0; i < 6; i++)
      send_rx(K_MWR, i % 2, 64);
    lclk_wait(40);
    pulse_cclk_reset(64.0);
    finish_cclk_reset();
    wait_quiet(4000, "R8 reception");
    wait_credits_back(3000, "R8 reception");

    // R8 with credits held in every queue: TLPs of several beats were taken
    // and not returned, and more wait in the receive FIFO
    u_tl_rx.hold_credits = 1;
    for (int v = 0; v < 2; v++) begin
      send_rx(K_MWR, v, 20);
      send_rx(K_MWR, v, 33, 1);
      send_rx(K_CAS, v, 4);
      send_rx(K_MRD, v, 8);
      send_rx(K_IOWR, v, 1);
      send_rx(K_CPLD, v, 17);
      send_rx(K_CPLD, v, 6);
      send_rx(K_CPL, v, 0);
    end
    lclk_wait(400);
    u_tl_rx.ready_mode = 3;
    for (int v = 0; v < 2; v++) begin
      send_rx(K_CPLD, v, 12);
      send_rx(K_MWR, v, 9);
    end
    lclk_wait(300);
    pulse_cclk_reset(64.0);
    finish_cclk_reset();
    u_tl_rx.hold_credits = 0;
    u_tl_rx.ready_mode = 0;
    lclk_wait(700);
    wait_credits_back(3000, "R8 held credits");
    random_rx(30);
    wait_quiet(4000, "R8 held traffic");
    wait_credits_back(3000, "credit return");

    tc_map_cclk_reset();
    timer_writes_after_reset();
  endtask

  // ---------------------------------------------------------------
  // Timer writes in the first cycles after a cclk reset
  // ---------------------------------------------------------------
  // Link records by the link partner's cycle count: the END of each TLP of
  // the partner on pipe_rx_data and the SDP of each Ack of the block on
  // pipe_tx_data
  bit          ack_monitor = 0;
  bit          rx_tlp_open = 0;
  longint      rx_tlp_end [$];
  longint      tx_ack_start [$];

  always @(negedge lclk)
    if (ack_monitor)
      for (int d = 0; d < 4; d++) begin
        if (pipe_rx_datak[d] && pipe_rx_data[8 * d +: 8] == STP) begin
          rx_tlp_open = 1;
        end else if (rx_tlp_open && pipe_rx_datak[12 + d] && pipe_rx_data[96 + 8 * d +: 8] == ENDS) begin
          rx_tlp_open = 0;
          rx_tlp_end.push_back(u_partner.cycle);
        end
        if (pipe_tx_datak[d] && pipe_tx_data[8 * d +: 8] == SDP && pipe_tx_data[32 + 8 * d +: 8] == D_ACK)
          tx_ack_start.push_back(u_partner.cycle);
      end

  // cclk edges since cclk_rst_n last rose, and the edge that sampled the
  // address phase of the last timer write
  int cclk_since_release = 0;
  int timer_write_edge = -1;

  always @(posedge cclk_rst_n)
    cclk_since_release = 0;

  always @(posedge cclk) begin
    cclk_since_release++;
    if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout && ahb_hwrite &&
        (ahb_haddr == R_ACK_LATENCY || ahb_haddr == R_REPLAY_TIME))
      timer_write_edge = cclk_since_release;
  end

  // Address phases sampled in these cclk cycles after a cclk reset, cycle 1
  // being the first one after the domain leaves reset
  localparam int TIMER_WRITE_CYCLES [6] = '{1, 2, 3, 4, 7, 16};
  localparam int ACK_REFERENCE [2] = '{'h40, 'hC0};

  function automatic string timer_write_when(int cycle);
    return cycle ? $sformatf("written in cycle %0d after a cclk reset", cycle) : "written without a reset";
  endfunction

  // Timer 0 (ACK_LATENCY) or 1 (REPLAY_TIMEOUT) takes value from a write in
  // the given cycle after a cclk reset, or from a write without a reset in
  // cycle 0. The result is the delay from the END of a partner TLP to the
  // SDP of the block's Ack, or from the END of a lost TLP to its replay, or
  // -1 if none came.
  task automatic timer_write_case(int timer, int cycle, int value, output longint delay);
    string       label;
    string       name;
    string       when;
    logic [11:0] address;
    int          limit;
    int          first;
    int          seq;
    int          lost;
    int          resend;
    label = "7.2 timer write after cclk reset";
    name = timer ? "REPLAY_TIMEOUT" : "ACK_LATENCY";
    address = timer ? R_REPLAY_TIME : R_ACK_LATENCY;
    when = timer_write_when(cycle);
    delay = -1;
    if (cycle == 0) begin
      u_ahb.expect_write(address, value, "ahb config");
      lclk_wait(20);
    end else begin
      u_ahb.expect_write(address, timer ? 32'h180 : 32'h40, "ahb config");
      cclk_wait(20);
      @(negedge cclk);
      pulse_cclk_reset(64.0);
      cclk_wait(1 + cycle);
      u_ahb.transfer(address, 1, value, 3'd2, 1);
      check(!u_ahb.error, label, $sformatf("%s %s: the write ended in ERROR", name, when));
      check(timer_write_edge == 2 + cycle, label,
            $sformatf("%s %s: address sampled at cclk edge %0d after the reset rose, edge %0d planned", name, when,
            timer_write_edge, 2 + cycle));
      u_ahb.expect_read(address, value, 32'hFFFF_FFFF, label);
      finish_cclk_reset();
    end

    // A lost TLP, neither acknowledged nor refused, is replayed on the timer
    if (timer) begin
      limit = (value > 'h180 ? value : 'h180) + 40;
      first = link_tlp_seq.size();
      seq = model().tx_next_seq;
      u_partner.dut_replay_timeout = value;
      u_partner.silent_drop_dut = 1;
      send_tx(K_MWR, 0, 4);
      link_wait(seq, first, u_partner.cycle + 400, lost);
      if (lost < 0) begin
        fail(label, $sformatf("REPLAY_TIMEOUT %0d %s: the TLP did not leave", value, when));
      end else begin
        link_wait(seq, lost + 1, link_tlp_last[lost] + limit, resend);
        if (resend >= 0)
          delay = link_tlp_first[resend] - link_tlp_last[lost];
      end
      u_partner.silent_drop_dut = 0;

    // A lone partner TLP is acknowledged on the Ack timer
    end else begin
      limit = (value > 'h40 ? value : 'h40) + 200;
      first = rx_tlp_end.size();
      seq = tx_ack_start.size();
      send_rx(K_MWR, 0, 1);
      for (int i = 0; i < limit && tx_ack_start.size() == seq; i++)
        lclk_wait(1);
      if (tx_ack_start.size() > seq && rx_tlp_end.size() == first + 1)
        delay = tx_ack_start[seq] - rx_tlp_end[first];
    end
    if (delay < 0)
      fail(label, $sformatf("%s %0d %s: no %s", name, value, when, timer ? "replay" : "Ack"));
    wait_quiet(2000, label);
    u_partner.dut_replay_timeout = 384;
  endtask

  // A write in the first cycles after a cclk reset must not lose to the
  // reset value that the reset sends to the lclk side
  task automatic timer_writes_after_reset();
    string  label;
    string  when;
    int     timer;
    int     cycle;
    int     value;
    longint delay;
    longint ack_offset;
    label = "7.2 timer write after cclk reset";
    timer_monitor = 1;
    ack_monitor = 1;
    link_newest_seq = (model().tx_next_seq + 4095) % 4096;
    link_acked_seq = link_newest_seq;
    ack_offset = 0;
    for (int i = 0; i < 2 + 2 * $size(TIMER_WRITE_CYCLES); i++) begin
      if (i < 2) begin
        timer = 0;
        cycle = 0;
        value = ACK_REFERENCE[i];
      end else begin
        timer = i % 2;
        cycle = TIMER_WRITE_CYCLES[(i - 2) / 2];
        value = timer ? 'hC0 + 8 * i : 'h60 + 8 * i;
      end
      timer_write_case(timer, cycle, value, delay);
      if (delay < 0)
        continue;

      // The Ack delay less ACK_LATENCY is taken from the first write, made
      // without a reset. The Ack and the replay can each come one cycle
      // late, behind a SKP ordered set.
      when = timer_write_when(cycle);
      if (timer == 0)
        note($sformatf("ACK_LATENCY %0d %s: Ack %0d link cycles after the END of the TLP", value, when, delay));
      else
        note($sformatf("REPLAY_TIMEOUT %0d %s: replay %0d link cycles after the END of the lost TLP", value, when,
             delay));
      if (i == 0)
        ack_offset = delay - value;
      else if (timer == 0)
        check(delay - value >= ack_offset - 1 && delay - value <= ack_offset + 1, label,
              $sformatf("ACK_LATENCY %0d %s: Ack %0d link cycles after the END of the TLP, %0d expected", value, when,
              delay, value + ack_offset));
      else
        check(delay >= value + 8 && delay <= value + 9, label,
              $sformatf("REPLAY_TIMEOUT %0d %s: replay %0d link cycles after the END of the lost TLP, %0d expected",
              value, when, delay, value + 8));
    end
    u_ahb.expect_write(R_ACK_LATENCY, 32'h40, "ahb config");
    u_ahb.expect_write(R_REPLAY_TIME, 32'h180, "ahb config");
    timer_monitor = 0;
    ack_monitor = 0;
  endtask

  // ---------------------------------------------------------------
  // VC1_TC_MAP held by the lclk side through a cclk reset
  // ---------------------------------------------------------------
  bit         rx_vc_check = 0;
  logic [7:0] rx_vc_map = 8'hFE;
  int         rx_vc_checked = 0;

  // Every TLP that starts on tl_rx carries the VC of the map taken at link-up
  always @(posedge cclk)
    if (rx_vc_check && cclk_bench_rst_n && tl_rx_valid && tl_rx_ready && tl_rx_sop) begin
      rx_vc_checked++;
      check(tl_rx_vc == rx_vc_map[tl_rx_data[14:12]], "3.1 tl_rx_vc",
            $sformatf("TLP %04h with TC %0d delivered with tl_rx_vc %0d, VC1_TC_MAP %02h taken at link-up gives VC%0d",
            {tl_rx_data[39:32], tl_rx_data[47:40]}, tl_rx_data[14:12], tl_rx_vc, rx_vc_map, rx_vc_map[tl_rx_data[14:12]]));
    end

  function automatic void send_rx_tc(tlp_kind_t kind, int tc, int payload);
    tlp_packet packet;
    bytes_t contents;
    bit vc;
    contents = make_tlp(kind, 16'h8000 | next_rx_id, tc, payload, 0);
    vc = model().tc_map[tc];
    packet = new(contents, vc);
    next_rx_id = (next_rx_id + 1) % 32768;
    u_partner.send(packet);
  endfunction

  // One TLP of each queue type for every TC of the mask, TC 1 first
  function automatic void send_rx_each_tc(logic [7:0] tc_mask);
    for (int i = 0; i < 8; i++)
      if (tc_mask[(i + 1) % 8]) begin
        send_rx_tc(K_MWR, (i + 1) % 8, 8);
        send_rx_tc(K_MRD, (i + 1) % 8, 16);
        send_rx_tc(K_CPLD, (i + 1) % 8, 4);
      end
  endfunction

  // Map 0x80 written before link-up puts TC 0 to 6 on VC0. After a cclk
  // reset the register reads its reset value 0xFE, while the lclk side
  // keeps 0x80 until the link next goes down. The earlier cclk resets of
  // the run left every register at its reset value, so firmware writes
  // them all first.
  task automatic tc_map_cclk_reset();
    int limit_header [6];
    int limit_data [6];
    int moved_header [6] = '{14, 14, 14, 0, 0, 0};
    int moved_data [6] = '{28, 0, 14, 0, 0, 0};
    int delivered;
    link_down(100);
    configure_link();
    u_ahb.expect_write(R_TC_MAP, 32'h80, "ahb config");
    model().tc_map = 8'h80;
    rx_vc_map = 8'h80;
    rx_vc_check = 1;
    u_partner.tight_credit_check = 1;
    link_up_again("7.2 tc map");

    send_rx_each_tc(8'h7F);
    wait_quiet(4000, "7.2 tc map");
    wait_credits_back(3000, "7.2 tc map");

    pulse_cclk_reset(100.0);
    finish_cclk_reset();
    u_ahb.expect_read(R_TC_MAP, 32'hFE, 32'hFFFF_FFFF, "7.2 tc map");
    check(tl_dl_up && tl_vc_up == 2'b11, "7.2 tc map", "the link fell with a cclk reset alone");
    for (int q = 0; q < 6; q++) begin
      limit_header[q] = int'(u_partner.dut_limit_header[q]);
      limit_data[q] = int'(u_partner.dut_limit_data[q]);
    end
    delivered = model().rx_delivered_count;
    send_rx_each_tc(8'h7F);
    send_rx_each_tc(8'h7F);
    wait_quiet(4000, "7.2 tc map");
    check(model().rx_delivered_count - delivered == 42, "7.2 tc map",
          $sformatf("%0d of 42 TLPs with TC 0 to 6 delivered after the cclk reset", model().rx_delivered_count - delivered));

    // Returns on VC0 come back as VC0 credits, and VC1 advertises nothing new
    wait_credits_back(3000, "7.2 tc map credits");
    for (int q = 0; q < 6; q++)
      check(u_partner.dut_limit_header[q] - limit_header[q] == moved_header[q] &&
            (u_partner.dut_infinite_data[q] || u_partner.dut_limit_data[q] - limit_data[q] == moved_data[q]),
            "7.2 tc map credits", $sformatf("queue %0d limit moved by %0d/%0d after the cclk reset, %0d/%0d returned on it",
            q, u_partner.dut_limit_header[q] - limit_header[q], u_partner.dut_limit_data[q] - limit_data[q],
            moved_header[q], moved_data[q]));

    // The reset value, written again by firmware, counts from the next link-up
    rx_vc_check = 0;
    link_down(100);
    configure_link();
    model().tc_map = 8'hFE;
    rx_vc_map = 8'hFE;
    rx_vc_check = 1;
    link_up_again("7.2 tc map");
    send_rx_each_tc(8'hFF);
    wait_quiet(4000, "7.2 tc map");
    wait_credits_back(3000, "7.2 tc map");
    rx_vc_check = 0;
  endtask

  // ---------------------------------------------------------------
  // Data credits, then header credits, that bind on every queue
  // ---------------------------------------------------------------
  task automatic test_datacredits();
    int left [6];
    bring_up();
    u_partner.adv_header_init = '{64, 64, 0, 64, 64, 0};
    u_partner.adv_data_init   = '{40, 40, 40, 40, 40, 40};
    u_partner.withheld        = '{1, 1, 1, 1, 1, 1};
    link_start();

    // Non-posted requests and completions are accepted first, because no
    // TLP may pass a posted TLP accepted before it
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 44; i++)
        send_tx(K_CAS, v, 4);
      for (int i = 0; i < 12; i++)
        send_tx(K_CPLD, v, 16);
    end
    for (int i = 0; i < 3000 && !u_tl_tx.idle(); i++)
      lclk_wait(1);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 12; i++)
        send_tx(K_MWR, v, 13 + 3 * (i % 2));
    lclk_wait(1200);

    // 40 data credits: 40 atomics of one credit, ten TLPs of four
    left = '{2, 4, 2, 2, 4, 2};
    for (int q = 0; q < 6; q++)
      check(model().pending_count(q) == left[q], "5.4 data credits",
            $sformatf("queue %0d holds %0d TLPs with its 40 data credits used, %0d expected", q,
            model().pending_count(q), left[q]));
    for (int q = 0; q < 6; q++)
      u_partner.release_credits(q);
    wait_quiet(6000, "data credits");
    wait_credits_back(3000, "data credits");

    // Three header credits a queue, in a new flow-control epoch after the
    // link has been down
    u_partner.adv_header_init = '{3, 3, 3, 3, 3, 3};
    u_partner.adv_data_init   = '{0, 0, 0, 200, 0, 200};
    u_partner.withheld        = '{1, 1, 1, 1, 1, 1};
    link_drop(100);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 5; i++) begin
        send_tx(K_MRD, v, 8);
        send_tx(K_CPLD, v, 4);
      end
    for (int i = 0; i < 3000 && !u_tl_tx.idle(); i++)
      lclk_wait(1);
    for (int v = 0; v < 2; v++)
      for (int i = 0; i < 5; i++)
        send_tx(K_MWR, v, 8);
    lclk_wait(600);
    for (int q = 0; q < 6; q++)
      check(model().pending_count(q) == 2, "5.4 header credits",
            $sformatf("queue %0d holds %0d TLPs with its 3 header credits used, 2 expected", q, model().pending_count(q)));
    for (int q = 0; q < 6; q++)
      u_partner.release_credits(q);
    wait_quiet(6000, "header credits");
    wait_credits_back(3000, "credit return");

    link_values_taken();
    init2_by_tlp(1);
    init2_by_tlp(0);
  endtask

  // ---------------------------------------------------------------
  // Flow-control initialization: values taken at link-up, FI2 on a TLP
  // ---------------------------------------------------------------
  // Bound from the last beat of a TLP at the PIPE input to the rise of
  // tl_vc_up that the TLP completes. It covers the receive pipeline, an
  // InitFC set that is already requested and the synchronizer.
  localparam int FI2_TLP_CYCLES = 32;

  int      fc_header_taken [6];
  int      fc_data_taken [6];

  // Ends of the link partner's TLPs at the PIPE input, with their VC
  bit      rx_scan_on = 0;
  int      rx_scan_bytes = -1;
  int      rx_scan_tc = 0;
  realtime rx_end_time [$];
  int      rx_end_vc [$];

  always @(posedge lclk)
    if (rx_scan_on)
      for (int d = 0; d < 4; d++)
        for (int lane = 0; lane < 4; lane++) begin
          logic [7:0] symbol;
          symbol = pipe_rx_data[32 * lane + 8 * d +: 8];
          if (pipe_rx_datak[4 * lane + d] && symbol == STP)
            rx_scan_bytes = 0;
          else if (rx_scan_bytes >= 0) begin
            rx_scan_bytes++;
            if (rx_scan_bytes == 4)
              rx_scan_tc = symbol[6:4];
            if (pipe_rx_datak[4 * lane + d]) begin
              if (symbol == ENDS) begin
                rx_end_time.push_back($realtime);
                rx_end_vc.push_back(model().tc_map[rx_scan_tc]);
              end
              rx_scan_bytes = -1;
            end
          end
        end

  // Every flow-control DLLP of the block from log entry first on carries
  // the values taken at link-up as InitFC, and those values plus at most
  // the credits returned on tl_fc as UpdateFC
  function automatic void check_fc_values(int first, string label);
    logic [7:0] kind;
    int qidx;
    int header;
    int data;
    int header_moved;
    int data_moved;
    int inits;
    int updates;
    inits = 0;
    updates = 0;
    for (int i = first; i < u_partner.fc_log_kind.size(); i++) begin
      kind = u_partner.fc_log_kind[i];
      qidx = 3 * kind[0] + kind[5:4];
      header = u_partner.fc_log_header[i];
      data = u_partner.fc_log_data[i];
      if (kind[7:6] != 2'b10) begin
        inits++;
        check(header == fc_header_taken[qidx] && data == fc_data_taken[qidx], label,
              $sformatf("%s of queue %0d at link cycle %0d advertises %0d/%0d, %0d/%0d were taken at link-up",
              kind[7:6] == 2'b01 ? "InitFC1" : "InitFC2", qidx, u_partner.fc_log_cycle[i], header, data,
              fc_header_taken[qidx], fc_data_taken[qidx]));
      end else begin
        updates++;
        header_moved = (header - fc_header_taken[qidx]) & 255;
        data_moved = (data - fc_data_taken[qidx]) & 4095;
        check((fc_header_taken[qidx] == 0 ? header == 0 : header_moved <= u_partner.fc_log_returned_header[i]) &&
              (fc_data_taken[qidx] == 0 ? data == 0 : data_moved <= u_partner.fc_log_returned_data[i]), label,
              $sformatf("UpdateFC of queue %0d at link cycle %0d advertises %0d/%0d, %0d/%0d were taken at link-up and %0d/%0d returned",
              qidx, u_partner.fc_log_cycle[i], header, data, fc_header_taken[qidx], fc_data_taken[qidx],
              u_partner.fc_log_returned_header[i], u_partner.fc_log_returned_data[i]));
      end
    end
    note($sformatf("%0d InitFC and %0d UpdateFC DLLPs checked against the values taken at link-up", inits, updates));
    check(inits >= 6 && updates > 0, label, $sformatf("%0d InitFC and %0d UpdateFC DLLPs in the link-up", inits, updates));
  endfunction

  // With every credit back, the last UpdateFC of VC0 posted counts every return
  function automatic void check_last_update(int first, string label);
    int last;
    last = -1;
    for (int i = first; i < u_partner.fc_log_kind.size(); i++)
      if (u_partner.fc_log_kind[i] == D_UPDATE)
        last = i;
    if (last < 0) begin
      fail(label, "no UpdateFC of queue 0 in the link-up");
      return;
    end
    check(u_partner.fc_log_header[last] == ((fc_header_taken[0] + model().returned_header[0]) & 255) &&
          u_partner.fc_log_data[last] == ((fc_data_taken[0] + model().returned_data[0]) & 4095), label,
          $sformatf("last UpdateFC of queue 0 advertises %0d/%0d, %0d/%0d taken at link-up and %0d/%0d returned",
          u_partner.fc_log_header[last], u_partner.fc_log_data[last], fc_header_taken[0], fc_data_taken[0],
          model().returned_header[0], model().returned_data[0]));
  endfunction

  // RX_CREDIT0, VC1_TC_MAP and CONTROL.VC1_ENABLE are written after the
  // PHY is up and before tl_dl_up, while the link partner is silent and the
  // block repeats its InitFC1 set. The whole link-up keeps the values taken
  // when the link came up, and the next link-up takes the written ones.
  task automatic link_values_taken();
    string  label;
    int     first_log;
    int     first_init1;
    int     waited;
    longint write_cycle;
    label = "5.2 taken at link-up";
    u_partner.adv_header_init = '{32, 16, 0, 32, 16, 0};
    u_partner.adv_data_init   = '{512, 64, 0, 512, 64, 0};
    u_partner.withheld        = '{0, 0, 0, 0, 0, 0};
    u_partner.tight_credit_check = 1;
    link_down(100);
    for (int q = 0; q < 6; q++) begin
      fc_header_taken[q] = rx_credit_header[q];
      fc_data_taken[q] = rx_credit_data[q];
    end
    rx_vc_map = model().tc_map;
    rx_vc_check = 1;
    first_log = u_partner.fc_log_kind.size();
    first_init1 = u_partner.dut_initfc1_time.size();

    // Writes after the first InitFC1 set
    u_partner.set_link(1);
    for (waited = 0; waited < 200 && u_partner.dut_initfc1_time.size() < first_init1 + 3; waited++)
      lclk_wait(1);
    check(u_partner.dut_initfc1_time.size() >= first_init1 + 3, label, "no InitFC1 set 200 link cycles after the PHY came up");
    u_ahb.expect_write(R_RX_CREDIT0, 32'h0056_0026, "ahb config");
    u_ahb.expect_write(R_TC_MAP, 32'h0, "ahb config");
    u_ahb.expect_write(R_CONTROL, 32'h0, "ahb config");
    write_cycle = u_partner.cycle;
    check(!tl_dl_up, label, "tl_dl_up rose with the link partner silent");

    // The partner answers after the second set
    for (waited = 0; waited < 400 && u_partner.dut_initfc1_time.size() < first_init1 + 6; waited++)
      lclk_wait(1);
    check(u_partner.dut_initfc1_time.size() >= first_init1 + 6 && u_partner.dut_initfc1_time[first_init1 + 3] > write_cycle,
          label, "the register writes did not fall between the first two InitFC1 sets");
    u_partner.start();

    // The partner leaves FC_INIT2 on the block's first TLP or UpdateFC
    for (waited = 0; waited < 2000 && !tl_dl_up; waited++)
      lclk_wait(1);
    for (int i = 0; i < 6; i++) begin
      send_tx(K_MWR, 0, 8);
      send_tx(K_CPLD, 1, 4);
    end
    wait_link_up(6000, label);
    u_tl_tx.ready_check = 1;
    room_check = 1;

    // More posted TLPs than the credits taken, so that UpdateFC DLLPs follow
    for (int i = 0; i < 40; i++)
      send_rx(K_MWR, 0, 16);
    random_rx(12);
    random_tx(12);
    wait_quiet(8000, label);
    wait_credits_back(3000, label);
    check_fc_values(first_log, label);
    check_last_update(first_log, label);
    u_ahb.expect_read(R_RX_CREDIT0, 32'h0056_0026, 32'hFFFF_FFFF, label);

    // The written values from the next link-up, VC1 left down
    link_down(100);
    fc_header_taken[0] = 38;
    fc_data_taken[0] = 86;
    u_partner.expect_dut_header[0] = 38;
    u_partner.expect_dut_data[0] = 86;
    model().tc_map = 8'h00;
    rx_vc_map = 8'h00;
    vc1_expected = 0;
    u_partner.vc1_enable = 0;
    first_log = u_partner.fc_log_kind.size();
    link_up_again(label);
    lclk_wait(600);
    check(tl_vc_up == 2'b01, label, $sformatf("tl_vc_up %02b with CONTROL.VC1_ENABLE 0 taken at link-up", tl_vc_up));
    u_ahb.expect_read(R_STATUS, 32'h7, 32'h1F, label);
    for (int i = 0; i < 50; i++)
      send_rx(K_MWR, 1'(i % 2), 8);
    for (int i = 0; i < 10; i++)
      send_tx(K_MWR, 0, 8);
    wait_quiet(8000, label);
    wait_credits_back(3000, label);
    check_fc_values(first_log, label);
    check_last_update(first_log, label);

    // Firmware values again
    rx_vc_check = 0;
    link_down(100);
    configure_link();
    model().tc_map = 8'hFE;
    vc1_expected = 1;
    u_partner.vc1_enable = 1;
    link_up_again(label);
  endtask

  // The link partner advertises infinite credits for every type of the VC,
  // so it sends no UpdateFC for it, and each of its own InitFC2 DLLPs of
  // the VC arrives with a bad CRC. It finishes on the block's InitFC2 and
  // sends TLPs of the VC, and the first of them must end the block's
  // FC_INIT2. The documents let the block drop that TLP, so the partner
  // replays it.
  task automatic init2_by_tlp(bit vc);
    string     label;
    string     outcome;
    int        corrupted;
    int        replays;
    int        first_end;
    int        index;
    int        waited;
    bit        up;
    realtime   up_time;
    tlp_packet sent [$];
    tlp_packet received [$];
    label = $sformatf("4.4 fi2 tlp vc%0d", vc);
    link_down(100);
    for (int t = 0; t < 3; t++) begin
      u_partner.adv_header_init[3 * vc + t] = 0;
      u_partner.adv_data_init[3 * vc + t] = 0;
    end
    u_partner.corrupt_initfc2[vc] = 1;
    corrupted = u_partner.corrupted_initfc2[vc];
    u_partner.set_link(1);
    u_partner.start();

    // The partner is done and quiet on the VC
    for (waited = 0; waited < 3000 && !u_partner.vc_ready(vc); waited++)
      lclk_wait(1);
    check(u_partner.vc_ready(vc), label, $sformatf("the link partner did not finish VC%0d on the block's InitFC2", vc));
    lclk_wait(600);
    check(u_partner.corrupted_initfc2[vc] > corrupted, label, "the link partner sent no InitFC2 with a bad CRC");
    if (vc)
      check(tl_dl_up && tl_vc_up == 2'b01, label,
            $sformatf("tl_dl_up %0d, tl_vc_up %02b with no good VC1 InitFC2, UpdateFC or TLP received", tl_dl_up, tl_vc_up));
    else
      check(!tl_dl_up && tl_vc_up == 2'b00, label,
            $sformatf("tl_dl_up %0d, tl_vc_up %02b with no good VC0 InitFC2, UpdateFC or TLP received", tl_dl_up, tl_vc_up));

    // TLPs of the VC both ways, then the wait for the VC
    first_end = rx_end_time.size();
    rx_scan_on = 1;
    replays = u_partner.partner_replays;
    for (int i = 0; i < 6; i++) begin
      received.push_back(rx_tlp(i % 3 == 0 ? K_MRD : K_MWR, vc, 4 * i + 1));
      u_partner.send(received[$]);
      sent.push_back(tx_tlp(i % 3 == 0 ? K_CPLD : K_MWR, vc, 4 * i + 1));
      u_tl_tx.push(sent[$]);
    end
    for (waited = 0; waited < 3000 && !(tl_vc_up[vc] && tl_dl_up); waited++)
      cclk_wait(1);
    up = tl_vc_up[vc] && tl_dl_up;
    up_time = $realtime;
    rx_scan_on = 0;
    index = -1;
    for (int i = rx_end_time.size() - 1; i >= first_end; i--)
      if (rx_end_vc[i] == vc)
        index = i;
    if (index < 0)
      fail(label, $sformatf("no VC%0d TLP reached the PIPE input", vc));
    else if (!up)
      fail(label, $sformatf("tl_vc_up[%0d] %0d, tl_dl_up %0d at %0t, the first VC%0d TLP ended at the PIPE input at %0t",
           vc, tl_vc_up[vc], tl_dl_up, up_time, vc, rx_end_time[index]));
    else
      check(up_time - rx_end_time[index] <= FI2_TLP_CYCLES * lclk_period, label,
            $sformatf("tl_vc_up[%0d] rose %0.1f link cycles after the first VC%0d TLP ended at the PIPE input, %0d allowed",
            vc, (up_time - rx_end_time[index]) / lclk_period, vc, FI2_TLP_CYCLES));

    // Both directions on the VC, and the TLP that ended FC_INIT2 delivered once
    if (up) begin
      wait_quiet(6000, label);
      foreach (sent[i])
        check(sent[i].seq >= 0, label, $sformatf("TLP %04h on VC%0d not sent after the VC came up", sent[i].id, vc));
      foreach (received[i])
        check(received[i].delivered, label, $sformatf("TLP %04h of the link partner on VC%0d never delivered", received[i].id, vc));
      outcome = u_partner.partner_replays > replays ? "replayed" : "did not replay";
      note($sformatf("VC%0d up %0.1f link cycles after its first TLP, which the link partner %s", vc,
           (up_time - rx_end_time[index]) / lclk_period, outcome));
    end

    // Normal initialization again
    u_partner.corrupt_initfc2[vc] = 0;
    u_partner.adv_header_init = '{32, 16, 0, 32, 16, 0};
    u_partner.adv_data_init   = '{512, 64, 0, 512, 64, 0};
    link_down(100);
    link_up_again(label);
    wait_quiet(6000, label);
    wait_credits_back(3000, label);
  endtask

  // ---------------------------------------------------------------
  // R6: phase-table window with lclk in reset, stopped, or reset mid-access
  // ---------------------------------------------------------------
  task automatic test_table();
    logic [31:0] value;
    logic [31:0] other;
    bit error;
    bring_up_resets();

    // Reset values and access types
    u_ahb.expect_read(R_ID, 32'h4E4B_0100, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_TC_MAP, 32'hFE, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_ACK_LATENCY, 32'h40, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_REPLAY_TIME, 32'h180, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0, 32'h0080_0010, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0 + 4, 32'h0008_0008, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0 + 8, 32'h0, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0 + 12, 32'h0080_0010, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0 + 16, 32'h0008_0008, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_RX_CREDIT0 + 20, 32'h0, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_CUT_COUNT, 32'h0, 32'hFFFF_FFFF, "5.2 reset");
    u_ahb.expect_read(R_STATUS, 32'h0, 32'h1F, "5.2 status");
    u_ahb.expect_read(12'h3F0, 32'h0, 32'hFFFF_FFFF, "5.1 unmapped");
    u_ahb.expect_write(12'h3F0, 32'hFFFF_FFFF, "5.1 unmapped");
    u_ahb.expect_write(R_ACK_LATENCY, 32'hFFFF_1234, "5.2 rw");
    u_ahb.expect_read(R_ACK_LATENCY, 32'h1234, 32'h0000_FFFF, "5.2 rw");
    u_ahb.expect_write(R_ACK_LATENCY, 32'h40, "5.2 rw");
    u_ahb.write(R_ID, 32'h0);
    u_ahb.expect_read(R_ID, 32'h4E4B_0100, 32'hFFFF_FFFF, "5.2 ro");
    u_ahb.transfer(R_CONTROL, 0, 32'h0, 3'd1);
    check(u_ahb.error, "5.1 size", "halfword read got OKAY");
    u_ahb.transfer(R_CONTROL, 1, 32'h0, 3'd0);
    check(u_ahb.error, "5.1 size", "byte write got OKAY");
    u_ahb.expect_read(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "5.1 size");
    u_ahb.pipelined(R_IRQ_ENABLE, 1, 32'h20, R_IRQ_ENABLE, value, error);
    check(!error && value == 32'h20, "5.1 pipelined", $sformatf("read after write back to back gives %08h", value));

    // Table access with lclk running
    u_ahb.expect_write(R_PHASE + 12'h10, 32'hFFFF_F1A5, "5.3 table");
    check(u_ahb.wait_cycles <= 16, "5.3 table", $sformatf("table write took %0d wait cycles", u_ahb.wait_cycles));
    u_ahb.expect_read(R_PHASE + 12'h10, 32'h1A5, 32'hFFFF_FFFF, "5.3 table");
    check(u_ahb.wait_cycles <= 16, "5.3 table", $sformatf("table read took %0d wait cycles", u_ahb.wait_cycles));

    // lclk held in reset: ERROR at once
    lclk_rst_n = 0;
    cclk_wait(10);
    u_ahb.expect_read(R_STATUS, 32'h10, 32'h10, "R6 status");
    u_ahb.transfer(R_PHASE + 12'h10, 0, 32'h0);
    check(u_ahb.error, "R6 reset", "table read while lclk is in reset got OKAY");
    check(u_ahb.wait_cycles <= 2, "R6 reset", $sformatf("ERROR after %0d wait cycles while lclk is in reset", u_ahb.wait_cycles));
    u_ahb.transfer(R_PHASE + 12'h14, 1, 32'h055);
    check(u_ahb.error && u_ahb.wait_cycles <= 2, "R6 reset", "table write while lclk is in reset");
    u_ahb.expect_read(R_ID, 32'h4E4B_0100, 32'hFFFF_FFFF, "R6 registers");
    u_ahb.expect_read(R_IRQ_STATUS, 32'h20, 32'h20, "R6 irq");
    check(ahb_irq, "R6 irq", "ahb_irq low with IRQ_STATUS.5 and IRQ_ENABLE.5 set");
    u_ahb.expect_write(R_IRQ_STATUS, 32'h20, "R6 irq");
    cclk_wait(2);
    check(!ahb_irq, "R6 irq", "ahb_irq high after IRQ_STATUS.5 was cleared");
    release_lclk_reset();
    lclk_wait(8);
    u_ahb.expect_read(R_PHASE + 12'h10, 32'h1A5, 32'h1FF, "R6 after reset");

    // lclk stopped: ERROR after the 64-cycle timeout
    @(negedge lclk);
    lclk_run = 0;
    u_ahb.transfer(R_PHASE + 12'h18, 0, 32'h0);
    check(u_ahb.error, "R6 stopped", "table read with lclk stopped got OKAY");
    check(u_ahb.wait_cycles >= 60 && u_ahb.wait_cycles <= 70, "R6 stopped",
          $sformatf("ERROR after %0d wait cycles with lclk stopped, 64 expected", u_ahb.wait_cycles));
    u_ahb.expect_read(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "R6 registers");
    u_ahb.transfer(R_PHASE + 12'h1C, 1, 32'h0_0101);
    check(u_ahb.error && u_ahb.wait_cycles >= 60 && u_ahb.wait_cycles <= 70, "R6 stopped",
          $sformatf("second table access with lclk stopped: %s after %0d wait cycles, ERROR after 64 expected",
          u_ahb.error ? "ERROR" : "OKAY", u_ahb.wait_cycles));
    lclk_run = 1;
    lclk_wait(20);
    u_ahb.expect_write(R_PHASE + 12'h18, 32'h0_0107, "R6 restart");
    u_ahb.expect_read(R_PHASE + 12'h18, 32'h107, 32'hFFFF_FFFF, "R6 restart");

    // lclk reset asserted during the wait states, at each cycle
    for (int delay = 0; delay < 6; delay++) begin
      @(negedge lclk);
      lclk_run = 0;
      fork
        u_ahb.transfer(R_PHASE + 12'h1C, 1, 32'h0_0103);
        begin
          cclk_wait(2 + delay * 4);
          lclk_rst_n = 0;
        end
      join
      check(u_ahb.error, "R6 cut", $sformatf("table write cut by an lclk reset after %0d cycles got OKAY", 2 + delay * 4));
      check(u_ahb.wait_cycles <= 2 + delay * 4 + 8, "R6 cut",
            $sformatf("ERROR %0d cycles after an lclk reset cut the access", u_ahb.wait_cycles - 2 - delay * 4));
      lclk_run = 1;
      #64;
      release_lclk_reset();
      lclk_wait(6);
      u_ahb.expect_read(R_PHASE + 12'h10, 32'h1A5, 32'h1FF, "R6 after cut");
    end

    // lclk reset in the wait states with lclk running
    for (int delay = 0; delay < 4; delay++) begin
      fork
        u_ahb.transfer(R_PHASE + 12'h20, 0, 32'h0);
        begin
          cclk_wait(1 + delay);
          lclk_rst_n = 0;
        end
      join
      note($sformatf("table read with lclk reset after %0d cycles: %s in %0d cycles", 1 + delay,
           u_ahb.error ? "ERROR" : "OKAY", u_ahb.wait_cycles));
      #64;
      release_lclk_reset();
      lclk_wait(6);
    end
    read_reg(R_IRQ_STATUS, other);
    check(other[5], "R6 irq", "IRQ_STATUS.5 not set by table ERROR responses");

    // The link still comes up and carries traffic, with the table on and
    // a first entry of weight 0. The other entries are left as the SRAM
    // holds them, so only delivery is checked.
    u_ahb.expect_write(R_PHASE, 32'h100, "5.4 weight 0");
    u_ahb.expect_write(R_CONTROL, 32'h5, "5.4 weight 0");
    link_start();
    random_tx(20);
    random_rx(20);
    wait_quiet(6000, "table traffic");
  endtask

  // ---------------------------------------------------------------
  // Resets alone and together, from a random state, swept over crossings
  // ---------------------------------------------------------------
  task automatic first_accesses(int kind);
    logic [31:0] value;
    // 0 cclk, 1 lclk, 2 sclk, 3 all
    if (kind == 0 || kind == 3) begin
      @(posedge cclk);
      @(posedge cclk);
      u_ahb.transfer(R_ID, 0, 32'h0, 3'd2, 1);
      check(!u_ahb.error && u_ahb.read_data == 32'h4E4B_0100, "7.2 first access",
            $sformatf("first AHB read after the cclk reset gives %08h", u_ahb.read_data));
    end
    if (kind == 1) begin
      @(posedge cclk);
      u_ahb.transfer(R_PHASE + 12'h40, 0, 32'h0, 3'd2, 1);
      note($sformatf("table read at the lclk reset release: %s after %0d cycles", u_ahb.error ? "ERROR" : "OKAY",
           u_ahb.wait_cycles));
    end
  endtask

  task automatic test_resets();
    int kind;
    int offset;
    int event_kind;
    realtime held_return;
    bring_up();
    u_partner.ack_delay = 10;
    u_partner.tight_credit_check = 0;
    link_start();
    random_tx(15);
    random_rx(15);
    lclk_wait($urandom_range(400, 50));
    for (int iteration = 0; iteration < 28; iteration++) begin
      kind = iteration % 4;
      offset = (iteration / 4) % 8;
      event_kind = iteration % 3;
      random_tx($urandom_range(8, 2));
      random_rx($urandom_range(8, 2));
      if (kind == 1 && iteration % 8 == 1)
        u_tl_rx.hold_credits = 1;
      lclk_wait($urandom_range(200, 20));

      // Align the reset with a crossing transfer, then sweep over its cycles
      case (event_kind)
        0: begin
          send_tx(K_MWR, 1'($urandom), 4);
          for (int i = 0; i < 600; i++) begin
            @(posedge cclk);
            if (tl_tx_valid && tl_tx_ready && tl_tx_eop)
              break;
          end
          cclk_wait(offset);
        end
        1: begin
          send_rx(K_MWR, 1'($urandom), 2);
          for (int i = 0; i < 600; i++) begin
            @(posedge cclk);
            if (tl_fc_valid)
              break;
          end
          cclk_wait(offset);
        end
        default: begin
          fork
            u_ahb.transfer(R_PHASE + 12'(4 * offset), 0, 32'h0);
          join_none
          cclk_wait(1 + offset);
        end
      endcase
      #($urandom_range(6, 0));
      note($sformatf("iteration %0d: reset %s at offset %0d of transfer %0d", iteration,
           kind == 0 ? "cclk" : kind == 1 ? "lclk" : kind == 2 ? "sclk" : "all", offset, event_kind));
      case (kind)
        0: begin
          wait (!u_ahb.busy);
          pulse_cclk_reset(64.0);
          first_accesses(0);
          configure_link();
          finish_cclk_reset();
        end
        1: begin
          pulse_lclk_reset(64.0);
          u_partner.send_init_now();
          fork
            first_accesses(1);
          join_none
          if (u_tl_rx.hold_credits && u_tl_rx.held_count() == 0)
            u_tl_rx.hold_credits = 0;
          if (u_tl_rx.hold_credits) begin
            lclk_wait(400);
            check(tl_dl_up == 0, "7.2 held credits", "the link came up while the transaction layer holds credits");
            held_return = $realtime;
            u_tl_rx.hold_credits = 0;
            u_tl_rx.release_held();
            lclk_wait(20);
            held_return = u_tl_rx.last_return_time;
            foreach (u_partner.dut_initfc1_real[i])
              if (u_partner.dut_initfc1_real[i] > held_return - 400 * lclk_period &&
                  u_partner.dut_initfc1_real[i] < held_return)
                fail("7.2 held credits", $sformatf("InitFC at %0t before the held credits were returned at %0t",
                     u_partner.dut_initfc1_real[i], held_return));
          end
          wait_link_up(4000, "7.2 lclk reset");
          u_tl_tx.ready_check = 1;
          room_check = 1;
        end
        2: begin
          sclk_rst_n = 0;
          #20;
          sclk_rst_n = 1;
        end
        default: begin
          wait (!u_ahb.busy);
          fork
            begin sclk_rst_n = 0; #20; sclk_rst_n = 1; end
          join_none
          u_tl_tx.ready_check = 0;
          room_check = 0;
          cclk_rst_n = 0;
          lclk_rst_n = 0;
          model().cclk_reset();
          model().link_reset();
          u_tl_rx.lclk_reset_seen();
          partner_sent_at_cut = u_partner.partner_tlps_sent;
          u_partner.dll_reset();
          #64;
          cclk_rst_n = 1;
          lclk_rst_n = 1;
          u_partner.start();
          u_partner.send_init_now();
          first_accesses(3);
          configure_link();
          wait_link_up(4000, "all resets");
          model().cclk_drained();
          model().rx_loss_closed();
          u_tl_tx.ready_check = 1;
          room_check = 1;
        end
      endcase
      lclk_wait(50);
    end
    u_tl_rx.hold_credits = 0;
    u_tl_rx.release_held();
    wait_quiet(8000, "resets");
    wait_credits_back(3000, "credit return");
    test_mbist();
  endtask

  // ---------------------------------------------------------------
  // Memory test at the ports, after the resets
  // ---------------------------------------------------------------
  // mbist_run changes at a random point of an lclk cycle, away from the edge
  task automatic mbist_set(bit value);
    @(posedge lclk);
    #(0.5 + $urandom_range(700, 0) / 100.0);
    mbist_run = value;
  endtask

  // Counts rising lclk edges up to the one after which mbist_done equals value
  task automatic mbist_wait(bit value, int limit, output int cycles);
    cycles = 0;
    while (cycles < limit) begin
      @(posedge lclk);
      cycles++;
      @(negedge lclk);
      if (mbist_done == value)
        break;
    end
  endtask

  // mbist_run falls, and mbist_done and every fail bit clear together
  task automatic mbist_release(string label);
    int cycles;
    mbist_set(0);
    mbist_wait(0, 40, cycles);
    check(!mbist_done && cycles <= MBIST_ANSWER_CYCLES, label,
          $sformatf("mbist_done %0d %0d link cycles after mbist_run fell", mbist_done, cycles));
    check(mbist_fail == 0, label, $sformatf("mbist_fail %02h as mbist_done fell", mbist_fail));
  endtask

  // The results stay until mbist_run falls
  task automatic mbist_hold(string label, logic [6:0] fail_bits, int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge lclk);
      if (!mbist_done || mbist_fail != fail_bits) begin
        fail(label, $sformatf("mbist_done %0d, mbist_fail %02h %0d link cycles after mbist_done rose with %02h",
             mbist_done, mbist_fail, i + 1, fail_bits));
        break;
      end
    end
  endtask

  // A request that the block must refuse: mbist_done at once with all
  // seven fail bits set
  task automatic mbist_refused(string label, int hold_cycles);
    int cycles;
    mbist_set(1);
    mbist_wait(1, 40, cycles);
    check(mbist_done && cycles <= MBIST_ANSWER_CYCLES, label,
          $sformatf("refused request: mbist_done %0d after %0d link cycles", mbist_done, cycles));
    check(mbist_fail == 7'h7F, label, $sformatf("refused request gives mbist_fail %02h, 7F expected", mbist_fail));
    note($sformatf("%s: refused in %0d link cycles", label, cycles));
    mbist_hold(label, 7'h7F, hold_cycles);
    mbist_release(label);
  endtask

  // Waits for mbist_done like mbist_wait. The fail bits are sticky, so on
  // good memories they stay low all through the test.
  task automatic mbist_wait_clean(string label, int limit, output int cycles);
    bit reported;
    cycles = 0;
    reported = 0;
    while (cycles < limit) begin
      @(posedge lclk);
      cycles++;
      @(negedge lclk);
      if (mbist_done)
        break;
      if (mbist_fail != 0 && !reported) begin
        fail(label, $sformatf("mbist_fail %02h %0d link cycles into a test on good memories", mbist_fail, cycles));
        reported = 1;
      end
    end
  endtask

  // A test on good memories ends exactly MBIST_CYCLES after the request
  task automatic mbist_pass(string label, output int cycles);
    mbist_set(1);
    mbist_wait_clean(label, MBIST_CYCLES + 200, cycles);
    check(mbist_done, label, $sformatf("no mbist_done %0d link cycles after mbist_run rose", cycles));
    check(cycles >= MBIST_CYCLES - 1 && cycles <= MBIST_CYCLES + 1, label,
          $sformatf("mbist_done %0d link cycles after mbist_run rose, %0d expected", cycles, MBIST_CYCLES));
    check(mbist_fail == 0, label, $sformatf("mbist_fail %02h on good memories", mbist_fail));
    mbist_hold(label, 7'h00, 40);
  endtask

  // mbist_run falls between edges stop and stop + 1 of the test. The
  // controller sees the fall two edges later, so from the test's third-last
  // cycle on it may come too late to keep mbist_done low.
  task automatic mbist_stop_at(string label, int stop);
    mbist_set(1);
    lclk_wait(stop - 1);
    mbist_set(0);
    for (int i = stop + 1; i <= MBIST_CYCLES + 40; i++) begin
      @(negedge lclk);
      if (mbist_done || mbist_fail != 0) begin
        fail(label, $sformatf("mbist_done %0d, mbist_fail %02h %0d link cycles into a test stopped after cycle %0d",
             mbist_done, mbist_fail, i, stop));
        break;
      end
    end
  endtask

  // pipe_phy_link_up falls and stays low, with no traffic left
  task automatic mbist_link_down(string label);
    wait_quiet(6000, label);
    u_tl_tx.ready_check = 0;
    room_check = 0;
    u_partner.monitor_enable = 0;
    u_partner.set_link(0);
    u_partner.stop();
    model().link_reset();
    lclk_wait(20);
    check(!tl_dl_up && tl_vc_up == 0, label, "tl_dl_up or tl_vc_up still high 20 link cycles after the link fell");
  endtask

  task automatic mbist_link_up(string label);
    u_partner.monitor_enable = 1;
    u_partner.set_link(1);
    u_partner.start();
    wait_link_up(6000, label);
    u_tl_tx.ready_check = 1;
    room_check = 1;
  endtask

  // cclk reset with the link down, so nothing is staged or in flight
  task automatic mbist_cclk_reset();
    wait (!u_ahb.busy);
    u_tl_tx.ready_check = 0;
    cclk_rst_n = 0;
    model().cclk_reset();
    model().cclk_drained();
    model().rx_loss_closed();
  endtask

  task automatic mbist_cclk_release();
    @(negedge cclk);
    cclk_rst_n = 1;
    cclk_wait(3);
    configure_link();
  endtask

  // Traffic both ways, the first TLP to the link partner lost once so that
  // the replay buffer is read
  task automatic mbist_traffic(string label);
    u_partner.drop_dut_tlps = 1;
    random_tx(20);
    random_rx(20);
    wait_quiet(6000, label);
    wait_credits_back(3000, label);
  endtask

  // With the lclk side running, table and register accesses behave as
  // without a request
  task automatic mbist_ahb_untouched(string label, int entry);
    logic [8:0] value;
    value = 9'($urandom);
    u_ahb.expect_read(R_STATUS, 32'h0, 32'h10, label);
    u_ahb.expect_write(R_PHASE + 12'(4 * entry), {23'h0, value}, label);
    check(u_ahb.wait_cycles <= 16, label, $sformatf("table write took %0d wait cycles", u_ahb.wait_cycles));
    u_ahb.expect_read(R_PHASE + 12'(4 * entry), {23'h0, value}, 32'hFFFF_FFFF, label);
    check(u_ahb.wait_cycles <= 16, label, $sformatf("table read took %0d wait cycles", u_ahb.wait_cycles));
    u_ahb.expect_read(R_ID, 32'h4E4B_0100, 32'hFFFF_FFFF, label);
  endtask

  // The last write of March C- is the checkerboard of background 0, so
  // entry a holds bit b = b[0] ^ a[0]
  task automatic mbist_table_contents(string label);
    logic [31:0] value;
    logic [8:0]  expected;
    for (int a = 0; a < 256; a++) begin
      expected = a[0] ? 9'h155 : 9'h0AA;
      u_ahb.read(R_PHASE + 12'(4 * a), value);
      check(!u_ahb.error && value == {23'h0, expected}, label,
            $sformatf("PHASE[%0d] reads %08h%s after the test, %03h expected", a, value,
            u_ahb.error ? " with ERROR" : "", expected));
    end
  endtask

  // Table programmed again and in use, on alternating VCs
  task automatic mbist_table_traffic(string label);
    logic [8:0] entry;
    for (int i = 0; i < 256; i++) begin
      entry = {1'(i % 2), 8'((i % 5 == 2) ? 2 : 1)};
      u_ahb.expect_write(R_PHASE + 12'(4 * i), {23'h0, entry}, label);
      model().table_entry[i] = entry;
    end
    for (int i = 0; i < 256; i += 51)
      u_ahb.expect_read(R_PHASE + 12'(4 * i), {23'h0, model().table_entry[i]}, 32'hFFFF_FFFF, label);
    u_ahb.expect_write(R_CONTROL, 32'h5, "ahb config");
    model().table_check = 1;
    mbist_link_up(label);
    u_partner.drop_dut_tlps = 1;
    for (int i = 0; i < 80; i++)
      send_tx(K_MWR, i % 2, 1);
    random_rx(10);
    wait_quiet(6000, label);
    u_ahb.expect_write(R_CONTROL, 32'h1, "ahb config");
    lclk_wait(10);
    model().table_check = 0;
    wait_credits_back(3000, label);
  endtask

  task automatic test_mbist();
    int cycles;
    int elapsed;
    int initfc_before;
    int stops [3] = '{1, MBIST_CYCLES - 4, MBIST_CYCLES - 3};

    // Refused with the link up, while traffic and AHB accesses go on
    initfc_before = u_partner.dut_initfc1_time.size();
    random_tx(30);
    random_rx(30);
    lclk_wait($urandom_range(60, 10));
    fork
      mbist_refused("mbist refused link up", 400);
      mbist_ahb_untouched("mbist refused link up", 5);
    join
    check(tl_dl_up && u_partner.dut_initfc1_time.size() == initfc_before, "mbist refused link up",
          "the data link restarted after a refused request");
    wait_quiet(6000, "mbist refused link up");
    wait_credits_back(3000, "mbist refused link up");

    // Refused with the link down and cclk out of reset
    mbist_link_down("mbist refused cclk");
    fork
      mbist_refused("mbist refused cclk", 100);
      mbist_ahb_untouched("mbist refused cclk", 6);
    join

    // Infinite credits from the link partner from its next start on, so
    // that the table order is checked on every grant
    u_partner.adv_header_init = '{0, 0, 0, 0, 0, 0};
    u_partner.adv_data_init   = '{0, 0, 0, 0, 0, 0};

    // Refused with cclk in reset and the link up
    mbist_cclk_reset();
    u_partner.set_link(1);
    lclk_wait(40);
    mbist_refused("mbist refused phy", 100);
    u_partner.set_link(0);
    lclk_wait(40);

    // Test with cclk in reset and the link down, then the table read back
    // and programmed again
    mbist_pass("mbist test", cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    mbist_release("mbist test");
    mbist_cclk_release();
    mbist_table_contents("mbist table data");
    mbist_table_traffic("mbist table traffic");
    mbist_traffic("mbist after test");

    // mbist_run falls in the first cycle and in the last cycles that still
    // count, then at a random point: mbist_done never rises
    mbist_link_down("mbist stopped");
    mbist_cclk_reset();
    foreach (stops[i]) begin
      mbist_stop_at("mbist stopped", stops[i]);
      lclk_wait(20);
    end
    elapsed = $urandom_range(MBIST_CYCLES - 100, 20);
    mbist_set(1);
    lclk_wait(elapsed);
    note($sformatf("mbist_run falls %0d link cycles into the test", elapsed));
    mbist_set(0);
    fork
      for (int i = elapsed; i < MBIST_CYCLES + 40; i++) begin
        @(negedge lclk);
        if (mbist_done || mbist_fail != 0) begin
          fail("mbist stopped", $sformatf("mbist_done %0d, mbist_fail %02h %0d link cycles into a test stopped at %0d",
               mbist_done, mbist_fail, i, elapsed));
          break;
        end
      end
      begin
        mbist_cclk_release();
        mbist_link_up("mbist stopped");
        mbist_traffic("mbist stopped");
      end
    join

    // lclk reset during the test with mbist_run held: the controller
    // clears at once and starts a whole test again
    mbist_link_down("mbist lclk reset");
    mbist_cclk_reset();
    elapsed = $urandom_range(MBIST_CYCLES - 100, 20);
    mbist_set(1);
    lclk_wait(elapsed);
    #($urandom_range(70, 5) / 10.0);
    lclk_rst_n = 0;
    #1;
    check(!mbist_done && mbist_fail == 0, "mbist lclk reset",
          $sformatf("mbist_done %0d, mbist_fail %02h in the lclk reset", mbist_done, mbist_fail));
    #63;
    release_lclk_reset();
    mbist_wait_clean("mbist lclk reset", MBIST_CYCLES + 200, cycles);
    note($sformatf("lclk reset %0d link cycles into the test, next mbist_done %0d link cycles after its release",
         elapsed, cycles));
    check(mbist_done && cycles >= MBIST_CYCLES - 1 && cycles <= MBIST_CYCLES + 4, "mbist lclk reset",
          $sformatf("mbist_done %0d link cycles after the lclk reset ended, %0d to %0d expected", cycles, MBIST_CYCLES - 1,
          MBIST_CYCLES + 4));
    check(mbist_fail == 0, "mbist lclk reset", $sformatf("mbist_fail %02h on good memories", mbist_fail));
    mbist_release("mbist lclk reset");
    mbist_cclk_release();
    mbist_link_up("mbist lclk reset");
    mbist_traffic("mbist lclk reset");

    // cclk leaves reset and the link comes up during the test: the cclk
    // side takes no transfer and the link stays down until mbist_run falls
    mbist_link_down("mbist hold");
    mbist_cclk_reset();
    fork
      mbist_pass("mbist hold", cycles);
      begin
        lclk_wait($urandom_range(1500, 300));
        @(negedge cclk);
        cclk_rst_n = 1;
        mbist_hold_check = 1;
        cclk_wait(3);
        configure_link();
        u_ahb.expect_read(R_STATUS, 32'h10, 32'h10, "mbist hold");
        u_ahb.transfer(R_PHASE + 12'h20, 0, 32'h0);
        check(u_ahb.error && u_ahb.wait_cycles <= 2, "mbist hold",
              $sformatf("table read in the test: %s after %0d wait cycles", u_ahb.error ? "ERROR" : "OKAY", u_ahb.wait_cycles));
        u_ahb.transfer(R_PHASE + 12'h24, 1, 32'h0_0101);
        check(u_ahb.error && u_ahb.wait_cycles <= 2, "mbist hold",
              $sformatf("table write in the test: %s after %0d wait cycles", u_ahb.error ? "ERROR" : "OKAY", u_ahb.wait_cycles));
        random_tx(12);
        random_rx(12);
        initfc_before = u_partner.dut_initfc1_time.size();
        lclk_wait(200);
        u_partner.monitor_enable = 1;
        u_partner.set_link(1);
        u_partner.start();
        lclk_wait(800);
      end
    join
    check(u_partner.dut_initfc1_time.size() == initfc_before, "mbist hold",
          $sformatf("%0d InitFC1 DLLPs from the block while the test holds it",
          u_partner.dut_initfc1_time.size() - initfc_before));
    check(u_tl_tx.backlog_total() == 12, "mbist hold",
          $sformatf("%0d of 12 TLPs accepted on tl_tx during the test", 12 - u_tl_tx.backlog_total()));
    mbist_release("mbist hold");
    mbist_hold_check = 0;
    wait_link_up(6000, "mbist hold");
    u_tl_tx.ready_check = 1;
    room_check = 1;
    mbist_traffic("mbist hold");
  endtask

  // ---------------------------------------------------------------
  // Capture mode: every domain on tclk, reset synchronizers bypassed
  // ---------------------------------------------------------------
  task automatic test_testmode();
    bring_up();
    u_ahb.expect_read(R_ID, 32'h4E4B_0100, 32'hFFFF_FFFF, "1.2 capture");
    u_ahb.expect_write(R_PHASE + 12'h20, 32'h105, "1.2 capture");
    u_ahb.expect_read(R_PHASE + 12'h20, 32'h105, 32'hFFFF_FFFF, "1.2 capture");
    link_start();
    for (int i = 0; i < 12; i++) begin
      send_tx(K_MWR, i % 2, 64);
      send_rx(K_MWR, i % 2, 64);
    end
    random_tx(10);
    random_rx(10);
    wait_quiet(4000, "capture traffic");
    sclk_rst_n = 0;
    #(tclk_period);
    sclk_rst_n = 1;
    lclk_wait(20);
    wait_credits_back(2000, "credit return");
  endtask

  // ---------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------
  initial begin
    real period;
    real watchdog_ns;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("workload_vc=%d", workload_vc))
      ;
    if ($value$plusargs("period_ns=%f", period))
      cclk_period = period;
    if (test_name == "testmode") begin
      clocks_aligned = 1;
      test_mode = 1;
      cclk_period = tclk_period;
      lclk_period = tclk_period;
      sclk_period = tclk_period;
    end
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    watchdog_ns = 600_000.0;
    fork
      begin
        #(watchdog_ns);
        fail("watchdog", $sformatf("run %s did not finish in %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL %0d errors", error_count);
        $finish;
      end
    join_none
    $display("NOTE run %s seed %0d, cclk %0.4f ns", test_name, seed, cclk_period);
    case (test_name)
      "workload":  test_workload();
      "replay":    test_replay();
      "vcswitch":  test_vcswitch();
      "errors":    test_errors();
      "rxflow":    test_rxflow();
      "credits":   test_credits();
      "nakgrant":  test_nakgrant();
      "cclkreset": test_cclkreset();
      "datacredits": test_datacredits();
      "table":     test_table();
      "resets":    test_resets();
      "testmode":  test_testmode();
      default:     fail("run", $sformatf("unknown test %s", test_name));
    endcase
    lclk_wait(20);
    model().final_checks();
    $display("NOTE %0d checks; link partner: %0d TLPs sent, %0d received from the block, %0d replays by the block, %0d SKP sets",
             check_count, u_partner.partner_tlps_sent, u_partner.dut_tlps_received, u_partner.replay_start_cycle.size(),
             u_partner.skp_count);
    $display("NOTE transaction layer: %0d TLPs delivered, %0d discarded, %0d lost to resets; sample bus %0d cycles compared",
             model().rx_delivered_count, model().rx_discard_count, model().rx_lost_count, u_sample.compared);
    $display("FIGURE cycles %0d", lclk_count);
    foreach (label_errors[label])
      $display("NOTE %0d mismatches of [%s]", label_errors[label], label);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
