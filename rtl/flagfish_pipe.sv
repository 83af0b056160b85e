// Stage control of the pipeline from R to W.
module flagfish_pipe #(
  parameter int LANES = 8,
  parameter int WRITE_CREDITS = 16
) (
  input  logic        clk,
  input  logic        reset,

  // M stage
  input  logic        m_advance,          // a request moves from M into R
  input  logic        m_hit,
  input  logic [4:0]  m_entry,
  input  logic [1:0]  m_op,
  input  logic        m_fmt,
  output logic        r_accept_hit,       // R can take a hit at the end of this cycle
  output logic        r_accept_new,       // R can take a new entry at the end of this cycle
  output logic [31:0] loop_busy,          // entries that a hit at M must wait for
  output logic [31:0] in_flight,          // entries with a merge or new-entry write in R to W

  // Apply from the response skid
  input  logic        apply_request,
  input  logic [4:0]  apply_entry,
  input  logic [1:0]  apply_op,
  input  logic        apply_fmt,
  output logic        apply_grant,        // the apply enters R next cycle
  output logic        apply_hold_next,    // no apply can enter R in the next cycle
  input  logic        apply_cancel,       // the apply at R was granted to a stray response
  input  logic        mem_wr_credit,
  output logic [4:0]  credits,

  // Lanes at R
  output logic        r_lane_valid,
  output logic        r_lane_apply,
  output logic        r_lane_pass,
  output logic [1:0]  r_lane_op,
  output logic        r_lane_fmt,
  output logic [1:0]  r_entry_select,

  // SRAM ports for the next cycle
  output logic        read_valid_next,
  output logic [4:0]  read_entry_next,
  output logic        read_pass_next,
  output logic        write_valid_next,
  output logic        write_from_lanes_next,
  output logic [4:0]  write_entry_next,
  output logic        write_pass_next,
  output logic [1:0]  new_load,           // queue slot that takes the request data at M
  output logic        write_slot_next,    // queue slot written in the next cycle

  // Later stages
  output logic        x0_pass,
  output logic        x3_write_back,      // the last pass of an apply is at X3
  output logic [4:0]  x3_entry,
  output logic        w_apply_pass0,      // pass 0 of an apply is at W (LANES=4)
  output logic        w_write_back,       // the line of w_entry is sent on mem_wr in this cycle
  output logic [4:0]  w_entry
);

  localparam int PASSES = 8 / LANES;
  localparam logic LAST_PASS = (PASSES == 2);

  // HIT SLOT
  logic       hit_valid;
  logic [4:0] hit_entry;
  logic [1:0] hit_op;
  logic       hit_fmt;
  logic       hit_pass;

  // NEW ENTRY QUEUE
  logic [1:0] new_valid;
  logic [4:0] new_entry [2];
  logic       new_head;         // slot written next
  logic       new_tail;         // slot loaded next

  // LANE SLOT
  logic       lane_valid;
  logic       lane_cancel;
  logic       lane_apply;
  logic [4:0] lane_entry;
  logic       lane_pass;
  logic [1:0] lane_op;
  logic       lane_fmt;

  // X0 TO W
  logic [4:0] stage_valid;      // index 0 is X0, 4 is W
  logic [4:0] stage_apply;
  logic [4:0] stage_entry [5];
  logic [4:0] stage_pass;

  logic       w_merge;
  logic       x3_merge;
  logic       hit_done;
  logic       hit_leaves;
  logic       hit_waits;
  logic       new_write;
  logic       lane_continues;
  logic       lane_cancel_next;
  logic       lane_operates;
  logic       refund;
  logic [4:0] credits_returned;

  logic       hit_valid_next;
  logic [4:0] hit_entry_next;
  logic       hit_pass_next;
  logic [1:0] new_valid_next;
  logic       new_head_next;
  logic       new_tail_next;
  logic       lane_valid_next;
  logic       lane_apply_next;
  logic [4:0] lane_entry_next;
  logic       lane_pass_next;
  logic [1:0] lane_op_next;
  logic       lane_fmt_next;

  logic       bypass_w;
  logic       bypass_w_plus_1;

  assign w_merge = stage_valid[4] & ~stage_apply[4];
  assign x3_merge = stage_valid[3] & ~stage_apply[3];

  // R SLOTS
  // A hit waiting for the lanes (S2) and a new entry waiting for the write port (S3) have
  // places of their own, so that neither holds up the other. New entries queue two deep,
  // because each hit's merge later takes a cycle of the write port from them.
  assign hit_done = hit_valid & lane_valid & ~lane_apply;
  assign hit_leaves = hit_done & (hit_pass == LAST_PASS);
  assign hit_waits = hit_valid & ~hit_done;
  assign new_write = new_valid[new_head] & ~w_merge;
  assign r_accept_hit = ~hit_valid | hit_leaves;
  assign r_accept_new = ~&new_valid | new_write;

  always_comb begin
    hit_valid_next = hit_valid;
    hit_entry_next = hit_entry;
    hit_pass_next = hit_pass;
    if (m_advance & m_hit) begin
      hit_valid_next = 1'b1;
      hit_entry_next = m_entry;
      hit_pass_next = 1'b0;
    end else if (hit_leaves) begin
      hit_valid_next = 1'b0;
    end else if (hit_done) begin
      hit_pass_next = 1'b1;
    end
  end

  always_comb begin
    new_valid_next = new_valid;
    new_head_next = new_head;
    new_tail_next = new_tail;
    new_load = 2'b00;
    if (new_write) begin
      new_valid_next[new_head] = 1'b0;
      new_head_next = ~new_head;
    end
    if (m_advance & ~m_hit) begin
      new_valid_next[new_tail] = 1'b1;
      new_load[new_tail] = 1'b1;
      new_tail_next = ~new_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_valid <= 1'b0;
      hit_pass <= 1'b0;
      new_valid <= 2'b00;
      new_head <= 1'b0;
      new_tail <= 1'b0;
    end else begin
      hit_valid <= hit_valid_next;
      hit_pass <= hit_pass_next;
      new_valid <= new_valid_next;
      new_head <= new_head_next;
      new_tail <= new_tail_next;
    end
  end

  always_ff @(posedge clk) begin
    hit_entry <= hit_entry_next;
    for (int q = 0; q < 2; q++) begin
      if (new_load[q]) begin
        new_entry[q] <= m_entry;
      end
    end
    if (m_advance & m_hit) begin
      hit_op <= m_op;
      hit_fmt <= m_fmt;
    end
  end

  // LANE SLOT ARBITRATION
  // A hit that has waited one slot for an apply takes the next, and at LANES=8 the response
  // port is held for that slot, so that every apply still enters R in the cycle after its
  // response. A credit returned in the cycle of a reservation is spent at once.
  assign lane_continues = (PASSES == 2) & lane_valid & ~lane_pass;
  assign apply_grant = apply_request & ((credits != 5'd0) | mem_wr_credit) & ~lane_continues & ~hit_waits;
  assign apply_hold_next = (PASSES == 1) & hit_valid_next & apply_grant;

  always_comb begin
    lane_valid_next = 1'b0;
    lane_cancel_next = 1'b0;
    lane_apply_next = 1'b0;
    lane_entry_next = hit_entry_next;
    lane_pass_next = hit_pass_next;
    lane_op_next = (m_advance & m_hit) ? m_op : hit_op;
    lane_fmt_next = (m_advance & m_hit) ? m_fmt : hit_fmt;
    if (lane_continues) begin
      lane_valid_next = 1'b1;
      lane_cancel_next = ~lane_operates;
      lane_apply_next = lane_apply;
      lane_entry_next = lane_entry;
      lane_pass_next = 1'b1;
      lane_op_next = lane_op;
      lane_fmt_next = lane_fmt;
    end else if (apply_grant) begin
      lane_valid_next = 1'b1;
      lane_apply_next = 1'b1;
      lane_entry_next = apply_entry;
      lane_pass_next = 1'b0;
      lane_op_next = apply_op;
      lane_fmt_next = apply_fmt;
    end else if (hit_valid_next) begin
      lane_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_pass <= 1'b0;
    end else begin
      lane_valid <= lane_valid_next;
      lane_pass <= lane_pass_next;
    end
  end

  // STRAY RESPONSES
  // An apply is granted from the response pins before the entry state is looked up, to
  // keep that lookup off the path to the address registers. A stray response that won the
  // slot is dropped at R, and its credit is given back.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_cancel <= 1'b0;
    end else begin
      lane_cancel <= lane_cancel_next;
    end
  end

  assign lane_operates = lane_valid & ~(lane_cancel | (apply_cancel & lane_apply & ~lane_pass));
  assign refund = lane_valid & lane_apply & ~lane_pass & apply_cancel;

  always_ff @(posedge clk) begin
    lane_apply <= lane_apply_next;
    lane_entry <= lane_entry_next;
    lane_op <= lane_op_next;
    lane_fmt <= lane_fmt_next;
  end

  // BYPASS SELECTS
  // B1 takes the W result for a merge one loop behind. B2 takes W+1 when the read meets
  // the write of the same word, because the macro returns no data for that read.
  assign bypass_w = x3_merge & (stage_entry[3] == lane_entry) & (stage_pass[3] == lane_pass);
  assign bypass_w_plus_1 = w_merge & (stage_entry[4] == lane_entry) & (stage_pass[4] == lane_pass);

  always_comb begin
    r_entry_select = 2'd0;
    if (~lane_apply) begin
      if (bypass_w) begin
        r_entry_select = 2'd1;
      end else if (bypass_w_plus_1) begin
        r_entry_select = 2'd2;
      end
    end
  end

  assign r_lane_valid = lane_operates;
  assign r_lane_apply = lane_apply;
  assign r_lane_pass = lane_pass;
  assign r_lane_op = lane_op;
  assign r_lane_fmt = lane_fmt;

  // SRAM PORTS
  assign read_valid_next = lane_valid_next;
  assign read_entry_next = lane_entry_next;
  assign read_pass_next = lane_pass_next;

  assign write_from_lanes_next = x3_merge;
  assign write_valid_next = x3_merge | new_valid_next[new_head_next];
  assign write_entry_next = x3_merge ? stage_entry[3] : (new_load[new_head_next] ? m_entry : new_entry[new_head_next]);
  assign write_slot_next = new_head_next;
  assign write_pass_next = stage_pass[3];

  // X0 TO W
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], lane_operates};
    end
  end

  always_ff @(posedge clk) begin
    stage_apply <= {stage_apply[3:0], lane_apply};
    stage_pass <= {stage_pass[3:0], lane_pass};
    stage_entry[0] <= lane_entry;
    for (int s = 1; s < 5; s++) begin
      stage_entry[s] <= stage_entry[s - 1];
    end
  end

  assign x0_pass = stage_pass[0];
  assign x3_write_back = stage_valid[3] & stage_apply[3] & (stage_pass[3] == LAST_PASS);
  assign x3_entry = stage_entry[3];
  assign w_apply_pass0 = stage_valid[4] & stage_apply[4] & ~stage_pass[4];
  assign w_write_back = stage_valid[4] & stage_apply[4] & (stage_pass[4] == LAST_PASS);
  assign w_entry = stage_entry[4];

  // ENTRY HAZARD VECTORS
  // A hit at M enters R with pass 0, so only pass 0 of an earlier merge can still be
  // short of X2 when it reaches R. A hit also waits for its entry's first write.
  always_comb begin
    loop_busy = 32'd0;
    in_flight = 32'd0;
    if (hit_valid & ~hit_pass) begin
      loop_busy[hit_entry] = 1'b1;
    end
    for (int q = 0; q < 2; q++) begin
      if (new_valid[q] & ~(new_write & (new_head == 1'(q)))) begin
        loop_busy[new_entry[q]] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (stage_valid[s] & ~stage_apply[s] & ~stage_pass[s]) begin
        loop_busy[stage_entry[s]] = 1'b1;
      end
    end
    if (hit_valid) begin
      in_flight[hit_entry] = 1'b1;
    end
    for (int q = 0; q < 2; q++) begin
      if (new_valid[q]) begin
        in_flight[new_entry[q]] = 1'b1;
      end
    end
    for (int s = 0; s < 5; s++) begin
      if (stage_valid[s] & ~stage_apply[s]) begin
        in_flight[stage_entry[s]] = 1'b1;
      end
    end
  end

  // WRITE CREDITS
  assign credits_returned = credits + 5'(mem_wr_credit) + 5'(refund);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(WRITE_CREDITS);
    end else begin
      credits <= apply_grant ? credits_returned - 5'd1 : credits_returned;
    end
  end

  // ASSERTIONS
  latency_five : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $past(lane_operates, 5) & ~$past(reset, 5) & ~$past(reset, 4) & ~$past(reset, 3) & ~$past(reset, 2) & ~$past(reset, 1)
    |-> stage_valid[4]);
  credits_bounded : assert property (@(posedge clk) disable iff (reset !== 1'b0) credits <= 5'(WRITE_CREDITS));
  read_write_collision : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    lane_operates & ((w_merge & (stage_entry[4] == lane_entry) & (stage_pass[4] == lane_pass))
                  | (new_write & (new_entry[new_head] == lane_entry)))
    |-> (r_entry_select == 2'd2));

endmodule
