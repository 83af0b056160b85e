// Pool model for the memory side: line image, locks, responses and write credits.
`timescale 1ns/1ps
module flagfish_pool_model #(
  parameter int CREDITS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_rd_valid,
  output logic         mem_rd_ready,
  input  logic [34:0]  mem_rd_addr,
  input  logic [4:0]   mem_rd_id,
  input  logic         mem_wr_valid,
  output logic         mem_wr_credit,
  input  logic [34:0]  mem_wr_addr,
  input  logic [255:0] mem_wr_data,
  input  logic [31:0]  mem_wr_mask,
  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [4:0]   mem_rsp_id,
  output logic [255:0] mem_rsp_data
);

  typedef struct {
    logic [4:0]   id;
    logic [34:0]  addr;
    longint       due;
    bit           extra;   // duplicate or stray, not tied to a read
    logic [255:0] data;
  } response_t;

  typedef struct {
    logic [34:0] addr;
    longint      cycle;
    logic [255:0] value;
    logic [31:0] mask;
  } write_record_t;

  // LINE IMAGE AND LOCKS
  logic [255:0] memory [logic [34:0]];
  bit           locked [logic [34:0]];
  logic [34:0]  read_addr [32];
  bit           read_outstanding [32];
  longint       apply_cycle [logic [34:0]];
  bit           apply_exact [logic [34:0]];
  int           apply_free [logic [34:0]];
  bit           apply_pulse [logic [34:0]];
  longint       apply_credit [logic [34:0]];   // pulse that ended its wait for a credit
  logic [34:0]  credit_waiters [$];

  // SETTINGS
  real    drive_delay;
  int     latency_min;
  int     latency_max;
  int     ready_percent;
  bit     ready_hold_low;
  bit     in_order;
  int     credit_delay_min;
  int     credit_delay_max;
  int     credit_bunch;        // credits leave in groups on multiples of this cycle count
  bit     hold_all;
  bit     hold_credits;        // credits due wait until the bench releases them
  int     credit_release;
  bit     hold_id [32];
  int     lanes;
  bit     checking;

  // STATE
  longint cycle;
  int     credits;
  int     free_for_applies;
  response_t pending [$];
  response_t offered;
  bit     offering;
  longint credit_due [$];
  write_record_t write_log [$];
  int unsigned random_state;
  int     errors;

  // COUNTS
  int     writes;
  int     responses;
  int     extra_accepted;

  // SAMPLED TRANSFERS
  bit          read_fire;
  bit          write_fire;
  bit          response_fire;
  bit          in_reset;
  logic [34:0] sample_rd_addr;
  logic [4:0]  sample_rd_id;
  logic [34:0] sample_wr_addr;
  logic [255:0] sample_wr_data;
  logic [31:0] sample_wr_mask;

  initial begin
    drive_delay = 0.25;
    latency_min = 16;
    latency_max = 16;
    ready_percent = 100;
    ready_hold_low = 0;
    in_order = 1;
    credit_delay_min = 4;
    credit_delay_max = 4;
    credit_bunch = 1;
    hold_all = 0;
    hold_credits = 0;
    credit_release = 0;
    for (int i = 0; i < 32; i++) begin
      hold_id[i] = 0;
      read_outstanding[i] = 0;
      read_addr[i] = '0;
    end
    lanes = 8;
    checking = 0;
    cycle = 0;
    credits = CREDITS;
    free_for_applies = CREDITS;
    offering = 0;
    random_state = 32'h1234_5678;
    errors = 0;
    writes = 0;
    responses = 0;
    extra_accepted = 0;
    read_fire = 0;
    write_fire = 0;
    response_fire = 0;
    in_reset = 1;
    mem_rd_ready = 0;
    mem_wr_credit = 0;
    mem_rsp_valid = 0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;
  end

  // HELPERS
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic void seed(int unsigned value);
    random_state = value ^ 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic void error(string text);
    errors++;
    $display("ERROR pool cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [255:0] line(logic [34:0] addr);
    if (memory.exists(addr)) return memory[addr];
    return '0;
  endfunction

  function automatic bit is_locked(logic [34:0] addr);
    return locked.exists(addr);
  endfunction

  function automatic int lock_count();
    return locked.num();
  endfunction

  function automatic int responses_pending();
    return pending.size() + (offering ? 1 : 0);
  endfunction

  // Duplicate or stray response
  function automatic void inject_response(logic [4:0] id, logic [255:0] data);
    response_t response;
    response.id = id;
    response.addr = '0;
    response.due = cycle;
    response.extra = 1;
    response.data = data;
    pending.push_back(response);
  endfunction

  function automatic bit extra_waiting(logic [4:0] id);
    if (offering && offered.extra && offered.id == id) return 1;
    foreach (pending[i]) begin
      if (pending[i].extra && pending[i].id == id) return 1;
    end
    return 0;
  endfunction

  // Port reset
  function automatic void port_reset();
    locked.delete();
    pending.delete();
    credit_due.delete();
    apply_cycle.delete();
    apply_exact.delete();
    apply_credit.delete();
    credit_waiters.delete();
    offering = 0;
    credits = CREDITS;
    free_for_applies = CREDITS;
    for (int i = 0; i < 32; i++) read_outstanding[i] = 0;
  endfunction

  // SAMPLE BEFORE THE EDGE
  always @(negedge clk) begin
    in_reset = (rst_n !== 1'b1);
    read_fire = (mem_rd_valid === 1'b1) && (mem_rd_ready === 1'b1);
    write_fire = (mem_wr_valid === 1'b1);
    response_fire = offering && (mem_rsp_ready === 1'b1);
    sample_rd_addr = mem_rd_addr;
    sample_rd_id = mem_rd_id;
    sample_wr_addr = mem_wr_addr;
    sample_wr_data = mem_wr_data;
    sample_wr_mask = mem_wr_mask;
    if (checking && !in_reset) begin
      if ($isunknown(mem_rd_valid) || $isunknown(mem_wr_valid) || $isunknown(mem_rsp_ready)) begin
        error("unknown value on a memory valid or ready");
      end
      if (read_fire && ($isunknown(mem_rd_addr) || $isunknown(mem_rd_id))) begin
        error("unknown read address or id");
      end
      if (write_fire && ($isunknown(mem_wr_addr) || $isunknown(mem_wr_mask))) begin
        error("unknown write address or mask");
      end
    end
  end

  // ACT ON THE EDGE, THEN DRIVE
  always @(posedge clk) begin
    cycle++;
    // A write seen while the pin is low is still applied, since the block can send one in the
    // two cycles before its valids are cleared.
    if (in_reset) begin
      if (checking && write_fire && !$isunknown(sample_wr_addr)) begin
        apply_write(sample_wr_addr, sample_wr_data, sample_wr_mask, 0);
      end
      port_reset();
    end else begin
      if (write_fire) begin
        take_write();
      end
      if (read_fire) begin
        take_read();
      end
      if (response_fire) begin
        take_response();
      end
    end
    #(drive_delay);
    drive();
  end

  // LOCKED READ
  task automatic take_read();
    response_t response;
    if (locked.exists(sample_rd_addr)) begin
      error($sformatf("locked read of line %h, which is locked", sample_rd_addr));
    end
    if (read_outstanding[sample_rd_id]) begin
      error($sformatf("read with id %0d, whose earlier read has not been written", sample_rd_id));
    end
    locked[sample_rd_addr] = 1;
    read_outstanding[sample_rd_id] = 1;
    read_addr[sample_rd_id] = sample_rd_addr;
    response.id = sample_rd_id;
    response.addr = sample_rd_addr;
    response.due = cycle + longint'(random_range(latency_min, latency_max)) - 1;
    response.extra = 0;
    response.data = '0;
    pending.push_back(response);
  endtask

  // RESPONSE ACCEPTED
  task automatic take_response();
    responses++;
    offering = 0;
    if (offered.extra) begin
      extra_accepted++;
      return;
    end

    // With a credit free, a pulse in the response's own cycle included, the write leaves a
    // fixed time after the response.
    apply_cycle[offered.addr] = cycle - 1;
    apply_exact[offered.addr] = (free_for_applies >= 1);
    apply_free[offered.addr] = free_for_applies;
    apply_pulse[offered.addr] = mem_wr_credit;
    if (free_for_applies < 1) credit_waiters.push_back(offered.addr);
    free_for_applies--;
  endtask

  // WRITE
  task automatic take_write();
    writes++;
    if (credits <= 0) begin
      error($sformatf("write to line %h with no credit left", sample_wr_addr));
    end
    credits--;
    if (!locked.exists(sample_wr_addr)) begin
      error($sformatf("write to line %h, which is not locked", sample_wr_addr));
    end else if (!apply_cycle.exists(sample_wr_addr)) begin
      error($sformatf("write to line %h before its response was accepted", sample_wr_addr));
    end else begin
      check_write_timing(sample_wr_addr);
      apply_cycle.delete(sample_wr_addr);
      apply_exact.delete(sample_wr_addr);
      apply_free.delete(sample_wr_addr);
      apply_pulse.delete(sample_wr_addr);
      apply_credit.delete(sample_wr_addr);
    end
    locked.delete(sample_wr_addr);
    for (int i = 0; i < 32; i++) begin
      if (read_outstanding[i] && read_addr[i] == sample_wr_addr) read_outstanding[i] = 0;
    end
    apply_write(sample_wr_addr, sample_wr_data, sample_wr_mask, 1);
    schedule_credit();
  endtask

  function automatic void check_write_timing(logic [34:0] addr);
    longint expected;
    expected = apply_cycle[addr] + ((lanes == 4) ? 7 : 6);
    if (cycle - 1 < expected) begin
      error($sformatf("write to line %h %0d cycles after its response", addr, cycle - 1 - apply_cycle[addr]));
    end
    if (lanes == 4 && apply_exact[addr] && cycle - 1 > expected + 2) begin
      error($sformatf("write to line %h %0d cycles after its response, with %0d credits free",
                      addr, cycle - 1 - apply_cycle[addr], apply_free[addr]));
    end
    // An apply that waited for a credit leaves at the latest 6 cycles after the pulse that
    // ended its wait, the waiting applies taking the pulses in response order.
    if (lanes == 8 && apply_credit.exists(addr) && cycle - 1 > apply_credit[addr] + 6) begin
      error($sformatf("write to line %h %0d cycles after the credit that ended its wait", addr,
                      cycle - 1 - apply_credit[addr]));
    end
    if (lanes == 8 && apply_exact[addr] && cycle - 1 != expected) begin
      error($sformatf("write to line %h %0d cycles after its response, with %0d credits free%s",
                      addr, cycle - 1 - apply_cycle[addr], apply_free[addr],
                      apply_pulse[addr] ? ", one of them returned in the response's cycle" : ""));
    end
  endfunction

  function automatic void apply_write(logic [34:0] addr, logic [255:0] data, logic [31:0] mask, bit record);
    logic [255:0] value;
    write_record_t entry;
    value = line(addr);
    for (int i = 0; i < 32; i++) begin
      if (mask[i] === 1'b1) begin
        value[8*i +: 8] = data[8*i +: 8];
      end else if (mask[i] !== 1'b0) begin
        value[8*i +: 8] = 'x;
      end
    end
    memory[addr] = value;
    if (record) begin
      entry.addr = addr;
      entry.cycle = cycle - 1;
      entry.value = value;
      entry.mask = mask;
      write_log.push_back(entry);
    end
  endfunction

  function automatic void schedule_credit();
    longint due;
    due = cycle + longint'(random_range(credit_delay_min, credit_delay_max)) - 1;
    if (credit_bunch > 1) begin
      due = ((due + credit_bunch - 1) / credit_bunch) * credit_bunch;
    end
    credit_due.push_back(due);
    credit_due.sort();
  endfunction

  // DRIVE THE POOL OUTPUTS
  task automatic drive();
    if (in_reset) begin
      mem_rd_ready = 0;
      mem_wr_credit = 0;
      mem_rsp_valid = 0;
      return;
    end

    // A duplicate or stray with the id of the offered read goes first, because the block
    // could not tell it from the answer to that read.
    mem_rd_ready = !ready_hold_low && (random_range(1, 100) <= ready_percent) &&
                   !(mem_rd_valid === 1'b1 && extra_waiting(mem_rd_id));

    // Credit returns
    mem_wr_credit = 0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle && (!hold_credits || credit_release > 0)) begin
      if (hold_credits) credit_release--;
      void'(credit_due.pop_front());
      mem_wr_credit = 1;
      credits++;
      free_for_applies++;
      if (credit_waiters.size() > 0) apply_credit[credit_waiters.pop_front()] = cycle;
    end

    if (!offering) begin
      pick_response();
    end
    mem_rsp_valid = offering;
    if (offering) begin
      mem_rsp_id = offered.id;
      mem_rsp_data = offered.extra ? offered.data : line(offered.addr);
    end else begin
      mem_rsp_id = 5'(next_random());
      mem_rsp_data = {8{next_random()}};
    end
  endtask

  task automatic pick_response();
    int choices [$];
    int choice;
    if (hold_all) return;
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due <= cycle && !(hold_id[pending[i].id] && !pending[i].extra)) begin
        choices.push_back(i);
        if (in_order) break;
      end
    end
    if (choices.size() == 0) return;
    choice = choices[random_range(0, choices.size() - 1)];
    offered = pending[choice];
    pending.delete(choice);
    offering = 1;
  endtask

endmodule
