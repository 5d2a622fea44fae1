// Ingress stream source

module bm_ingress_source
  import bm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [511:0] in_tdata,
  output logic [63:0]  in_tkeep,
  output logic         in_tlast,
  output logic [19:0]  in_tuser,
  output logic         in_tvalid,
  input  logic         in_tready
);

  // Settings from the test
  int gap_percent;
  int gap_max;
  longint unsigned rng;

  send_t  pending [$];
  send_t  current;
  bit     active;
  int     beat_index;
  int     wait_cycles;
  longint packets_sent;
  longint beats_sent;
  longint cycle;

  logic         valid_next;
  logic [511:0] data_next;
  logic [63:0]  keep_next;
  logic         last_next;
  logic [19:0]  user_next;

  task automatic send(input send_t packet);
    pending.push_back(packet);
  endtask

  // Queue a well-formed packet
  task automatic send_packet(input int queue, input int length);
    send_t packet;
    packet.queue = queue;
    packet.length = length;
    packet.send_beats = beats_of(length);
    packet.last_flag = 1;
    packet.stall_after = -1;
    packet.stall_cycles = 0;
    packet.gap_before = 0;
    packet.beat_gap = 0;
    packet.later_user = -1;
    pending.push_back(packet);
  endtask

  function automatic bit busy();
    return active || pending.size() != 0;
  endfunction

  function automatic int backlog();
    return pending.size() + (active ? 1 : 0);
  endfunction

  task automatic clear();
    pending.delete();
    active = 0;
    valid_next = 0;
  endtask

  // Build the beat that is offered next
  task automatic make_beat();
    data_next = rng_beat(rng);
    user_next = 20'(rng_below(rng, 1 << 20));
    keep_next = '1;
    if (beat_index == 0) user_next = {8'(current.queue), 12'(current.length)};
    else if (current.later_user >= 0) user_next = 20'(current.later_user);
    last_next = current.last_flag && (beat_index == current.send_beats - 1);
    if (beat_index == current.send_beats - 1 && current.send_beats == beats_of(current.length)
        && current.length > 0)
      keep_next = last_keep(current.length, current.send_beats);
    valid_next = 1;
  endtask

  initial begin
    gap_percent = 0;
    gap_max = 1;
    rng = rng_seed(1, 1);
    active = 0;
    beat_index = 0;
    wait_cycles = 0;
    packets_sent = 0;
    beats_sent = 0;
    cycle = 0;
    valid_next = 0;
    data_next = '0;
    keep_next = '0;
    last_next = 0;
    user_next = '0;
    in_tvalid = 0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tlast = 0;
    in_tuser = '0;
  end

  // Sample the handshake and choose the next beat
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (active && beat_index != 0) active = 0;
      valid_next = 0;
      wait_cycles = 0;
    end else begin
      if (in_tvalid && in_tready) begin
        valid_next = 0;
        beats_sent++;
        beat_index++;
        if (beat_index == current.send_beats) begin
          active = 0;
          packets_sent++;
        end else if (beat_index == current.stall_after) begin
          wait_cycles = current.stall_cycles;
        end else if (current.beat_gap > 0) begin
          wait_cycles = current.beat_gap;
        end
      end

      if (!valid_next) begin
        if (!active && pending.size() != 0) begin
          current = pending.pop_front();
          active = 1;
          beat_index = 0;
          wait_cycles = current.gap_before;
        end
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else if (active) begin
          if (gap_percent > 0 && rng_below(rng, 100) < gap_percent)
            wait_cycles = rng_below(rng, gap_max);
          else
            make_beat();
        end
      end
    end
  end

  // Drive at the falling edge
  always @(negedge clk) begin
    in_tvalid <= valid_next && rst_n;
    in_tdata <= data_next;
    in_tkeep <= keep_next;
    in_tlast <= last_next;
    in_tuser <= user_next;
  end

endmodule
