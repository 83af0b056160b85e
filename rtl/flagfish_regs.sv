// Core-side registers, event counters and the core half of the APB handshake.
module flagfish_regs #(
  parameter int LANES = 8,
  parameter int WRITE_CREDITS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        apb_request,
  input  logic        apb_write,
  // Address bits 1:0 and the upper write data bits are not used by any register.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_address,
  input  logic [31:0] apb_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        core_acknowledge,
  output logic [31:0] core_read_data,
  output logic        core_error,
  output logic        core_in_reset,
  output logic [5:0]  open_limit,
  output logic [7:0]  age_limit,
  input  logic        event_accepted,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_chained,
  input  logic        event_force_out,
  input  logic        event_close_flush,
  input  logic        event_close_full,
  input  logic        event_close_age,
  input  logic        event_write_back,
  input  logic        event_flush,
  input  logic        event_dropped_op,
  input  logic        event_stray_response,
  input  logic [4:0]  event_dropped_elements,
  input  logic [5:0]  status_free,
  input  logic [5:0]  status_open,
  input  logic [4:0]  status_credits
);

  localparam int COUNTERS = 13;
  localparam int ENTRIES = 32;

  localparam logic [9:0] WORD_CONFIG = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_OPEN_LIMIT = 10'h002;
  localparam logic [9:0] WORD_AGE_LIMIT = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h010;   // ACCEPTED at 0x040

  logic        request;
  logic        answer;
  logic        start;
  logic [9:0]  word;
  logic [9:0]  counter_word;
  logic        counter_selected;
  logic        known;
  logic        writable;
  logic        error;
  logic [31:0] read_value;
  logic        clear;
  logic        errors;                 // STATUS.ERRORS

  logic [COUNTERS-1:0] event_seen;
  logic [4:0]          dropped_elements_seen;
  logic [31:0]         counter_value [COUNTERS];

  // HANDSHAKE
  // The core answers every rising request, also while it is in reset, where the answer
  // is an error and nothing changes. An access in flight at a core reset therefore
  // always completes, and the APB side needs core_in_reset only to fail new accesses early.
  flagfish_sync u_request_sync (
    .clk      (clk),
    .data_in  (apb_request),
    .data_out (request)
  );

  assign answer = request & ~core_acknowledge;
  assign start = answer & ~reset;

  always_ff @(posedge clk) begin
    core_acknowledge <= request;
    core_in_reset <= reset;
  end

  // ADDRESS DECODE
  assign word = apb_address[11:2];
  assign counter_word = word - WORD_FIRST_COUNTER;
  assign counter_selected = (word >= WORD_FIRST_COUNTER) & (counter_word < 10'(COUNTERS));

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (word)
      WORD_CONFIG: begin
        read_value = {8'd0, 8'(WRITE_CREDITS), 8'(ENTRIES), 8'(LANES)};
      end
      WORD_CONTROL: begin
        writable = 1'b1;
      end
      WORD_OPEN_LIMIT: begin
        writable = 1'b1;
        read_value = {26'd0, open_limit};
      end
      WORD_AGE_LIMIT: begin
        writable = 1'b1;
        read_value = {24'd0, age_limit};
      end
      WORD_STATUS: begin
        read_value = {errors, 10'd0, status_credits, 2'd0, status_open, 2'd0, status_free};
      end
      default: begin
        known = counter_selected;
        read_value = counter_selected ? counter_value[counter_word[3:0]] : 32'd0;
      end
    endcase
  end

  assign error = ~known | (apb_write & ~writable);

  // ANSWER
  // Data and error are loaded with the acknowledge and held while it is high, so the
  // APB side can sample them once its synchronized acknowledge is seen.
  always_ff @(posedge clk) begin
    if (answer) begin
      core_error <= reset | error;
      core_read_data <= (reset | apb_write | error) ? 32'd0 : read_value;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      open_limit <= 6'd4;
      age_limit <= 8'd16;
    end else if (start & apb_write) begin
      if (word == WORD_OPEN_LIMIT) begin
        open_limit <= apb_write_data[5:0];
      end
      if (word == WORD_AGE_LIMIT) begin
        age_limit <= apb_write_data[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= start & apb_write & (word == WORD_CONTROL) & apb_write_data[0];
    end
  end

  // EVENT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_seen <= '0;
      dropped_elements_seen <= 5'd0;
    end else begin
      event_seen <= {event_stray_response, event_dropped_op, (event_dropped_elements != 5'd0), event_flush,
                     event_write_back, event_close_age, event_close_full, event_close_flush,
                     event_force_out, event_chained, event_miss, event_hit, event_accepted};
      dropped_elements_seen <= event_dropped_elements;
    end
  end

  // ERROR FLAG
  // Set with the count of any of the three error counters and held through their
  // wrap. It clears as the counters do, so a clear in the cycle of an event wins.
  always_ff @(posedge clk) begin
    if (reset | clear) begin
      errors <= 1'b0;
    end else if (event_seen[10] | event_seen[11] | event_seen[12]) begin
      errors <= 1'b1;
    end
  end

  // COUNTERS
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;
    logic [31:0] increment;

    if (c == 10) begin : g_dropped_elements
      assign increment = {27'd0, dropped_elements_seen};
    end else begin : g_single
      assign increment = 32'd1;
    end

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | clear | event_seen[c]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset | clear) begin
        count <= 32'd0;
      end else begin
        count <= count + increment;
      end
    end

    assign counter_value[c] = count;
  end

endmodule
