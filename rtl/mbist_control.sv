// ---------------------------------------------------------------
// mbist_control.sv  March C- memory test of the seven SRAMs
// ---------------------------------------------------------------
module mbist_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Request and start conditions, asynchronous
  input  logic         mbist_run,
  input  logic         cclk_rst_n,
  input  logic         pipe_phy_link_up,

  // Result and functional hold
  output logic         mbist_done,
  output logic [6:0]   mbist_fail,
  output logic         func_hold,

  // Staging row, written through port A and read through port B
  output logic         stage_bist_enable,
  output logic         stage_bist_write,
  output logic         stage_bist_read,
  output logic [7:0]   stage_bist_address,
  output logic [1:0]   stage_bist_data,
  output logic         stage_read_strobe,
  input  logic [127:0] stage_read_q,

  // Replay row
  output logic         replay_bist_enable,
  output logic         replay_bist_write,
  output logic         replay_bist_read,
  output logic [7:0]   replay_bist_address,
  output logic [1:0]   replay_bist_data,
  output logic         replay_read_strobe,
  input  logic [127:0] replay_read_q,

  // Phase table
  output logic         table_bist_enable,
  output logic         table_bist_write,
  output logic         table_bist_read,
  output logic [7:0]   table_bist_address,
  output logic [1:0]   table_bist_data,
  output logic         table_read_strobe,
  input  logic [8:0]   table_read_q
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [3:0] {
    IDLE,
    REFUSE,
    HOLD,
    MARCH,
    DRAIN,
    RELEASE,
    DONE,
    STOP,
    EXIT
  } state_t;

  // ---------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------
  logic run_synced;
  logic cclk_running;
  logic link_up;

  sync_2ff u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_synced)
  );

  // Both start conditions reset to the refusing value
  sync_2ff #(.RESET_VALUE(1'b1)) u_cclk_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cclk_rst_n),
    .q     (cclk_running)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pipe_phy_link_up),
    .q     (link_up)
  );

  // ---------------------------------------------------------------
  // Test state
  // ---------------------------------------------------------------
  state_t     state;
  state_t     state_next;
  logic       march_last;
  logic [1:0] drain_count;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (run_synced && !cclk_running && !link_up) begin
          state_next = HOLD;
        end else if (run_synced) begin
          state_next = REFUSE;
        end
      end
      REFUSE:  if (!run_synced) state_next = IDLE;
      HOLD:    state_next = run_synced ? MARCH : IDLE;
      MARCH: begin
        if (!run_synced) begin
          state_next = STOP;
        end else if (march_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!run_synced) begin
          state_next = EXIT;
        end else if (drain_count == 2'(DRAIN_CYCLES - 1)) begin
          state_next = RELEASE;
        end
      end
      RELEASE: state_next = run_synced ? DONE : IDLE;
      DONE:    if (!run_synced) state_next = IDLE;
      STOP:    state_next = EXIT;
      EXIT:    state_next = IDLE;
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      func_hold  <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      state      <= state_next;
      func_hold  <= (state_next != IDLE) & (state_next != REFUSE);
      mbist_done <= (state_next == DONE) | (state_next == REFUSE);
    end
  end

  // ---------------------------------------------------------------
  // Sequencer clock
  // ---------------------------------------------------------------
  logic test_clock;
  logic test_active;

  assign test_active = run_synced | (state != IDLE);

  clock_gate u_test_gate (
    .clk     (clk),
    .enable  (test_active),
    .scan_en (scan_en),
    .gclk    (test_clock)
  );

  // ---------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------
  // Elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0)
  // up(r0). Background 0 is solid and 1 is the checkerboard.
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       issue;
  logic       paired;
  logic       downward;
  logic       next_downward;
  logic       element_end;
  logic       address_end;
  logic       op_write;
  logic       op_read;
  logic       op_value;
  logic [1:0] op_data;

  assign issue         = (state == MARCH) & run_synced;
  assign paired        = (element != 3'd0) & (element != 3'(LAST_ELEMENT));
  assign downward      = (element == 3'd3) | (element == 3'd4);
  assign next_downward = (element == 3'd2) | (element == 3'd3);
  assign address_end   = downward ? (address == 8'd0) : (address == 8'd255);
  assign element_end   = address_end & (second | ~paired);
  assign march_last    = background & (element == 3'(LAST_ELEMENT)) & address_end;

  assign op_write = (element == 3'd0) | second;
  assign op_read  = (element != 3'd0) & ~second;
  assign op_value = paired & (second ^ ~element[0]);
  assign op_data  = {op_value ^ (background & ~address[0]), op_value ^ (background & address[0])};

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 8'd0;
    end else if (!issue) begin
      background <= 1'b0;
      element    <= 3'd0;
      second     <= 1'b0;
      address    <= 8'd0;
    end else if (paired && !second) begin
      second <= 1'b1;
    end else if (element_end) begin
      second  <= 1'b0;
      address <= {8{next_downward}};
      if (element == 3'(LAST_ELEMENT)) begin
        element    <= 3'd0;
        background <= ~background;
      end else begin
        element <= element + 3'd1;
      end
    end else begin
      second  <= 1'b0;
      address <= downward ? address - 8'd1 : address + 8'd1;
    end
  end

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 2'd0;
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= 2'd0;
    end
  end

  // ---------------------------------------------------------------
  // Row registers
  // ---------------------------------------------------------------
  // One copy per macro row, placed beside it, which keep holds apart in
  // synthesis. BIST_EN follows the state alone, so it changes only in a
  // cycle without an operation. Read data is on the macro outputs one cycle
  // after the row register, so the strobe opens the read-data register gate
  // in that cycle.
  //
  // Only the counters and the expected data sit behind the gate. The rows,
  // strobes and compare valid bits run on the free clock, so they are also
  // cleared in a simulation that starts with the reset already low.
  logic row_enable;
  logic row_write;
  logic row_read;

  assign row_enable = (state_next == MARCH) | (state_next == DRAIN) | (state_next == STOP);
  assign row_write  = issue & op_write;
  assign row_read   = issue & op_read;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bist_enable  <= 1'b0;
      stage_bist_write   <= 1'b0;
      stage_bist_read    <= 1'b0;
      stage_bist_address <= 8'd0;
      stage_bist_data    <= 2'd0;
      stage_read_strobe  <= 1'b0;
    end else begin
      stage_bist_enable  <= row_enable;
      stage_bist_write   <= row_write;
      stage_bist_read    <= row_read;
      stage_bist_address <= address;
      stage_bist_data    <= op_data;
      stage_read_strobe  <= stage_bist_read;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_bist_enable  <= 1'b0;
      replay_bist_write   <= 1'b0;
      replay_bist_read    <= 1'b0;
      replay_bist_address <= 8'd0;
      replay_bist_data    <= 2'd0;
      replay_read_strobe  <= 1'b0;
    end else begin
      replay_bist_enable  <= row_enable;
      replay_bist_write   <= row_write;
      replay_bist_read    <= row_read;
      replay_bist_address <= address;
      replay_bist_data    <= op_data;
      replay_read_strobe  <= replay_bist_read;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_bist_enable  <= 1'b0;
      table_bist_write   <= 1'b0;
      table_bist_read    <= 1'b0;
      table_bist_address <= 8'd0;
      table_bist_data    <= 2'd0;
      table_read_strobe  <= 1'b0;
    end else begin
      table_bist_enable  <= row_enable;
      table_bist_write   <= row_write;
      table_bist_read    <= row_read;
      table_bist_address <= address;
      table_bist_data    <= op_data;
      table_read_strobe  <= table_bist_read;
    end
  end

  // ---------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------
  // Expected value follows the read through row register, strobe and
  // read-data register. The valid bits are a copy of the row and strobe
  // registers, kept beside the compare.
  logic       read_issued;
  logic       read_strobed;
  logic       check_valid;
  logic [1:0] issued_data;
  logic [1:0] strobed_data;
  logic [1:0] check_data;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_strobed <= 1'b0;
      check_valid  <= 1'b0;
    end else begin
      read_issued  <= row_read;
      read_strobed <= read_issued;
      check_valid  <= read_strobed;
    end
  end

  always_ff @(posedge test_clock or negedge rst_n) begin
    if (!rst_n) begin
      issued_data  <= 2'd0;
      strobed_data <= 2'd0;
      check_data   <= 2'd0;
    end else begin
      issued_data  <= op_data;
      strobed_data <= issued_data;
      check_data   <= strobed_data;
    end
  end

  logic [127:0] stage_difference;
  logic [127:0] replay_difference;
  logic [8:0]   table_difference;
  logic [6:0]   mismatch;
  logic [6:0]   mismatch_next;

  assign stage_difference  = stage_read_q ^ {64{check_data}};
  assign replay_difference = replay_read_q ^ {64{check_data}};
  assign table_difference  = table_read_q ^ {check_data[0], {4{check_data}}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      mismatch_next[i] = check_valid & (|stage_difference[32*i +: 32]);
    end
    for (int i = 0; i < 2; i++) begin
      mismatch_next[4 + i] = check_valid & (|replay_difference[64*i +: 64]);
    end
    mismatch_next[6] = check_valid & (|table_difference);
  end

  // The fail bits are the outputs and collect only during the march and
  // its drain, so a compare left over from an aborted test never reaches
  // them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch   <= 7'd0;
      mbist_fail <= 7'd0;
    end else begin
      mismatch <= mismatch_next;
      if (state_next == REFUSE) begin
        mbist_fail <= 7'h7f;
      end else if ((state == MARCH) || (state == DRAIN)) begin
        mbist_fail <= mbist_fail | mismatch;
      end else if ((state_next != RELEASE) && (state_next != DONE)) begin
        mbist_fail <= 7'd0;
      end
    end
  end

endmodule
