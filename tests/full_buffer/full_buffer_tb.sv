// A full buffer with the full rule and the age rule turned off by their registers
// (OPEN_LIMIT 32, AGE_LIMIT 255) must still write back when an allocation finds every
// entry OPEN, and a flush behind that allocation must finish.
`timescale 1ns/1ps

module full_buffer_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CORE_SKEW = 0.125;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.7;
  localparam logic [11:0] OPEN_LIMIT = 12'h008;
  localparam logic [11:0] AGE_LIMIT = 12'h00C;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] CLOSES_FLUSH = 12'h054;
  localparam logic [11:0] CLOSES_FULL = 12'h058;
  localparam logic [11:0] CLOSES_AGE = 12'h05C;
  localparam logic [11:0] WRITE_BACKS = 12'h060;
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam int ENTRIES = 32;
  localparam logic [34:0] BASE = 35'h100;
  // Bounds, in core cycles. With the pool answering in 4 cycles the first read is
  // accepted 3 cycles after the 33rd request, and flush_done comes 18 (LANES = 8) or
  // 19 (LANES = 4) cycles after the flush, once that request has allocated.
  localparam int READ_BOUND = 16;
  localparam int FLUSH_BOUND = 64;
  localparam int WAIT_CYCLES = 200;
  localparam int IDLE_CYCLES = 600;
  localparam int WATCHDOG_NS = 100000;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // PORTS
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [34:0]  in_addr = '0;
  logic [1:0]   in_op = OP_ADD;
  logic         in_fmt = 1'b0;
  logic [31:0]  in_mask = '1;
  logic [11:0]  in_tag = '0;
  logic [255:0] in_data = '0;
  logic         cpl_valid;
  logic [11:0]  cpl_tag;
  logic         flush_valid = 1'b0;
  logic         flush_ready;
  logic [34:0]  flush_addr = '0;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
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

  // The pool model judges write-back timing by its lane count, which is the block's.
  initial begin
    #1;
    pool.lanes = dut.LANES;
    pool.latency_min = 4;
    pool.latency_max = 4;
  end

  int failures = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      failures++;
      $error("%s", text);
    end
  endfunction

  // PORT MONITOR
  // Cycle count since the core reset, and the cycle and line of every accepted locked
  // read, of every flush_done pulse and of every write.
  longint      cycle = 0;
  longint      read_cycles [$];
  logic [34:0] read_lines [$];
  longint      done_cycles [$];
  logic [34:0] write_lines [$];

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      if (mem_rd_valid === 1'b1 && mem_rd_ready === 1'b1) begin
        read_cycles.push_back(cycle);
        read_lines.push_back(mem_rd_addr);
      end
      if (flush_done === 1'b1) done_cycles.push_back(cycle);
      if (mem_wr_valid === 1'b1) write_lines.push_back(mem_wr_addr);
    end
  end

  // DRIVERS
  task automatic core_step();
    @(posedge core_clk);
    #(CORE_SKEW);
  endtask

  // One request a cycle while in_ready allows; returns the cycle of the last acceptance.
  task automatic requests(int first, int count, output longint last);
    bit fire;
    for (int i = 0; i < count; i++) begin
      in_valid = 1'b1;
      in_addr = BASE + 35'(first + i);
      in_tag = in_tag + 12'd1;
      forever begin
        @(negedge core_clk);
        fire = (in_ready === 1'b1);
        last = cycle;
        core_step();
        if (fire) break;
      end
    end
    in_valid = 1'b0;
  endtask

  task automatic flush(logic [34:0] line, output longint accepted);
    bit fire;
    flush_valid = 1'b1;
    flush_addr = line;
    forever begin
      @(negedge core_clk);
      fire = (flush_ready === 1'b1);
      accepted = cycle;
      core_step();
      if (fire) break;
    end
    flush_valid = 1'b0;
  endtask

  task automatic reg_read(logic [11:0] offset, output logic [31:0] value);
    bit slave_error;
    bit aborted;
    apb.access(1'b0, offset, '0, value, slave_error, aborted);
    check(!slave_error && !aborted, $sformatf("read of %h failed", offset));
  endtask

  task automatic reg_write(logic [11:0] offset, logic [31:0] value);
    logic [31:0] unused;
    bit slave_error;
    bit aborted;
    apb.access(1'b1, offset, value, unused, slave_error, aborted);
    check(!slave_error && !aborted, $sformatf("write of %h failed", offset));
  endtask

  task automatic expect_register(logic [11:0] offset, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(offset, value);
    check((value & mask) === expected, $sformatf("%s reads %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    repeat (6) core_step();
    core_rst_n = 1'b1;
    repeat (20) core_step();
    read_cycles.delete();
    read_lines.delete();
    done_cycles.delete();
    write_lines.delete();
  endtask

  // Both rules off. The registers sit in the core domain, so the writes are given time
  // to arrive before traffic starts.
  task automatic rules_off(int open_limit);
    reg_write(OPEN_LIMIT, open_limit);
    reg_write(AGE_LIMIT, 255);
    repeat (20) core_step();
  endtask

  // CASE A: 33 requests to 33 lines on consecutive cycles, then a flush of the second
  // line. The 33rd finds every entry OPEN; the oldest closes by the full rule, is read and
  // written, the 33rd allocates and the flush closes the second line.
  task automatic case_a(int open_limit);
    longint last;
    longint flushed;
    int index;
    $display("case A, OPEN_LIMIT %0d: 33 requests and a flush of the second line", open_limit);
    reset_core();
    rules_off(open_limit);
    requests(0, ENTRIES + 1, last);
    flush(BASE + 35'd1, flushed);
    repeat (WAIT_CYCLES) core_step();
    check(read_cycles.size() >= 1, $sformatf("no locked read within %0d cycles of the flush", WAIT_CYCLES));
    if (read_cycles.size() >= 1) begin
      $display("  first locked read: line %0h in cycle %0d, %0d cycles after the 33rd acceptance",
               read_lines[0], read_cycles[0], read_cycles[0] - last);
      check(read_lines[0] == BASE, $sformatf("the first read is of line %0h, not the oldest %0h", read_lines[0], BASE));
      check(read_cycles[0] - last <= READ_BOUND,
            $sformatf("the first read came %0d cycles after the 33rd acceptance, bound %0d", read_cycles[0] - last, READ_BOUND));
    end
    check(done_cycles.size() == 1, $sformatf("%0d flush_done pulses, expected 1", done_cycles.size()));
    if (done_cycles.size() >= 1) begin
      $display("  flush_done in cycle %0d, %0d cycles after the flush was accepted", done_cycles[0], done_cycles[0] - flushed);
      check(done_cycles[0] - flushed <= FLUSH_BOUND,
            $sformatf("flush_done came %0d cycles after the flush, bound %0d", done_cycles[0] - flushed, FLUSH_BOUND));
      index = -1;
      foreach (read_lines[i]) if (read_lines[i] == BASE + 35'd1 && index < 0) index = i;
      check(index >= 0, "the flushed line was not read");
      if (index >= 0) check(done_cycles[0] > read_cycles[index], "flush_done came before the flushed line's read was accepted");
    end
    check(read_cycles.size() == 2, $sformatf("%0d locked reads, expected 2 (the oldest line and the flushed one)", read_cycles.size()));
    check(write_lines.size() == 2, $sformatf("%0d writes, expected 2", write_lines.size()));
    check(in_ready === 1'b1, "the input queue is not ready after the flush finished");
    expect_register(STATUS, 32'h0000_3F3F, 32'h0000_1F01, "STATUS (FREE 1, OPEN 31)");
    expect_register(CLOSES_FULL, '1, 32'd1, "CLOSES_FULL");
    expect_register(CLOSES_FLUSH, '1, 32'd1, "CLOSES_FLUSH");
    expect_register(CLOSES_AGE, '1, 32'd0, "CLOSES_AGE");
    expect_register(WRITE_BACKS, '1, 32'd2, "WRITE_BACKS");
  endtask

  // CASE B: 32 lines open and no allocation waiting: nothing closes. A 33rd request then
  // closes the oldest by the full rule.
  task automatic case_b(int open_limit);
    longint last;
    $display("case B, OPEN_LIMIT %0d: 32 lines open, then a 33rd request", open_limit);
    reset_core();
    rules_off(open_limit);
    requests(0, ENTRIES, last);
    repeat (IDLE_CYCLES) core_step();
    check(read_cycles.size() == 0, $sformatf("%0d locked reads with 32 lines open and no allocation waiting", read_cycles.size()));
    expect_register(STATUS, 32'h0000_3F3F, 32'h0000_2000, "STATUS (FREE 0, OPEN 32)");
    requests(ENTRIES, 1, last);
    repeat (WAIT_CYCLES) core_step();
    check(read_cycles.size() == 1, $sformatf("%0d locked reads after the 33rd request, expected 1", read_cycles.size()));
    if (read_cycles.size() >= 1) begin
      check(read_lines[0] == BASE, $sformatf("the read is of line %0h, not the oldest %0h", read_lines[0], BASE));
      check(read_cycles[0] - last <= READ_BOUND,
            $sformatf("the read came %0d cycles after the 33rd acceptance, bound %0d", read_cycles[0] - last, READ_BOUND));
    end
    expect_register(STATUS, 32'h0000_3F3F, 32'h0000_2000, "STATUS after the 33rd (FREE 0, OPEN 32)");
    expect_register(CLOSES_FULL, '1, 32'd1, "CLOSES_FULL");
  endtask

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the test did not end within %0d ns", WATCHDOG_NS);
    $display("FULL BUFFER FAIL: watchdog");
    $finish;
  end

  initial begin
    repeat (8) @(posedge apb_clk);
    #(1.0);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    core_step();
    core_rst_n = 1'b1;
    repeat (20) core_step();
    pool.checking = 1;
    apb.checking = 1;
    $display("LANES %0d", dut.LANES);

    case_a(32);
    case_a(63);
    case_b(32);

    check(pool.errors == 0 && apb.errors == 0, "the pool model or the APB requester reported errors");
    if (failures == 0) begin
      $display("FULL BUFFER PASS");
    end else begin
      $display("FULL BUFFER FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
