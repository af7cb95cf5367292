// ---------------------------------------------------------------
// tl_tx_driver.sv  Transaction layer transmitter on tl_tx
// ---------------------------------------------------------------
module tl_tx_driver (
  input  logic         cclk,
  input  logic         rst_n,
  output logic [127:0] tl_tx_data,
  output logic         tl_tx_valid,
  input  logic         tl_tx_ready,
  input  logic [5:0]   tl_tx_room,
  output logic         tl_tx_sop,
  output logic         tl_tx_eop,
  output logic         tl_tx_vc,
  input  logic [1:0]   tl_vc_up
);

  import pcie_tlp_pkg::*;
  import dll_model_pkg::*;

  tlp_list   queue [6];
  tlp_packet current;
  int        beat = 0;
  int        gap_percent = 0;
  int        pointer = 0;
  bit        ready_check = 0;
  longint    cycle = 0;
  int        accepted [6];
  realtime   last_sop_time [6];
  realtime   last_accept_time;
  int        ready_low_run = 0;
  int        started_without_room = 0;
  bit        stray_shown = 0;

  initial begin
    foreach (queue[q])
      queue[q] = new();
    tl_tx_data = '0;
    tl_tx_valid = 0;
    tl_tx_sop = 0;
    tl_tx_eop = 0;
    tl_tx_vc = 0;
  end

  function automatic void push(tlp_packet packet);
    queue[packet.qidx].push(packet);
  endfunction

  function automatic int backlog(int qidx);
    return queue[qidx].size();
  endfunction

  function automatic int backlog_total();
    int total;
    total = (current != null) ? 1 : 0;
    for (int q = 0; q < 6; q++)
      total += queue[q].size();
    return total;
  endfunction

  function automatic bit idle();
    return backlog_total() == 0;
  endfunction

  function automatic void drop_all();
    for (int q = 0; q < 6; q++)
      queue[q].clear();
  endfunction

  function automatic logic [127:0] beat_data(tlp_packet packet, int index);
    logic [127:0] data;
    data = '0;
    for (int i = 0; i < 16; i++)
      if (16 * index + i < packet.bytes.size())
        data[8 * i +: 8] = packet.bytes[16 * index + i];
    return data;
  endfunction

  always @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      tl_tx_valid <= 0;
      tl_tx_sop <= 0;
      tl_tx_eop <= 0;
      current = null;
      beat = 0;
      ready_low_run = 0;
      stray_shown = 0;
    end else begin
      cycle++;

      // Beat of the previous cycle
      if (tl_tx_valid && tl_tx_ready) begin
        if (tl_tx_sop) begin
          dll_model_pkg::model().tl_accepted(current);
          accepted[current.qidx]++;
          last_sop_time[current.qidx] = $realtime;
        end
        if (stray_shown)
          current.accept_time = $realtime;
        last_accept_time = $realtime;
        beat++;
        if (tl_tx_eop || stray_shown)
          current = null;
      end
      if (ready_check && !tl_tx_ready)
        ready_low_run++;
      else
        ready_low_run = 0;
      if (ready_low_run == 3)
        fail("tl_tx ready", "tl_tx_ready is low while the link is up and no reset or drain is in progress");

      // The flag sampled at this edge is the flag of the previous cycle
      if (current == null) begin
        for (int i = 0; i < 6; i++) begin
          int q;
          q = (pointer + i) % 6;
          if (queue[q].size() > 0 && tl_tx_room[q]) begin
            current = queue[q].pop();
            beat = 0;
            pointer = (q + 1) % 6;
            break;
          end
        end
      end

      // A stray beat is one beat without tl_tx_sop, its eop set by the test
      if (current != null && (tl_tx_valid && !tl_tx_ready)) begin
        // hold the presented beat
      end else if (current != null && (gap_percent == 0 || $urandom_range(99, 0) >= gap_percent)) begin
        stray_shown = current.stray;
        tl_tx_valid <= 1;
        tl_tx_data <= beat_data(current, beat);
        tl_tx_sop <= (beat == 0) && !current.stray;
        tl_tx_eop <= current.stray ? current.stray_eop : (beat == current.beats - 1);
        tl_tx_vc <= current.vc;
      end else begin
        stray_shown = 0;
        tl_tx_valid <= 0;
        tl_tx_sop <= 0;
        tl_tx_eop <= 0;
      end
    end
  end

endmodule
