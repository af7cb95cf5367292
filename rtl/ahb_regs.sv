// ---------------------------------------------------------------
// ahb_regs.sv  AHB-Lite registers and phase-table window
// ---------------------------------------------------------------
module ahb_regs
  import dll_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // AHB-Lite slave
  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     ahb_irq,

  // Configuration to lclk
  output logic                     cfg_vc1_enable,
  output logic                     cfg_table_valid,
  output logic                     cfg_retrain_request,
  output logic [7:0]               cfg_vc1_tc_map,
  output logic [QUEUES-1:0][7:0]   cfg_rx_header,
  output logic [QUEUES-1:0][11:0]  cfg_rx_data,

  // Status and events from lclk, synchronized here
  input  logic                     lclk_rst_n_sync,
  input  logic                     phy_link_up,
  input  logic                     status_link_active,
  input  logic [1:0]               status_vc_up,
  input  logic                     event_cut_toggle,
  input  logic                     event_error_toggle,
  input  logic                     event_replay_toggle,
  input  logic                     event_rollover_toggle,

  // Phase-table handshake
  output logic                     table_request,
  output logic                     table_write,
  output logic [7:0]               table_address,
  output logic [8:0]               table_wdata,
  input  logic                     table_answer,
  input  logic [8:0]               table_rdata,

  // Timer handshakes, ACK_LATENCY in 0 and REPLAY_TIMEOUT in 1
  output logic [1:0]               timer_request,
  output logic [1:0][15:0]         timer_held,
  input  logic [1:0]               timer_answer,

  // Link status to the transaction layer
  output logic                     tl_dl_up,
  output logic [1:0]               tl_vc_up
);

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------
  localparam logic [31:0] ID_VALUE       = 32'h4E4B_0100;
  localparam int          COUNTERS       = 4;
  localparam int          IRQ_BITS       = 6;
  localparam int          TABLE_TIMEOUT  = 64;

  localparam logic [1:0][15:0] TIMER_RESET = {16'h0180, 16'h0040};

  localparam logic [4:0]  INDEX_ID             = 5'd0;
  localparam logic [4:0]  INDEX_CONTROL        = 5'd1;
  localparam logic [4:0]  INDEX_STATUS         = 5'd2;
  localparam logic [4:0]  INDEX_IRQ_STATUS     = 5'd3;
  localparam logic [4:0]  INDEX_IRQ_ENABLE     = 5'd4;
  localparam logic [4:0]  INDEX_VC1_TC_MAP     = 5'd5;
  localparam logic [4:0]  INDEX_ACK_LATENCY    = 5'd6;
  localparam logic [4:0]  INDEX_REPLAY_TIMEOUT = 5'd7;
  localparam logic [4:0]  INDEX_RX_CREDIT      = 5'd8;
  localparam logic [4:0]  INDEX_COUNTER        = 5'd16;

  // RX_CREDITn reset values, queue 0 in the low bits
  localparam logic [8*QUEUES-1:0]  RX_HEADER_RESET = {8'h00, 8'h08, 8'h10, 8'h00, 8'h08, 8'h10};
  localparam logic [12*QUEUES-1:0] RX_DATA_RESET   = {12'h000, 12'h008, 12'h080, 12'h000, 12'h008, 12'h080};

  // Write select bits, one per clock-gated register
  localparam int WRITE_CONTROL        = 0;
  localparam int WRITE_IRQ_ENABLE     = 1;
  localparam int WRITE_VC1_TC_MAP     = 2;
  localparam int WRITE_ACK_LATENCY    = 3;
  localparam int WRITE_REPLAY_TIMEOUT = 4;
  localparam int WRITE_RX_CREDIT      = 5;
  localparam int WRITE_SELECTS        = WRITE_RX_CREDIT + QUEUES;

  // SEQ and NONSEQ are handled alike, and the data fields end at bit 27
  logic unused_inputs;

  assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:28]};

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_PENDING,
    TABLE_WAIT,
    TABLE_ANSWERED
  } table_state_t;

  // ---------------------------------------------------------------
  // Synchronizers from lclk
  // ---------------------------------------------------------------
  logic [3:0] status_sync;
  logic [3:0] event_sync;
  logic       answer_sync;

  sync_2ff #(.WIDTH(4)) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({status_vc_up, status_link_active, phy_link_up}),
    .q     (status_sync)
  );

  sync_2ff #(.WIDTH(4)) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({event_rollover_toggle, event_replay_toggle, event_error_toggle, event_cut_toggle}),
    .q     (event_sync)
  );

  sync_2ff #(.WIDTH(1)) u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_answer),
    .q     (answer_sync)
  );

  logic       phy_up_sync;
  logic       link_active_sync;
  logic [1:0] vc_up_sync;

  assign phy_up_sync      = status_sync[0];
  assign link_active_sync = status_sync[1];
  assign vc_up_sync       = status_sync[3:2];

  assign tl_dl_up = link_active_sync;
  assign tl_vc_up = vc_up_sync;

  // Startup after a cclk reset
  // The synchronizer outputs are meaningless until they have sampled for
  // two cycles, so events, table requests and timer sends wait for the
  // third cycle.
  logic [2:0] startup;
  logic       settled;
  logic       lclk_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else begin
      startup <= {startup[1:0], 1'b1};
    end
  end

  assign settled = startup[2];
  assign lclk_up = lclk_rst_n_sync;

  // ---------------------------------------------------------------
  // Event edge detection
  // ---------------------------------------------------------------
  // An lclk reset returns every toggle to 0, which would look like an
  // event. The edge is therefore registered once and dropped while the
  // lclk side is in reset, which covers the one-cycle skew between the
  // two synchronizers.
  logic [4:0] event_level;
  logic [4:0] event_previous;
  logic [4:0] event_edge;

  assign event_level = {event_sync, link_active_sync};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_previous <= '0;
      event_edge     <= '0;
    end else begin
      event_previous <= event_level;
      event_edge     <= (event_level ^ event_previous) & {5{settled}};
    end
  end

  logic                dl_up_changed;
  logic [COUNTERS-1:0] counter_event;

  assign dl_up_changed = event_edge[0];
  assign counter_event = event_edge[4:1] & {COUNTERS{lclk_up}};

  // ---------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------
  table_state_t table_state;

  logic       transfer;
  logic       size_error;
  logic       register_space;
  logic       table_space;
  logic [4:0] address_index;

  assign transfer       = ahb_hsel & ahb_htrans[1] & ahb_hready & (table_state == TABLE_IDLE);
  assign size_error     = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign register_space = (ahb_haddr[11:7] == 5'd0);
  assign table_space    = (ahb_haddr[11:10] == 2'b01);
  assign address_index  = ahb_haddr[6:2];

  logic register_read;
  logic register_write;
  logic table_access;
  logic table_refused;

  assign register_read  = transfer & ~size_error & ~ahb_hwrite & register_space;
  assign register_write = transfer & ~size_error & ahb_hwrite & register_space;
  assign table_access   = transfer & ~size_error & table_space;
  assign table_refused  = table_access & settled & ~lclk_up;

  // Write selects for the data phase
  logic [WRITE_SELECTS-1:0] write_select_next;
  logic [WRITE_SELECTS-1:0] write_select;
  logic                     irq_write_next;
  logic                     irq_write;

  always_comb begin
    write_select_next                       = '0;
    write_select_next[WRITE_CONTROL]        = (address_index == INDEX_CONTROL);
    write_select_next[WRITE_IRQ_ENABLE]     = (address_index == INDEX_IRQ_ENABLE);
    write_select_next[WRITE_VC1_TC_MAP]     = (address_index == INDEX_VC1_TC_MAP);
    write_select_next[WRITE_ACK_LATENCY]    = (address_index == INDEX_ACK_LATENCY);
    write_select_next[WRITE_REPLAY_TIMEOUT] = (address_index == INDEX_REPLAY_TIMEOUT);
    for (int q = 0; q < QUEUES; q++) begin
      write_select_next[WRITE_RX_CREDIT + q] = (address_index == INDEX_RX_CREDIT + 5'(q));
    end
    write_select_next = write_select_next & {WRITE_SELECTS{register_write}};
    irq_write_next    = register_write & (address_index == INDEX_IRQ_STATUS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      irq_write    <= 1'b0;
    end else begin
      write_select <= write_select_next;
      irq_write    <= irq_write_next;
    end
  end

  // ---------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------
  // Each register is its own clock-gated group, enabled in the data phase
  // of a write to it. The read mux uses the next values, so a read right
  // behind a write returns the written value.
  logic [WRITE_SELECTS-1:0] write_clock;

  for (genvar g = 0; g < WRITE_SELECTS; g++) begin : g_write_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (write_select[g]),
      .scan_en (scan_en),
      .gclk    (write_clock[g])
    );
  end

  // CONTROL
  always_ff @(posedge write_clock[WRITE_CONTROL] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vc1_enable  <= 1'b1;
      cfg_table_valid <= 1'b0;
    end else begin
      cfg_vc1_enable  <= ahb_hwdata[0];
      cfg_table_valid <= ahb_hwdata[2];
    end
  end

  // RETRAIN request
  // The request is a level held for four cclk cycles, longer than three lclk
  // periods, so a cclk reset only ends it early and never looks like a new one.
  logic [2:0] retrain_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retrain_hold        <= 3'd0;
      cfg_retrain_request <= 1'b0;
    end else begin
      if (write_select[WRITE_CONTROL] && ahb_hwdata[1]) begin
        retrain_hold <= 3'd4;
      end else if (retrain_hold != 3'd0) begin
        retrain_hold <= retrain_hold - 3'd1;
      end
      cfg_retrain_request <= (retrain_hold != 3'd0);
    end
  end

  // IRQ_ENABLE
  logic [IRQ_BITS-1:0] irq_enable;

  always_ff @(posedge write_clock[WRITE_IRQ_ENABLE] or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
    end
  end

  // VC1_TC_MAP
  always_ff @(posedge write_clock[WRITE_VC1_TC_MAP] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_vc1_tc_map <= 8'hFE;
    end else begin
      cfg_vc1_tc_map <= ahb_hwdata[7:0];
    end
  end

  // ACK_LATENCY
  logic [15:0] cfg_ack_latency;

  always_ff @(posedge write_clock[WRITE_ACK_LATENCY] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_latency <= 16'h0040;
    end else begin
      cfg_ack_latency <= ahb_hwdata[15:0];
    end
  end

  // REPLAY_TIMEOUT
  logic [15:0] cfg_replay_timeout;

  always_ff @(posedge write_clock[WRITE_REPLAY_TIMEOUT] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_replay_timeout <= 16'h0180;
    end else begin
      cfg_replay_timeout <= ahb_hwdata[15:0];
    end
  end

  // RX_CREDIT0 to RX_CREDIT5
  for (genvar q = 0; q < QUEUES; q++) begin : g_rx_credit
    logic [7:0]  header;
    logic [11:0] data;

    always_ff @(posedge write_clock[WRITE_RX_CREDIT + q] or negedge rst_n) begin
      if (!rst_n) begin
        header <= RX_HEADER_RESET[8*q +: 8];
        data   <= RX_DATA_RESET[12*q +: 12];
      end else begin
        header <= ahb_hwdata[7:0];
        data   <= ahb_hwdata[27:16];
      end
    end

    assign cfg_rx_header[q] = header;
    assign cfg_rx_data[q]   = data;
  end

  // Next values for the read mux
  logic                         vc1_enable_next;
  logic                         table_valid_next;
  logic [IRQ_BITS-1:0]          irq_enable_next;
  logic [7:0]                   vc1_tc_map_next;
  logic [15:0]                  ack_latency_next;
  logic [15:0]                  replay_timeout_next;
  logic [QUEUES-1:0][7:0]       rx_header_next;
  logic [QUEUES-1:0][11:0]      rx_data_next;

  always_comb begin
    vc1_enable_next     = cfg_vc1_enable;
    table_valid_next    = cfg_table_valid;
    irq_enable_next     = irq_enable;
    vc1_tc_map_next     = cfg_vc1_tc_map;
    ack_latency_next    = cfg_ack_latency;
    replay_timeout_next = cfg_replay_timeout;
    rx_header_next      = cfg_rx_header;
    rx_data_next        = cfg_rx_data;

    if (write_select[WRITE_CONTROL]) begin
      vc1_enable_next  = ahb_hwdata[0];
      table_valid_next = ahb_hwdata[2];
    end
    if (write_select[WRITE_IRQ_ENABLE]) begin
      irq_enable_next = ahb_hwdata[IRQ_BITS-1:0];
    end
    if (write_select[WRITE_VC1_TC_MAP]) begin
      vc1_tc_map_next = ahb_hwdata[7:0];
    end
    if (write_select[WRITE_ACK_LATENCY]) begin
      ack_latency_next = ahb_hwdata[15:0];
    end
    if (write_select[WRITE_REPLAY_TIMEOUT]) begin
      replay_timeout_next = ahb_hwdata[15:0];
    end
    for (int q = 0; q < QUEUES; q++) begin
      if (write_select[WRITE_RX_CREDIT + q]) begin
        rx_header_next[q] = ahb_hwdata[7:0];
        rx_data_next[q]   = ahb_hwdata[27:16];
      end
    end
  end

  // ---------------------------------------------------------------
  // Interrupt status
  // ---------------------------------------------------------------
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_status_next;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;
  logic                table_error;

  // An event in the cycle of its clearing write stays set
  assign irq_set   = {table_error, counter_event, dl_up_changed};
  assign irq_clear = ahb_hwdata[IRQ_BITS-1:0] & {IRQ_BITS{irq_write}};

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      ahb_irq    <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      ahb_irq    <= |(irq_status_next & irq_enable_next);
    end
  end

  // ---------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------
  // A read returns the count and clears it. An event in the cycle of the
  // read is kept as the new count, so no event is lost to a read.
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0][15:0] counter_sum;
  logic [COUNTERS-1:0]       counter_read;

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_read[c] = register_read & (address_index == INDEX_COUNTER + 5'(c));
      if (counter_event[c] && counter[c] != 16'hFFFF) begin
        counter_sum[c] = counter[c] + 16'd1;
      end else begin
        counter_sum[c] = counter[c];
      end
    end
  end

  // The clear is applied one cycle after the address phase, to keep the
  // address decode off the counter registers. The count of that cycle is
  // the event of the read cycle, which the read mux also returns to a read
  // right behind.
  logic [COUNTERS-1:0][15:0] counter_value;
  logic [COUNTERS-1:0]       clear_pending;
  logic [COUNTERS-1:0]       read_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter       <= '0;
      clear_pending <= '0;
      read_event    <= '0;
    end else begin
      clear_pending <= counter_read;
      read_event    <= counter_event;
      for (int c = 0; c < COUNTERS; c++) begin
        if (clear_pending[c]) begin
          counter[c] <= 16'(read_event[c]) + 16'(counter_event[c]);
        end else begin
          counter[c] <= counter_sum[c];
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      counter_value[c] = clear_pending[c] ? {15'd0, read_event[c]} : counter[c];
    end
  end

  // ---------------------------------------------------------------
  // Register read mux
  // ---------------------------------------------------------------

  // The address reaches the read mux 3.6 ns into the cycle, which synthesis
  // does not know. keep holds the decoded selects as cut points, so the
  // decode stays two gates deep instead of being shared in a chain.
  localparam int READ_SELECTS = 20;

  (* keep *) logic [READ_SELECTS-1:0] read_select;
  logic [READ_SELECTS-1:0][31:0]      read_value;
  logic [31:0]                        register_value;

  always_comb begin
    for (int i = 0; i < READ_SELECTS; i++) begin
      read_select[i] = register_space & (address_index == 5'(i));
    end
  end

  always_comb begin
    read_value                               = '0;
    read_value[INDEX_ID]                     = ID_VALUE;
    read_value[INDEX_CONTROL]                = {29'd0, table_valid_next, 1'b0, vc1_enable_next};
    read_value[INDEX_STATUS]                 = {27'd0, ~lclk_up, vc_up_sync, link_active_sync, phy_up_sync};
    read_value[INDEX_IRQ_STATUS]             = {26'd0, irq_status_next};
    read_value[INDEX_IRQ_ENABLE]             = {26'd0, irq_enable_next};
    read_value[INDEX_VC1_TC_MAP]             = {24'd0, vc1_tc_map_next};
    read_value[INDEX_ACK_LATENCY]            = {16'd0, ack_latency_next};
    read_value[INDEX_REPLAY_TIMEOUT]         = {16'd0, replay_timeout_next};
    for (int q = 0; q < QUEUES; q++) begin
      read_value[int'(INDEX_RX_CREDIT) + q]  = {4'd0, rx_data_next[q], 8'd0, rx_header_next[q]};
    end
    for (int c = 0; c < COUNTERS; c++) begin
      read_value[int'(INDEX_COUNTER) + c]    = {16'd0, counter_value[c]};
    end
  end

  always_comb begin
    register_value = 32'd0;
    for (int i = 0; i < READ_SELECTS; i++) begin
      register_value = register_value | (read_value[i] & {32{read_select[i]}});
    end
  end

  // ---------------------------------------------------------------
  // Timer handshakes
  // ---------------------------------------------------------------
  // ACK_LATENCY and REPLAY_TIMEOUT can change while the link runs, so each
  // reaches lclk as a whole word. The held word is loaded, and the request
  // toggled, only while no request is outstanding. A write that finds one
  // outstanding is sent once the answer is back, and the last value wins.
  //
  // Nothing that feeds the held word has a reset, and its gate loads every
  // bit or none, so a cclk reset asserted at a send cannot tear it. The
  // reset can still return the request toggle to 0, and lclk then takes the
  // complete word once more. The value is sent again after each reset, the
  // reset value after a cclk reset.
  logic [1:0] timer_select;
  logic [1:0] timer_select_next;
  logic [1:0] timer_write_clock;
  logic [1:0] timer_now;
  logic [1:0] timer_default;
  logic [1:0] timer_answer_seen;
  logic [1:0] timer_pending;
  logic [1:0] timer_send;

  assign timer_select      = {write_select[WRITE_REPLAY_TIMEOUT], write_select[WRITE_ACK_LATENCY]};
  assign timer_select_next = {write_select_next[WRITE_REPLAY_TIMEOUT], write_select_next[WRITE_ACK_LATENCY]};
  assign timer_write_clock = {write_clock[WRITE_REPLAY_TIMEOUT], write_clock[WRITE_ACK_LATENCY]};

  sync_2ff #(.WIDTH(2)) u_timer_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (timer_answer),
    .q     (timer_answer_seen)
  );

  assign timer_send = (timer_select | timer_pending) & {2{settled & lclk_up}} & ~(timer_request ^ timer_answer_seen);

  // Held word selects, without reset
  // timer_default marks that no write has come since the last cclk reset. It
  // is set during the reset and up to the first edge after it, before any
  // write can reach its data phase, so that every write after the reset
  // clears it, also one made while the startup count runs.
  always_ff @(posedge clk) begin
    timer_now     <= timer_select_next;
    timer_default <= ~timer_select & (timer_default | {2{~startup[0]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_pending <= 2'b11;
      timer_request <= 2'b00;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (settled && !lclk_up) begin
          timer_pending[t] <= 1'b1;
          timer_request[t] <= 1'b0;
        end else if (timer_send[t]) begin
          timer_pending[t] <= 1'b0;
          timer_request[t] <= ~timer_request[t];
        end else if (timer_select[t]) begin
          timer_pending[t] <= 1'b1;
        end
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_timer
    logic [15:0] last;
    logic [15:0] held;
    logic        send_clock;

    always_ff @(posedge timer_write_clock[t]) begin
      last <= ahb_hwdata[15:0];
    end

    clock_gate u_send_gate (
      .clk     (clk),
      .enable  (timer_send[t]),
      .scan_en (scan_en),
      .gclk    (send_clock)
    );

    always_ff @(posedge send_clock) begin
      if (timer_now[t]) begin
        held <= ahb_hwdata[15:0];
      end else if (timer_default[t]) begin
        held <= TIMER_RESET[t];
      end else begin
        held <= last;
      end
    end

    assign timer_held[t] = held;
  end

  // ---------------------------------------------------------------
  // Phase-table handshake
  // ---------------------------------------------------------------
  // The request toggle, address and data change together and only while
  // no request is outstanding, so they are stable long before the lclk
  // side samples them behind its synchronizer. The toggle returns to 0
  // while the lclk side is in reset, matching its cleared answer.
  //
  // The access words and their sources have no reset, because lclk drives
  // the table SRAM from them and a cclk reset can come at any time. A reset
  // that returns the toggle to 0 can make lclk perform the last issued
  // access once more, with the same complete words.
  logic       access_write;
  logic [7:0] access_address;
  logic [5:0] timeout_count;
  logic       outstanding;
  logic       table_issue;
  logic       table_done;
  logic       table_timeout;
  logic       table_cut;

  assign outstanding   = (table_request != answer_sync);
  assign table_issue   = (table_state == TABLE_PENDING) & settled & lclk_up & ~outstanding & ~table_timeout;
  assign table_timeout = (timeout_count == 6'(TABLE_TIMEOUT - 1));
  assign table_cut     = settled & ~lclk_up;

  always_comb begin
    table_error = table_refused;
    table_done  = 1'b0;
    case (table_state)
      TABLE_PENDING: begin
        table_error = table_cut | table_timeout;
      end
      TABLE_WAIT: begin
        table_error = table_cut | (table_timeout & outstanding);
      end
      TABLE_ANSWERED: begin
        table_error = table_cut;
        table_done  = ~table_cut;
      end
      default: begin
        table_error = table_refused;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state   <= TABLE_IDLE;
      timeout_count <= '0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          // The timeout count is held at zero while idle, away from the
          // address decode
          timeout_count <= '0;
          if (table_access && !table_refused) begin
            table_state <= TABLE_PENDING;
          end
        end
        TABLE_PENDING: begin
          timeout_count <= timeout_count + 6'd1;
          if (table_error) begin
            table_state <= TABLE_IDLE;
          end else if (table_issue) begin
            table_state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: begin
          timeout_count <= timeout_count + 6'd1;
          if (table_error) begin
            table_state <= TABLE_IDLE;
          end else if (!outstanding) begin
            table_state <= TABLE_ANSWERED;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (table_state == TABLE_IDLE && table_access && !table_refused) begin
      access_write   <= ahb_hwrite;
      access_address <= ahb_haddr[9:2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else begin
      if (!lclk_up && settled) begin
        table_request <= 1'b0;
      end else if (table_issue) begin
        table_request <= ~table_request;
      end
    end
  end

  // Access words on their own gate, so that all bits load or none
  logic issue_clock;

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (table_issue),
    .scan_en (scan_en),
    .gclk    (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    table_write   <= access_write;
    table_address <= access_address;
    if (access_write) begin
      table_wdata <= ahb_hwdata[8:0];
    end
  end

  // ---------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------
  logic        error_first;
  logic [31:0] hrdata_next;
  logic        hreadyout_next;
  logic        hresp_next;

  assign error_first = ahb_hresp & ~ahb_hreadyout;

  // ahb_hrdata loads in every cycle and matters only in the last cycle of
  // a read. Its next value therefore depends on the address alone, with
  // no transfer or response qualifier behind the register mux, because the
  // address arrives 3.6 ns into the cycle of a read without wait states.
  always_comb begin
    if (table_state != TABLE_IDLE) begin
      hrdata_next = {23'd0, table_rdata & {9{~access_write}}};
    end else begin
      hrdata_next = register_value;
    end
  end

  always_comb begin
    hreadyout_next = 1'b1;
    hresp_next     = 1'b0;
    if (error_first) begin
      hresp_next = 1'b1;
    end else if (table_state != TABLE_IDLE) begin
      if (table_error) begin
        hreadyout_next = 1'b0;
        hresp_next     = 1'b1;
      end else if (!table_done) begin
        hreadyout_next = 1'b0;
      end
    end else if (transfer) begin
      if (size_error || table_refused) begin
        hreadyout_next = 1'b0;
        hresp_next     = 1'b1;
      end else if (table_access) begin
        hreadyout_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata    <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hrdata    <= hrdata_next;
      ahb_hreadyout <= hreadyout_next;
      ahb_hresp     <= hresp_next;
    end
  end

endmodule
