// Judges every macro clock pin against its port enable, cycle by cycle.
`timescale 1ns/1ps

package macro_clock_results;

  localparam int PINS = 12;          // six macros, each with rclk and wclk
  localparam int SHOWN_FAILURES = 10;

  int registered = 0;
  int closed = 0;
  int failures = 0;
  string first_failure = "";
  string summaries [$];

  function automatic void fail(string pin, int cycle, string kind);
    failures++;
    if (first_failure == "") begin
      first_failure = $sformatf("%s: %s, cycle %0d", pin, kind, cycle);
    end
    if (failures <= SHOWN_FAILURES) begin
      $display("macro clocks: cycle %0d, %s: %s", cycle, pin, kind);
    end
  endfunction

endpackage

module macro_clock_monitor #(
  parameter string PIN = "rclk"
) (
  input wire core_clk,
  input wire core_rst_n,
  input wire clock,
  input wire enable
);

  string pin;
  int cycle = 0;
  bit judging = 0;
  logic last_clock;

  // Each window runs from one falling edge of core_clk to the next, around the
  // rising edge that ends the window's cycle.
  bit window_open = 0;
  int window_cycle;
  logic window_enable;
  bit window_rise_seen;
  realtime window_rise_time;
  realtime window_edges [$];

  // Enables of the last three windows, the newest in bit 0 (X where not judged)
  logic [2:0] history = 3'bxxx;

  // Access kinds that the run must show at every pin, or at the read pins alone
  string accesses;
  string read_accesses;
  bit need_isolated = 0;
  bit need_back_to_back = 0;

  int judged = 0;
  int enabled = 0;
  int isolated = 0;
  int back_to_back = 0;

  // Pin names leave out the bench and DUT scopes.
  initial begin
    string path;
    int dots;
    int start;
    path = $sformatf("%m");
    dots = 0;
    start = 0;
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) start = i + 1;
      end
    end
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(start, i - 1);
        break;
      end
    end
    pin = {path, "/", PIN};
    last_clock = clock;
    macro_clock_results::registered++;

    if (!$value$plusargs("macro_clock_accesses=%s", accesses)) accesses = "isolated,back_to_back";
    if (PIN == "rclk" && $value$plusargs("macro_clock_read_accesses=%s", read_accesses)) accesses = read_accesses;
    if (accesses == "isolated,back_to_back") begin
      need_isolated = 1;
      need_back_to_back = 1;
    end else if (accesses == "back_to_back") begin
      need_back_to_back = 1;
    end else if (accesses == "isolated") begin
      need_isolated = 1;
    end else begin
      macro_clock_results::fail(pin, 0, $sformatf("access kinds '%s' not understood", accesses));
    end
  end

  // WINDOW JUDGEMENT
  function automatic void close_window();
    if (!window_open || $isunknown(window_enable)) begin
      history = {history[1:0], 1'bx};
      return;
    end
    judged++;
    foreach (window_edges[i]) begin
      if (!window_rise_seen || window_edges[i] != window_rise_time) begin
        macro_clock_results::fail(pin, window_cycle,
                                  $sformatf("rising edge at %.3f ns, off the rising edge of core_clk", window_edges[i]));
      end
    end
    if (window_enable && window_edges.size() == 0) begin
      macro_clock_results::fail(pin, window_cycle, "no rising edge in an enabled cycle");
    end else if (window_enable && window_edges.size() > 1) begin
      macro_clock_results::fail(pin, window_cycle, $sformatf("%0d rising edges in one cycle", window_edges.size()));
    end else if (!window_enable && window_edges.size() > 0) begin
      macro_clock_results::fail(pin, window_cycle, "rising edge in an idle cycle");
    end
    history = {history[1:0], window_enable};
    if (history[0] === 1'b1) enabled++;
    if (history === 3'b010) isolated++;
    if (history[1:0] === 2'b11) back_to_back++;
  endfunction

  // CYCLES
  always @(posedge core_clk) begin
    cycle++;
    if (window_open) begin
      window_rise_seen = 1;
      window_rise_time = $realtime;
    end
  end

  // Judging starts at the first falling edge after core_rst_n rises. The power-up
  // reset outlasts the three synchronizer stages by far, so the enables are already
  // cleared there.
  always @(negedge core_clk) begin
    close_window();
    if (core_rst_n === 1'b1) judging = 1;
    window_open = judging;
    window_cycle = cycle;
    window_enable = enable;
    window_rise_seen = 0;
    window_edges.delete();
    if (judging && $isunknown(enable)) begin
      macro_clock_results::fail(pin, cycle, $sformatf("enable is %b at the falling edge of core_clk", enable));
    end
    if (judging && $isunknown(clock)) begin
      macro_clock_results::fail(pin, cycle, $sformatf("clock is %b at the falling edge of core_clk", clock));
    end
  end

  // PIN EDGES
  // Edge times are judged when the window closes, because the pin and core_clk change
  // in the same time step in a zero-delay run and their order there is free.
  always @(clock) begin
    if (judging && $isunknown(clock)) begin
      macro_clock_results::fail(pin, window_open ? window_cycle : cycle, $sformatf("clock goes to %b", clock));
    end
    if (last_clock === 1'b0 && clock === 1'b1 && window_open) begin
      window_edges.push_back($realtime);
    end
    last_clock = clock;
  end

  always @(enable) begin
    if (judging && $isunknown(enable)) begin
      macro_clock_results::fail(pin, cycle, $sformatf("enable goes to %b", enable));
    end
  end

  // SUMMARY
  // The run ends in a cycle after its rising edge, so the last window is judged if
  // that edge has passed. The monitor that closes last gives the verdict of all pins.
  final begin
    if (window_open && window_rise_seen) begin
      close_window();
    end
    macro_clock_results::summaries.push_back($sformatf(
      "macro clocks: %s %0d cycles judged, %0d enabled, %0d isolated, %0d back-to-back",
      pin, judged, enabled, isolated, back_to_back));
    if (judged == 0) begin
      macro_clock_results::fail(pin, cycle, "no cycle judged");
    end
    if (need_isolated && isolated == 0) begin
      macro_clock_results::fail(pin, cycle, "no isolated access seen");
    end
    if (need_back_to_back && back_to_back == 0) begin
      macro_clock_results::fail(pin, cycle, "no back-to-back access seen");
    end
    macro_clock_results::closed++;
    if (macro_clock_results::closed == macro_clock_results::registered) begin
      report();
    end
  end

  function automatic void report();
    macro_clock_results::summaries.sort();
    foreach (macro_clock_results::summaries[i]) begin
      $display("%s", macro_clock_results::summaries[i]);
    end
    if (macro_clock_results::registered != macro_clock_results::PINS) begin
      $display("MACRO CLOCKS FAIL %0d macro clock pins monitored, %0d expected",
               macro_clock_results::registered, macro_clock_results::PINS);
    end else if (macro_clock_results::failures > 0) begin
      $display("MACRO CLOCKS FAIL %s (%0d failures)", macro_clock_results::first_failure,
               macro_clock_results::failures);
    end else begin
      $display("MACRO CLOCKS PASS");
    end
  endfunction

endmodule

bind fakeregfile_32x46 macro_clock_monitor #(.PIN("rclk")) u_read_clock_monitor (
  .core_clk   (flagfish_amo_tb.core_clk),
  .core_rst_n (flagfish_amo_tb.core_rst_n),
  .clock      (rclk),
  .enable     (ren_in)
);

bind fakeregfile_32x46 macro_clock_monitor #(.PIN("wclk")) u_write_clock_monitor (
  .core_clk   (flagfish_amo_tb.core_clk),
  .core_rst_n (flagfish_amo_tb.core_rst_n),
  .clock      (wclk),
  .enable     (wen_in)
);
