// Memory controller model

module bm_memory_model
  import bm_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_wr_valid,
  input  logic [3:0]   mem_wr_bank,
  input  logic [13:0]  mem_wr_addr,
  input  logic [3:0]   mem_wr_beats,
  input  logic         mem_rd_valid,
  input  logic [3:0]   mem_rd_bank,
  input  logic [13:0]  mem_rd_addr,
  input  logic [3:0]   mem_rd_beats,
  input  logic [8:0]   mem_rd_tag,
  output logic [15:0]  mem_credit,
  input  logic [511:0] mem_wdata,
  input  logic         mem_wvalid,
  input  logic         mem_wlast,
  output logic [511:0] mem_rdata,
  output logic         mem_rvalid,
  output logic         mem_rlast,
  output logic [8:0]   mem_rtag
);

  typedef struct {
    bit          write;
    logic [13:0] addr;
    int          beats;
    logic [8:0]  tag;
    longint      id;
    longint      arrival;
    bit          timed_credit;
  } command_t;

  typedef struct {
    longint     id;
    logic [3:0] bank;
    logic [8:0] tag;
    int         beats;
    bit         ready;
    longint     ready_cycle;
    longint     finish;
  } return_t;

  // Settings from the test
  int credit_limit;
  bit any_order;
  int return_order;
  int latency_spread;
  int gather_count;
  int gather_wait;
  longint reordered;
  int hold_bank;
  bit hold_every;
  longint hold_until;
  int credit_delay;
  // Public, so that Verilator keeps the random state between cycles instead of
  // turning it into a local that starts from zero in every clocked evaluation
  longint unsigned rng /*verilator public*/;

  // Bank state
  command_t bank_queue [16][$];
  command_t active [16];
  bit       busy [16];
  longint   end_cycle [16];
  int       outstanding [16];
  logic [15:0] credit_now;
  logic [15:0] credit_drive;
  longint   credit_due [16][$];
  longint   last_write [16];
  longint   shared_reads;

  // Write data stream
  longint write_id;
  int     write_left;
  int     write_index;
  longint write_from;
  logic [511:0] write_beats [longint];
  int     write_received [longint];

  // Read returns, in command order
  return_t returns [$];
  logic [511:0] read_beats [longint];
  bit     streaming;
  int     stream_beat;
  longint stream_end;
  logic [511:0] next_rdata;
  logic   next_rvalid;
  logic   next_rlast;
  logic [8:0] next_rtag;

  // Runs of one slot parity in the returned stream
  bit     run_parity;
  int     run_length;
  int     longest_run;

  // Contents
  logic [511:0] memory [BUFFER_UNITS];
  bit     written [BUFFER_UNITS];

  longint cycle;
  longint next_id;
  bit     armed;
  bit     debug;
  bit     in_reset;
  int     errors;
  int     failures [string];
  longint write_count;
  longint read_count;

  task automatic report_failures();
    foreach (failures[kind]) $display("failed %0d times: memory: %s", failures[kind], kind);
  endtask

  // Print the first few failures of each kind, count them all
  task automatic fail(input string message);
    string kind;
    kind = message_kind(message);
    errors++;
    if (!failures.exists(kind)) failures[kind] = 0;
    failures[kind]++;
    if (failures[kind] <= 3) $display("ERROR %s", $sformatf("memory: %s (cycle %0d)", message, cycle));
    if (failures[kind] == 3) $display("ERROR memory: further failures of this kind are counted, not printed");
  endtask

  // Reset every queue and flag
  task automatic clear();
    for (int b = 0; b < 16; b++) begin
      bank_queue[b].delete();
      credit_due[b].delete();
      busy[b] = 0;
      outstanding[b] = 0;
      last_write[b] = -100;
    end
    credit_now = '0;
    credit_drive = '0;
    write_left = 0;
    write_beats.delete();
    write_received.delete();
    returns.delete();
    read_beats.delete();
    streaming = 0;
    run_parity = 0;
    run_length = 0;
    next_rvalid = 0;
    next_rlast = 0;
    next_rdata = '0;
    next_rtag = '0;
    for (int i = 0; i < BUFFER_UNITS; i++) written[i] = 0;
    credit_limit = DEFAULT_CREDITS;
  endtask

  function automatic bit idle();
    bit result;
    result = (returns.size() == 0) && !streaming && (write_left == 0);
    for (int b = 0; b < 16; b++)
      if (busy[b] || bank_queue[b].size() != 0 || credit_due[b].size() != 0) result = 0;
    return result;
  endfunction

  // Slots of two reads overlap modulo 512
  function automatic bit slots_overlap(logic [8:0] tag_a, int beats_a, logic [8:0] tag_b, int beats_b);
    int distance;
    distance = (int'(tag_b) - int'(tag_a) + 512) % 512;
    if (distance < beats_a) return 1;
    distance = (int'(tag_a) - int'(tag_b) + 512) % 512;
    return distance < beats_b;
  endfunction

  task automatic take_write_data();
    if (mem_wvalid) begin
      if (write_left == 0 || cycle < write_from) begin
        fail("write data beat with no write command");
      end else begin
        write_beats[write_id * 16 + write_index] = mem_wdata;
        write_received[write_id] = write_received[write_id] + 1;
        write_index++;
        write_left--;
        if (mem_wlast != (write_left == 0))
          fail($sformatf("mem_wlast is %0b on beat %0d of a write", mem_wlast, write_index));
      end
    end else if (write_left > 0 && cycle >= write_from) begin
      fail("gap in write data");
      write_left = 0;
    end
  endtask

  task automatic complete_services();
    for (int b = 0; b < 16; b++) begin
      if (busy[b] && end_cycle[b] == cycle) begin
        if (active[b].write) begin
          if (write_received[active[b].id] != active[b].beats)
            fail($sformatf("write to bank %0d got %0d of %0d beats by the end of its service",
                           b, write_received[active[b].id], active[b].beats));
          for (int k = 0; k < active[b].beats; k++)
            memory[unit_index(4'(b), active[b].addr + 14'(k))] = write_beats[active[b].id * 16 + k];
          for (int k = 0; k < active[b].beats; k++)
            write_beats.delete(active[b].id * 16 + k);
          write_received.delete(active[b].id);
        end
        busy[b] = 0;
        if (!active[b].timed_credit) credit_drive[b] = 1'b1;
      end

      // A bank returns at most one credit a cycle, so a credit that falls due
      // together with another goes out a cycle later
      if (!credit_drive[b] && credit_due[b].size() != 0 && credit_due[b][0] <= cycle) begin
        credit_drive[b] = 1'b1;
        void'(credit_due[b].pop_front());
      end
    end
  endtask

  // Queue the credit of a command taken now
  task automatic credit_at_arrival(inout command_t command, input int bank);
    command.timed_credit = credit_delay > 0;
    if (command.timed_credit) credit_due[bank].push_back(cycle + credit_delay);
  endtask

  task automatic take_commands();
    int wanted [16];
    command_t command;

    for (int b = 0; b < 16; b++) wanted[b] = 0;
    if (mem_wr_valid) wanted[mem_wr_bank]++;
    if (mem_rd_valid) wanted[mem_rd_bank]++;

    // Check credits before this cycle's returns count
    for (int b = 0; b < 16; b++)
      if (wanted[b] != 0 && outstanding[b] + wanted[b] > credit_limit)
        fail($sformatf("%0d command(s) to bank %0d with %0d outstanding and MEM_CREDITS %0d",
                       wanted[b], b, outstanding[b], credit_limit));

    for (int b = 0; b < 16; b++)
      if (credit_now[b]) outstanding[b]--;

    // Write first, so a read to the same bank runs after it
    if (mem_wr_valid) begin
      if (write_left != 0)
        fail("write command before the last data beat of the write before it");
      if (int'(mem_wr_addr[3:0]) + int'(mem_wr_beats) > 15)
        fail($sformatf("write at bank %0d address 0x%0h of %0d beats crosses its chunk",
                       mem_wr_bank, mem_wr_addr, mem_wr_beats + 1));
      command.write = 1;
      command.addr = mem_wr_addr;
      command.beats = int'(mem_wr_beats) + 1;
      command.tag = '0;
      command.id = next_id++;
      command.arrival = cycle;
      credit_at_arrival(command, int'(mem_wr_bank));
      last_write[mem_wr_bank] = cycle;
      bank_queue[mem_wr_bank].push_back(command);
      outstanding[mem_wr_bank]++;
      write_id = command.id;
      write_left = command.beats;
      write_index = 0;
      write_from = cycle + 1;
      write_received[command.id] = 0;
      for (int k = 0; k < command.beats; k++)
        written[unit_index(mem_wr_bank, mem_wr_addr + 14'(k))] = 1;
      write_count++;
    end

    if (mem_rd_valid) begin
      return_t entry;
      if (int'(mem_rd_addr[3:0]) + int'(mem_rd_beats) > 15)
        fail($sformatf("read at bank %0d address 0x%0h of %0d beats crosses its chunk",
                       mem_rd_bank, mem_rd_addr, mem_rd_beats + 1));
      for (int k = 0; k <= int'(mem_rd_beats); k++)
        if (!written[unit_index(mem_rd_bank, mem_rd_addr + 14'(k))])
          fail($sformatf("read of bank %0d address 0x%0h, never written since reset",
                         mem_rd_bank, mem_rd_addr + 14'(k)));
      // Slots of beats that the block had not yet received when it issued this read
      // must not be given out again.
      foreach (returns[i]) begin
        int done;
        done = (i == 0 && streaming && stream_beat > 1) ? stream_beat - 1 : 0;
        if (slots_overlap(returns[i].tag + 9'(done), returns[i].beats - done, mem_rd_tag, int'(mem_rd_beats) + 1))
          fail($sformatf("read tag %0d of %0d beats overlaps slots still awaited by the read of tag %0d",
                         mem_rd_tag, mem_rd_beats + 1, returns[i].tag));
      end
      command.write = 0;
      command.addr = mem_rd_addr;
      command.beats = int'(mem_rd_beats) + 1;
      command.tag = mem_rd_tag;
      command.id = next_id++;
      command.arrival = cycle;
      credit_at_arrival(command, int'(mem_rd_bank));
      if (cycle - last_write[mem_rd_bank] <= 8) shared_reads++;
      bank_queue[mem_rd_bank].push_back(command);
      outstanding[mem_rd_bank]++;
      entry.id = command.id;
      entry.bank = mem_rd_bank;
      entry.tag = mem_rd_tag;
      entry.beats = command.beats;
      entry.ready = 0;
      entry.ready_cycle = 0;
      entry.finish = 0;
      returns.push_back(entry);
      read_count++;
    end
  endtask

  task automatic start_services();
    for (int b = 0; b < 16; b++) begin
      if ((b == hold_bank || hold_every) && cycle < hold_until) continue;
      if (!busy[b] && bank_queue[b].size() != 0 && bank_queue[b][0].arrival < cycle) begin
        active[b] = bank_queue[b].pop_front();
        busy[b] = 1;
        end_cycle[b] = cycle + ((active[b].beats > 2) ? active[b].beats : 2) - 1;
        if (!active[b].write) begin
          int latency;
          int position;
          position = -1;
          foreach (returns[i]) if (returns[i].id == active[b].id) position = i;

          // A read into an empty return pipe takes the longest latency, and one that
          // others wait behind the shortest. Any other takes a random latency, but no
          // more than keeps the return stream free of gaps, so that the model itself
          // never costs the block a beat. Out of command order every read takes a
          // random latency of its own.
          latency = 24 + rng_below(rng, latency_spread);
          if (return_order == RETURN_BANK) begin
            latency = 1 + rng_below(rng, 100);
          end else if (return_order == RETURN_COMMAND) begin
            if (position == 0 && !streaming) begin
              latency = (returns.size() == 1) ? 40 : 24;
            end else if (position == 0) begin
              if (latency > stream_end + 2 - cycle) latency = stream_end + 2 - cycle;
            end else if (returns[position - 1].ready) begin
              if (latency > returns[position - 1].finish + 2 - cycle)
                latency = returns[position - 1].finish + 2 - cycle;
            end
            if (latency < 24) latency = 24;
          end

          for (int k = 0; k < active[b].beats; k++)
            read_beats[active[b].id * 16 + k] = memory[unit_index(4'(b), active[b].addr + 14'(k))];
          returns[position].ready = 1;
          returns[position].ready_cycle = cycle + latency - 1;
          returns[position].finish = returns[position].ready_cycle + active[b].beats - 1;
          if (position > 0 && returns[position - 1].ready
              && returns[position - 1].finish >= returns[position].ready_cycle)
            returns[position].finish = returns[position - 1].finish + active[b].beats;
          if (debug)
            $display("memtrace %0d start read bank %0d arrival %0d latency %0d ready %0d position %0d of %0d",
                     cycle, b, active[b].arrival, latency, returns[position].ready_cycle, position, returns.size());
        end
      end
    end
  endtask

  // A burst may return once it is ready and no older burst of its bank waits
  function automatic bit returnable(int index);
    if (!returns[index].ready || cycle < returns[index].ready_cycle) return 0;
    for (int i = 0; i < index; i++)
      if (returns[i].bank == returns[index].bank) return 0;
    return 1;
  endfunction

  // Move the burst to return next to the front of the return queue, or hold
  // every burst back this cycle. In bank order any returnable burst goes. In
  // parity runs the controller waits for gather_count ready bursts, or for one
  // that has waited gather_wait cycles, and keeps to the slot parity of the
  // last burst while one is returnable.
  task automatic pick_return(output bit hold);
    int candidates [$];
    int chosen;
    int ready_count;
    longint oldest_ready;

    hold = 0;
    ready_count = 0;
    oldest_ready = cycle;
    foreach (returns[i])
      if (returns[i].ready && cycle >= returns[i].ready_cycle) begin
        ready_count++;
        if (returns[i].ready_cycle < oldest_ready) oldest_ready = returns[i].ready_cycle;
      end
    foreach (returns[i]) if (returnable(i)) candidates.push_back(i);
    if (candidates.size() == 0) return;

    chosen = -1;
    if (return_order == RETURN_BANK) begin
      chosen = candidates[rng_below(rng, candidates.size())];
    end else begin
      if (ready_count < gather_count && cycle - oldest_ready < gather_wait) begin
        hold = 1;
        return;
      end
      foreach (candidates[k])
        if (chosen < 0 && returns[candidates[k]].tag[0] == run_parity) chosen = candidates[k];
      if (chosen < 0) chosen = candidates[0];
    end

    if (chosen > 0) begin
      return_t entry;
      reordered++;
      entry = returns[chosen];
      returns.delete(chosen);
      returns.push_front(entry);
    end
  endtask

  task automatic stream_returns();
    bit hold;
    next_rvalid = 0;
    next_rlast = 0;

    // Out of command order, the burst that has waited longest goes first
    if (any_order && !streaming) begin
      int chosen;
      chosen = -1;
      foreach (returns[i])
        if (returns[i].ready && cycle >= returns[i].ready_cycle
            && (chosen < 0 || returns[i].ready_cycle < returns[chosen].ready_cycle))
          chosen = i;
      if (chosen > 0) begin
        return_t entry;
        reordered++;
        entry = returns[chosen];
        returns.delete(chosen);
        returns.push_front(entry);
      end
    end

    hold = 0;
    if (!streaming && return_order != RETURN_COMMAND) pick_return(hold);

    if (!streaming && !hold && returns.size() != 0 && returns[0].ready && cycle >= returns[0].ready_cycle) begin
      if (returns[0].tag[0] == run_parity) begin
        run_length++;
      end else begin
        run_parity = returns[0].tag[0];
        run_length = 1;
      end
      if (run_length > longest_run) longest_run = run_length;
      streaming = 1;
      stream_beat = 0;
      stream_end = cycle + returns[0].beats - 1;
    end
    if (streaming) begin
      next_rvalid = 1;
      next_rdata = read_beats[returns[0].id * 16 + stream_beat];
      next_rtag = returns[0].tag;
      read_beats.delete(returns[0].id * 16 + stream_beat);
      stream_beat++;
      if (stream_beat == returns[0].beats) begin
        next_rlast = 1;
        streaming = 0;
        void'(returns.pop_front());
      end
    end
  endtask

  initial begin
    cycle = 0;
    next_id = 0;
    armed = 0;
    debug = $test$plusargs("trace");
    in_reset = 0;
    errors = 0;
    write_count = 0;
    read_count = 0;
    rng = rng_seed(1, 3);
    any_order = 0;
    reordered = 0;
    longest_run = 0;

    // Draw in-order read latencies from 24 to 23 + latency_spread cycles, all
    // of 24 unless the run asks for a spread
    if (!$value$plusargs("latency_spread=%d", latency_spread)) latency_spread = 1;
    if (latency_spread < 1) begin
      $display("ERROR memory: latency_spread must be 1 or more, not %0d", latency_spread);
      errors++;
      latency_spread = 1;
    end

    gather_count = 32;
    gather_wait = 200;

    // Take the order of read returns from the run, in command order unless it
    // asks for another
    begin
      string order;
      return_order = RETURN_COMMAND;
      if ($value$plusargs("return_order=%s", order)) begin
        case (order)
          "command": return_order = RETURN_COMMAND;
          "bank":    return_order = RETURN_BANK;
          "parity":  return_order = RETURN_PARITY;
          default: begin
            $display("ERROR memory: return_order must be command, bank or parity, not %s", order);
            errors++;
          end
        endcase
      end
    end

    hold_bank = -1;
    hold_every = 0;
    hold_until = 0;
    credit_delay = 0;
    shared_reads = 0;
    mem_credit = '0;
    mem_rvalid = 0;
    mem_rlast = 0;
    mem_rdata = '0;
    mem_rtag = '0;
    clear();
  end

  // Sample at the rising edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_reset) clear();
      in_reset = 1;
      armed = 1;
    end else if (armed) begin
      in_reset = 0;
      credit_drive = '0;
      take_write_data();
      complete_services();
      take_commands();
      start_services();
      stream_returns();
      credit_now = credit_drive;
    end
  end

  // Drive at the falling edge
  always @(negedge clk) begin
    if (!rst_n || !armed) begin
      mem_credit <= '0;
      mem_rvalid <= 1'b0;
      mem_rlast <= 1'b0;
    end else begin
      mem_credit <= credit_now;
      mem_rvalid <= next_rvalid;
      mem_rlast <= next_rlast;
      mem_rdata <= next_rdata;
      mem_rtag <= next_rtag;
    end
  end

endmodule
