// Error flag of STATUS across a counter wrap and a counter clear in the cycle of an error event.
`timescale 1ns/1ps

module errors_flag_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real CORE_SKEW = 0.125;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.7;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h010;
  localparam logic [11:0] DROPPED_ELEMENTS = 12'h068;
  localparam logic [11:0] DROPPED_OPS = 12'h06C;
  localparam logic [11:0] STRAY_RESPONSES = 12'h070;
  localparam logic [1:0] OP_ADD = 2'd0;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [31:0] ONE_PARTIAL = 32'hFFFF_FF3F;     // element 1 has two of its bytes
  localparam logic [31:0] TWO_PARTIAL = 32'hFFFF_F33F;     // elements 1 and 2 have two each
  localparam int OFFSETS = 28;
  localparam int BURST = 2;
  localparam int WATCHDOG_NS = 200000;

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
  logic [1:0]   in_op = '0;
  logic         in_fmt = 1'b0;
  logic [31:0]  in_mask = '0;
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

  int failures = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      failures++;
      $error("%s", text);
    end
  endfunction

  // INTERNAL VIEW
  // Counters in register order: DROPPED_ELEMENTS, DROPPED_OPS, STRAY_RESPONSES
  logic        flag;
  logic        clear;
  logic        in_reset;
  logic [2:0]  events;
  logic [31:0] counts [3];

  assign flag = dut.u_regs.errors;
  assign clear = dut.u_regs.clear;
  assign in_reset = dut.u_regs.reset;
  assign events = dut.u_regs.event_seen[12:10];
  assign counts[0] = dut.u_regs.g_counter[10].count;
  assign counts[1] = dut.u_regs.g_counter[11].count;
  assign counts[2] = dut.u_regs.g_counter[12].count;

  // Every cycle is judged from the state of the cycle before, sampled mid-cycle. The
  // flag must be 0 after a clear or reset, 1 after an edge at which an error counter
  // counted, and held otherwise.
  bit          watching = 1'b0;
  bit          synced = 1'b0;
  bit          preloaded = 1'b0;
  logic        last_flag;
  logic        last_clear;
  logic        last_reset;
  logic [2:0]  last_events;
  logic [31:0] last_counts [3];
  int          meets [3] = '{0, 0, 0};
  bit          wraps [3] = '{0, 0, 0};

  always @(negedge core_clk) begin
    if (watching) judge_cycle();
  end

  function automatic void judge_cycle();
    bit counted;
    logic expected;
    if (synced && !preloaded) begin
      counted = 1'b0;
      for (int i = 0; i < 3; i++) begin
        if (counts[i] != last_counts[i]) counted = 1'b1;
      end
      if (last_reset || last_clear) begin
        expected = 1'b0;
        for (int i = 0; i < 3; i++) check(counts[i] == 0, $sformatf("counter %0d is %0d after a clear", i, counts[i]));
      end else begin
        expected = counted ? 1'b1 : last_flag;
        for (int i = 0; i < 3; i++) begin
          if (counts[i] < last_counts[i]) wraps[i] = 1'b1;
        end
      end
      check(flag === expected, $sformatf("ERRORS is %b, expected %b (clear %b, events %b)", flag, expected,
                                         last_clear, last_events));
      if (last_clear && !last_reset) begin
        for (int i = 0; i < 3; i++) begin
          if (last_events[i]) meets[i]++;
        end
      end
    end
    synced = 1'b1;
    preloaded = 1'b0;
    last_flag = flag;
    last_clear = clear;
    last_reset = in_reset;
    last_events = events;
    for (int i = 0; i < 3; i++) last_counts[i] = counts[i];
  endfunction

  // Counter preload between edges. The monitor takes the new value as its starting point.
  task automatic preload(int index, logic [31:0] value);
    @(posedge core_clk);
    #(CORE_PERIOD / 4);
    case (index)
      0: dut.u_regs.g_counter[10].count = value;
      1: dut.u_regs.g_counter[11].count = value;
      default: dut.u_regs.g_counter[12].count = value;
    endcase
    preloaded = 1'b1;
    #(CORE_SKEW);
  endtask

  // DRIVERS
  task automatic core_step();
    @(posedge core_clk);
    #(CORE_SKEW);
  endtask

  task automatic send(logic [1:0] op, logic [31:0] mask);
    bit fire;
    in_valid = 1'b1;
    in_addr = in_addr + 35'd1;
    in_op = op;
    in_fmt = 1'b0;
    in_mask = mask;
    in_tag = in_tag + 12'd1;
    in_data = '0;
    forever begin
      @(negedge core_clk);
      fire = (in_ready === 1'b1);
      core_step();
      if (fire) break;
    end
    in_valid = 1'b0;
  endtask

  task automatic burst(int kind, int first_id);
    for (int i = 0; i < BURST; i++) begin
      if (kind == 0) send(OP_ADD, ONE_PARTIAL);
      if (kind == 1) send(OP_RESERVED, '1);
      if (kind == 2) pool.inject_response(5'(first_id + i), '0);
    end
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

  // WRAP
  // The flag starts at 0 with the counter one event below its wrap, and the event that
  // wraps the counter to 0 must set the flag.
  task automatic wrap(int index, logic [31:0] start_value, logic [11:0] offset, string name);
    reg_write(CONTROL, 32'd1);
    repeat (10) core_step();
    check(flag === 1'b0, $sformatf("ERRORS is %b after a clear", flag));
    preload(index, start_value);
    case (index)
      0: send(OP_ADD, TWO_PARTIAL);
      1: send(OP_RESERVED, '1);
      default: pool.inject_response(5'd7, '0);
    endcase
    repeat (20) core_step();
    check(counts[index] == 0, $sformatf("%s is %h, not wrapped to 0", name, counts[index]));
    check(flag === 1'b1, $sformatf("ERRORS is %b after %s wrapped", flag, name));
    expect_register(offset, '1, 32'd0, name);
    expect_register(STATUS, 32'h8000_0000, 32'h8000_0000, {"STATUS after ", name, " wrapped"});
    repeat (100) core_step();
    expect_register(STATUS, 32'h8000_0000, 32'h8000_0000, {"STATUS later after ", name, " wrapped"});
  endtask

  // CLEAR AGAINST A BURST
  // The clear is written from one APB edge and a burst of events starts a sweep offset
  // later, so that at some offsets the clear meets one of the events.
  task automatic sweep(int kind);
    for (int offset = 0; offset < OFFSETS; offset++) begin
      apb.step();
      fork
        reg_write(CONTROL, 32'd1);
        begin
          core_step();
          repeat (offset) core_step();
          burst(kind, offset);
        end
      join
      repeat (30) core_step();
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $error("watchdog: the test did not end within %0d ns", WATCHDOG_NS);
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
    watching = 1'b1;
    pool.checking = 1;
    apb.checking = 1;
    repeat (2) core_step();
    check(flag === 1'b0, "ERRORS is not 0 after reset");
    expect_register(STATUS, '1, 32'h0010_0020, "STATUS after reset");

    wrap(1, 32'hFFFF_FFFF, DROPPED_OPS, "DROPPED_OPS");
    wrap(2, 32'hFFFF_FFFF, STRAY_RESPONSES, "STRAY_RESPONSES");
    sweep(1);
    sweep(2);
    wrap(0, 32'hFFFF_FFFE, DROPPED_ELEMENTS, "DROPPED_ELEMENTS");
    sweep(0);

    // CORE RESET
    send(OP_RESERVED, '1);
    repeat (10) core_step();
    check(flag === 1'b1, "ERRORS is not set before the core reset");
    core_rst_n = 1'b0;
    repeat (6) core_step();
    core_rst_n = 1'b1;
    repeat (60) core_step();
    check(flag === 1'b0, "ERRORS is not 0 after a core reset");
    expect_register(STATUS, '1, 32'h0010_0020, "STATUS after a core reset");

    $display("clear and event in one cycle: %0d partial masks, %0d reserved ops, %0d stray responses",
             meets[0], meets[1], meets[2]);
    $display("wraps seen: DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d", wraps[0], wraps[1], wraps[2]);
    for (int i = 0; i < 3; i++) begin
      check(meets[i] > 0, $sformatf("no cycle with a clear and an event of counter %0d", i));
      check(wraps[i], $sformatf("counter %0d did not wrap", i));
    end
    check(pool.errors == 0 && apb.errors == 0, "the pool model or the APB requester reported errors");
    if (failures == 0) begin
      $display("ERRORS FLAG PASS");
    end else begin
      $error("ERRORS FLAG FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
