// Four-state check that no control output is unknown once reset has taken effect.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 0.3;
  localparam int RESET_APB_CYCLES = 5;
  localparam int RUN_APB_CYCLES = 30;

  // The pin reaches the internal reset through three synchronizer stages, and the flops
  // that it clears load on the fourth rising edge. Outputs are judged from the fifth edge
  // after the pin falls, the first that samples them after that load.
  localparam int SYNC_STAGES = 3;
  localparam int FIRST_JUDGED_EDGE = SYNC_STAGES + 2;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // IDLE INPUTS
  logic         in_valid = 1'b0;
  logic [34:0]  in_addr = '0;
  logic [1:0]   in_op = '0;
  logic         in_fmt = 1'b0;
  logic [31:0]  in_mask = '0;
  logic [11:0]  in_tag = '0;
  logic [255:0] in_data = '0;
  logic         flush_valid = 1'b0;
  logic [34:0]  flush_addr = '0;
  logic         mem_rd_ready = 1'b1;
  logic         mem_wr_credit = 1'b0;
  logic         mem_rsp_valid = 1'b0;
  logic [4:0]   mem_rsp_id = '0;
  logic [255:0] mem_rsp_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // OUTPUTS
  logic         in_ready;
  logic         cpl_valid;
  logic [11:0]  cpl_tag;
  logic         flush_ready;
  logic         flush_done;
  logic         mem_rd_valid;
  logic [34:0]  mem_rd_addr;
  logic [4:0]   mem_rd_id;
  logic         mem_wr_valid;
  logic [34:0]  mem_wr_addr;
  logic [255:0] mem_wr_data;
  logic [31:0]  mem_wr_mask;
  logic         mem_rsp_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // JUDGING
  // Each output is sampled at the rising edges of its own domain. The flops update
  // through nonblocking assignments, so a sample at the edge reads the value before it.
  int core_edges = 0;
  int apb_edges = 0;
  int core_judged = 0;
  int apb_judged = 0;
  int unknown_samples = 0;
  string reported[$];

  task automatic judge(input string name, input logic [15:0] value, input string clock, input int edge_number);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!(name inside {reported})) begin
        reported.push_back(name);
        $display("%s is unknown at %s edge %0d (%0.3f ns)", name, clock, edge_number, $realtime);
      end
    end
  endtask

  // The design's assertions stay off until the reset has reached its flops, because
  // their disable condition is unknown before that.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= FIRST_JUDGED_EDGE && apb_edges >= FIRST_JUDGED_EDGE);
    $asserton(0, dut);
  end

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges >= FIRST_JUDGED_EDGE) begin
      core_judged++;
      judge("in_ready", in_ready, "core_clk", core_edges);
      judge("cpl_valid", cpl_valid, "core_clk", core_edges);
      judge("flush_ready", flush_ready, "core_clk", core_edges);
      judge("flush_done", flush_done, "core_clk", core_edges);
      judge("mem_rd_valid", mem_rd_valid, "core_clk", core_edges);
      judge("mem_wr_valid", mem_wr_valid, "core_clk", core_edges);
      judge("mem_rsp_ready", mem_rsp_ready, "core_clk", core_edges);
      judge("scan_out[14:0]", scan_out[14:0], "core_clk", core_edges);
    end
  end

  always @(posedge apb_clk) begin
    apb_edges++;
    if (apb_edges >= FIRST_JUDGED_EDGE) begin
      apb_judged++;
      judge("apb_pready", apb_pready, "apb_clk", apb_edges);
      judge("apb_pslverr", apb_pslverr, "apb_clk", apb_edges);
      judge("scan_out[15]", scan_out[15], "apb_clk", apb_edges);
    end
  end

  // SEQUENCE
  // Both pins are low from time zero. The pins are asynchronous, so the release
  // falls between edges of both clocks.
  string release_choice;

  initial begin
    if (!$value$plusargs("release=%s", release_choice) || !(release_choice inside {"both", "core", "apb"})) begin
      $fatal(1, "give +release=both, +release=core or +release=apb");
    end

    #(RESET_APB_CYCLES * APB_PERIOD + 0.4);
    if (release_choice != "apb") begin
      core_rst_n = 1'b1;
    end
    if (release_choice != "core") begin
      apb_rst_n = 1'b1;
    end

    #(RUN_APB_CYCLES * APB_PERIOD);
    $display("release %s: %0d core_clk and %0d apb_clk edges judged, from edge %0d of each",
             release_choice, core_judged, apb_judged, FIRST_JUDGED_EDGE);
    if (core_judged == 0 || apb_judged == 0) begin
      $error("no edge was judged in one of the domains");
      $display("RESET X FAIL");
    end else if (unknown_samples != 0) begin
      $error("%0d unknown samples of control outputs", unknown_samples);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
