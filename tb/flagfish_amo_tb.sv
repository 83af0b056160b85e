// Self-checking testbench of the atomic reduction proxy, driven and judged at its ports.
`timescale 1ns/1ps
module flagfish_amo_tb;

  // REGISTER OFFSETS
  localparam logic [11:0] CONFIG           = 12'h000;
  localparam logic [11:0] CONTROL          = 12'h004;
  localparam logic [11:0] OPEN_LIMIT       = 12'h008;
  localparam logic [11:0] AGE_LIMIT        = 12'h00C;
  localparam logic [11:0] STATUS           = 12'h010;
  localparam logic [11:0] ACCEPTED         = 12'h040;
  localparam logic [11:0] HITS             = 12'h044;
  localparam logic [11:0] MISSES           = 12'h048;
  localparam logic [11:0] CHAINED          = 12'h04C;
  localparam logic [11:0] FORCE_OUTS       = 12'h050;
  localparam logic [11:0] CLOSES_FLUSH     = 12'h054;
  localparam logic [11:0] CLOSES_FULL      = 12'h058;
  localparam logic [11:0] CLOSES_AGE       = 12'h05C;
  localparam logic [11:0] WRITE_BACKS      = 12'h060;
  localparam logic [11:0] FLUSHES          = 12'h064;
  localparam logic [11:0] DROPPED_ELEMENTS = 12'h068;
  localparam logic [11:0] DROPPED_OPS      = 12'h06C;
  localparam logic [11:0] STRAY_RESPONSES  = 12'h070;

  localparam int COUNTER_COUNT = 13;
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_MIN = 2'd1;
  localparam logic [1:0] OP_MAX = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam bit FP32 = 1'b0;
  localparam bit BF16 = 1'b1;
  localparam int VALUE_LIMIT = 120;    // every line state of bench traffic stays exact in BF16
  localparam int ERROR_LIMIT = 20;
  localparam logic [31:0] STATUS_UNUSED = 32'h7FE0_C0C0;
  localparam int SWEEP_OFFSETS = 28;
  localparam int SWEEP_BURST = 3;

  typedef struct packed {
    logic [34:0]  addr;
    logic [1:0]   op;
    logic         fmt;
    logic [31:0]  mask;
    logic [11:0]  tag;
    logic [255:0] data;
  } request_t;

  // CLOCKS AND RESETS
  real    core_period;
  real    apb_period;
  real    core_skew;
  realtime core_edge_time;
  logic   core_clk;
  logic   apb_clk;
  logic   core_rst_n;
  logic   apb_rst_n;

  // PORTS
  logic         in_valid;
  logic         in_ready;
  logic [34:0]  in_addr;
  logic [1:0]   in_op;
  logic         in_fmt;
  logic [31:0]  in_mask;
  logic [11:0]  in_tag;
  logic [255:0] in_data;
  logic         cpl_valid;
  logic [11:0]  cpl_tag;
  logic         flush_valid;
  logic         flush_ready;
  logic [34:0]  flush_addr;
  logic         flush_done;
  logic         mem_rd_valid;
  logic         mem_rd_ready;
  logic [34:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_wr_valid;
  logic         mem_wr_credit;
  logic [34:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic [31:0]  mem_wr_mask;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [4:0]   mem_rsp_id;
  logic [255:0] mem_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  flagfish_amo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_addr       (in_addr),
    .in_op         (in_op),
    .in_fmt        (in_fmt),
    .in_mask       (in_mask),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .cpl_valid     (cpl_valid),
    .cpl_tag       (cpl_tag),
    .flush_valid   (flush_valid),
    .flush_ready   (flush_ready),
    .flush_addr    (flush_addr),
    .flush_done    (flush_done),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_id     (mem_rd_id),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_credit (mem_wr_credit),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_mask   (mem_wr_mask),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_data  (mem_rsp_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  flagfish_pool_model pool (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .mem_rd_valid  (mem_rd_valid),
    .mem_rd_ready  (mem_rd_ready),
    .mem_rd_addr   (mem_rd_addr),
    .mem_rd_id     (mem_rd_id),
    .mem_wr_valid  (mem_wr_valid),
    .mem_wr_credit (mem_wr_credit),
    .mem_wr_addr   (mem_wr_addr),
    .mem_wr_data   (mem_wr_data),
    .mem_wr_mask   (mem_wr_mask),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_data  (mem_rsp_data)
  );

  flagfish_apb_master apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  int     errors;
  int     lanes;
  int     write_credits;
  longint cycle;
  longint cycle_limit;
  int     stall_limit;
  int unsigned random_state;
  bit     checking;
  bit     apb_checking;
  bit     trace;

  // TRAFFIC FILES
  logic [363:0] items [0:8191];
  logic [547:0] lines [0:2047];
  int     line_count;
  bit     random_gaps;

  // MONITOR STATE
  bit     in_fire;
  bit     flush_fire;
  bit     read_fire;
  bit     expect_cpl;
  logic [11:0] expect_tag;
  longint last_accept_cycle;
  longint last_flush_accept_cycle;
  int     accepted_count;
  int     flush_count;
  int     dropped_op_count;
  int     dropped_element_count;
  int     reads_seen;
  longint read_cycle [logic [34:0]];
  logic [4:0] read_id [logic [34:0]];
  int     read_count [logic [34:0]];
  longint write_cycle [logic [34:0]];
  longint last_credit_cycle;
  longint last_response_cycle;
  bit     core_sync [1:3];
  bit     core_reset_late;
  bit     apb_sync [1:3];
  bit     apb_reset_late;

  // Outstanding flush. The snapshot is the line with every update accepted ahead of it.
  bit     flush_outstanding;
  logic [34:0] flush_target;
  longint flush_accept_cycle;
  logic [255:0] flush_snapshot;
  logic [255:0] flush_check [logic [34:0]];
  bit     flush_expect_after_read;
  int     flush_done_count;
  int     completions_checked;
  int     writes_checked;

  // Window for the rate figures
  bit     window_open;
  int     window_count;
  longint window_first;
  longint window_last;

  // Line states in acceptance order
  bit     shadow_on;
  logic [255:0] shadow [logic [34:0]];
  logic [255:0] history [logic [34:0]][$];
  logic [31:0]  history_mask [logic [34:0]][$];
  int     history_position [logic [34:0]];
  bit     mixed [logic [34:0]];
  logic [34:0] touched [$];
  bit     touched_set [logic [34:0]];
  int     next_tag;
  int     next_address;

  // Counter baselines
  int     counter_values [COUNTER_COUNT];
  int     pool_writes_base;
  int     pool_extra_base;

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

  function automatic logic [255:0] random_line();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32*i +: 32] = next_random();
    return value;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + pool.errors + apb.errors;
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    $display("checked: %0d completions, %0d flush_done pulses, %0d writes against the update order, %0d reads",
             completions_checked, flush_done_count, writes_checked, reads_seen);
    $display("FIGURE cycles %0d", cycle);
    if (count == 0) begin
      $display("test %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    core_clk = 0;
    apb_clk = 0;
    core_rst_n = 0;
    apb_rst_n = 0;
    core_period = 1.25;
    apb_period = 10.0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.25;
    core_skew = core_period * 0.1;
    core_edge_time = 0;
    pool.drive_delay = core_period * 0.2;
    apb.drive_delay = apb_period * 0.1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(apb_period * 0.37);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;
    core_reset_late = core_sync[3];
    core_sync[3] = core_sync[2];
    core_sync[2] = core_sync[1];
    core_sync[1] = (core_rst_n !== 1'b1);
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  always @(posedge apb_clk) begin
    apb_reset_late = apb_sync[3];
    apb_sync[3] = apb_sync[2];
    apb_sync[2] = apb_sync[1];
    apb_sync[1] = (apb_rst_n !== 1'b1);
  end

  // CORE TIMING
  task automatic step();
    @(posedge core_clk);
    #(core_skew);
  endtask

  task automatic idle(int count);
    repeat (count) step();
  endtask

  // Realign after APB work
  task automatic align();
    realtime offset;
    offset = $realtime - core_edge_time - core_skew;
    if (offset > 0.0005 || offset < -0.0005) step();
  endtask

  // FLOATING-POINT VALUES OF BENCH TRAFFIC
  function automatic logic [31:0] fp32_of_int(int value);
    int magnitude;
    int top;
    logic [31:0] bits;
    if (value == 0) return 32'h0;
    magnitude = (value < 0) ? -value : value;
    top = 0;
    while ((magnitude >> (top + 1)) != 0) top++;
    bits[31] = (value < 0);
    bits[30:23] = 8'(top + 127);
    bits[22:0] = 23'((magnitude << (23 - top)) & 32'h007F_FFFF);
    return bits;
  endfunction

  function automatic bit int_of_fp32(logic [31:0] bits, output int value);
    int exponent;
    int shift;
    longint significand;
    value = 0;
    if ($isunknown(bits)) return 0;
    exponent = int'(bits[30:23]);
    if (exponent == 0 && bits[22:0] == 0) return 1;
    if (exponent < 127 || exponent > 127 + 23) return 0;
    shift = exponent - 127;
    significand = {1'b1, bits[22:0]};
    if ((significand & ((longint'(1) << (23 - shift)) - 1)) != 0) return 0;
    value = int'(significand >> (23 - shift));
    if (bits[31]) value = -value;
    return 1;
  endfunction

  function automatic logic [31:0] element_bits(int value, bit fmt);
    logic [31:0] bits;
    bits = fp32_of_int(value);
    return fmt ? {16'h0, bits[31:16]} : bits;
  endfunction

  function automatic bit element_value(logic [31:0] bits, bit fmt, output int value);
    return int_of_fp32(fmt ? {bits[15:0], 16'h0} : bits, value);
  endfunction

  function automatic int element_count(bit fmt);
    return fmt ? 16 : 8;
  endfunction

  function automatic bit element_full(bit fmt, logic [31:0] mask, int k);
    return fmt ? (mask[2*k +: 2] == 2'b11) : (mask[4*k +: 4] == 4'hF);
  endfunction

  function automatic int partial_elements(bit fmt, logic [31:0] mask);
    int count;
    count = 0;
    for (int k = 0; k < element_count(fmt); k++) begin
      if (fmt && mask[2*k +: 2] != 2'b11 && mask[2*k +: 2] != 2'b00) count++;
      if (!fmt && mask[4*k +: 4] != 4'hF && mask[4*k +: 4] != 4'h0) count++;
    end
    return count;
  endfunction

  // One request applied to a line, for integer values that every format holds exactly.
  function automatic logic [255:0] apply_request(logic [255:0] line, request_t request);
    int old_value;
    int delta;
    int result;
    logic [31:0] old_bits;
    logic [31:0] delta_bits;
    for (int k = 0; k < element_count(request.fmt); k++) begin
      if (!element_full(request.fmt, request.mask, k)) continue;
      old_bits = request.fmt ? {16'h0, line[16*k +: 16]} : line[32*k +: 32];
      delta_bits = request.fmt ? {16'h0, request.data[16*k +: 16]} : request.data[32*k +: 32];
      if (!element_value(old_bits, request.fmt, old_value) || !element_value(delta_bits, request.fmt, delta)) begin
        fail($sformatf("bench traffic to %h element %0d is not an exact integer", request.addr, k));
        continue;
      end
      case (request.op)
        OP_ADD: result = old_value + delta;
        OP_MIN: result = (delta < old_value) ? delta : old_value;
        default: result = (delta > old_value) ? delta : old_value;
      endcase
      if (result > 2 * VALUE_LIMIT || result < -2 * VALUE_LIMIT) begin
        fail($sformatf("bench traffic to %h left the exact range", request.addr));
      end
      if (request.fmt) begin
        line[16*k +: 16] = element_bits(result, BF16);
      end else begin
        line[32*k +: 32] = element_bits(result, FP32);
      end
    end
    return line;
  endfunction

  // LINES OF BENCH TRAFFIC
  function automatic void touch(logic [34:0] addr);
    if (!touched_set.exists(addr)) begin
      touched_set[addr] = 1;
      touched.push_back(addr);
    end
  endfunction

  function automatic void set_line(logic [34:0] addr, logic [255:0] value);
    touch(addr);
    pool.memory[addr] = value;
    shadow[addr] = value;
    history[addr].delete();
    history[addr].push_back(value);
    history_mask[addr].delete();
    history_mask[addr].push_back('0);
    history_position[addr] = 0;
  endfunction

  // Fresh lines
  logic [255:0] spare_values [2][$];

  function automatic void make_spare_values(int count);
    logic [255:0] value;
    for (int fmt = 0; fmt < 2; fmt++) begin
      for (int i = 0; i < (fmt == 1 ? count / 4 : count); i++) begin
        value = '0;
        for (int k = 0; k < element_count(1'(fmt)); k++) begin
          if (fmt == 1) value[16*k +: 16] = 16'(element_bits(random_range(-50, 50), BF16));
          else value[32*k +: 32] = element_bits(random_range(-50, 50), FP32);
        end
        spare_values[fmt].push_back(value);
      end
    end
  endfunction

  function automatic logic [34:0] new_line(bit fmt, bit is_mixed = 0);
    logic [34:0] addr;
    if (spare_values[fmt].size() == 0) begin
      fail("the bench ran out of fresh lines");
      return '0;
    end
    next_address++;
    addr = {11'(next_random()), 24'(next_address * 37)};
    if (is_mixed) mixed[addr] = 1;
    set_line(addr, spare_values[fmt].pop_front());
    return addr;
  endfunction

  // A request with small integer deltas. Masks are full unless partial is set, and a mixed
  // line gets BF16 elements only in the upper halves, so both formats stay exact.
  function automatic request_t make_request(logic [34:0] addr, logic [1:0] op, bit fmt, bit partial = 0);
    request_t request;
    logic [255:0] state;
    int current;
    int delta;
    int choice;
    bit upper_only;
    request.addr = addr;
    request.op = op;
    request.fmt = fmt;
    request.tag = 12'(next_tag);
    next_tag++;
    request.data = random_line();
    request.mask = '0;
    state = shadow.exists(addr) ? shadow[addr] : '0;
    upper_only = fmt && mixed.exists(addr);
    for (int k = 0; k < element_count(fmt); k++) begin
      choice = partial ? random_range(0, 9) : 0;
      if (upper_only && k % 2 == 0) choice = 9;
      if (choice == 9) continue;
      if (choice == 8) begin
        if (fmt) request.mask[2*k +: 2] = 2'(random_range(1, 2));
        else request.mask[4*k +: 4] = 4'(random_range(1, 14));
        continue;
      end
      void'(element_value(fmt ? {16'h0, state[16*k +: 16]} : state[32*k +: 32], fmt, current));
      if (op == OP_ADD) begin
        delta = random_range(-3, 3);
        if (current + delta > VALUE_LIMIT || current + delta < -VALUE_LIMIT) delta = -delta;
      end else begin
        delta = random_range(-VALUE_LIMIT, VALUE_LIMIT);
      end
      if (fmt) begin
        request.data[16*k +: 16] = 16'(element_bits(delta, BF16));
        request.mask[2*k +: 2] = 2'b11;
      end else begin
        request.data[32*k +: 32] = element_bits(delta, FP32);
        request.mask[4*k +: 4] = 4'hF;
      end
    end
    return request;
  endfunction

  // MONITOR
  // Ports are sampled in the middle of the cycle, after the drivers and the pool have set
  // their inputs, so a transfer seen here happens at the next rising edge.
  always @(negedge core_clk) begin
    monitor();
  end

  function automatic void monitor();
    request_t request;
    bit in_reset;
    while (pool.write_log.size() > 0) begin
      check_write(pool.write_log[0].addr, pool.write_log[0].value, pool.write_log[0].mask);
      write_cycle[pool.write_log[0].addr] = pool.write_log[0].cycle;
      void'(pool.write_log.pop_front());
    end
    if (mem_wr_credit === 1'b1) last_credit_cycle = cycle;
    if (mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1) last_response_cycle = cycle;

    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    flush_fire = (flush_valid === 1'b1) && (flush_ready === 1'b1);
    read_fire = (mem_rd_valid === 1'b1) && (mem_rd_ready === 1'b1);
    in_reset = core_sync[3];

    if (checking) begin
      check_known();

      // COMPLETIONS
      if (cpl_valid !== expect_cpl) begin
        fail($sformatf("cpl_valid is %b, expected %b", cpl_valid, expect_cpl));
      end else if (expect_cpl && cpl_tag !== expect_tag) begin
        fail($sformatf("completion tag %h, expected %h", cpl_tag, expect_tag));
      end else if (expect_cpl) begin
        completions_checked++;
      end

      // NOTHING ACCEPTED IN RESET
      // The internal reset is the third stage, high from the third edge after the pin falls
      // to the third edge after it rises. The ingress readies may rise in the next cycle,
      // the memory side one cycle later.
      if (in_reset && (in_ready !== 1'b0 || flush_ready !== 1'b0)) begin
        fail($sformatf("in reset: in_ready %b flush_ready %b", in_ready, flush_ready));
      end
      if ((in_reset || core_reset_late) && (mem_rsp_ready !== 1'b0 || mem_rd_valid !== 1'b0 || mem_wr_valid !== 1'b0)) begin
        fail($sformatf("in reset: mem_rsp_ready %b mem_rd_valid %b mem_wr_valid %b", mem_rsp_ready,
                       mem_rd_valid, mem_wr_valid));
      end

      // FLUSH RULES
      if (flush_outstanding && flush_ready !== 1'b0 && cycle > flush_accept_cycle) begin
        fail("flush_ready is high while a flush is outstanding");
      end
      if (flush_done === 1'b1) begin
        take_flush_done();
      end
    end

    if (in_reset && core_reset_late) begin
      flush_outstanding = 0;
    end

    if (trace) trace_cycle();
    if (read_fire) begin
      reads_seen++;
      read_cycle[mem_rd_addr] = cycle;
      read_id[mem_rd_addr] = mem_rd_id;
      read_count[mem_rd_addr] = reads_of(mem_rd_addr) + 1;
    end

    expect_cpl = in_fire;
    expect_tag = in_tag;
    if (in_fire) begin
      request.addr = in_addr;
      request.op = in_op;
      request.fmt = in_fmt;
      request.mask = in_mask;
      request.tag = in_tag;
      request.data = in_data;
      take_request(request);
    end
    if (flush_fire) begin
      take_flush(flush_addr);
    end
  endfunction

  // Transfer trace
  function automatic void trace_cycle();
    string text;
    text = "";
    if (in_fire) text = {text, $sformatf(" request %h op %0d fmt %0d tag %h", in_addr, in_op, in_fmt, in_tag)};
    if (flush_fire) text = {text, $sformatf(" flush %h", flush_addr)};
    if (flush_done === 1'b1) text = {text, " flush_done"};
    if (read_fire) text = {text, $sformatf(" read %h id %0d", mem_rd_addr, mem_rd_id)};
    if (mem_rsp_valid === 1'b1 && mem_rsp_ready === 1'b1) text = {text, $sformatf(" response id %0d", mem_rsp_id)};
    if (mem_wr_valid === 1'b1) text = {text, $sformatf(" write %h mask %h", mem_wr_addr, mem_wr_mask)};
    if (mem_wr_credit === 1'b1) text = {text, " credit"};
    if (text != "") $display("cycle %0d:%s", cycle, text);
  endfunction

  function automatic void check_known();
    if ($isunknown({in_ready, flush_ready, cpl_valid, flush_done, mem_rd_valid, mem_wr_valid, mem_rsp_ready})) begin
      fail("unknown value on a control output");
    end
    if (cpl_valid === 1'b1 && $isunknown(cpl_tag)) begin
      fail("unknown completion tag");
    end
  endfunction

  function automatic void take_request(request_t request);
    accepted_count++;
    last_accept_cycle = cycle;
    if (window_open) begin
      if (window_count == 0) window_first = cycle;
      window_last = cycle;
      window_count++;
    end
    if (request.op == OP_RESERVED) begin
      dropped_op_count++;
      return;
    end
    dropped_element_count += partial_elements(request.fmt, request.mask);
    if (shadow_on) begin
      if (!shadow.exists(request.addr)) set_line(request.addr, pool.line(request.addr));
      shadow[request.addr] = apply_request(shadow[request.addr], request);
      history[request.addr].push_back(shadow[request.addr]);
      history_mask[request.addr].push_back(updated_bytes(request));
    end
  endfunction

  function automatic void take_flush(logic [34:0] addr);
    flush_count++;
    last_flush_accept_cycle = cycle;
    if (flush_outstanding) begin
      fail("a flush is accepted while another is outstanding");
    end
    flush_outstanding = 1;
    flush_target = addr;
    flush_accept_cycle = cycle;
    flush_snapshot = shadow.exists(addr) ? shadow[addr] : pool.line(addr);
  endfunction

  // When flush_done pulses, the line is written or its lock is held by the entry that will
  // write every update accepted ahead of the flush.
  function automatic void take_flush_done();
    flush_done_count++;
    if (!flush_outstanding) begin
      fail("flush_done with no flush outstanding");
      return;
    end
    flush_outstanding = 0;
    if (cycle < flush_accept_cycle + 2) begin
      fail($sformatf("flush_done %0d cycles after the flush", cycle - flush_accept_cycle));
    end
    if (flush_expect_after_read) begin
      if (!read_cycle.exists(flush_target) || read_cycle[flush_target] != cycle - 1) begin
        fail("flush_done is not in the cycle after the read of the tail");
      end
      flush_expect_after_read = 0;
    end
    // The pool port resets with the core pin, so a pulse around a core reset proves nothing.
    if (!shadow_on || core_rst_n !== 1'b1 || core_sync[1] || core_sync[3]) return;
    if (pool.is_locked(flush_target)) begin
      flush_check[flush_target] = flush_snapshot;
    end else if (pool.line(flush_target) !== flush_snapshot) begin
      fail($sformatf("flush_done for %h, but the pool line lacks updates accepted ahead of the flush", flush_target));
    end
  endfunction

  // Every write leaves the line in a state of its update sequence, never going back, and
  // writes only elements that a request since the previous write of the line updated.
  function automatic void check_write(logic [34:0] addr, logic [255:0] value, logic [31:0] mask);
    int position;
    int last;
    bit found;
    logic [31:0] allowed;
    if (flush_check.exists(addr)) begin
      if (value !== flush_check[addr]) begin
        fail($sformatf("write of %h after its flush lacks updates accepted ahead of the flush", addr));
      end
      flush_check.delete(addr);
    end
    if (!shadow_on || !history.exists(addr)) return;
    found = 0;
    for (position = history_position[addr]; position < history[addr].size(); position++) begin
      if (history[addr][position] === value) begin
        found = 1;
        break;
      end
    end
    if (!found) begin
      fail($sformatf("write of %h matches no state of its updates in acceptance order: %h", addr, value));
      $display("  expected state %h", shadow[addr]);
    end else begin
      last = position;
      while (last + 1 < history[addr].size() && history[addr][last + 1] === value) last++;
      allowed = '0;
      for (int i = history_position[addr] + 1; i <= last; i++) allowed |= history_mask[addr][i];
      if ((mask & ~allowed) != 0) begin
        fail($sformatf("write of %h has mask %h, but its requests updated only bytes %h", addr, mask, allowed));
      end
      history_position[addr] = position;
      writes_checked++;
    end
  endfunction

  // Updated bytes of a request
  function automatic logic [31:0] updated_bytes(request_t request);
    logic [31:0] bytes;
    bytes = '0;
    for (int k = 0; k < element_count(request.fmt); k++) begin
      if (!element_full(request.fmt, request.mask, k)) continue;
      if (request.fmt) bytes[2*k +: 2] = 2'b11;
      else bytes[4*k +: 4] = 4'hF;
    end
    return bytes;
  endfunction

  // DRIVERS
  task automatic drive_idle_inputs();
    in_valid = 0;
    in_addr = 35'(random_line());
    in_op = 2'(next_random());
    in_fmt = 1'(next_random());
    in_mask = next_random();
    in_tag = 12'(next_random());
    in_data = random_line();
  endtask

  task automatic present_request(request_t request);
    in_valid = 1;
    in_addr = request.addr;
    in_op = request.op;
    in_fmt = request.fmt;
    in_mask = request.mask;
    in_tag = request.tag;
    in_data = request.data;
  endtask

  // Each port has one driver process that tests hand their items to. With the handshake
  // in one place the bench builds in about a minute rather than several.
  bit       request_pending;
  bit       request_generate;
  request_t request_item;
  bit       request_partial;
  bit       flush_pending;
  logic [34:0] flush_item;

  initial begin
    request_pending = 0;
    flush_pending = 0;
    forever begin
      wait (request_pending);
      if (request_generate) begin
        request_item = make_request(request_item.addr, request_item.op, request_item.fmt, request_partial);
      end
      drive_request(request_item);
      request_pending = 0;
    end
  end

  initial begin
    #(0.001);
    forever begin
      wait (flush_pending);
      drive_flush(flush_item);
      flush_pending = 0;
    end
  end

  task automatic drive_request(request_t request);
    int waited;
    align();
    present_request(request);
    waited = 0;
    forever begin
      step();
      if (in_fire) break;
      waited++;
      if (waited > stall_limit) begin
        fail($sformatf("request to %h not accepted within %0d cycles", request.addr, stall_limit));
        finish_run();
      end
    end
    drive_idle_inputs();
  endtask

  task automatic drive_flush(logic [34:0] addr);
    int waited;
    align();
    flush_valid = 1;
    flush_addr = addr;
    waited = 0;
    forever begin
      step();
      if (flush_fire) break;
      waited++;
      if (waited > stall_limit) begin
        fail($sformatf("flush of %h not accepted within %0d cycles", addr, stall_limit));
        finish_run();
      end
    end
    flush_valid = 0;
    flush_addr = 35'(random_line());
  endtask

  task automatic send_request(request_t request);
    request_item = request;
    request_generate = 0;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic send(logic [34:0] addr, logic [1:0] op, bit fmt, bit partial = 0);
    request_item.addr = addr;
    request_item.op = op;
    request_item.fmt = fmt;
    request_partial = partial;
    request_generate = 1;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic send_flush(logic [34:0] addr);
    flush_item = addr;
    flush_pending = 1;
    wait (!flush_pending);
  endtask

  // Request and flush together
  task automatic send_request_and_flush(request_t request, logic [34:0] addr);
    align();
    request_item = request;
    request_generate = 0;
    flush_item = addr;
    request_pending = 1;
    flush_pending = 1;
    wait (!request_pending && !flush_pending);
  endtask

  task automatic wait_flush_done();
    int waited;
    align();
    waited = 0;
    while (flush_outstanding) begin
      step();
      waited++;
      if (waited > stall_limit) begin
        fail($sformatf("no flush_done for %h within %0d cycles", flush_target, stall_limit));
        finish_run();
      end
    end
  endtask

  task automatic flush_line(logic [34:0] addr);
    send_flush(addr);
    wait_flush_done();
  endtask

  // Next read of a line
  task automatic wait_read(logic [34:0] addr, longint after, int limit, output longint when);
    int waited;
    align();
    waited = 0;
    when = -1;
    while (waited <= limit) begin
      if (read_cycle.exists(addr) && read_cycle[addr] > after) begin
        when = read_cycle[addr];
        return;
      end
      step();
      waited++;
    end
  endtask

  function automatic int reads_of(logic [34:0] addr);
    return read_count.exists(addr) ? read_count[addr] : 0;
  endfunction

  // REGISTERS
  // APB access process
  bit          apb_pending;
  bit          apb_item_write;
  logic [11:0] apb_item_offset;
  logic [31:0] apb_item_data;
  logic [31:0] apb_item_result;
  bit          apb_item_error;
  bit          apb_item_aborted;

  initial begin
    apb_pending = 0;
    forever begin
      wait (apb_pending);
      apb.access(apb_item_write, apb_item_offset, apb_item_data, apb_item_result, apb_item_error, apb_item_aborted);
      apb_pending = 0;
    end
  end

  task automatic apb_access(bit write, logic [11:0] offset, logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error, output bit aborted);
    apb_item_write = write;
    apb_item_offset = offset;
    apb_item_data = data;
    apb_pending = 1;
    wait (!apb_pending);
    read_data = apb_item_result;
    slave_error = apb_item_error;
    aborted = apb_item_aborted;
  endtask

  task automatic reg_access(bit write, logic [11:0] offset, logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error);
    bit aborted;
    apb_access(write, offset, data, read_data, slave_error, aborted);
    if (aborted) begin
      fail($sformatf("APB access to %h aborted", offset));
    end
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    bit slave_error;
    reg_access(0, offset, 0, value, slave_error);
    if (slave_error !== 1'b0) fail($sformatf("read of register %h ends with pslverr", offset));
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    reg_access(1, offset, value, unused, slave_error);
    if (slave_error !== 1'b0) fail($sformatf("write of register %h ends with pslverr", offset));
  endtask

  task automatic reg_expect(logic [11:0] offset, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(offset, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] offset, string name);
    logic [31:0] value;
    bit slave_error;
    reg_access(write, offset, 32'hFFFF_FFFF, value, slave_error);
    if (slave_error !== 1'b1) fail($sformatf("%s %s %h ends without pslverr", write ? "write" : "read", name, offset));
    if (!write && value !== 32'h0) fail($sformatf("failed read of %h returns %h, not 0", offset, value));
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      reg_read(12'(ACCEPTED + 4 * i), value);
      counter_values[i] = int'(value);
    end
  endtask

  function automatic string counter_name(int i);
    case (i)
      0: return "ACCEPTED";
      1: return "HITS";
      2: return "MISSES";
      3: return "CHAINED";
      4: return "FORCE_OUTS";
      5: return "CLOSES_FLUSH";
      6: return "CLOSES_FULL";
      7: return "CLOSES_AGE";
      8: return "WRITE_BACKS";
      9: return "FLUSHES";
      10: return "DROPPED_ELEMENTS";
      11: return "DROPPED_OPS";
      default: return "STRAY_RESPONSES";
    endcase
  endfunction

  // Counter relations at idle
  task automatic check_counters();
    int values [COUNTER_COUNT];
    int allocated;
    logic [31:0] status;
    read_counters();
    values = counter_values;
    reg_read(STATUS, status);
    if (status[31] !== (values[10] != 0 || values[11] != 0 || values[12] != 0)) begin
      fail($sformatf("ERRORS %b with DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d", status[31],
                     values[10], values[11], values[12]));
    end
    allocated = values[2] + values[3] + values[4];
    if (values[0] != accepted_count) fail($sformatf("ACCEPTED %0d, the bench sent %0d", values[0], accepted_count));
    if (values[9] != flush_count) fail($sformatf("FLUSHES %0d, the bench sent %0d", values[9], flush_count));
    if (values[11] != dropped_op_count) fail($sformatf("DROPPED_OPS %0d, the bench sent %0d", values[11], dropped_op_count));
    if (values[10] != dropped_element_count) begin
      fail($sformatf("DROPPED_ELEMENTS %0d, the bench sent %0d", values[10], dropped_element_count));
    end
    if (values[8] != pool.writes - pool_writes_base) begin
      fail($sformatf("WRITE_BACKS %0d, the pool took %0d", values[8], pool.writes - pool_writes_base));
    end
    if (values[12] != pool.extra_accepted - pool_extra_base) begin
      fail($sformatf("STRAY_RESPONSES %0d, the pool sent %0d", values[12], pool.extra_accepted - pool_extra_base));
    end
    if (values[1] + allocated + values[11] != values[0]) begin
      fail($sformatf("HITS + MISSES + CHAINED + FORCE_OUTS + DROPPED_OPS = %0d, ACCEPTED %0d",
                     values[1] + allocated + values[11], values[0]));
    end
    if (allocated != values[8]) fail($sformatf("entries allocated %0d, WRITE_BACKS %0d", allocated, values[8]));
    if (values[4] + values[5] + values[6] + values[7] != values[8]) begin
      fail($sformatf("closes %0d, WRITE_BACKS %0d", values[4] + values[5] + values[6] + values[7], values[8]));
    end
    $display("counters: accepted %0d hits %0d misses %0d chained %0d force-outs %0d closes %0d/%0d/%0d writes %0d",
             values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8]);
  endtask

  function automatic void reset_counts();
    accepted_count = 0;
    flush_count = 0;
    dropped_op_count = 0;
    dropped_element_count = 0;
    pool_writes_base = pool.writes;
    pool_extra_base = pool.extra_accepted;
  endfunction

  // IDLE AND FINAL CHECK
  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(STATUS, status);
      if (status[5:0] == 6'd32 && status[13:8] == 0 && status[20:16] == 5'(write_credits) &&
          pool.lock_count() == 0 && pool.responses_pending() == 0) break;
      polls++;
      if (polls > 200) begin
        fail($sformatf("block not idle: STATUS %h, %0d locks, %0d responses", status, pool.lock_count(),
                       pool.responses_pending()));
        finish_run();
      end
    end
  endtask

  task automatic flush_all();
    for (int i = 0; i < touched.size(); i++) begin
      flush_line(touched[i]);
    end
  endtask

  // Write back every line
  task automatic settle();
    flush_all();
    wait_idle();
    align();
  endtask

  task automatic final_check_shadow();
    int wrong;
    flush_all();
    wait_idle();
    wrong = 0;
    foreach (touched[i]) begin
      if (pool.line(touched[i]) !== shadow[touched[i]]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("line %h is %h, expected %h", touched[i], pool.line(touched[i]), shadow[touched[i]]));
        end
      end
    end
    if (wrong > 0) fail($sformatf("%0d of %0d lines differ", wrong, touched.size()));
    check_counters();
  endtask

  // TRAFFIC FILES
  task automatic load_traffic(string name);
    for (int i = 0; i < 8192; i++) items[i] = '1;
    for (int i = 0; i < 2048; i++) lines[i] = '1;
    $readmemh({"tests/cases/", name, ".hex"}, items);
    $readmemh({"tests/cases/", name, "_mem.hex"}, lines);
    line_count = 0;
    while (line_count < 2048 && lines[line_count][547:512] != 36'hF_FFFF_FFFF) line_count++;
    if (line_count == 0 || line_count == 2048 || $isunknown(lines[0])) begin
      fail($sformatf("memory file of %s missing or without an end marker", name));
      finish_run();
    end
    for (int i = 0; i < line_count; i++) begin
      pool.memory[lines[i][546:512]] = lines[i][511:256];
      touch(lines[i][546:512]);
    end
  endtask

  task automatic play_items();
    logic [363:0] item;
    request_t request;
    int gap;
    for (int i = 0; i < 8192; i++) begin
      item = items[i];
      if ($isunknown(item) || item[347:344] == 4'hE) begin
        fail($sformatf("traffic file ends at item %0d without an end marker", i));
        finish_run();
      end
      if (item[347:344] == 4'hF) return;
      if (item[347:344] == 4'h2) begin
        window_open = 1;
        window_count = 0;
        continue;
      end
      gap = int'(item[363:348]);
      if (random_gaps && random_range(0, 9) < 3) gap += random_range(1, 3);
      idle(gap);
      if (item[347:344] == 4'h0) begin
        request.op = item[341:340];
        request.fmt = item[336];
        request.tag = item[335:324];
        request.addr = item[322:288];
        request.mask = item[287:256];
        request.data = item[255:0];
        send_request(request);
      end else if (item[347:344] == 4'h1) begin
        send_flush(item[322:288]);
      end else begin
        fail($sformatf("item %0d has unknown kind %0d", i, item[347:344]));
      end
    end
  endtask

  task automatic final_check_file();
    flush_all();
    wait_idle();
    compare_file_lines();
    check_counters();
  endtask

  function automatic void compare_file_lines();
    int wrong;
    wrong = 0;
    for (int i = 0; i < line_count; i++) begin
      if (pool.line(lines[i][546:512]) !== lines[i][255:0]) begin
        wrong++;
        if (wrong <= 5) begin
          fail($sformatf("line %h is %h, expected %h", lines[i][546:512], pool.line(lines[i][546:512]), lines[i][255:0]));
        end
      end
    end
    if (wrong > 0) fail($sformatf("%0d of %0d lines differ", wrong, line_count));
  endfunction

  function automatic int window_rate();
    if (window_count < 2 || window_last == window_first) return 0;
    return int'((64'd1000 * longint'(window_count - 1)) / (window_last - window_first));
  endfunction

  // START
  task automatic start();
    logic [31:0] config_value;
    errors = 0;
    cycle = 0;
    cycle_limit = 200000;
    stall_limit = 3000;
    checking = 0;
    apb_checking = 0;
    for (int i = 1; i <= 3; i++) begin
      core_sync[i] = 1;
      apb_sync[i] = 1;
    end
    core_reset_late = 1;
    apb_reset_late = 1;
    in_fire = 0;
    flush_fire = 0;
    read_fire = 0;
    expect_cpl = 0;
    expect_tag = '0;
    last_accept_cycle = 0;
    last_flush_accept_cycle = 0;
    reads_seen = 0;
    last_credit_cycle = 0;
    last_response_cycle = 0;
    flush_outstanding = 0;
    flush_target = '0;
    flush_accept_cycle = 0;
    flush_snapshot = '0;
    flush_expect_after_read = 0;
    flush_done_count = 0;
    completions_checked = 0;
    writes_checked = 0;
    window_open = 0;
    window_count = 0;
    window_first = 0;
    window_last = 0;
    shadow_on = 0;
    random_gaps = 0;
    next_tag = 0;
    next_address = 0;
    lanes = 8;
    write_credits = 16;
    reset_counts();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    pool.seed(seed);
    make_spare_values(800);

    scan_en = 0;
    scan_in = '0;
    flush_valid = 0;
    flush_addr = '0;
    drive_idle_inputs();

    // Power-up reset
    core_rst_n = 0;
    apb_rst_n = 0;
    repeat (8) @(posedge apb_clk);
    #(apb.drive_delay);
    apb_rst_n = 1;
    repeat (4) @(posedge apb_clk);
    step();
    core_rst_n = 1;
    idle(4);
    checking = 1;
    pool.checking = 1;
    apb.checking = 1;
    apb_checking = 1;
    idle(4);

    apb.step();
    reg_read(CONFIG, config_value);
    lanes = int'(config_value[7:0]);
    write_credits = int'(config_value[23:16]);
    if (lanes != 8 && lanes != 4) begin
      fail($sformatf("CONFIG reads %h", config_value));
      lanes = 8;
    end
    pool.lanes = lanes;
    align();
  endtask

  // APB OBSERVATION
  always @(negedge apb_clk) begin
    if (apb_checking) begin
      if (apb_sync[3] && apb_reset_late && apb_pready !== 1'b0) begin
        $display("ERROR apb: pready is not low while the APB side is in reset");
        errors++;
      end
      if (!apb_sync[3] && $isunknown({apb_pready, apb_pslverr})) begin
        $display("ERROR apb: unknown pready or pslverr");
        errors++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // TESTS
  // TRAFFIC STREAMS
  bit     stream_on;
  logic [34:0] stream_lines [$];
  logic [1:0] stream_op [logic [34:0]];
  bit     stream_fmt [logic [34:0]];

  task automatic make_stream_lines(int count);
    logic [34:0] addr;
    bit fmt;
    stream_lines.delete();
    for (int i = 0; i < count; i++) begin
      fmt = (i % 3 == 1);
      addr = new_line(fmt, i % 3 == 2);
      stream_lines.push_back(addr);
      stream_op[addr] = 2'(i % 3);
      stream_fmt[addr] = fmt;
    end
  endtask

  task automatic stream_request(int gap_percent);
    logic [34:0] addr;
    request_t request;
    addr = stream_lines[random_range(0, stream_lines.size() - 1)];
    if (random_range(0, 9) == 0) stream_op[addr] = 2'(random_range(0, 2));
    if (mixed.exists(addr) && random_range(0, 9) == 0) stream_fmt[addr] = !stream_fmt[addr];
    request = make_request(addr, stream_op[addr], stream_fmt[addr], random_range(0, 9) == 0);
    if (random_range(0, 49) == 0) request.op = OP_RESERVED;
    send_request(request);
    if (random_range(0, 99) < gap_percent) idle(random_range(1, 3));
  endtask

  task automatic request_stream(int gap_percent);
    while (stream_on) stream_request(gap_percent);
  endtask

  task automatic flush_stream(int gap);
    while (stream_on) begin
      send_flush(stream_lines[random_range(0, stream_lines.size() - 1)]);
      idle(random_range(0, gap));
    end
  endtask

  // WORKLOAD AND RATES
  task automatic test_workload();
    int rate;
    load_traffic("workload");
    pool.latency_min = 16;
    pool.latency_max = 16;
    pool.credit_delay_min = 4;
    pool.credit_delay_max = 4;
    play_items();
    window_open = 0;
    rate = window_rate();
    $display("FIGURE distinct_per_kcycle %0d", rate);
    $display("FIGURE lanes %0d", lanes);
    if (window_count < 2) fail("the workload has no measured window");
    if (rate < 125 * lanes) fail($sformatf("distinct rate %0d per 1000 cycles, below %0d", rate, 125 * lanes));
  endtask

  task automatic test_same_address();
    int rate;
    load_traffic("same_address");
    window_open = 1;
    window_count = 0;
    play_items();
    window_open = 0;
    rate = window_rate();
    $display("FIGURE same_address_per_kcycle %0d", rate);
    if (rate < 250) fail($sformatf("same-address rate %0d per 1000 cycles, below 250", rate));
  endtask

  // Arithmetic vectors in every lane
  task automatic test_arith();
    pool.latency_min = 3;
    pool.latency_max = 20;
    pool.in_order = 0;
    load_traffic("arith");
    play_items();
    flush_all();
    wait_idle();
    compare_file_lines();
    align();
    load_traffic("lanes");
    play_items();
  endtask

  // RANDOM TRAFFIC FROM THE MODEL
  // The first half returns credits late and in groups, the second half so late that applies
  // wait for credits (S5).
  task automatic test_random();
    load_traffic($sformatf("random_%0d", seed));
    pool.latency_min = 1;
    pool.latency_max = 40;
    pool.in_order = 0;
    pool.ready_percent = 70;
    pool.credit_delay_min = 1;
    pool.credit_delay_max = 30;
    pool.credit_bunch = 8;
    random_gaps = 1;
    fork
      play_items();
      begin
        idle(2500);
        pool.credit_delay_min = 20;
        pool.credit_delay_max = 60;
        pool.credit_bunch = 1;
        pool.ready_percent = 40;
      end
    join
    pool.credit_delay_min = 1;
    pool.credit_delay_max = 30;
  endtask

  // DIRECTED CASES
  // A hit held at R by an apply (S2) reads the entry in the cycle its earlier merge writes
  // it, so it must take the W+1 result (B2). The response is released at several offsets so
  // that one of them meets the hit at R.
  task automatic directed_apply_delays_hit();
    logic [34:0] x;
    logic [34:0] y;
    longint start;
    for (int offset = 1; offset <= 9; offset++) begin
      x = new_line(FP32);
      y = new_line(FP32);
      pool.hold_all = 1;
      send(y, OP_ADD, FP32);
      flush_line(y);
      send(x, OP_ADD, FP32);
      idle(12);
      send(x, OP_ADD, FP32);
      start = last_accept_cycle;
      fork
        send(x, OP_ADD, FP32);
        begin
          while (cycle < start + offset) step();
          pool.hold_all = 0;
        end
      join
      send(x, OP_ADD, FP32);
      idle(14);
      flush_line(x);
      idle(12);
    end
  endtask

  // A new entry's SRAM write held by a merge write (S3) delays the hit behind it into the
  // cycle in which its own entry is written (B2). Gaps are swept around that alignment.
  task automatic directed_write_port_delays_hit();
    logic [34:0] q;
    logic [34:0] x;
    for (int first = 0; first <= 2; first++) begin
      for (int second = 0; second <= 3; second++) begin
        for (int third = 0; third <= 1; third++) begin
          q = new_line(FP32);
          x = new_line(FP32);
          send(q, OP_MAX, FP32);
          send(x, OP_ADD, FP32);
          idle(12);
          send(q, OP_MAX, FP32);
          idle(first);
          send(x, OP_ADD, FP32);
          idle(second);
          send(new_line(FP32), OP_ADD, FP32);
          idle(third);
          send(x, OP_ADD, FP32);
          send(x, OP_ADD, FP32);
          idle(10);
          flush_line(q);
          flush_line(x);
        end
      end
    end
  endtask

  // The flush follows a request that waits at M for a free entry (S4) while the pool holds
  // back every read, so flush_done may only come once that request's entry is read.
  task automatic directed_flush_behind_stalled_request();
    logic [34:0] x;
    settle();
    pool.ready_hold_low = 1;
    for (int i = 0; i < 32; i++) send(new_line(FP32), OP_ADD, FP32);
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    send_flush(x);
    if (flush_accept_cycle != last_accept_cycle + 1) begin
      $display("note: the flush was accepted %0d cycles behind the request", flush_accept_cycle - last_accept_cycle);
    end
    idle(60);
    if (!flush_outstanding) fail("flush_done came before the read of the line it flushed");
    flush_expect_after_read = 1;
    pool.ready_hold_low = 0;
    wait_flush_done();
    idle(20);
  endtask

  // Duplicate and stray responses
  task automatic directed_duplicate_responses();
    logic [34:0] x;
    logic [34:0] y;
    logic [31:0] stray_start;
    logic [31:0] stray_end;
    logic [31:0] status;
    logic [4:0] id;
    int sent;
    int responses;
    settle();
    reg_read(STRAY_RESPONSES, stray_start);
    align();
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    pool.hold_all = 1;
    flush_line(x);
    id = read_id[x];

    // The duplicates follow the real response, never lead it, because a response for a
    // READING entry is applied whatever its origin.
    responses = pool.responses;
    pool.hold_all = 0;
    while (pool.responses == responses) step();
    pool.inject_response(id, random_line());
    idle(3);
    pool.inject_response(id, random_line());
    idle(20);
    pool.inject_response(id, random_line());
    sent = 3;

    // Strays for every index
    y = new_line(FP32);
    send(y, OP_MIN, FP32);
    pool.ready_hold_low = 1;
    send_flush(y);
    idle(4);
    for (int i = 0; i < 32; i++) pool.inject_response(5'(i), random_line());
    sent += 32;
    while (pool.responses_pending() > 0) step();
    pool.ready_hold_low = 0;
    wait_flush_done();
    idle(20);
    reg_read(STRAY_RESPONSES, stray_end);
    reg_read(STATUS, status);
    align();
    if (stray_end - stray_start != 32'(sent)) fail($sformatf("STRAY_RESPONSES rose by %0d for %0d strays", stray_end - stray_start, sent));
    if (status[31] !== 1'b1) fail($sformatf("STATUS %h after stray responses, ERRORS is not set", status));
  endtask

  // With every credit spent, one credit comes back from two cycles before to eight cycles
  // after the cycle in which a response is accepted. A pulse counts in its own cycle, so at
  // eight lanes the write leaves at the latest 6 cycles after the later of the two. At four
  // lanes it leaves 7 to 9 cycles after the response when the credit came first.
  task automatic directed_credit_around_response();
    logic [34:0] x;
    logic [34:0] z;
    longint start;
    longint bound;
    int waited;
    settle();
    for (int offset = -2; offset <= 8; offset++) begin
      pool.hold_credits = 1;
      for (int i = 0; i < write_credits; i++) begin
        x = new_line(FP32);
        send(x, OP_ADD, FP32);
        flush_line(x);
      end
      waited = 0;
      while (pool.credits > 0 && waited < 200) begin
        step();
        waited++;
      end
      if (pool.credits > 0) fail("the credits were not spent");
      z = new_line(FP32);
      send(z, OP_ADD, FP32);
      pool.hold_all = 1;
      flush_line(z);
      idle(20);
      start = cycle;
      fork
        begin
          while (cycle < start + 2 + offset) step();
          pool.credit_release = 1;
        end
        begin
          while (cycle < start + 2) step();
          pool.hold_all = 0;
        end
      join
      idle(20);
      if (lanes == 8) begin
        bound = (last_credit_cycle > last_response_cycle ? last_credit_cycle : last_response_cycle) + 6;
      end else begin
        bound = last_credit_cycle > last_response_cycle ? cycle : last_response_cycle + 9;
      end
      if (!write_cycle.exists(z) || write_cycle[z] > bound) begin
        fail($sformatf("credit in cycle %0d, response in cycle %0d, write in cycle %0d", last_credit_cycle,
                       last_response_cycle, write_cycle.exists(z) ? write_cycle[z] : -1));
      end
      pool.hold_credits = 0;
      idle(40);
    end
  endtask

  // Round trip of one or two cycles
  task automatic directed_short_round_trip();
    logic [34:0] hot [3];
    logic [1:0] op [3];
    int pick;
    int choice;
    pool.latency_min = 1;
    pool.latency_max = 2;
    pool.credit_delay_min = 1;
    pool.credit_delay_max = 1;
    for (int i = 0; i < 3; i++) begin
      hot[i] = new_line(FP32);
      op[i] = 2'(i);
    end
    for (int i = 0; i < 400; i++) begin
      pick = random_range(0, 2);
      choice = random_range(0, 9);
      if (choice <= 5) begin
        send(hot[pick], op[pick], FP32);
      end else if (choice == 6) begin
        op[pick] = 2'(random_range(0, 2));
        send(hot[pick], op[pick], FP32);
      end else if (choice == 7) begin
        send_flush(hot[pick]);
      end else if (choice == 8) begin
        send(new_line(FP32), OP_ADD, FP32);
      end else begin
        idle(random_range(1, 3));
      end
    end
    wait_flush_done();
    pool.latency_min = 16;
    pool.latency_max = 16;
    pool.credit_delay_min = 4;
    pool.credit_delay_max = 4;
    idle(30);
  endtask

  // A request reaches M around the cycle in which the tail's write is sent. In that cycle it
  // gets no predecessor, and its read must still follow the write.
  task automatic directed_stale_link();
    logic [34:0] x;
    longint start;
    for (int offset = 2; offset <= 10; offset++) begin
      x = new_line(FP32);
      send(x, OP_ADD, FP32);
      pool.hold_all = 1;
      flush_line(x);
      align();
      start = cycle;
      pool.hold_all = 0;
      while (cycle < start + offset - 1) step();
      send(x, OP_ADD, FP32);
      send(x, OP_ADD, FP32);
      idle(3);
      flush_line(x);
      idle(20);
    end
  endtask

  // Empty requests and the reserved op
  task automatic directed_empty_and_reserved();
    logic [34:0] x;
    logic [34:0] y;
    logic [34:0] z;
    request_t request;
    int force_outs;
    int dropped_ops;
    int hits;
    logic [31:0] status;
    x = new_line(FP32);
    request = make_request(x, OP_ADD, FP32);
    request.mask = '0;
    send_request(request);
    flush_line(x);
    idle(20);
    request = make_request(x, OP_MAX, FP32);
    request.mask = 32'h7777_7777;
    send_request(request);
    send(x, OP_MAX, FP32);
    flush_line(x);
    y = new_line(BF16);
    request = make_request(y, OP_MIN, BF16);
    request.mask = 32'h5555_5555;
    send_request(request);
    send(y, OP_MIN, BF16, 1);
    flush_line(y);
    idle(20);

    read_counters();
    force_outs = counter_values[4];
    dropped_ops = counter_values[11];
    hits = counter_values[1];
    align();
    z = new_line(FP32);
    send(z, OP_ADD, FP32);
    request = make_request(z, OP_RESERVED, FP32);
    send_request(request);
    send(z, OP_ADD, FP32);
    request = make_request(new_line(FP32), OP_RESERVED, BF16);
    request.mask = 32'h1234_5678;
    send_request(request);
    idle(4);
    read_counters();
    if (counter_values[4] != force_outs) fail("a reserved op forced an entry out");
    if (counter_values[11] != dropped_ops + 2) fail("DROPPED_OPS did not count two reserved ops");
    if (counter_values[1] != hits + 1) fail("the hit behind a reserved op was not counted as a hit");
    reg_read(STATUS, status);
    if (status[31] !== 1'b1) fail($sformatf("STATUS %h after reserved ops, ERRORS is not set", status));
    align();
    flush_line(z);
  endtask

  function automatic void begin_case(string name);
    $display("cycle %0d: %s", cycle, name);
  endfunction

  task automatic test_directed();
    shadow_on = 1;
    reg_write(AGE_LIMIT, 255);
    align();
    begin_case("apply delays hit");
    directed_apply_delays_hit();
    begin_case("write port delays hit");
    directed_write_port_delays_hit();
    begin_case("flush behind stalled request");
    directed_flush_behind_stalled_request();
    begin_case("duplicate responses");
    directed_duplicate_responses();
    begin_case("credit around response");
    directed_credit_around_response();
    begin_case("short round trip");
    directed_short_round_trip();
    begin_case("stale link");
    directed_stale_link();
    begin_case("empty and reserved");
    directed_empty_and_reserved();
  endtask

  // CHAINS AND FORCE-OUTS ON HOT LINES
  task automatic test_chains();
    logic [34:0] hot [4];
    logic [34:0] other [12];
    logic [1:0] op [logic [34:0]];
    bit fmt [logic [34:0]];
    logic [34:0] addr;
    int choice;
    shadow_on = 1;
    pool.latency_min = 10;
    pool.latency_max = 30;
    pool.in_order = 0;
    pool.ready_percent = 80;
    pool.credit_delay_min = 2;
    pool.credit_delay_max = 12;
    for (int i = 0; i < 4; i++) begin
      hot[i] = new_line(i == 2 ? BF16 : FP32, i == 3);
      op[hot[i]] = OP_ADD;
      fmt[hot[i]] = (i == 2);
    end
    for (int i = 0; i < 12; i++) begin
      other[i] = new_line(FP32);
      op[other[i]] = 2'(i % 3);
      fmt[other[i]] = FP32;
    end
    for (int i = 0; i < 1500; i++) begin
      choice = random_range(0, 99);
      addr = hot[random_range(0, 3)];
      if (choice < 50) begin
        send(addr, op[addr], fmt[addr]);
      end else if (choice < 58) begin
        op[addr] = 2'(random_range(0, 2));
        if (mixed.exists(addr) && random_range(0, 1) == 1) fmt[addr] = !fmt[addr];
        send(addr, op[addr], fmt[addr]);
      end else if (choice < 64) begin
        send(addr, op[addr], fmt[addr], 1);
      end else if (choice < 78) begin
        addr = other[random_range(0, 11)];
        send(addr, op[addr], fmt[addr]);
      end else if (choice < 90) begin
        send_flush(addr);
      end else begin
        idle(random_range(1, 6));
      end
    end
    wait_flush_done();
  endtask

  // FLUSHES AND AGE
  task automatic flush_expect_quick(logic [34:0] addr, string what);
    int waited;
    send_flush(addr);
    waited = 0;
    while (flush_outstanding && waited < 30) begin
      step();
      waited++;
    end
    if (flush_outstanding) begin
      fail($sformatf("flush of a line with %s waits for more than M", what));
      wait_flush_done();
    end
  endtask

  task automatic test_flush_age();
    logic [34:0] x;
    logic [34:0] lines_open [$];
    longint when;
    longint accepted_at;
    longint bound;
    longint opened_at [32];
    int reads_before;
    logic [31:0] status;
    shadow_on = 1;
    pool.latency_min = 6;
    pool.latency_max = 6;
    reg_write(AGE_LIMIT, 255);
    align();

    // NO ENTRY
    begin_case("no entry");
    flush_expect_quick(new_line(FP32), "no entry");

    // OPEN TAIL
    begin_case("open tail");
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    idle(12);
    pool.ready_hold_low = 1;
    send_flush(x);
    idle(30);
    if (!flush_outstanding) fail("flush of an OPEN tail finished before its read");
    flush_expect_after_read = 1;
    pool.ready_hold_low = 0;
    wait_flush_done();
    idle(12);

    // CLOSED TAIL, closed at once by the full rule
    begin_case("closed tail");
    reg_write(OPEN_LIMIT, 0);
    align();
    pool.ready_hold_low = 1;
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    idle(12);
    send_flush(x);
    idle(30);
    if (!flush_outstanding) fail("flush of a CLOSED tail finished before its read");
    flush_expect_after_read = 1;
    pool.ready_hold_low = 0;
    wait_flush_done();
    reg_write(OPEN_LIMIT, 4);
    align();
    idle(12);

    // READING TAIL, its response held back
    begin_case("reading tail");
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    pool.hold_all = 1;
    flush_line(x);
    flush_expect_quick(x, "a READING tail");
    pool.hold_all = 0;
    idle(12);

    // APPLYING TAIL, the flush placed across the apply
    begin_case("applying tail");
    for (int offset = 0; offset <= 6; offset++) begin
      x = new_line(FP32);
      send(x, OP_MIN, FP32);
      pool.hold_all = 1;
      flush_line(x);
      align();
      accepted_at = cycle;
      pool.hold_all = 0;
      while (cycle < accepted_at + offset) step();
      reads_before = reads_of(x);
      flush_expect_quick(x, "an APPLYING tail");
      if (reads_of(x) != reads_before) fail("a flush of an APPLYING tail caused a read");
      idle(10);
    end

    // MERGE LATENCY
    begin_case("merge latency");
    // The read cannot leave before the hit is in its entry. The hit must be there within the
    // 9-cycle merge limit, and the write-back budget gives 3 cycles to close an entry and
    // send its read, so with no contention the read is accepted by cycle 12 of the hit, or 4
    // cycles after the flush if the flush came late.
    for (int same_cycle = 0; same_cycle <= 1; same_cycle++) begin
      x = new_line(FP32);
      send(x, OP_ADD, FP32);
      idle(20);
      if (same_cycle == 1) begin
        send_request_and_flush(make_request(x, OP_ADD, FP32), x);
      end else begin
        send(x, OP_ADD, FP32);
        send_flush(x);
      end
      accepted_at = last_accept_cycle;
      flush_expect_after_read = 1;
      wait_flush_done();
      bound = accepted_at + 12;
      if (flush_accept_cycle + 4 > bound) bound = flush_accept_cycle + 4;
      if (!read_cycle.exists(x) || read_cycle[x] > bound) begin
        fail($sformatf("merge latency: the read of a flushed hit came %0d cycles after the hit",
                       read_cycle.exists(x) ? read_cycle[x] - accepted_at : -1));
      end
      idle(12);
    end

    // AGE CLOSES
    begin_case("age closes");
    // A candidate is 16 x AGE_LIMIT + 1 to 16 x AGE_LIMIT + 16 cycles after allocation, which
    // is cycle 1 at the earliest. The upper bound allows 12 more cycles for M, the close slot
    // and the read.
    for (int limit = 0; limit <= 2; limit++) begin
      reg_write(AGE_LIMIT, limit);
      align();
      x = new_line(FP32);
      send(x, OP_MAX, FP32);
      accepted_at = last_accept_cycle;
      wait_read(x, accepted_at, 16 * limit + 40, when);
      if (when < 0 || when < accepted_at + 16 * limit + 2 || when > accepted_at + 16 * limit + 29) begin
        fail($sformatf("age close at AGE_LIMIT %0d: read %0d cycles after the request", limit,
                       when < 0 ? -1 : when - accepted_at));
      end
      idle(12);
    end
    reg_write(AGE_LIMIT, 255);
    align();
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    idle(16 * 256 + 40);
    if (reads_of(x) != 0) fail("an entry closed by age with AGE_LIMIT at 255");
    flush_line(x);
    idle(12);

    // OPEN_LIMIT CLOSES
    begin_case("open limit closes");
    reg_write(OPEN_LIMIT, 2);
    align();
    for (int i = 0; i < 4; i++) lines_open.push_back(new_line(FP32));
    send(lines_open[0], OP_ADD, FP32);
    idle(4);
    send(lines_open[1], OP_ADD, FP32);
    idle(4);
    send(lines_open[2], OP_ADD, FP32);
    idle(30);
    if (reads_of(lines_open[0]) != 1 || reads_of(lines_open[1]) != 0 || reads_of(lines_open[2]) != 0) begin
      fail("the full rule did not close exactly the oldest open entry");
    end
    send(lines_open[3], OP_ADD, FP32);
    idle(30);
    if (reads_of(lines_open[1]) != 1 || reads_of(lines_open[2]) != 0 || reads_of(lines_open[3]) != 0) begin
      fail("the full rule did not close the second oldest open entry");
    end

    // Chained entry kept open
    begin_case("chained entry kept open");
    pool.ready_hold_low = 1;
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    send_flush(x);
    send(x, OP_ADD, FP32);
    idle(20);
    send(new_line(FP32), OP_ADD, FP32);
    idle(20);
    send(new_line(FP32), OP_ADD, FP32);
    idle(20);
    flush_expect_after_read = 1;
    pool.ready_hold_low = 0;
    wait_flush_done();
    idle(40);
    if (reads_of(x) != 1) fail("the full rule closed a chained entry ahead of entries without a predecessor");
    reg_read(STATUS, status);
    if (status[13:8] != 2) fail($sformatf("STATUS shows %0d open entries with OPEN_LIMIT at 2", status[13:8]));

    // Full rule off
    begin_case("full rule off");
    reg_write(OPEN_LIMIT, 32);
    align();
    lines_open.delete();
    for (int i = 0; i < 30; i++) begin
      lines_open.push_back(new_line(FP32));
      send(lines_open[i], OP_ADD, FP32);
    end
    idle(30);
    reg_read(STATUS, status);
    if (status[5:0] != 0 || status[13:8] != 32) fail($sformatf("STATUS %h with every entry open", status));
    align();

    // The request waits at M, and a flush would wait behind it, so the full rule is turned
    // back on to free entries.
    x = new_line(FP32);
    send(x, OP_ADD, FP32);
    idle(30);
    if (reads_of(lines_open[0]) != 0) fail("an entry closed with the full rule off");
    reg_write(OPEN_LIMIT, 4);
    align();
    idle(100);
    if (reads_of(lines_open[0]) != 1) fail("the full rule did not close the oldest entry once turned back on");
    reg_read(STATUS, status);
    if (status[13:8] != 4) fail($sformatf("STATUS shows %0d open entries with OPEN_LIMIT back at 4", status[13:8]));
    align();
    settle();

    // Half of the entries are freed and taken again, so that indices and ages disagree, and
    // lowering OPEN_LIMIT must then close exactly the oldest ones. Round b frees the entries
    // whose allocation position has bit b clear, so every pair of positions meets in both
    // orders.
    begin_case("oldest closes first");
    for (int round = 0; round < 5; round++) oldest_close_round(round);

    // Without stalls each new entry beyond OPEN_LIMIT closes exactly the oldest open one,
    // while random flushes free entries out of order.
    begin_case("full closes in a stream");
    for (int round = 0; round < 3; round++) full_close_stream(random_range(2, 10));

    // Every entry closes by its own age. They open 16 cycles apart, so a neighbour's age is
    // at least one tick off.
    begin_case("age of every entry");
    reg_write(OPEN_LIMIT, 32);
    reg_write(AGE_LIMIT, 32);
    align();
    settle();
    lines_open.delete();
    for (int i = 0; i < 32; i++) begin
      lines_open.push_back(new_line(FP32));
      send(lines_open[i], OP_ADD, FP32);
      opened_at[i] = last_accept_cycle;
      idle(15);
    end
    idle(600);
    for (int i = 0; i < 32; i++) begin
      when = read_cycle.exists(lines_open[i]) ? read_cycle[lines_open[i]] : -1;
      if (when < opened_at[i] + 16 * 32 + 2 || when > opened_at[i] + 16 * 32 + 29) begin
        fail($sformatf("entry %0d of 32 closed %0d cycles after its request with AGE_LIMIT at 32", i,
                       when < 0 ? -1 : when - opened_at[i]));
      end
    end
    reg_write(AGE_LIMIT, 255);
    reg_write(OPEN_LIMIT, 4);
    align();

    // Each ordered pair of entry indices meets as the two oldest open entries once.
    begin_case("oldest of every pair");
    oldest_of_every_pair();
  endtask

  // With OPEN_LIMIT at 1 each allocation must close the entry allocated just before it and
  // leave the new one open. Every other entry is kept READING by holding its response, so
  // releasing one response makes that entry the only FREE one, and a request to its line
  // allocates it again. The entries are released along a walk over every ordered pair.
  task automatic oldest_of_every_pair();
    logic [34:0] fill [32];
    logic [34:0] holder [32];      // line kept in each entry
    bit   known [32];
    int   unread;
    int   next_offset [32];
    int   stack [$];
    int   walk [$];
    int   open_entry;
    int   target;
    int   writes;
    int   waited;
    int   older_reads;
    int   newer_reads;
    settle();
    reg_write(OPEN_LIMIT, 1);
    align();
    for (int i = 0; i < 32; i++) begin
      pool.hold_id[i] = 1;
      known[i] = 0;
    end

    // Fill every entry
    for (int i = 0; i < 32; i++) begin
      fill[i] = new_line(FP32);
      send(fill[i], OP_ADD, FP32);
      idle(2);
    end
    idle(20);
    unread = -1;
    for (int i = 0; i < 32; i++) begin
      if (reads_of(fill[i]) == 0) begin
        if (unread >= 0) fail("with OPEN_LIMIT at 1 two entries stayed open");
        unread = i;
      end else if (known[read_id[fill[i]]]) begin
        fail($sformatf("two lines were read with id %0d", read_id[fill[i]]));
      end else begin
        known[read_id[fill[i]]] = 1;
        holder[read_id[fill[i]]] = fill[i];
      end
    end
    open_entry = -1;
    for (int e = 0; e < 32; e++) begin
      if (!known[e]) open_entry = e;
    end
    if (unread < 0 || open_entry < 0) begin
      fail("the fill with OPEN_LIMIT at 1 did not leave one open entry");
      finish_run();
    end
    holder[open_entry] = fill[unread];

    // Walk over every ordered pair
    for (int e = 0; e < 32; e++) next_offset[e] = 1;
    stack.push_back(open_entry);
    while (stack.size() > 0) begin
      if (next_offset[stack[$]] < 32) begin
        target = (stack[$] + next_offset[stack[$]]) % 32;
        next_offset[stack[$]]++;
        stack.push_back(target);
      end else begin
        walk.push_front(stack.pop_back());
      end
    end
    if (walk.size() != 32 * 31 + 1) fail($sformatf("the walk over every pair has %0d steps", walk.size() - 1));

    for (int k = 1; k < walk.size(); k++) begin
      target = walk[k];
      writes = pool.writes;
      pool.hold_id[target] = 0;
      waited = 0;
      while (pool.writes == writes && waited < 40) begin
        step();
        waited++;
      end
      pool.hold_id[target] = 1;
      if (pool.writes == writes) begin
        fail($sformatf("no write of entry %0d after its response was released", target));
        finish_run();
      end
      step();
      older_reads = reads_of(holder[open_entry]);
      newer_reads = reads_of(holder[target]);
      send(holder[target], OP_ADD, FP32);
      idle(16);
      if (reads_of(holder[open_entry]) != older_reads + 1 || read_id[holder[open_entry]] != 5'(open_entry)) begin
        fail($sformatf("entry %0d, the older of two open entries, did not close", open_entry));
      end
      if (reads_of(holder[target]) != newer_reads) begin
        fail($sformatf("entry %0d closed together with the older entry %0d", target, open_entry));
      end
      open_entry = target;
    end

    for (int i = 0; i < 32; i++) pool.hold_id[i] = 0;
    reg_write(OPEN_LIMIT, 4);
    align();
    settle();
  endtask

  task automatic full_close_stream(int limit);
    logic [34:0] lines_open [$];
    logic [34:0] addr;
    int pick;
    reg_write(OPEN_LIMIT, limit);
    align();
    for (int step = 0; step < 60; step++) begin
      if (random_range(0, 4) == 0 && lines_open.size() > 1) begin
        pick = random_range(0, lines_open.size() - 1);
        flush_line(lines_open[pick]);
        lines_open.delete(pick);
        idle(8);
      end
      addr = new_line(FP32);
      send(addr, OP_ADD, FP32);
      lines_open.push_back(addr);
      idle(8);
      if (lines_open.size() > limit) begin
        if (reads_of(lines_open[0]) != 1) fail($sformatf("with OPEN_LIMIT at %0d the oldest open entry did not close", limit));
        void'(lines_open.pop_front());
      end
      foreach (lines_open[i]) begin
        if (reads_of(lines_open[i]) != 0) fail($sformatf("with OPEN_LIMIT at %0d a younger open entry closed", limit));
      end
    end
    reg_write(OPEN_LIMIT, 4);
    align();
    foreach (lines_open[i]) flush_line(lines_open[i]);
    wait_idle();
    align();
  endtask

  task automatic oldest_close_round(int bit_index);
    logic [34:0] lines_open [$];
    logic [34:0] kept [$];
    logic [34:0] renewed [$];
    logic [34:0] addr;
    reg_write(OPEN_LIMIT, 32);
    reg_write(AGE_LIMIT, 255);
    align();
    for (int i = 0; i < 32; i++) begin
      lines_open.push_back(new_line(FP32));
      send(lines_open[i], OP_ADD, FP32);
    end
    for (int i = 0; i < 32; i++) begin
      if (((i >> bit_index) & 1) == 0) begin
        flush_line(lines_open[i]);
      end else begin
        kept.push_back(lines_open[i]);
      end
    end
    idle(30);
    for (int i = 0; i < 16; i++) begin
      addr = new_line(FP32);
      renewed.push_back(addr);
      send(addr, OP_MAX, FP32);
      idle(random_range(0, 2));
    end
    reg_write(OPEN_LIMIT, 16);
    align();
    idle(60);
    foreach (kept[i]) begin
      if (reads_of(kept[i]) != 1) fail("lowering OPEN_LIMIT left one of the oldest entries open");
    end
    foreach (renewed[i]) begin
      if (reads_of(renewed[i]) != 0) fail("lowering OPEN_LIMIT closed a younger entry");
    end
    reg_write(OPEN_LIMIT, 8);
    align();
    idle(60);
    foreach (renewed[i]) begin
      if (reads_of(renewed[i]) != (i < 8 ? 1 : 0)) fail("lowering OPEN_LIMIT again did not close the next oldest entries");
    end
    reg_write(OPEN_LIMIT, 4);
    align();
    foreach (renewed[i]) flush_line(renewed[i]);
    wait_idle();
    align();
  endtask

  // CORE RESET ALONE
  task automatic core_reset(int hold, bit with_apb);
    longint reset_start;
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    if (with_apb) begin
      // Access in flight at the reset. The pin falls before the access phase, so the core
      // side cannot have answered it.
      apb.step();
      fork
        begin
          apb_access(1, OPEN_LIMIT, 9, value, slave_error, aborted);
          if (aborted || slave_error !== 1'b1) fail("an access in flight at a core reset ended without pslverr");
        end
        begin
          step();
          core_rst_n = 0;
          reset_start = cycle;
          if (trace) $display("cycle %0d: core_rst_n falls", cycle);
        end
      join
      repeat (4) apb.step();

      // ACCESSES DURING THE RESET
      apb_access(0, STATUS, 0, value, slave_error, aborted);
      if (aborted || slave_error !== 1'b1) fail("a read during a core reset ended without pslverr");
      apb_access(1, AGE_LIMIT, 3, value, slave_error, aborted);
      if (aborted || slave_error !== 1'b1) fail("a write during a core reset ended without pslverr");
      align();
      while (cycle < reset_start + hold) step();
    end else begin
      align();
      core_rst_n = 0;
      if (trace) $display("cycle %0d: core_rst_n falls", cycle);
      idle(hold);
    end

    // Pending updates are dropped, so the pool's lines are the new starting point.
    foreach (touched[i]) set_line(touched[i], pool.line(touched[i]));
    flush_check.delete();
    reset_counts();
    core_rst_n = 1;
    if (trace) $display("cycle %0d: core_rst_n rises", cycle);

    if (with_apb) begin
      // Access right after the release, either outcome
      apb.step();
      apb_access(0, CONFIG, 0, value, slave_error, aborted);
      if (!aborted && slave_error === 1'b0 && value[23:0] != 24'(32'h0010_2000 | lanes)) begin
        fail($sformatf("CONFIG reads %h just after a core reset", value));
      end
      repeat (4) apb.step();
      reg_expect(OPEN_LIMIT, 4, "OPEN_LIMIT after a core reset");
      reg_expect(AGE_LIMIT, 16, "AGE_LIMIT after a core reset");
      align();
    end
  endtask

  task automatic test_core_reset();
    shadow_on = 1;
    pool.latency_min = 4;
    pool.latency_max = 24;
    pool.in_order = 0;
    pool.ready_percent = 90;
    make_stream_lines(16);
    stream_on = 1;
    fork
      request_stream(5);
      flush_stream(2);
      begin
        idle(400);
        core_reset(300, 1);
        idle(400);
        core_reset(4, 0);
        idle(300);
        core_reset(7, 0);
        idle(300);
        stream_on = 0;
      end
    join
    wait_flush_done();

    // A request and a flush are offered together, with the pin falling from two cycles
    // before to four cycles after, so that they meet each stage of the synchronizer.
    begin_case("reset edge sweep");
    for (int offset = -2; offset <= 4; offset++) begin
      logic [34:0] x;
      longint start;
      x = stream_lines[random_range(0, stream_lines.size() - 1)];
      idle(10);
      start = cycle;
      fork
        send(x, stream_op[x], stream_fmt[x]);
        send_flush(x);
        begin
          while (cycle < start + 2 + offset) step();
          core_reset(5, 0);
        end
      join
      wait_flush_done();
      send(x, stream_op[x], stream_fmt[x]);
      flush_line(x);
    end

    // A reset of 4 cycles starts in each core cycle of the first three APB cycles of a
    // CONFIG read.
    begin_case("read across a short reset");
    for (int offset = 0; offset <= 24; offset++) read_across_short_reset(offset);

    // An access that fails at once takes 3 APB cycles, and the three offsets move the end
    // of the reset across each cycle of one.
    begin_case("accesses across the release");
    for (int offset = 0; offset <= 2; offset++) accesses_across_release(offset);
  endtask

  // The read may fail, but one that completes without pslverr returns CONFIG.
  task automatic read_across_short_reset(int offset);
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    longint start;
    apb.step();
    fork
      apb_access(0, CONFIG, 0, value, slave_error, aborted);
      begin
        align();
        start = cycle;
        while (cycle < start + offset) step();
        core_reset(4, 0);
      end
    join
    if (aborted || (slave_error === 1'b0 && value !== (32'h0010_2000 | 32'(lanes)))) begin
      fail($sformatf("CONFIG read across a short core reset returns %h with pslverr %b", value, slave_error));
    end
    repeat (6) apb.step();
    align();
  endtask

  // Writes and reads of OPEN_LIMIT follow each other from inside a core reset to after its
  // end. A failed write has no effect, and a read that completes normally returns the value
  // of the last write that did.
  task automatic accesses_across_release(int offset);
    logic [31:0] expected;
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    align();
    fork
      core_reset(80, 0);
      begin
        repeat (4 + offset) apb.step();
        expected = 4;
        for (int i = 0; i < 12; i++) begin
          if (i % 2 == 0) begin
            apb_access(1, OPEN_LIMIT, 32'(5 + i), value, slave_error, aborted);
            if (slave_error === 1'b0) expected = 32'(5 + i);
          end else begin
            apb_access(0, OPEN_LIMIT, 0, value, slave_error, aborted);
            if (slave_error === 1'b0 && value !== expected) begin
              fail($sformatf("OPEN_LIMIT reads %0d after a core reset, expected %0d", value, expected));
            end
          end
          if (aborted) fail("an APB access was aborted without an APB reset");
        end
      end
    join
    reg_write(OPEN_LIMIT, 4);
    align();
  endtask

  // APB RESET ALONE
  task automatic apb_reset(int mode);
    logic [31:0] value;
    bit slave_error;
    bit aborted;
    apb.step();
    fork
      begin
        if (mode > 0) begin
          apb_access(mode == 1, mode == 1 ? AGE_LIMIT : ACCEPTED, 9, value, slave_error, aborted);
        end
      end
      begin
        apb.step();
        apb.step();
        apb_rst_n = 0;
        repeat (6) apb.step();
        apb_rst_n = 1;
      end
    join

    // First access after the release
    apb_access(0, OPEN_LIMIT, 0, value, slave_error, aborted);
    if (aborted || slave_error !== 1'b0 || value !== 32'd6) begin
      fail($sformatf("first access after an APB reset: OPEN_LIMIT %h, pslverr %b", value, slave_error));
    end
    repeat (3) apb.step();
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    shadow_on = 1;
    pool.latency_min = 4;
    pool.latency_max = 24;
    pool.in_order = 0;
    reg_write(OPEN_LIMIT, 6);
    reg_write(AGE_LIMIT, 20);
    align();
    make_stream_lines(12);
    stream_on = 1;
    fork
      request_stream(10);
      flush_stream(8);
      begin
        idle(200);
        apb_reset(0);
        apb_reset(1);
        apb_reset(2);
        align();
        idle(100);
        stream_on = 0;
      end
    join
    wait_flush_done();
    reg_read(AGE_LIMIT, value);
    if (value != 20 && value != 9) fail($sformatf("AGE_LIMIT reads %0d after an aborted write", value));
    reg_expect(OPEN_LIMIT, 6, "OPEN_LIMIT after APB resets");
    align();
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [11:0] read_only [$];
    logic [11:0] unmapped [$];
    int expected [COUNTER_COUNT];
    logic [34:0] a;
    logic [34:0] b;
    logic [34:0] c;
    logic [34:0] d;
    logic [34:0] e;
    logic [34:0] f;
    logic [31:0] status;
    request_t request;
    shadow_on = 1;
    pool.latency_min = 4;
    pool.latency_max = 4;
    pool.credit_delay_min = 2;
    pool.credit_delay_max = 2;

    // RESET VALUES
    reg_expect(CONFIG, 32'h0010_2000 | 32'(lanes), "CONFIG");
    reg_expect(CONTROL, 0, "CONTROL");
    reg_expect(OPEN_LIMIT, 4, "OPEN_LIMIT");
    reg_expect(AGE_LIMIT, 16, "AGE_LIMIT");
    reg_expect(STATUS, 32'h0010_0020, "STATUS");
    for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(12'(ACCEPTED + 4 * i), 0, counter_name(i));

    // READ-WRITE REGISTERS
    reg_write(OPEN_LIMIT, 32'hFFFF_FFFF);
    reg_expect(OPEN_LIMIT, 32'h3F, "OPEN_LIMIT");
    reg_write(OPEN_LIMIT, 32'h15);
    reg_expect(OPEN_LIMIT, 32'h15, "OPEN_LIMIT");
    reg_write(AGE_LIMIT, 32'hFFFF_FF5A);
    reg_expect(AGE_LIMIT, 32'h5A, "AGE_LIMIT");
    reg_write(AGE_LIMIT, 32'h21);
    reg_write(AGE_LIMIT, 32'h43);
    reg_expect(AGE_LIMIT, 32'h43, "AGE_LIMIT after two writes back to back");
    reg_write(AGE_LIMIT, 32'hFF);
    reg_write(OPEN_LIMIT, 4);
    reg_expect(12'(OPEN_LIMIT | 3), 4, "OPEN_LIMIT at offset 00B");
    reg_expect(12'(AGE_LIMIT | 2), 32'hFF, "AGE_LIMIT at offset 00E");

    // READ-ONLY WRITES AND UNMAPPED OFFSETS
    read_only.push_back(CONFIG);
    read_only.push_back(STATUS);
    for (int i = 0; i < COUNTER_COUNT; i++) read_only.push_back(12'(ACCEPTED + 4 * i));
    foreach (read_only[i]) reg_expect_error(1, read_only[i], "read-only register");
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h03C, 12'h074, 12'h078, 12'h080, 12'h100, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_expect_error(0, unmapped[i], "unmapped offset");
      reg_expect_error(1, unmapped[i], "unmapped offset");
      reg_expect(CONFIG, 32'h0010_2000 | 32'(lanes), "CONFIG after a failed access");
    end
    reg_expect(CONFIG, 32'h0010_2000 | 32'(lanes), "CONFIG after writes");
    reg_expect(STATUS, 32'h0010_0020, "STATUS after writes");
    reg_expect(OPEN_LIMIT, 4, "OPEN_LIMIT after failed writes");
    reg_expect(AGE_LIMIT, 32'hFF, "AGE_LIMIT after failed writes");
    for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(12'(ACCEPTED + 4 * i), 0, counter_name(i));
    align();

    // COUNTERS AGAINST KNOWN TRAFFIC
    for (int i = 0; i < COUNTER_COUNT; i++) expected[i] = 0;
    a = new_line(FP32);
    send(a, OP_ADD, FP32);
    idle(12);
    send(a, OP_ADD, FP32);
    idle(12);
    send(a, OP_MAX, FP32);
    idle(12);
    flush_line(a);
    idle(20);
    expected[2] += 1;
    expected[1] += 1;
    expected[4] += 1;
    expected[5] += 1;

    b = new_line(BF16);
    pool.ready_hold_low = 1;
    send(b, OP_MIN, BF16);
    idle(12);
    send_flush(b);
    idle(6);
    send(b, OP_MIN, BF16);
    idle(10);
    pool.ready_hold_low = 0;
    wait_flush_done();
    idle(30);
    send(b, OP_MIN, BF16);
    expected[2] += 1;
    expected[5] += 1;
    expected[3] += 1;
    expected[1] += 1;

    c = new_line(FP32);
    request = make_request(c, OP_RESERVED, FP32);
    request.mask = '1;
    send_request(request);
    d = new_line(FP32);
    request = make_request(d, OP_ADD, FP32);
    request.mask = 32'hFFFF_FF3F;
    send_request(request);
    e = new_line(BF16);
    request = make_request(e, OP_ADD, BF16);
    request.mask = 32'h0000_0001;
    send_request(request);
    f = new_line(FP32);
    request = make_request(f, OP_MAX, FP32);
    request.mask = '0;
    send_request(request);
    expected[11] += 1;
    expected[10] += 2;
    expected[2] += 3;
    idle(30);
    pool.inject_response(5, random_line());
    expected[12] += 1;
    idle(10);

    // Full closes of b and d
    reg_write(OPEN_LIMIT, 2);
    align();
    idle(40);
    reg_expect(STATUS, 32'h8010_0000 | (2 << 8) | 30, "STATUS with two open entries after error events");
    expected[6] += 2;
    reg_write(AGE_LIMIT, 1);
    align();
    idle(80);
    expected[7] += 2;
    reg_write(AGE_LIMIT, 255);
    reg_write(OPEN_LIMIT, 4);
    expected[0] = accepted_count;
    expected[8] = 7;
    expected[9] = flush_count;
    read_counters();
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      if (counter_values[i] != expected[i]) begin
        fail($sformatf("%s reads %0d, expected %0d", counter_name(i), counter_values[i], expected[i]));
      end
    end

    // COUNTER CLEAR
    reg_write(CONTROL, 0);
    reg_expect(ACCEPTED, 32'(accepted_count), "ACCEPTED after writing 0 to CONTROL");
    reg_write(CONTROL, 1);
    for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(12'(ACCEPTED + 4 * i), 0, {counter_name(i), " after a clear"});
    reg_expect(CONTROL, 0, "CONTROL after a clear");
    reg_read(STATUS, status);
    if (status[31] !== 1'b0) fail($sformatf("STATUS %h after a clear, ERRORS is still set", status));
    reset_counts();
    align();
    send(new_line(FP32), OP_ADD, FP32);
    idle(4);
    reg_expect(ACCEPTED, 1, "ACCEPTED after a clear and one request");
    align();
  endtask

  // ERROR FLAG
  logic [31:0] error_counts [3];    // DROPPED_ELEMENTS, DROPPED_OPS, STRAY_RESPONSES

  // Read at idle, so that no event falls between the counters and STATUS
  task automatic read_error_flag(string where);
    logic [31:0] value;
    logic [31:0] status;
    bit expected;
    expected = 0;
    for (int i = 0; i < 3; i++) begin
      reg_read(12'(DROPPED_ELEMENTS + 4 * i), value);
      error_counts[i] = value;
      if (value != 0) expected = 1;
    end
    reg_read(STATUS, status);
    if (status[31] !== expected) begin
      fail($sformatf("%s: ERRORS %b with DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d", where,
                     status[31], error_counts[0], error_counts[1], error_counts[2]));
    end
    if ((status & STATUS_UNUSED) != 0) fail($sformatf("%s: STATUS %h has unused bits set", where, status));
  endtask

  task automatic expect_error_counts(string where, int elements, int ops, int strays);
    read_error_flag(where);
    if (error_counts[0] != 32'(elements) || error_counts[1] != 32'(ops) || error_counts[2] != 32'(strays)) begin
      fail($sformatf("%s: DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d, expected %0d, %0d, %0d", where,
                     error_counts[0], error_counts[1], error_counts[2], elements, ops, strays));
    end
    align();
  endtask

  task automatic clear_counters();
    reg_write(CONTROL, 1);
    reset_counts();
    align();
  endtask

  // Requests with one element of two bytes out of four
  function automatic request_t partial_request(logic [34:0] addr);
    request_t request;
    request = make_request(addr, OP_ADD, FP32);
    request.mask[7:4] = 4'h3;
    return request;
  endfunction

  // Back-to-back events of one kind: 0 partial masks, 1 reserved ops, 2 stray responses
  task automatic error_burst(int kind, logic [34:0] addr, int first_id);
    for (int i = 0; i < SWEEP_BURST; i++) begin
      if (kind == 0) send_request(partial_request(new_line(FP32)));
      if (kind == 1) send_request(make_request(addr, OP_RESERVED, FP32));
      if (kind == 2) pool.inject_response(5'(first_id + i), random_line());
    end
  endtask

  // The clear is written from one APB edge while a burst starts a sweep offset later, so
  // that the clear meets the last event of the burst at one of the offsets. The counter then
  // stays 0, and ERRORS must too.
  task automatic clear_sweep(int kind, string name);
    logic [34:0] addr;
    longint start;
    string counts;
    bit seen_none;
    bit seen_all;
    addr = new_line(FP32);
    counts = "";
    seen_none = 0;
    seen_all = 0;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      apb.step();
      fork
        reg_write(CONTROL, 1);
        begin
          align();
          start = cycle;
          while (cycle < start + offset) step();
          error_burst(kind, addr, offset);
        end
      join
      idle(20);
      read_error_flag($sformatf("%s, offset %0d", name, offset));
      counts = {counts, $sformatf("%0d", error_counts[kind])};
      if (error_counts[kind] == 0) seen_none = 1;
      if (error_counts[kind] == SWEEP_BURST) seen_all = 1;
      align();
    end
    $display("clear against %s, counts by offset: %s", name, counts);
    if (!seen_none || !seen_all) fail($sformatf("the clear did not cross the bursts of %s", name));
  endtask

  task automatic test_errors();
    logic [31:0] status;
    shadow_on = 1;
    pool.latency_min = 4;
    pool.latency_max = 12;
    pool.in_order = 0;

    // RESET VALUE
    reg_expect(STATUS, 32'h0010_0020, "STATUS after reset");
    expect_error_counts("after reset", 0, 0, 0);

    // EACH EVENT ALONE
    begin_case("partial byte mask");
    send_request(partial_request(new_line(FP32)));
    idle(20);
    expect_error_counts("after a partial byte mask", 1, 0, 0);
    settle();
    expect_error_counts("after the write-back of the partial mask", 1, 0, 0);
    clear_counters();
    expect_error_counts("after a clear", 0, 0, 0);

    begin_case("reserved op");
    send_request(make_request(new_line(BF16), OP_RESERVED, BF16));
    idle(20);
    expect_error_counts("after a reserved op", 0, 1, 0);
    clear_counters();
    expect_error_counts("after a clear", 0, 0, 0);

    // The buffer is idle, so every index names an entry that is not READING.
    begin_case("stray response");
    pool.inject_response(5'(random_range(0, 31)), random_line());
    idle(20);
    expect_error_counts("after a stray response", 0, 0, 1);
    clear_counters();
    expect_error_counts("after a clear", 0, 0, 0);

    // APB RESET WITH THE CORE RUNNING
    begin_case("APB reset");
    send_request(make_request(new_line(FP32), OP_RESERVED, FP32));
    idle(20);
    expect_error_counts("before an APB reset", 0, 1, 0);
    fork
      for (int i = 0; i < 16; i++) begin
        send(new_line(FP32), OP_ADD, FP32);
        idle(random_range(0, 3));
      end
      begin
        apb.step();
        apb.step();
        apb_rst_n = 0;
        repeat (6) apb.step();
        apb_rst_n = 1;
        reg_read(STATUS, status);
        if (status[31] !== 1'b1) fail($sformatf("STATUS %h in the first access after an APB reset", status));
      end
    join
    idle(20);
    expect_error_counts("after an APB reset", 0, 1, 0);

    // CORE RESET IN TRAFFIC
    begin_case("core reset");
    fork
      for (int i = 0; i < 16; i++) begin
        send(new_line(FP32), OP_ADD, FP32);
        idle(random_range(0, 3));
      end
      begin
        idle(10);
        core_reset(6, 0);
      end
    join
    repeat (6) apb.step();
    settle();
    reg_expect(STATUS, 32'h0010_0020, "STATUS after a core reset");
    expect_error_counts("after a core reset", 0, 0, 0);

    // CLEAR AGAINST EVENTS
    begin_case("clear against partial byte masks");
    clear_sweep(0, "partial byte masks");
    settle();
    begin_case("clear against reserved ops");
    clear_sweep(1, "reserved ops");
    begin_case("clear against stray responses");
    clear_sweep(2, "stray responses");
    settle();
    clear_counters();
  endtask

  initial begin
    #(0.001);
    start();
    case (test_name)
      "workload":     test_workload();
      "same_address": test_same_address();
      "arith":        test_arith();
      "directed":     test_directed();
      "chains":       test_chains();
      "flush_age":    test_flush_age();
      "random":       test_random();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "errors":       test_errors();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (shadow_on) final_check_shadow();
    else final_check_file();
    finish_run();
  end

endmodule
