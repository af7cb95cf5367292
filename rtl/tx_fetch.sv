// ---------------------------------------------------------------
// tx_fetch.sv  Staging reads, fetch stream, release and drain
// ---------------------------------------------------------------
module tx_fetch
  import dll_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_active,

  // Grant from tx_arbiter, combinational in the grant cycle
  input  logic         grant,
  input  logic [2:0]   grant_queue,
  input  logic [7:0]   grant_start,
  input  logic [4:0]   grant_beats,
  input  logic [1:0]   grant_dwords,

  // Commit and cancel to tx_arbiter
  input  logic         replay_cancel,
  output logic         commit,
  output logic         cancel,
  output logic         grant_stop,

  // Fetch stream
  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [127:0] fetch_data,
  output logic         fetch_sop,
  output logic         fetch_eop,
  output logic [2:0]   fetch_dwords,

  // Staging read port
  output logic         stage_read_enable,
  output logic [7:0]   stage_read_address,
  input  logic [127:0] stage_read_data,

  // Freed space and drain handshake with cclk
  output logic [5:0]   free_advance,
  input  logic         drain_request,
  output logic         drain_done,
  output logic         read_clear,
  input  logic [5:0]   desc_write_zero,

  // Memory test read strobe
  input  logic         stage_read_strobe
);

  localparam int CLEAR_MARGIN = 3;

  function automatic logic [7:0] region_next(input logic [7:0] address, input logic [2:0] queue);
    logic [7:0] base;
    logic [7:0] last;
    base = 8'd0;
    last = 8'd0;
    for (int q = 0; q < QUEUES; q++) begin
      if (queue == 3'(q)) begin
        base = region_base(q);
        last = region_base(q) + region_size(q) - 8'd1;
      end
    end
    return (address == last) ? base : address + 8'd1;
  endfunction

  // ---------------------------------------------------------------
  // Drain handshake
  // ---------------------------------------------------------------

  // tx_fetch owns the lclk side of the drain because it knows when the
  // committed TLP has left.
  typedef enum logic [2:0] {
    HOLD,
    RUN,
    DRAIN,
    CLEAR,
    DONE
  } drain_state_t;

  drain_state_t state;
  drain_state_t state_next;
  logic [1:0]   clear_count;
  logic         request_synced;
  logic         committed_open;
  logic         drain_cancel;
  logic         abort;
  logic         flush;
  logic         issue_flush;

  // Local copy of link_active. The shared register drives every transmit
  // unit, so each unit takes its own copy, which keep holds apart from the
  // other copies in synthesis.
  logic link_up;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= link_active;
    end
  end

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drain_request),
    .q     (request_synced)
  );

  assign abort        = (state == DRAIN) & ~link_up;
  assign drain_cancel = (state == DRAIN) & (abort | (~committed_open & ~commit));

  always_comb begin
    state_next = state;
    case (state)
      HOLD:    if (request_synced) state_next = CLEAR;
      RUN:     if (request_synced) state_next = DRAIN;
      DRAIN:   if (drain_cancel) state_next = CLEAR;
      CLEAR:   if (clear_count == 2'(CLEAR_MARGIN)) state_next = DONE;
      DONE: begin
        if (!request_synced && (&desc_write_zero)) begin
          state_next = RUN;
        end else if (!request_synced) begin
          state_next = HOLD;
        end
      end
      default: state_next = HOLD;
    endcase
  end

  // drain_done crosses to cclk, so it comes straight from a register.
  // grant_stop and read_clear are decoded from the next state into
  // registers of their own, because both lead into the grant path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= HOLD;
      grant_stop  <= 1'b1;
      read_clear  <= 1'b1;
      drain_done  <= 1'b0;
      clear_count <= 2'd0;
    end else begin
      state       <= state_next;
      grant_stop  <= (state_next != RUN);
      read_clear  <= (state_next == HOLD) | (state_next == CLEAR) | (state_next == DONE);
      drain_done  <= (state_next == DONE);
      clear_count <= (state == CLEAR) ? clear_count + 2'd1 : 2'd0;
    end
  end

  // Copy of read_clear for the address side, which keep holds apart so
  // that its fanout stays off the data stages and the port
  logic issue_clear;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_clear <= 1'b1;
    end else begin
      issue_clear <= (state_next == HOLD) | (state_next == CLEAR) | (state_next == DONE);
    end
  end

  assign cancel      = replay_cancel | drain_cancel;
  assign flush       = cancel | read_clear;
  assign issue_flush = replay_cancel | issue_clear;

  // ---------------------------------------------------------------
  // Read pipeline: address queue, SRAM, data register
  // ---------------------------------------------------------------

  // The SRAM output holds while no read is issued, so it serves as the
  // middle stage. fetch_ready from tx_lcrc reaches only the read enable,
  // the head of the address queue and the data stages. The address
  // generator sees registers alone, because the queue has a spare entry
  // that takes one more address while the head waits.
  //
  // A drain cancel clears only the data stages in its own cycle. The
  // address side is cleared one cycle later by issue_clear, which always
  // follows, and the reads it issues in between are discarded.
  logic       a_valid;
  logic       a_sop;
  logic       a_eop;
  logic [1:0] a_dwords;
  logic [2:0] a_queue;
  logic       s_valid;
  logic       s_sop;
  logic       s_eop;
  logic [1:0] s_dwords;
  logic [2:0] s_queue;
  logic [2:0] o_queue;

  logic       spare_valid;
  logic [7:0] spare_address;
  logic       spare_sop;
  logic       spare_eop;
  logic [1:0] spare_dwords;
  logic [2:0] spare_queue;

  logic       o_take;
  logic       o_free;
  logic       s_move;
  logic       s_free;
  logic       block_sop;
  logic       s_ready;
  logic       read_direct;
  logic       read_after;
  logic       head_open;

  assign block_sop         = grant_stop;
  assign o_take            = fetch_valid & fetch_ready;
  assign commit            = o_take & fetch_sop;
  assign o_free            = ~fetch_valid | fetch_ready;
  assign s_ready           = s_valid & ~(block_sop & s_sop) & ~issue_flush;
  assign s_move            = s_ready & o_free;
  assign s_free            = ~s_valid | s_move;
  assign read_direct       = a_valid & ~s_valid & ~issue_flush;
  assign read_after        = a_valid & s_ready;
  assign stage_read_enable = read_direct | (read_after & o_free);
  assign head_open         = ~a_valid | stage_read_enable;

  // ---------------------------------------------------------------
  // Address generation
  // ---------------------------------------------------------------

  logic       gen_valid;
  logic [7:0] gen_address;
  logic [4:0] gen_left;
  logic [2:0] gen_queue;
  logic [4:0] gen_beats;
  logic [1:0] gen_dwords;

  logic [1:0] pend_valid;
  logic       pend_read;
  logic       pend_write;
  logic       pend_head;
  logic [2:0] pend_queue  [2];
  logic [7:0] pend_start  [2];
  logic [4:0] pend_beats  [2];
  logic [1:0] pend_dwords [2];

  logic       source_gen;
  logic       source_pend;
  logic       source_grant;
  logic       issue_slot;
  logic       issue;
  logic       issue_queued;
  logic [7:0] issue_address;
  logic [2:0] issue_queue;
  logic [4:0] issue_beats;
  logic [1:0] issue_dwords;
  logic       issue_eop;
  logic       grant_direct;

  assign pend_head    = pend_valid[pend_read];
  assign source_gen   = gen_valid;
  assign source_pend  = ~gen_valid & pend_head;
  assign source_grant = ~gen_valid & ~pend_head & grant;
  assign issue_queued = gen_valid | pend_head;
  assign issue_slot   = ~issue_flush & ~spare_valid;
  assign issue        = issue_slot & (issue_queued | grant);
  assign grant_direct = issue & source_grant;

  always_comb begin
    if (source_gen) begin
      issue_address = region_next(gen_address, gen_queue);
      issue_queue   = gen_queue;
      issue_beats   = gen_beats;
      issue_dwords  = gen_dwords;
      issue_eop     = (gen_left == 5'd2);
    end else if (source_pend) begin
      issue_address = pend_start[pend_read];
      issue_queue   = pend_queue[pend_read];
      issue_beats   = pend_beats[pend_read];
      issue_dwords  = pend_dwords[pend_read];
      issue_eop     = (pend_beats[pend_read] == 5'd1);
    end else begin
      issue_address = grant_start;
      issue_queue   = grant_queue;
      issue_beats   = grant_beats;
      issue_dwords  = grant_dwords;
      issue_eop     = (grant_beats == 5'd1);
    end
  end

  // The generator fields load in every issue slot, so the grant reaches
  // only gen_valid. With nothing to issue they take unused values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_valid   <= 1'b0;
      gen_address <= 8'd0;
      gen_left    <= 5'd0;
      gen_queue   <= 3'd0;
      gen_beats   <= 5'd0;
      gen_dwords  <= 2'd0;
    end else if (issue_flush) begin
      gen_valid <= 1'b0;
    end else if (issue_slot) begin
      gen_valid   <= (issue_queued | grant) & ~issue_eop;
      gen_address <= issue_address;
      gen_queue   <= issue_queue;
      gen_beats   <= issue_beats;
      gen_dwords  <= issue_dwords;
      // gen_left counts the beats left plus one, so the count of a new
      // grant is loaded without a decrement on the grant path
      if (source_gen) begin
        gen_left <= gen_left - 5'd1;
      end else begin
        gen_left <= issue_beats;
      end
    end
  end

  // Grants waiting for the address generator, in a ring of two slots.
  // A free slot takes the grant fields in every cycle, so the late grant
  // and issue decisions move only the valid bits and the pointers. The
  // arbiter holds at most two uncommitted grants, so a grant always finds
  // the write slot free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        pend_queue[i]  <= 3'd0;
        pend_start[i]  <= 8'd0;
        pend_beats[i]  <= 5'd0;
        pend_dwords[i] <= 2'd0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (!pend_valid[i]) begin
          pend_queue[i]  <= grant_queue;
          pend_start[i]  <= grant_start;
          pend_beats[i]  <= grant_beats;
          pend_dwords[i] <= grant_dwords;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 2'b00;
      pend_read  <= 1'b0;
      pend_write <= 1'b0;
    end else if (issue_flush) begin
      pend_valid <= 2'b00;
      pend_read  <= 1'b0;
      pend_write <= 1'b0;
    end else begin
      if (issue && source_pend) begin
        pend_valid[pend_read] <= 1'b0;
        pend_read             <= ~pend_read;
      end
      if (grant && !grant_direct) begin
        pend_valid[pend_write] <= 1'b1;
        pend_write             <= ~pend_write;
      end
    end
  end

  // ---------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------

  // Address queue: head register and spare entry. The spare takes the
  // issue fields in every cycle while it is empty, and the head loads from
  // the spare or the issue fields, so the late read enable only selects.
  logic       head_valid_next;
  logic [7:0] head_address_next;
  logic       head_sop_next;
  logic       head_eop_next;
  logic [1:0] head_dwords_next;
  logic [2:0] head_queue_next;

  always_comb begin
    if (spare_valid) begin
      head_valid_next   = 1'b1;
      head_address_next = spare_address;
      head_sop_next     = spare_sop;
      head_eop_next     = spare_eop;
      head_dwords_next  = spare_dwords;
      head_queue_next   = spare_queue;
    end else begin
      head_valid_next   = issue;
      head_address_next = issue_address;
      head_sop_next     = ~source_gen;
      head_eop_next     = issue_eop;
      head_dwords_next  = issue_dwords;
      head_queue_next   = issue_queue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid            <= 1'b0;
      stage_read_address <= 8'd0;
      a_sop              <= 1'b0;
      a_eop              <= 1'b0;
      a_dwords           <= 2'd0;
      a_queue            <= 3'd0;
      spare_valid        <= 1'b0;
    end else if (issue_flush) begin
      a_valid     <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_open) begin
      a_valid            <= head_valid_next;
      stage_read_address <= head_address_next;
      a_sop              <= head_sop_next;
      a_eop              <= head_eop_next;
      a_dwords           <= head_dwords_next;
      a_queue            <= head_queue_next;
      spare_valid        <= 1'b0;
    end else if (issue) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_address <= 8'd0;
      spare_sop     <= 1'b0;
      spare_eop     <= 1'b0;
      spare_dwords  <= 2'd0;
      spare_queue   <= 3'd0;
    end else if (!spare_valid) begin
      spare_address <= issue_address;
      spare_sop     <= ~source_gen;
      spare_eop     <= issue_eop;
      spare_dwords  <= issue_dwords;
      spare_queue   <= issue_queue;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_valid  <= 1'b0;
      s_sop    <= 1'b0;
      s_eop    <= 1'b0;
      s_dwords <= 2'd0;
      s_queue  <= 3'd0;
    end else if (flush) begin
      s_valid <= 1'b0;
    end else if (s_free) begin
      s_valid <= stage_read_enable;
      if (stage_read_enable) begin
        s_sop    <= a_sop;
        s_eop    <= a_eop;
        s_dwords <= a_dwords;
        s_queue  <= a_queue;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      fetch_sop    <= 1'b0;
      fetch_eop    <= 1'b0;
      fetch_dwords <= 3'd4;
      o_queue      <= 3'd0;
    end else if (flush) begin
      fetch_valid <= 1'b0;
    end else if (o_free) begin
      fetch_valid <= s_move;
      if (s_move) begin
        fetch_sop    <= s_sop;
        fetch_eop    <= s_eop;
        fetch_dwords <= s_eop ? {1'b0, s_dwords} + 3'd1 : 3'd4;
        o_queue      <= s_queue;
      end
    end
  end

  // Read data goes straight from the SRAM into the gated output register.
  // The memory test opens the gate with its own strobe to compare there.
  logic data_clock;
  logic data_enable;

  assign data_enable = s_move | stage_read_strobe;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_enable),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    fetch_data <= stage_read_data;
  end

  // Committed TLP still streaming
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_open <= 1'b0;
    end else if (abort | read_clear) begin
      committed_open <= 1'b0;
    end else if (o_take) begin
      committed_open <= ~fetch_eop;
    end
  end

  // ---------------------------------------------------------------
  // Freed space
  // ---------------------------------------------------------------

  // The last beat taken marks a TLP that has committed and been read, so its
  // descriptor entry and staging beats go back to cclk
  always_comb begin
    free_advance = 6'd0;
    if (o_take && fetch_eop) begin
      free_advance[o_queue] = 1'b1;
    end
  end

endmodule
