// Stage control from R to W: lane slot, SRAM port use, stalls, bypass selects and write credits.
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
  output logic        r_accept,           // R can take a request at the end of this cycle
  output logic [31:0] loop_busy,          // entries that a hit at M must wait for (S1)
  output logic [31:0] in_flight,          // entries with a merge or new-entry write in R to W

  // Apply from the response skid
  input  logic        apply_request,
  input  logic [4:0]  apply_entry,
  input  logic [1:0]  apply_op,
  input  logic        apply_fmt,
  output logic        apply_grant,        // the apply enters R next cycle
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

  // REQUEST SLOT
  logic       request_valid;
  logic       request_hit;
  logic [4:0] request_entry;
  logic [1:0] request_op;
  logic       request_fmt;
  logic       request_pass;

  // LANE SLOT
  logic       lane_valid;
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
  logic       request_done;
  logic       request_leaves;
  logic       lane_continues;
  logic       new_entry_write;

  logic       request_valid_next;
  logic       request_hit_next;
  logic [4:0] request_entry_next;
  logic       request_pass_next;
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

  // REQUEST PROGRESS
  // A hit is done with a pass when it holds the lanes (S2 otherwise). A new entry writes
  // both passes at once when W leaves the write port free (S3).
  assign request_done = request_valid & (request_hit ? (lane_valid & ~lane_apply) : ~w_merge);
  assign request_leaves = request_done & (~request_hit | (request_pass == LAST_PASS));
  assign r_accept = ~request_valid | request_leaves;
  assign new_entry_write = request_valid & ~request_hit & ~w_merge;

  always_comb begin
    request_valid_next = request_valid;
    request_hit_next = request_hit;
    request_entry_next = request_entry;
    request_pass_next = request_pass;
    if (m_advance) begin
      request_valid_next = 1'b1;
      request_hit_next = m_hit;
      request_entry_next = m_entry;
      request_pass_next = 1'b0;
    end else if (request_leaves) begin
      request_valid_next = 1'b0;
    end else if (request_done) begin
      request_pass_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_pass <= 1'b0;
    end else begin
      request_valid <= request_valid_next;
      request_pass <= request_pass_next;
    end
  end

  always_ff @(posedge clk) begin
    request_hit <= request_hit_next;
    request_entry <= request_entry_next;
    if (m_advance) begin
      request_op <= m_op;
      request_fmt <= m_fmt;
    end
  end

  // LANE SLOT ARBITRATION
  // At LANES=4 the second pass follows the first in the next cycle, so nothing else can
  // take the lanes then. Otherwise an apply with a credit wins over a hit.
  assign lane_continues = (PASSES == 2) & lane_valid & ~lane_pass;
  assign apply_grant = apply_request & (credits != 5'd0) & ~lane_continues;

  always_comb begin
    lane_valid_next = 1'b0;
    lane_apply_next = 1'b0;
    lane_entry_next = request_entry_next;
    lane_pass_next = request_pass_next;
    lane_op_next = m_advance ? m_op : request_op;
    lane_fmt_next = m_advance ? m_fmt : request_fmt;
    if (lane_continues) begin
      lane_valid_next = 1'b1;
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
    end else if (request_valid_next & request_hit_next) begin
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

  assign r_lane_valid = lane_valid;
  assign r_lane_apply = lane_apply;
  assign r_lane_pass = lane_pass;
  assign r_lane_op = lane_op;
  assign r_lane_fmt = lane_fmt;

  // SRAM PORTS
  assign read_valid_next = lane_valid_next;
  assign read_entry_next = lane_entry_next;
  assign read_pass_next = lane_pass_next;

  assign write_from_lanes_next = x3_merge;
  assign write_valid_next = x3_merge | (request_valid_next & ~request_hit_next);
  assign write_entry_next = x3_merge ? stage_entry[3] : request_entry_next;
  assign write_pass_next = stage_pass[3];

  // X0 TO W
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 5'd0;
    end else begin
      stage_valid <= {stage_valid[3:0], lane_valid};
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
  // short of X2 when it reaches R.
  always_comb begin
    loop_busy = 32'd0;
    in_flight = 32'd0;
    if (request_valid & request_hit & ~request_pass) begin
      loop_busy[request_entry] = 1'b1;
    end
    for (int s = 0; s < 2; s++) begin
      if (stage_valid[s] & ~stage_apply[s] & ~stage_pass[s]) begin
        loop_busy[stage_entry[s]] = 1'b1;
      end
    end
    if (request_valid) begin
      in_flight[request_entry] = 1'b1;
    end
    for (int s = 0; s < 5; s++) begin
      if (stage_valid[s] & ~stage_apply[s]) begin
        in_flight[stage_entry[s]] = 1'b1;
      end
    end
  end

  // WRITE CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(WRITE_CREDITS);
    end else begin
      credits <= credits - 5'(apply_grant) + 5'(mem_wr_credit);
    end
  end

  // ASSERTIONS
  latency_five : assert property (@(posedge clk) disable iff (reset) $past(lane_valid, 5) |-> stage_valid[4]);
  credits_bounded : assert property (@(posedge clk) disable iff (reset) credits <= 5'(WRITE_CREDITS));
  read_write_collision : assert property (@(posedge clk) disable iff (reset)
    lane_valid & ((w_merge & (stage_entry[4] == lane_entry) & (stage_pass[4] == lane_pass))
                  | (new_entry_write & (request_entry == lane_entry)))
    |-> (r_entry_select == 2'd2));

endmodule
