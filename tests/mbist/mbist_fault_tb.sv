// ---------------------------------------------------------------
// mbist_fault_tb.sv  Memory test against planted SRAM faults
// ---------------------------------------------------------------
`timescale 1ns / 1ps

module mbist_fault_tb;

  // ---------------------------------------------------------------
  // Macros, numbered as the bits of mbist_fail
  // ---------------------------------------------------------------
  localparam int STAGE0 = 0;
  localparam int STAGE1 = 1;
  localparam int STAGE2 = 2;
  localparam int STAGE3 = 3;
  localparam int REPLAY0 = 4;
  localparam int REPLAY1 = 5;
  localparam int PHASE_TABLE = 6;

  localparam string MACRO_NAME [7] = '{"u_stage0", "u_stage1", "u_stage2", "u_stage3",
                                       "u_replay0", "u_replay1", "u_phase_table"};
  localparam int MACRO_WIDTH [7] = '{32, 32, 32, 32, 64, 64, 16};

  // lclk edges from the rise of mbist_run to the one that sets mbist_done:
  // two synchronizer stages, the hold and BIST_EN cycles, 5,120 operations,
  // four drain cycles and the release of BIST_EN
  localparam int TEST_CYCLES = 5129;

  // ---------------------------------------------------------------
  // Fault kinds
  // ---------------------------------------------------------------
  typedef enum int {
    NO_FAULT,
    STUCK,           // bit of one word held at value
    NO_RISE,         // bit of one word never goes from 0 to 1
    NO_FALL,         // bit of one word never goes from 1 to 0
    WRITE_ALIAS,     // a write of address also writes other_address
    READ_ALIAS,      // a read of address returns the word of other_address
    RISE_INVERTS,    // a rise of bit inverts bit + 1 of the same word
    RISE_FORCES      // a rise of bit forces bit + 1 of the same word to value
  } fault_kind_t;

  string       case_name;
  fault_kind_t kind;
  int          macro;
  int          address;
  int          other_address;
  int          bit_index;
  logic        value;
  logic [6:0]  expected_fail;

  // Named cases
  // Each alias joins two addresses of the same parity, so that the
  // checkerboard cannot find it and only the order of the march does.
  task automatic choose_case(string name);
    kind          = NO_FAULT;
    macro         = STAGE0;
    address       = 0;
    other_address = 0;
    bit_index     = 0;
    value         = 1'b0;
    case (name)
      "clean":             ;
      "stage_sa0":         begin kind = STUCK;        macro = STAGE1;      address = 'h5A; bit_index = 17; value = 1'b0; end
      "stage_sa1":         begin kind = STUCK;        macro = STAGE3;      address = 'hC3; bit_index = 31; value = 1'b1; end
      "stage_address":     begin kind = WRITE_ALIAS;  macro = STAGE0;      address = 'h21; other_address = 'hA1; end
      "stage_transition":  begin kind = NO_RISE;      macro = STAGE2;      address = 'h7F; bit_index = 0; end
      "stage_coupling":    begin kind = RISE_INVERTS; macro = STAGE1;      address = 'h10; bit_index = 6; end
      "replay_sa0":        begin kind = STUCK;        macro = REPLAY0;     address = 'hE4; bit_index = 63; value = 1'b0; end
      "replay_sa1":        begin kind = STUCK;        macro = REPLAY1;     address = 'h01; bit_index = 32; value = 1'b1; end
      "replay_address":    begin kind = READ_ALIAS;   macro = REPLAY1;     address = 'h40; other_address = 'hC0; end
      "replay_transition": begin kind = NO_FALL;      macro = REPLAY0;     address = 'h88; bit_index = 40; end
      "replay_coupling":   begin kind = RISE_FORCES;  macro = REPLAY1;     address = 'h33; bit_index = 20; value = 1'b1; end
      "table_sa0":         begin kind = STUCK;        macro = PHASE_TABLE; address = 'h80; bit_index = 8; value = 1'b0; end
      "table_sa1":         begin kind = STUCK;        macro = PHASE_TABLE; address = 'h0F; bit_index = 0; value = 1'b1; end
      "table_address":     begin kind = WRITE_ALIAS;  macro = PHASE_TABLE; address = 'hF0; other_address = 'h10; end
      "table_transition":  begin kind = NO_FALL;      macro = PHASE_TABLE; address = 'h3C; bit_index = 4; end
      "table_coupling":    begin kind = RISE_FORCES;  macro = PHASE_TABLE; address = 'hA5; bit_index = 7; value = 1'b0; end
      "table_unused_bits": begin kind = STUCK;        macro = PHASE_TABLE; address = 'h66; bit_index = 12; value = 1'b1; end
      default: begin
        $display("mbist: %s FAIL unknown case", name);
        $finish;
      end
    endcase
  endtask

  // ---------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------
  logic cclk = 0;
  logic lclk = 0;
  logic sclk = 0;
  logic cclk_rst_n = 0;
  logic lclk_rst_n = 0;
  logic sclk_rst_n = 0;
  logic mbist_run = 0;
  wire  mbist_done;
  wire  [6:0] mbist_fail;

  always #3.63635 cclk = !cclk;
  always #4.0 lclk = !lclk;
  always #5.0 sclk = !sclk;

  nooksack_dll dut (
    .cclk             (cclk),
    .lclk             (lclk),
    .sclk             (sclk),
    .tclk             (1'b0),
    .cclk_rst_n       (cclk_rst_n),
    .lclk_rst_n       (lclk_rst_n),
    .sclk_rst_n       (sclk_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (),
    .mbist_run        (mbist_run),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .pipe_rx_data     (128'd0),
    .pipe_rx_datak    (16'd0),
    .pipe_rx_valid    (4'd0),
    .pipe_rx_status   (12'd0),
    .pipe_phy_link_up (1'b0),
    .pipe_tx_data     (),
    .pipe_tx_datak    (),
    .pipe_retrain     (),
    .tl_tx_data       (128'd0),
    .tl_tx_valid      (1'b0),
    .tl_tx_ready      (),
    .tl_tx_room       (),
    .tl_tx_sop        (1'b0),
    .tl_tx_eop        (1'b0),
    .tl_tx_vc         (1'b0),
    .tl_rx_data       (),
    .tl_rx_valid      (),
    .tl_rx_ready      (1'b1),
    .tl_rx_sop        (),
    .tl_rx_eop        (),
    .tl_rx_vc         (),
    .tl_rx_discard    (),
    .tl_fc_valid      (1'b0),
    .tl_fc_vc         (1'b0),
    .tl_fc_type       (2'd0),
    .tl_fc_data       (5'd0),
    .tl_dl_up         (),
    .tl_vc_up         (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hburst       (3'd0),
    .ahb_hprot        (4'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (),
    .ahb_hreadyout    (),
    .ahb_hresp        (),
    .ahb_irq          (),
    .sample_in        (272'd0),
    .sample_out       ()
  );

  // ---------------------------------------------------------------
  // Access to the arrays of the kit's models
  // ---------------------------------------------------------------
  function automatic logic [63:0] word(int index, int at);
    case (index)
      STAGE0:      return 64'(dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at]);
      STAGE1:      return 64'(dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at]);
      STAGE2:      return 64'(dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at]);
      STAGE3:      return 64'(dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at]);
      REPLAY0:     return dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at];
      REPLAY1:     return dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at];
      default:     return 64'(dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at]);
    endcase
  endfunction

  task automatic store(int index, int at, logic [63:0] data);
    case (index)
      STAGE0:      dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at] = data[31:0];
      STAGE1:      dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at] = data[31:0];
      STAGE2:      dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at] = data[31:0];
      STAGE3:      dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[at] = data[31:0];
      REPLAY0:     dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at] = data;
      REPLAY1:     dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at] = data;
      default:     dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[at] = data[15:0];
    endcase
  endtask

  // Operation that the macro will take at the next clock edge, as its
  // BIST multiplexers present it. Staging writes on port A and reads on B.
  function automatic logic writes_at(int index, int at);
    case (index)
      STAGE0:  return dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
                   && dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX == 8'(at);
      STAGE1:  return dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
                   && dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX == 8'(at);
      STAGE2:  return dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
                   && dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX == 8'(at);
      STAGE3:  return dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX
                   && dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX
                   && dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX == 8'(at);
      REPLAY0: return dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
      REPLAY1: return dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
      default: return dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
    endcase
  endfunction

  function automatic logic reads_at(int index, int at);
    case (index)
      STAGE0:  return dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
                   && dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX
                   && !dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
                   && dut.u_stage0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX == 8'(at);
      STAGE1:  return dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
                   && dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX
                   && !dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
                   && dut.u_stage1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX == 8'(at);
      STAGE2:  return dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
                   && dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX
                   && !dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
                   && dut.u_stage2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX == 8'(at);
      STAGE3:  return dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX
                   && dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX
                   && !dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.B_WEN_MUX
                   && dut.u_stage3.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX == 8'(at);
      REPLAY0: return dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.REN_MUX
                   && !dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_replay0.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
      REPLAY1: return dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.REN_MUX
                   && !dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_replay1.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
      default: return dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.MEN_MUX
                   && dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.REN_MUX
                   && !dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.WEN_MUX
                   && dut.u_phase_table.u_macro.i_SRAM_1P_behavioral_bm_bist.ADDR_MUX == 8'(at);
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Planted fault
  // ---------------------------------------------------------------
  // Every macro takes its operations on the rising lclk edge, so the fault
  // acts on the array at the falling edge, after a write and before the
  // next read. The aliases look at the operation that the macro will take
  // at the next edge. A read alias puts the other word in place for that
  // edge and restores the own word at the falling edge after it.
  logic        planted = 0;
  logic        write_pending = 0;
  logic        read_pending = 0;
  logic        last_bit = 0;
  logic [63:0] own_word = '0;
  int          fault_events = 0;

  always @(negedge lclk) begin
    if (planted) begin
      logic [63:0] data;

      if (kind == READ_ALIAS && read_pending && !write_pending) begin
        store(macro, address, own_word);
      end

      data = word(macro, address);
      case (kind)
        STUCK: begin
          if (data[bit_index] != value) begin
            data[bit_index] = value;
            store(macro, address, data);
            fault_events++;
          end
        end
        NO_RISE: begin
          if (!last_bit && data[bit_index]) begin
            data[bit_index] = 1'b0;
            store(macro, address, data);
            fault_events++;
          end
        end
        NO_FALL: begin
          if (last_bit && !data[bit_index]) begin
            data[bit_index] = 1'b1;
            store(macro, address, data);
            fault_events++;
          end
        end
        RISE_INVERTS, RISE_FORCES: begin
          if (!last_bit && data[bit_index]) begin
            data[bit_index + 1] = (kind == RISE_INVERTS) ? !data[bit_index + 1] : value;
            store(macro, address, data);
            fault_events++;
          end
        end
        WRITE_ALIAS: begin
          if (write_pending) begin
            store(macro, other_address, data);
            fault_events++;
          end
        end
        default: ;
      endcase
      last_bit      = data[bit_index];
      write_pending = writes_at(macro, address);
      read_pending  = reads_at(macro, address);

      if (kind == READ_ALIAS && read_pending) begin
        own_word = data;
        store(macro, address, word(macro, other_address));
        fault_events++;
      end
    end
  end

  // ---------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------
  int   errors = 0;
  int   lclk_cycles = 0;
  int   done_cycle = -1;

  // Result as it stood while mbist_done was high
  logic [6:0] mbist_fail_seen = 7'd0;

  always @(posedge lclk) begin
    if (mbist_done) begin
      mbist_fail_seen <= mbist_fail;
    end
  end

  task automatic error(string text);
    errors++;
    $display("mbist: %s MISMATCH %s", case_name, text);
  endtask

  always @(posedge lclk) begin
    if (mbist_run) begin
      lclk_cycles++;
    end
  end

  always @(posedge mbist_done) begin
    if (mbist_run && done_cycle < 0) begin
      done_cycle = lclk_cycles;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge lclk);
  endtask

  // Checkerboard of the last w0, left in every good macro
  task automatic check_contents();
    for (int index = 0; index < 7; index++) begin
      int bad = 0;

      for (int at = 0; at < 256; at++) begin
        logic [63:0] pattern;

        for (int b = 0; b < 64; b++) begin
          pattern[b] = b[0] ^ at[0];
        end
        pattern &= (64'd1 << MACRO_WIDTH[index]) - 64'd1;
        if (word(index, at) !== pattern) begin
          if (bad == 0) begin
            error($sformatf("%s word %0d holds %h after the test, %h expected", MACRO_NAME[index], at,
                            word(index, at), pattern));
          end
          bad++;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "clean";
    end
    choose_case(case_name);
    // Phase-table bits 15:9 are left out of the compare
    expected_fail = (kind == NO_FAULT || case_name == "table_unused_bits") ? 7'd0 : 7'(1 << macro);

    // Overrides for a single run
    void'($value$plusargs("address=%d", address));
    void'($value$plusargs("bit=%d", bit_index));
    void'($value$plusargs("expect=%h", expected_fail));
    if (address < 0 || address > 255 || bit_index < 0
        || bit_index + ((kind == RISE_INVERTS || kind == RISE_FORCES) ? 1 : 0) >= MACRO_WIDTH[macro]) begin
      $display("mbist: %s FAIL address %0d or bit %0d outside %s", case_name, address, bit_index,
               MACRO_NAME[macro]);
      $finish;
    end
    planted = (kind != NO_FAULT);

    // Reset, with cclk held in reset and the link down
    wait_cycles(20);
    lclk_rst_n = 1'b1;
    sclk_rst_n = 1'b1;
    wait_cycles(20);
    if (mbist_done !== 1'b0 || mbist_fail !== 7'd0) begin
      error($sformatf("idle outputs done %b fail %b", mbist_done, mbist_fail));
    end

    // Test
    // The request rises half a cycle before an lclk edge, so the count has
    // no synchronizer uncertainty and must be exact.
    mbist_run = 1'b1;
    while (!mbist_done && lclk_cycles < TEST_CYCLES + 200) begin
      @(negedge lclk);
    end
    if (!mbist_done) begin
      error($sformatf("mbist_done low %0d cycles after mbist_run", lclk_cycles));
    end else if (done_cycle != TEST_CYCLES) begin
      error($sformatf("mbist_done after %0d cycles, %0d expected", done_cycle, TEST_CYCLES));
    end
    $display("FIGURE mbist_cycles %0d", done_cycle);

    // Result held while mbist_run stays high
    repeat (16) begin
      if (mbist_done !== 1'b1 || mbist_fail !== expected_fail) begin
        error($sformatf("done %b fail %b, fail %b expected", mbist_done, mbist_fail, expected_fail));
        break;
      end
      @(negedge lclk);
    end
    if (kind == NO_FAULT) begin
      check_contents();
    end

    // Return to functional use
    mbist_run = 1'b0;
    wait_cycles(8);
    if (mbist_done !== 1'b0 || mbist_fail !== 7'd0) begin
      error($sformatf("outputs done %b fail %b after mbist_run fell", mbist_done, mbist_fail));
    end

    // A fault that never acted was not tested
    if (kind != NO_FAULT && fault_events == 0) begin
      error($sformatf("the fault in %s never acted", MACRO_NAME[macro]));
    end

    if (errors == 0) begin
      $display("mbist: %s PASS %s mbist_fail %b cycles %0d fault events %0d", case_name,
               (kind == NO_FAULT) ? "no fault" : MACRO_NAME[macro], mbist_fail_seen, done_cycle,
               fault_events);
    end else begin
      $display("mbist: %s FAIL %0d mismatches", case_name, errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("mbist: %s FAIL watchdog", case_name);
    $finish;
  end

endmodule
