// One merge lane: an FP32 element or two BF16 halves, from the X0 operand select to W+1.
module flagfish_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        r_valid,
  input  logic        r_apply,
  input  logic [1:0]  r_op,
  input  logic        r_fmt,
  input  logic [1:0]  r_entry_select,
  input  logic [31:0] r_other,
  input  logic [1:0]  r_other_valid,
  input  logic [33:0] x0_sram_entry,   // {valid_hi, valid_lo, delta}
  output logic        w_valid,
  output logic [31:0] w_data,
  output logic [1:0]  w_data_valid
);

  // STAGE VALIDS
  logic x0_valid;
  logic x1_valid;
  logic x2_valid;
  logic x3_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      x0_valid <= 1'b0;
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      x0_valid <= r_valid;
      x1_valid <= x0_valid;
      x2_valid <= x1_valid;
      x3_valid <= x2_valid;
      w_valid <= x3_valid;
    end
  end

  // CLOCK GATES
  logic clk_x0;
  logic clk_x1;
  logic clk_x2;
  logic clk_x3;
  logic clk_w;
  logic clk_w1;

  flagfish_clock_gate gate_x0 (.clk(clk), .enable(r_valid),  .test_enable(scan_en), .gated_clk(clk_x0));
  flagfish_clock_gate gate_x1 (.clk(clk), .enable(x0_valid), .test_enable(scan_en), .gated_clk(clk_x1));
  flagfish_clock_gate gate_x2 (.clk(clk), .enable(x1_valid), .test_enable(scan_en), .gated_clk(clk_x2));
  flagfish_clock_gate gate_x3 (.clk(clk), .enable(x2_valid), .test_enable(scan_en), .gated_clk(clk_x3));
  flagfish_clock_gate gate_w  (.clk(clk), .enable(x3_valid), .test_enable(scan_en), .gated_clk(clk_w));
  flagfish_clock_gate gate_w1 (.clk(clk), .enable(w_valid),  .test_enable(scan_en), .gated_clk(clk_w1));

  // R REGISTERS
  // Decode the entry select ahead of the flops to leave one AND-OR level on the B1 path.
  logic        x0_apply;
  logic [1:0]  x0_op;
  logic        x0_fmt;
  logic        x0_select_sram;
  logic        x0_select_w;
  logic        x0_select_w1;
  logic [31:0] x0_other;
  logic [1:0]  x0_other_valid;

  always_ff @(posedge clk_x0) begin
    x0_apply <= r_apply;
    x0_op <= r_op;
    x0_fmt <= r_fmt;
    x0_select_sram <= r_entry_select == 2'd0;
    x0_select_w <= r_entry_select == 2'd1;
    x0_select_w1 <= r_entry_select == 2'd2;
    x0_other <= r_other;
    x0_other_valid <= r_other_valid;
  end

  // X0 ENTRY OPERAND
  logic [31:0] w1_data;
  logic [1:0]  w1_data_valid;
  logic [33:0] entry;
  logic [31:0] wide_entry;
  logic [31:0] wide_other;

  assign entry = {34{x0_select_sram}} & x0_sram_entry | {34{x0_select_w}} & {w_data_valid, w_data} | {34{x0_select_w1}} & {w1_data_valid, w1_data};
  assign wide_entry = {entry[31:16], entry[15:0] & ~{16{x0_fmt}}};
  assign wide_other = {x0_other[31:16], x0_other[15:0] & ~{16{x0_fmt}}};

  // DATAPATHS
  // The FP32 datapath also takes the upper BF16 half, which is an FP32 value with a short
  // fraction, and rounds it at the BF16 position. The BF16 datapath takes the lower half.
  logic        x1_fmt;
  logic        x2_fmt;
  logic        x3_fmt;
  logic [31:0] wide_result;
  logic        wide_result_valid;
  logic [15:0] half_result;
  logic        half_result_valid;

  always_ff @(posedge clk_x1) begin
    x1_fmt <= x0_fmt;
  end

  always_ff @(posedge clk_x2) begin
    x2_fmt <= x1_fmt;
  end

  always_ff @(posedge clk_x3) begin
    x3_fmt <= x2_fmt;
  end

  flagfish_lane_datapath #(
    .FRACTION(23)
  ) wide (
    .clk_x1         (clk_x1),
    .clk_x2         (clk_x2),
    .clk_x3         (clk_x3),
    .x0_entry       (wide_entry),
    .x0_entry_valid (entry[33]),
    .x0_other       (wide_other),
    .x0_other_valid (x0_other_valid[1]),
    .x0_apply       (x0_apply),
    .x0_op          (x0_op),
    .x3_round_half  (x3_fmt),
    .x3_result      (wide_result),
    .x3_result_valid(wide_result_valid)
  );

  flagfish_lane_datapath #(
    .FRACTION(7)
  ) half (
    .clk_x1         (clk_x1),
    .clk_x2         (clk_x2),
    .clk_x3         (clk_x3),
    .x0_entry       (entry[15:0]),
    .x0_entry_valid (entry[32]),
    .x0_other       (x0_other[15:0]),
    .x0_other_valid (x0_other_valid[0]),
    .x0_apply       (x0_apply),
    .x0_op          (x0_op),
    .x3_round_half  (1'b0),
    .x3_result      (half_result),
    .x3_result_valid(half_result_valid)
  );

  // W REGISTERS
  always_ff @(posedge clk_w) begin
    w_data <= {wide_result[31:16], x3_fmt ? half_result : wide_result[15:0]};
    w_data_valid <= {wide_result_valid, x3_fmt ? half_result_valid : wide_result_valid};
  end

  // W+1 REGISTERS
  always_ff @(posedge clk_w1) begin
    w1_data <= w_data;
    w1_data_valid <= w_data_valid;
  end

endmodule
