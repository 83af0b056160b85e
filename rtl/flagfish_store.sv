// Entry store with its SRAM macros and the R stage operands.
module flagfish_store #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // M stage request
  input  logic                 m_advance,
  input  logic                 m_hit,
  input  logic [255:0]         m_data,
  input  logic [31:0]          m_mask,
  input  logic                 m_fmt,

  // R stage operands
  input  logic                 r_lane_apply,
  input  logic                 r_lane_pass,
  input  logic [255:0]         apply_data,
  output logic [LANES*32-1:0]  lane_other,
  output logic [LANES*2-1:0]   lane_other_valid,

  // SRAM ports for the next cycle
  input  logic                 read_valid_next,
  input  logic [4:0]           read_entry_next,
  input  logic                 read_pass_next,
  input  logic                 write_valid_next,
  input  logic                 write_from_lanes_next,
  input  logic [4:0]           write_entry_next,
  input  logic                 write_pass_next,
  input  logic [1:0]           new_load,
  input  logic                 write_slot_next,

  // X0 entry operands
  input  logic                 x0_pass,
  output logic [LANES*34-1:0]  lane_sram_entry,

  // W results
  input  logic [LANES*32-1:0]  lane_w_data,
  input  logic [LANES*2-1:0]   lane_w_data_valid
);

  localparam int PASSES = 8 / LANES;
  localparam int MACROS = 6;
  localparam int WORD = MACROS * 46;

  // Elements 0-3 start at bit 0 and elements 4-7 at bit 138, so that the two passes at
  // LANES=4 never share a macro.
  function automatic int element_base(input int element);
    return (element < 4) ? 34 * element : 138 + 34 * (element - 4);
  endfunction

  logic [255:0] hit_data;
  logic [15:0]  hit_half_valid;
  logic [15:0]  half_valid;
  logic         hit_clk;

  logic [WORD-1:0] new_word [2];
  logic [WORD-1:0] lane_word;
  logic [WORD-1:0] read_word;

  // REQUEST DATA AT R
  // A half is valid when every byte of its element is set. A BF16 element is one half and
  // an FP32 element sets both of its halves alike.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      if (m_fmt) begin
        half_valid[h] = &m_mask[2 * h +: 2];
      end else begin
        half_valid[h] = &m_mask[4 * (h / 2) +: 4];
      end
    end
  end

  flagfish_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (m_advance & m_hit),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_data <= m_data;
    hit_half_valid <= half_valid;
  end

  for (genvar q = 0; q < 2; q++) begin : gen_new
    logic         new_clk;
    logic [255:0] new_data;
    logic [15:0]  new_half_valid;

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_load[q]),
      .test_enable (scan_en),
      .gated_clk   (new_clk)
    );

    always_ff @(posedge new_clk) begin
      new_data <= m_data;
      new_half_valid <= half_valid;
    end

    always_comb begin
      new_word[q] = '0;
      for (int e = 0; e < 8; e++) begin
        new_word[q][element_base(e) +: 34] = {new_half_valid[2 * e +: 2], new_data[32 * e +: 32]};
      end
    end
  end

  // LANE OPERANDS AT R
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      int element;
      element = k + ((PASSES == 2 && r_lane_pass) ? 4 : 0);
      if (r_lane_apply) begin
        lane_other[32 * k +: 32] = apply_data[32 * element +: 32];
        lane_other_valid[2 * k +: 2] = 2'b11;
      end else begin
        lane_other[32 * k +: 32] = hit_data[32 * element +: 32];
        lane_other_valid[2 * k +: 2] = hit_half_valid[2 * element +: 2];
      end
    end
  end

  // ENTRY WORDS
  // At LANES=4 lane k feeds elements k and k+4, and the macro enables pick the pass.
  always_comb begin
    lane_word = '0;
    for (int e = 0; e < 8; e++) begin
      lane_word[element_base(e) +: 34] = {lane_w_data_valid[2 * (e % LANES) +: 2], lane_w_data[32 * (e % LANES) +: 32]};
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (PASSES == 2 && x0_pass) begin
        lane_sram_entry[34 * k +: 34] = read_word[element_base(k + 4) +: 34];
      end else begin
        lane_sram_entry[34 * k +: 34] = read_word[element_base(k) +: 34];
      end
    end
  end

  // MACROS
  // Each macro has its own address and enable registers, placed beside its pins, so the
  // match result fans out to six small registers rather than to six address buses.
  // Each port's clock passes its own clock gate, enabled by that port's registered
  // enable, so that a macro clock pin toggles only in a cycle in which its port works.
  // In scan shift the gates are open on scan_en while the enables shift.
  for (genvar j = 0; j < MACROS; j++) begin : gen_macro
    localparam logic PASS = (PASSES == 2) && (j >= 3);
    localparam logic [45:0] MASK = (j == 2 || j == 5) ? {2'b00, {44{1'b1}}} : {46{1'b1}};

    logic        read_enable;
    logic [4:0]  read_address;
    logic        write_enable;
    logic [4:0]  write_address;
    logic        write_from_lanes;
    logic        write_slot;
    logic [45:0] write_data;
    logic        read_clk;
    logic        write_clk;

    always_ff @(posedge clk) begin
      if (reset) begin
        read_enable <= 1'b0;
        write_enable <= 1'b0;
      end else begin
        read_enable <= read_valid_next & (read_pass_next == PASS);
        write_enable <= write_valid_next & (~write_from_lanes_next | (write_pass_next == PASS));
      end
    end

    always_ff @(posedge clk) begin
      read_address <= read_entry_next;
      write_address <= write_entry_next;
      write_from_lanes <= write_from_lanes_next;
      write_slot <= write_slot_next;
    end

    assign write_data = write_from_lanes ? lane_word[46 * j +: 46] : new_word[write_slot][46 * j +: 46];

    flagfish_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_enable),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    flagfish_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    flagfish_sram u_sram (
      .read_clk      (read_clk),
      .write_clk     (write_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word[46 * j +: 46]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (MASK)
    );
  end

endmodule
