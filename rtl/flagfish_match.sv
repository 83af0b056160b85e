// Control of the pending-update buffer entries.
module flagfish_match (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [5:0]    open_limit,
  input  logic [7:0]    age_limit,

  // M stage
  input  logic          m_valid,
  input  logic          m_flush,
  input  logic [34:0]   m_addr,
  input  logic [1:0]    m_op,
  input  logic          m_fmt,
  input  logic [31:0]   m_mask,
  output logic          m_take,
  output logic          m_advance,
  output logic          m_hit,
  output logic [4:0]    m_entry,

  // Stage control
  input  logic          r_accept_hit,
  input  logic          r_accept_new,
  input  logic [31:0]   loop_busy,
  input  logic [31:0]   in_flight,
  input  logic          w_write_back,
  input  logic [4:0]    w_entry,

  // Write-back
  input  logic          read_accepted,
  input  logic [4:0]    read_entry,
  input  logic          response_accepted,
  input  logic [4:0]    response_entry,
  output logic [31:0]   entry_ready,
  output logic [31:0]   entry_reading,
  output logic [1023:0] entry_older,      // bit 32i+j: entry i was allocated before entry j
  output logic [1119:0] entry_address,
  output logic [63:0]   entry_op,
  output logic [31:0]   entry_fmt,
  output logic          flush_done,

  // Events and status
  output logic          event_hit,
  output logic          event_miss,
  output logic          event_chained,
  output logic          event_force_out,
  output logic          event_close_flush,
  output logic          event_close_full,
  output logic          event_close_age,
  output logic          event_dropped_op,
  output logic [4:0]    event_dropped_elements,
  output logic [5:0]    status_free,
  output logic [5:0]    status_open
);

  localparam int ENTRIES = 32;

  function automatic logic [4:0] encode(input logic [31:0] onehot);
    encode = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  function automatic logic [31:0] lowest(input logic [31:0] candidates);
    lowest = candidates & (~candidates + 32'd1);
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

  // ENTRY STATE
  logic [31:0] state_open;
  logic [31:0] state_closed;
  logic [31:0] state_reading;
  logic [31:0] state_applying;
  logic [31:0] tail;
  logic [31:0] linked;             // predecessor has not sent its write
  logic [34:0] address [ENTRIES];
  logic [1:0]  op [ENTRIES];
  logic        fmt [ENTRIES];
  logic [4:0]  predecessor [ENTRIES];
  logic [7:0]  age [ENTRIES];
  logic [5:0]  open_count;
  logic [5:0]  free_count;
  logic [5:0]  open_less;
  logic [5:0]  open_more;
  logic [5:0]  free_less;
  logic [5:0]  free_more;

  // FREE ENTRY PICK
  logic        pick_valid;
  logic [31:0] pick;               // one-hot, the entry the next allocation takes
  logic [4:0]  pick_index;
  logic        pick_loaded;        // the pick changed at the last edge

  // CLASSIFICATION
  logic [31:0] address_match;
  logic [31:0] same_kind;
  logic [31:0] tail_match;
  logic [31:0] hit_vector;
  logic [31:0] force_vector;
  logic [31:0] chain_vector;
  logic [31:0] link_vector;
  logic [31:0] writing_vector;
  logic [31:0] read_vector;
  logic [31:0] response_vector;
  logic        m_request;
  logic        m_reserved;
  logic        hit;
  logic        force_out;
  logic        allocate;
  logic        forced;             // the request at M has closed its tail by force-out

  // CLOSES
  logic [3:0]  prescaler;
  logic        age_tick;
  logic        age_clk;
  logic        older_clk;
  logic [31:0] age_over;
  logic [31:0] full_pick;
  logic [31:0] age_pick;
  logic        full;
  logic        close_force;
  logic        close_flush;
  logic        close_full;
  logic        close_age;
  logic [31:0] close_vector;
  logic [31:0] allocate_vector;

  // FLUSH
  logic        flush_m;
  logic        flush_waits;
  logic        flush_tracking;
  logic [4:0]  flush_entry;
  logic        flush_tracked_read;

  logic [4:0]  dropped_count;
  logic [4:0]  dropped_held;        // count of the item at M in the last cycle
  logic        advanced;

  // CAM ENTRIES
  // The entry that the next allocation takes is free, so its data registers load the item
  // at M in every cycle, and the allocation itself sets only the state flops.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic        entry_clk;
    logic [34:0] entry_address_register;
    logic [1:0]  entry_op_register;
    logic        entry_fmt_register;
    logic [4:0]  entry_predecessor_register;

    flagfish_clock_gate u_gate (
      .clk         (clk),
      .enable      (pick[e] & m_valid),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address_register <= m_addr;
      entry_op_register <= m_op;
      entry_fmt_register <= m_fmt;
      entry_predecessor_register <= encode(link_vector);
    end

    assign address[e] = entry_address_register;
    assign op[e] = entry_op_register;
    assign fmt[e] = entry_fmt_register;
    assign predecessor[e] = entry_predecessor_register;

    assign address_match[e] = (address[e] == m_addr);
    assign same_kind[e] = (op[e] == m_op) & (fmt[e] == m_fmt);
    assign entry_address[35 * e +: 35] = address[e];
    assign entry_op[2 * e +: 2] = op[e];
    assign entry_fmt[e] = fmt[e];
  end

  // CLASSIFICATION AT M
  assign writing_vector = w_write_back ? (32'd1 << w_entry) : 32'd0;
  assign read_vector = read_accepted ? (32'd1 << read_entry) : 32'd0;
  assign response_vector = response_accepted ? (32'd1 << response_entry) : 32'd0;

  assign m_request = m_valid & ~m_flush & (m_op != 2'd3);
  assign m_reserved = m_valid & ~m_flush & (m_op == 2'd3);

  assign tail_match = address_match & tail;
  assign hit_vector = {32{m_request}} & tail_match & state_open & same_kind;
  assign force_vector = {32{m_request}} & tail_match & state_open & ~same_kind;
  assign chain_vector = {32{m_request}} & tail_match & ~state_open;

  // A tail that sends its write in this cycle is FREE at its end, so the new entry gets no link.
  assign link_vector = (force_vector | chain_vector) & ~writing_vector;

  assign hit = |hit_vector;
  assign force_out = |force_vector;
  assign m_advance = m_request & (hit ? (r_accept_hit & ~|(hit_vector & loop_busy)) : (r_accept_new & pick_valid));
  assign m_take = m_valid & (m_flush | m_reserved | m_advance);
  assign m_hit = hit;
  assign m_entry = hit ? encode(hit_vector) : pick_index;
  assign allocate = m_advance & ~hit;
  assign allocate_vector = allocate ? pick : 32'd0;

  // FREE ENTRY PICK
  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
      pick <= 32'd0;
    end else if (allocate | ~pick_valid) begin
      pick_valid <= |(~(state_open | state_closed | state_reading | state_applying) & ~pick);
      pick <= lowest(~(state_open | state_closed | state_reading | state_applying) & ~pick);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_loaded <= 1'b0;
    end else begin
      pick_loaded <= allocate | ~pick_valid;
    end
  end

  assign pick_index = encode(pick);

  // AGE
  always_ff @(posedge clk) begin
    if (reset) begin
      prescaler <= 4'd0;
    end else begin
      prescaler <= prescaler + 4'd1;
    end
  end

  assign age_tick = (prescaler == 4'd15);

  // The age counters and the age matrix change only on an age tick or in the cycle
  // after a new pick, since rewriting a pick that stands changes no bit. Their clocks
  // are gated to those cycles.
  flagfish_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (age_tick | pick_loaded),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  flagfish_clock_gate u_older_gate (
    .clk         (clk),
    .enable      (pick_loaded),
    .test_enable (scan_en),
    .gated_clk   (older_clk)
  );

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_age
    always_ff @(posedge age_clk) begin
      if (pick[e]) begin
        age[e] <= 8'd0;
      end else if (age_tick & state_open[e] & (age[e] != 8'hFF)) begin
        age[e] <= age[e] + 8'd1;
      end
    end

    assign age_over[e] = state_open[e] & (age[e] > age_limit);
  end

  // AGE MATRIX
  // Only the upper triangle is stored. The pick is written as the youngest entry once it
  // stands, which holds because no other entry can be allocated before it.
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_older_row
    for (genvar j = 0; j < ENTRIES; j++) begin : gen_older_column
      if (i < j) begin : gen_stored
        logic older_bit;

        always_ff @(posedge older_clk) begin
          if (pick[j]) begin
            older_bit <= 1'b1;
          end else if (pick[i]) begin
            older_bit <= 1'b0;
          end
        end

        assign entry_older[32 * i + j] = older_bit;
      end else if (i > j) begin : gen_mirrored
        assign entry_older[32 * i + j] = ~gen_older_row[j].gen_older_column[i].gen_stored.older_bit;
      end else begin : gen_diagonal
        assign entry_older[32 * i + j] = 1'b0;
      end
    end
  end

  // CLOSES
  // A force-out closes its tail at once, even while its allocation waits for a free entry,
  // and the request is a chained miss from then on.
  // With every entry OPEN and a request at M waiting to allocate, nothing else could free
  // an entry (OPEN_LIMIT of 32 or more, no age close, a flush queued behind the request),
  // so the full rule then holds whatever OPEN_LIMIT says.
  assign full = (open_count > open_limit) | (m_request & ~hit & ~pick_valid & (open_count == 6'd32));
  assign full_pick = oldest(state_open & ~linked, entry_older);
  assign age_pick = oldest(age_over, entry_older);

  assign flush_m = m_valid & m_flush;
  assign close_force = force_out;
  assign close_flush = flush_m & |(tail_match & state_open);
  assign close_full = ~close_force & ~close_flush & full & |full_pick;
  assign close_age = ~close_force & ~close_flush & ~close_full & |age_pick;

  always_comb begin
    close_vector = 32'd0;
    if (close_force) begin
      close_vector = force_vector;
    end else if (close_flush) begin
      close_vector = tail_match & state_open;
    end else if (close_full) begin
      close_vector = full_pick;
    end else if (close_age) begin
      close_vector = age_pick;
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state_open <= 32'd0;
      state_closed <= 32'd0;
      state_reading <= 32'd0;
      state_applying <= 32'd0;
      tail <= 32'd0;
      linked <= 32'd0;
    end else begin
      state_open <= (state_open & ~close_vector) | allocate_vector;
      state_closed <= (state_closed | close_vector) & ~read_vector;
      state_reading <= (state_reading | read_vector) & ~response_vector;
      state_applying <= (state_applying | response_vector) & ~writing_vector;
      tail <= (tail & ~writing_vector & ~(allocate ? link_vector : 32'd0)) | allocate_vector;
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate_vector[e]) begin
          linked[e] <= |link_vector;
        end else if (w_write_back & (predecessor[e] == w_entry)) begin
          linked[e] <= 1'b0;
        end
      end
    end
  end

  // The allocation, the close and the write-back are known late, so each count
  // only picks between its own sums, which are ready early.
  assign open_less = open_count - 6'd1;
  assign open_more = open_count + 6'd1;
  assign free_less = free_count - 6'd1;
  assign free_more = free_count + 6'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= 6'd0;
      free_count <= 6'd32;
    end else begin
      case ({allocate, |close_vector})
        2'b10: open_count <= open_more;
        2'b01: open_count <= open_less;
        default: open_count <= open_count;
      endcase
      case ({allocate, w_write_back})
        2'b10: free_count <= free_less;
        2'b01: free_count <= free_more;
        default: free_count <= free_count;
      endcase
    end
  end

  assign status_open = open_count;
  assign status_free = free_count;

  // READ READINESS
  // A hit at M names only an OPEN entry, so the guard needs no term for it here.
  assign entry_ready = state_closed & ~linked & ~in_flight;
  assign entry_reading = state_reading;

  // FLUSH
  // The flush waits for the read of the tail when that read has not been accepted yet.
  assign flush_waits = flush_m & |(tail_match & (state_open | state_closed) & ~read_vector);
  assign flush_tracked_read = flush_tracking & read_accepted & (read_entry == flush_entry);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_tracking <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      flush_tracking <= flush_waits | (flush_tracking & ~flush_tracked_read);
      flush_done <= (flush_m & ~flush_waits) | flush_tracked_read;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_waits) begin
      flush_entry <= encode(tail_match);
    end
  end

  // EVENTS
  // A request that forced its tail out while waiting still counts as a force-out when it
  // leaves M, so every force-out close is counted once.
  always_comb begin
    dropped_count = 5'd0;
    for (int h = 0; h < 16; h++) begin
      if (m_fmt) begin
        dropped_count = dropped_count + 5'(m_mask[2 * h] ^ m_mask[2 * h + 1]);
      end else if (h < 8) begin
        dropped_count = dropped_count + {4'd0, |m_mask[4 * h +: 4]} - {4'd0, &m_mask[4 * h +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      forced <= 1'b0;
    end else begin
      forced <= ~m_take & (forced | close_force);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_chained <= 1'b0;
      event_force_out <= 1'b0;
      event_close_flush <= 1'b0;
      event_close_full <= 1'b0;
      event_close_age <= 1'b0;
      event_dropped_op <= 1'b0;
      advanced <= 1'b0;
    end else begin
      event_hit <= m_advance & hit;
      event_force_out <= allocate & (force_out | forced);
      event_chained <= allocate & ~force_out & ~forced & |link_vector;
      event_miss <= allocate & ~force_out & ~forced & ~|link_vector;
      event_close_flush <= close_flush;
      event_close_full <= close_full;
      event_close_age <= close_age;
      event_dropped_op <= m_reserved;
      advanced <= m_advance;
    end
  end

  always_ff @(posedge clk) begin
    dropped_held <= dropped_count;
  end

  assign event_dropped_elements = advanced ? dropped_held : 5'd0;

  // ASSERTIONS
  one_open_per_line : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    m_valid |-> $onehot0(address_match & state_open));
  hit_only_open : assert property (@(posedge clk) disable iff (reset !== 1'b0) ~|(hit_vector & ~state_open));
  allocate_free : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    allocate |-> ~|(pick & (state_open | state_closed | state_reading | state_applying)));

endmodule
