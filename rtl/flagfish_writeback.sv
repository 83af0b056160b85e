// Write-back engine for the locked reads, responses and line writes.
module flagfish_writeback #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                early_reset,
  input  logic                scan_en,

  // Entries
  input  logic [31:0]         entry_ready,
  input  logic [31:0]         entry_reading,
  input  logic [1023:0]       entry_older,
  input  logic [1119:0]       entry_address,
  input  logic [63:0]         entry_op,
  input  logic [31:0]         entry_fmt,
  output logic                read_accepted,
  output logic [4:0]          read_entry,
  output logic                response_accepted,
  output logic [4:0]          response_entry,

  // Locked read
  output logic                mem_rd_valid,
  input  logic                mem_rd_ready,
  output logic [34:0]         mem_rd_addr,
  output logic [4:0]          mem_rd_id,

  // Response
  input  logic                mem_rsp_valid,
  output logic                mem_rsp_ready,
  input  logic [4:0]          mem_rsp_id,
  input  logic [255:0]        mem_rsp_data,

  // Apply
  output logic                apply_request,
  output logic [4:0]          apply_entry,
  output logic [1:0]          apply_op,
  output logic                apply_fmt,
  input  logic                apply_grant,
  input  logic                apply_hold_next,
  output logic                apply_cancel,
  output logic [255:0]        apply_data,

  // Line write
  input  logic                x3_write_back,
  input  logic [4:0]          x3_entry,
  input  logic                w_apply_pass0,
  input  logic [LANES*32-1:0] lane_w_data,
  input  logic [LANES*2-1:0]  lane_w_data_valid,
  output logic                mem_wr_valid,
  output logic [34:0]         mem_wr_addr,
  output logic [255:0]        mem_wr_data,
  output logic [31:0]         mem_wr_mask,

  output logic                event_write_back,
  output logic                event_stray_response
);

  localparam int ENTRIES = 32;
  localparam int PASSES = 8 / LANES;

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    encode = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  function automatic logic [31:0] oldest(input logic [31:0] candidates, input logic [1023:0] older);
    for (int i = 0; i < ENTRIES; i++) begin
      oldest[i] = candidates[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (candidates[j] & older[32 * j + i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  endfunction

  // LOCKED READ
  // The port registers reload in the cycle of an acceptance, so one read can leave every
  // cycle. The entry on the port stays CLOSED until then and is kept out of the pick.
  logic [31:0] read_candidates;
  logic [31:0] read_pick;
  logic        read_load;

  assign read_accepted = mem_rd_valid & mem_rd_ready;
  assign read_entry = mem_rd_id;
  assign read_load = ~mem_rd_valid | mem_rd_ready;
  assign read_candidates = entry_ready & ~(mem_rd_valid ? (32'd1 << mem_rd_id) : 32'd0);
  assign read_pick = oldest(read_candidates, entry_older);

  always_ff @(posedge clk) begin
    if (early_reset | reset) begin
      mem_rd_valid <= 1'b0;
    end else if (read_load) begin
      mem_rd_valid <= |read_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      mem_rd_id <= encode(read_pick);
      mem_rd_addr <= entry_address[35 * encode(read_pick) +: 35];
    end
  end

  // RESPONSE SKID
  // Every accepted response is captured at the write pointer and granted from the pins, so
  // its apply is at R in the next cycle. The port takes a response only while none waits,
  // because one waiting for a credit would delay each later response by a cycle.
  logic         response_fire;
  logic         stray;
  logic [255:0] slot_data [2];
  logic [4:0]   slot_entry [2];
  logic [1:0]   waiting;          // responses not yet granted
  logic         write_pointer;
  logic         grant_pointer;
  logic         apply_slot;
  logic         direct;
  logic         stray_granted;
  logic         granted;
  logic [1:0]   waiting_next;
  logic [1:0]   held_next;

  assign response_fire = mem_rsp_valid & mem_rsp_ready;
  assign stray = ~entry_reading[mem_rsp_id];
  assign response_accepted = response_fire & ~stray;
  assign response_entry = mem_rsp_id;

  for (genvar s = 0; s < 2; s++) begin : gen_slot
    logic         slot_clk;
    logic [255:0] data;
    logic [4:0]   entry;

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (response_fire & (write_pointer == 1'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= mem_rsp_data;
      entry <= mem_rsp_id;
    end

    assign slot_data[s] = data;
    assign slot_entry[s] = entry;
  end

  assign direct = (waiting == 2'd0);
  assign apply_request = ~direct | response_fire;
  assign stray_granted = apply_grant & direct & stray;
  assign granted = apply_grant & ~stray_granted;
  assign apply_entry = direct ? mem_rsp_id : slot_entry[grant_pointer];
  assign apply_op = entry_op[2 * apply_entry +: 2];
  assign apply_fmt = entry_fmt[apply_entry];

  // At LANES=4 a slot granted in this cycle is still read by pass 1 two cycles on.
  assign waiting_next = waiting + 2'(response_accepted) - 2'(granted);
  assign held_next = waiting_next + 2'((PASSES == 2) & granted);

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 2'd0;
      write_pointer <= 1'b0;
      grant_pointer <= 1'b0;
    end else begin
      waiting <= waiting_next;
      write_pointer <= write_pointer ^ response_accepted;
      grant_pointer <= grant_pointer ^ granted;
    end
  end

  always_ff @(posedge clk) begin
    if (early_reset | reset) begin
      mem_rsp_ready <= 1'b0;
    end else begin
      mem_rsp_ready <= (held_next == 2'd0) & ~apply_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_grant) begin
      apply_slot <= grant_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      apply_cancel <= 1'b0;
    end else begin
      apply_cancel <= stray_granted;
    end
  end

  assign apply_data = slot_data[apply_slot];

  // LINE WRITE
  // The lanes' W registers drive the data pins. At LANES=4 the first pass is kept one
  // cycle longer and the write leaves with the second.
  logic [255:0] line_data;
  logic [15:0]  line_valid;

  if (PASSES == 2) begin : gen_two_pass
    logic [127:0] first_data;
    logic [7:0]   first_valid;
    logic         first_clk;

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_apply_pass0),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_data <= lane_w_data;
      first_valid <= lane_w_data_valid;
    end

    assign line_data = {lane_w_data, first_data};
    assign line_valid = {lane_w_data_valid, first_valid};
  end else begin : gen_one_pass
    assign line_data = lane_w_data;
    assign line_valid = lane_w_data_valid;
  end

  always_comb begin
    for (int h = 0; h < 16; h++) begin
      mem_wr_mask[2 * h +: 2] = {2{line_valid[h]}};
    end
  end

  assign mem_wr_data = line_data;

  always_ff @(posedge clk) begin
    if (early_reset | reset) begin
      mem_wr_valid <= 1'b0;
    end else begin
      mem_wr_valid <= x3_write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (x3_write_back) begin
      mem_wr_addr <= entry_address[35 * x3_entry +: 35];
    end
  end

  // EVENTS
  assign event_write_back = mem_wr_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stray_response <= 1'b0;
    end else begin
      event_stray_response <= response_fire & stray;
    end
  end

  // ASSERTIONS
  grant_needs_request : assert property (@(posedge clk) disable iff (reset !== 1'b0) apply_grant |-> apply_request);
  skid_bounded : assert property (@(posedge clk) disable iff (reset !== 1'b0) waiting <= 2'd1);

endmodule
