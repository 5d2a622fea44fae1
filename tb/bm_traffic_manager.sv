// Traffic manager model

module bm_traffic_manager
  import bm_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,
  output logic [63:0] deq_data,
  output logic        deq_valid,
  input  logic        deq_ready
);

  // Settings from the test
  int  ready_mode;
  int  ready_percent;
  int  ready_run_min;
  int  ready_run_max;
  bit  hold_all;
  bit  hold_queue [256];
  int  only_queue;
  int  delay_max;
  bit  pick_random;
  int  return_percent;
  int  return_budget;
  int  keep_back;

  // Same-bank returns. Once hold_first descriptors have arrived, the oldest
  // held packet of the bank group that the writes use is returned, and each
  // move of the writes is followed after 0 to follow_delay_max cycles. In
  // 100 - follow_percent of the cycles the oldest packet of any group goes.
  bit  follow_writes;
  int  hold_first;
  int  follow_delay_max;
  int  follow_percent;
  int  write_group;
  int  follow_group;
  int  last_write_group;
  int  move_group [$];
  longint move_due [$];
  logic [63:0] group_fifo [4][$];
  longint      group_time [4][$];
  longint      follow_start;
  longint      follow_idle;

  // Public, so that Verilator keeps the random state between cycles instead of
  // turning it into a local that starts from zero in every clocked evaluation
  longint unsigned rng /*verilator public*/;

  // Held descriptors, per queue in arrival order
  logic [63:0] fifo_data [256][$];
  longint      fifo_time [256][$];
  logic [63:0] inject [$];
  int          stored;
  longint      received;
  longint      returned;

  bit          presenting;
  logic [63:0] present_data;
  bit          ready_next;
  int          run_left;
  longint      cycle;
  bit          armed;

  task automatic flush();
    for (int q = 0; q < 256; q++) begin
      fifo_data[q].delete();
      fifo_time[q].delete();
    end
    inject.delete();
    for (int g = 0; g < 4; g++) begin
      group_fifo[g].delete();
      group_time[g].delete();
    end
    stored = 0;
    presenting = 0;
  endtask

  task automatic release_all();
    hold_all = 0;
    only_queue = -1;
    return_budget = -1;
    keep_back = 0;
    for (int q = 0; q < 256; q++) hold_queue[q] = 0;
  endtask

  task automatic inject_desc(input logic [63:0] desc);
    inject.push_back(desc);
  endtask

  // Present at once the held descriptors of a queue whose first segment lies in
  // a block of one bank group (block bits 1:0 xor 5:4)
  task automatic release_group(input int queue, input int group);
    int index;
    index = 0;
    while (index < fifo_data[queue].size()) begin
      logic [11:0] block;
      block = fifo_data[queue][index][43:32];
      if (int'(block[1:0] ^ block[5:4]) == group) begin
        inject.push_back(fifo_data[queue][index]);
        fifo_data[queue].delete(index);
        fifo_time[queue].delete(index);
        stored--;
      end else begin
        index++;
      end
    end
  endtask

  // Present every held descriptor in turn, taking queues in a random order but
  // each queue's own descriptors in arrival order
  task automatic release_stock();
    int queues [$];
    for (int q = 0; q < 256; q++)
      if (fifo_data[q].size() != 0) queues.push_back(q);
    while (queues.size() != 0) begin
      int index;
      int queue;
      index = rng_below(rng, queues.size());
      queue = queues[index];
      inject.push_back(fifo_data[queue].pop_front());
      void'(fifo_time[queue].pop_front());
      stored--;
      if (fifo_data[queue].size() == 0) queues.delete(index);
    end
  endtask

  function automatic int stock_left();
    return inject.size();
  endfunction

  function automatic int held_count(int queue);
    return fifo_data[queue].size();
  endfunction

  function automatic bit eligible(int queue);
    if (fifo_data[queue].size() == 0) return 0;
    if (hold_queue[queue]) return 0;
    if (only_queue >= 0 && queue != only_queue) return 0;
    return cycle >= fifo_time[queue][0];
  endfunction

  // Pick the next queue to dequeue, or -1
  function automatic int pick();
    int chosen;
    int candidates;
    longint oldest;
    if (hold_all || stored == 0 || return_budget == 0 || stored <= keep_back) return -1;
    if (rng_below(rng, 100) >= return_percent) return -1;
    if (only_queue >= 0) return eligible(only_queue) ? only_queue : -1;
    chosen = -1;
    candidates = 0;
    oldest = 0;
    for (int q = 0; q < 256; q++) begin
      if (eligible(q)) begin
        candidates++;
        if (pick_random) begin
          if (rng_below(rng, candidates) == 0) chosen = q;
        end else if (chosen < 0 || fifo_time[q][0] < oldest) begin
          chosen = q;
          oldest = fifo_time[q][0];
        end
      end
    end
    return chosen;
  endfunction

  function automatic int desc_group(logic [63:0] desc);
    return int'(seg_bank(desc[43:26]) >> 2);
  endfunction

  // Follow each move of the writes' bank group after a delay of its own. Once
  // a later move falls due, the earlier ones are dropped.
  task automatic follow_step();
    int due;
    if (write_group != last_write_group) begin
      last_write_group = write_group;
      move_group.push_back(write_group);
      move_due.push_back(cycle + rng_below(rng, follow_delay_max + 1));
    end
    due = -1;
    foreach (move_due[i]) if (move_due[i] <= cycle) due = i;
    for (int i = 0; i <= due; i++) begin
      follow_group = move_group.pop_front();
      void'(move_due.pop_front());
    end
  endtask

  // Pick the group to return from, or -1
  function automatic int pick_group();
    int chosen;
    if (received < hold_first || stored == 0) return -1;
    if (follow_start < 0) follow_start = cycle;
    if (rng_below(rng, 100) < follow_percent) return (group_fifo[follow_group].size() != 0) ? follow_group : -1;
    chosen = -1;
    for (int g = 0; g < 4; g++)
      if (group_fifo[g].size() != 0 && (chosen < 0 || group_time[g][0] < group_time[chosen][0])) chosen = g;
    return chosen;
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_ALWAYS: return 1;
      READY_NEVER: return 0;
      READY_RANDOM: return rng_below(rng, 100) < ready_percent;
      default: begin
        if (run_left == 0) begin
          run_left = ready_run_min + rng_below(rng, ready_run_max - ready_run_min + 1);
          return !ready_next;
        end
        run_left--;
        return ready_next;
      end
    endcase
  endfunction

  initial begin
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_run_min = 1;
    ready_run_max = 1;
    hold_all = 0;
    only_queue = -1;
    delay_max = 0;
    pick_random = 0;
    return_percent = 100;
    return_budget = -1;
    keep_back = 0;
    follow_writes = 0;
    hold_first = 6000;
    follow_delay_max = 47;
    follow_percent = 100;
    write_group = 0;
    follow_group = 0;
    last_write_group = 0;
    follow_start = -1;
    follow_idle = 0;
    rng = rng_seed(1, 2);
    for (int q = 0; q < 256; q++) hold_queue[q] = 0;
    flush();
    received = 0;
    returned = 0;
    ready_next = 0;
    run_left = 0;
    cycle = 0;
    armed = 0;
    desc_ready = 0;
    deq_valid = 0;
    deq_data = '0;
  end

  // Sample at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      flush();
      armed = 1;
      ready_next = 0;
    end else if (armed) begin
      if (desc_valid && desc_ready) begin
        int queue;
        queue = int'(desc_data[63:56]);
        if (follow_writes) begin
          group_fifo[desc_group(desc_data)].push_back(desc_data);
          group_time[desc_group(desc_data)].push_back(cycle);
        end else begin
          fifo_data[queue].push_back(desc_data);
          fifo_time[queue].push_back(cycle + rng_below(rng, delay_max + 1));
        end
        stored++;
        received++;
      end

      if (deq_valid && deq_ready) begin
        presenting = 0;
        returned++;
      end

      if (follow_writes) follow_step();

      if (!presenting && follow_writes) begin
        int group;
        group = pick_group();
        if (group >= 0) begin
          present_data = group_fifo[group].pop_front();
          void'(group_time[group].pop_front());
          stored--;
          presenting = 1;
        end else if (follow_start >= 0) begin
          follow_idle++;
        end
      end else if (!presenting) begin
        if (inject.size() != 0) begin
          present_data = inject.pop_front();
          presenting = 1;
        end else begin
          int queue;
          queue = pick();
          if (queue >= 0) begin
            present_data = fifo_data[queue].pop_front();
            void'(fifo_time[queue].pop_front());
            stored--;
            presenting = 1;
            if (return_budget > 0) return_budget--;
          end
        end
      end

      ready_next = next_ready();
    end
  end

  // Drive at the falling edge
  always @(negedge clk) begin
    desc_ready <= rst_n && armed && ready_next;
    deq_valid <= rst_n && armed && presenting;
    deq_data <= present_data;
  end

endmodule
