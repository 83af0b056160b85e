// Request capture at the west edge, two-entry skid, completions and flush ordering.
module flagfish_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         early_reset,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [34:0]  in_addr,
  input  logic [1:0]   in_op,
  input  logic         in_fmt,
  input  logic [31:0]  in_mask,
  input  logic [11:0]  in_tag,
  input  logic [255:0] in_data,
  output logic         cpl_valid,
  output logic [11:0]  cpl_tag,
  input  logic         flush_valid,
  output logic         flush_ready,
  input  logic [34:0]  flush_addr,
  output logic         m_valid,
  output logic         m_flush,
  output logic [34:0]  m_addr,
  output logic [1:0]   m_op,
  output logic         m_fmt,
  output logic [31:0]  m_mask,
  output logic [255:0] m_data,
  input  logic         m_take,
  input  logic         flush_done_in,
  output logic         event_accepted,
  output logic         event_flush
);

  localparam int SLICES = 8;        // one data slice per lane band

  logic accept;
  logic flush_accept;

  logic         capture_valid;
  logic [34:0]  capture_addr;
  logic [1:0]   capture_op;
  logic         capture_fmt;
  logic [31:0]  capture_mask;
  logic [11:0]  capture_tag;
  logic [255:0] capture_data;
  logic         capture_control_clk;

  logic [1:0]   skid_valid;       // shift queue, entry 0 is the oldest
  logic [34:0]  skid_addr [2];
  logic [1:0]   skid_op [2];
  logic         skid_fmt [2];
  logic [31:0]  skid_mask [2];
  logic [255:0] skid_data [2];
  logic [1:0]   skid_load;
  logic [1:0]   skid_control_clk;
  logic [1:0]   skid_valid_next;

  logic         flush_pending;
  logic [1:0]   flush_ahead;      // requests accepted before the pending flush and not yet taken
  logic [34:0]  flush_address;
  logic         flush_outstanding;
  logic         flush_pending_next;
  logic [1:0]   flush_ahead_next;

  logic         select_flush;
  logic         select_skid;
  logic         select_capture;
  logic         select_skid_payload;   // copy of select_skid for the mask and data muxes
  logic         select_flush_next;

  logic         take_request;
  logic         take_flush;
  logic         pop;
  logic         push;
  logic         capture_valid_next;
  logic [1:0]   queued_next;

  // HANDSHAKES
  assign accept = in_valid & in_ready;
  assign flush_accept = flush_valid & flush_ready;

  // CAPTURE REGISTER
  // The pins feed these flops with nothing in between, because the transaction layer
  // leaves only 400 ps of the period inside the block.
  flagfish_clock_gate u_capture_control_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_control_clk)
  );

  always_ff @(posedge capture_control_clk) begin
    capture_addr <= in_addr;
    capture_op <= in_op;
    capture_fmt <= in_fmt;
    capture_mask <= in_mask;
    capture_tag <= in_tag;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_capture_slice
    logic        slice_clk;
    logic [31:0] slice_data;

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= in_data[32*s +: 32];
    end

    assign capture_data[32*s +: 32] = slice_data;
  end

  // A request accepted while early_reset is high still gets its completion but is not queued.
  assign capture_valid_next = accept & ~early_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_valid_next;
    end
  end

  // QUEUE CONTROL
  assign take_request = m_take & (select_skid | select_capture);
  assign take_flush = m_take & select_flush;
  assign pop = m_take & select_skid;
  assign push = capture_valid & ~(m_take & select_capture);

  assign skid_load[0] = (~skid_valid[0] & push) | (skid_valid[0] & ~skid_valid[1] & pop & push) | (skid_valid[1] & pop);
  assign skid_load[1] = skid_valid[0] & ~skid_valid[1] & ~pop & push;

  assign skid_valid_next[0] = skid_valid[1] | (skid_valid[0] & ~pop) | push;
  assign skid_valid_next[1] = ~pop & (skid_valid[1] | (skid_valid[0] & push));

  assign queued_next = {1'b0, skid_valid_next[0]} + {1'b0, skid_valid_next[1]} + {1'b0, capture_valid_next};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 2'b00;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // SKID ENTRIES
  for (genvar e = 0; e < 2; e++) begin : g_skid_entry
    logic [34:0]  source_addr;
    logic [1:0]   source_op;
    logic         source_fmt;
    logic [31:0]  source_mask;
    logic [255:0] source_data;
    logic [34:0]  entry_addr;
    logic [1:0]   entry_op;
    logic         entry_fmt;
    logic [31:0]  entry_mask;

    if (e == 0) begin : g_head
      assign source_addr = skid_valid[1] ? skid_addr[1] : capture_addr;
      assign source_op = skid_valid[1] ? skid_op[1] : capture_op;
      assign source_fmt = skid_valid[1] ? skid_fmt[1] : capture_fmt;
      assign source_mask = skid_valid[1] ? skid_mask[1] : capture_mask;
      assign source_data = skid_valid[1] ? skid_data[1] : capture_data;
    end else begin : g_tail
      assign source_addr = capture_addr;
      assign source_op = capture_op;
      assign source_fmt = capture_fmt;
      assign source_mask = capture_mask;
      assign source_data = capture_data;
    end

    flagfish_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (skid_load[e]),
      .test_enable (scan_en),
      .gated_clk   (skid_control_clk[e])
    );

    always_ff @(posedge skid_control_clk[e]) begin
      entry_addr <= source_addr;
      entry_op <= source_op;
      entry_fmt <= source_fmt;
      entry_mask <= source_mask;
    end

    assign skid_addr[e] = entry_addr;
    assign skid_op[e] = entry_op;
    assign skid_fmt[e] = entry_fmt;
    assign skid_mask[e] = entry_mask;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic        slice_clk;
      logic [31:0] slice_data;

      flagfish_clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_load[e]),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice_data <= source_data[32*s +: 32];
      end

      assign skid_data[e][32*s +: 32] = slice_data;
    end
  end

  // FLUSH REGISTER
  // A flush waits until the requests accepted before it (a request in the same cycle
  // included) have been taken, and then goes ahead of every later request.
  assign flush_pending_next = (flush_accept & ~early_reset) | (flush_pending & ~take_flush);

  always_comb begin
    flush_ahead_next = flush_ahead;
    if (flush_accept) begin
      flush_ahead_next = queued_next;
    end else if (flush_pending & take_request) begin
      flush_ahead_next = flush_ahead - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      flush_ahead <= 2'd0;
    end else begin
      flush_pending <= flush_pending_next;
      flush_ahead <= flush_ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_accept) begin
      flush_address <= flush_addr;
    end
  end

  // M STAGE SELECTS
  // The selects are decoded a cycle early, so the M outputs are one mux behind flops.
  // The address that the match compares is on the M loop's critical path, so the
  // 288 mask and data muxes take their select from a copy of select_skid, which
  // keeps that load off the address selects.
  assign select_flush_next = flush_pending_next & (flush_ahead_next == 2'd0);

  always_ff @(posedge clk) begin
    if (early_reset) begin
      select_flush <= 1'b0;
      select_skid <= 1'b0;
      select_skid_payload <= 1'b0;
      select_capture <= 1'b0;
    end else begin
      select_flush <= select_flush_next;
      select_skid <= ~select_flush_next & skid_valid_next[0];
      select_skid_payload <= ~select_flush_next & skid_valid_next[0];
      select_capture <= ~select_flush_next & ~skid_valid_next[0] & capture_valid_next;
    end
  end

  assign m_valid = select_flush | select_skid | select_capture;
  assign m_flush = select_flush;
  assign m_addr = ({35{select_flush}} & flush_address) | ({35{select_skid}} & skid_addr[0]) | ({35{select_capture}} & capture_addr);
  assign m_op = select_skid ? skid_op[0] : capture_op;
  assign m_fmt = select_skid ? skid_fmt[0] : capture_fmt;
  assign m_mask = select_skid_payload ? skid_mask[0] : capture_mask;
  assign m_data = select_skid_payload ? skid_data[0] : capture_data;

  // READY FLOPS
  always_ff @(posedge clk) begin
    if (early_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~queued_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_outstanding <= 1'b0;
    end else begin
      flush_outstanding <= flush_accept | (flush_outstanding & ~flush_done_in);
    end
  end

  always_ff @(posedge clk) begin
    if (early_reset) begin
      flush_ready <= 1'b0;
    end else begin
      flush_ready <= ~flush_accept & ~(flush_outstanding & ~flush_done_in);
    end
  end

  // COMPLETION AND EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_valid <= 1'b0;
      event_flush <= 1'b0;
    end else begin
      cpl_valid <= accept;
      event_flush <= flush_accept;
    end
  end

  assign cpl_tag = capture_tag;
  assign event_accepted = cpl_valid;

endmodule
