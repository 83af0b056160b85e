// Floating-point atomic reduction proxy for one memory-facing port.
module flagfish_amo #(
  parameter int LANES = `ifdef FLAGFISH_LANES `FLAGFISH_LANES `else 8 `endif,  // a level's design file may set FLAGFISH_LANES
  parameter int WRITE_CREDITS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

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
  output logic         flush_done,

  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [34:0]  mem_rd_addr,
  output logic [4:0]   mem_rd_id,

  output logic         mem_wr_valid,
  input  logic         mem_wr_credit,
  output logic [34:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,
  output logic [31:0]  mem_wr_mask,

  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [4:0]   mem_rsp_id,
  input  logic [255:0] mem_rsp_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_early_reset;
  logic core_reset;
  logic apb_reset;

  // M STAGE
  logic         m_valid;
  logic         m_flush;
  logic [34:0]  m_addr;
  logic [1:0]   m_op;
  logic         m_fmt;
  logic [31:0]  m_mask;
  logic [255:0] m_data;
  logic         m_take;
  logic         m_advance;
  logic         m_hit;
  logic [4:0]   m_entry;

  // ENTRY STATE
  logic [31:0]    entry_ready;
  logic [31:0]    entry_reading;
  logic [1023:0]  entry_older;
  logic [1119:0]  entry_address;
  logic [63:0]    entry_op;
  logic [31:0]    entry_fmt;
  logic           read_accepted;
  logic [4:0]     read_entry;
  logic           response_accepted;
  logic [4:0]     response_entry;

  // STAGE CONTROL
  logic        r_accept_hit;
  logic        r_accept_new;
  logic [31:0] loop_busy;
  logic [31:0] in_flight;
  logic        apply_request;
  logic [4:0]  apply_entry;
  logic [1:0]  apply_op;
  logic        apply_fmt;
  logic        apply_grant;
  logic        apply_hold_next;
  logic        apply_cancel;
  logic [4:0]  credits;
  logic        r_lane_valid;
  logic        r_lane_apply;
  logic        r_lane_pass;
  logic [1:0]  r_lane_op;
  logic        r_lane_fmt;
  logic [1:0]  r_entry_select;
  logic        read_valid_next;
  logic [4:0]  read_entry_next;
  logic        read_pass_next;
  logic        write_valid_next;
  logic        write_from_lanes_next;
  logic [4:0]  write_entry_next;
  logic        write_pass_next;
  logic [1:0]  new_load;
  logic        write_slot_next;
  logic        x0_pass;
  logic        x3_write_back;
  logic [4:0]  x3_entry;
  logic        w_apply_pass0;
  logic        w_write_back;
  logic [4:0]  w_entry;

  // LANE DATA
  logic [255:0]         apply_data;
  logic [LANES*32-1:0]  lane_other;
  logic [LANES*2-1:0]   lane_other_valid;
  logic [LANES*34-1:0]  lane_sram_entry;
  logic [LANES*32-1:0]  lane_w_data;
  logic [LANES*2-1:0]   lane_w_data_valid;

  // REGISTERS
  logic        apb_request;
  logic        apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_in_reset;
  logic [5:0]  open_limit;
  logic [7:0]  age_limit;

  // EVENTS AND STATUS
  logic       event_accepted;
  logic       event_flush;
  logic       event_hit;
  logic       event_miss;
  logic       event_chained;
  logic       event_force_out;
  logic       event_close_flush;
  logic       event_close_full;
  logic       event_close_age;
  logic       event_write_back;
  logic       event_dropped_op;
  logic       event_stray_response;
  logic [4:0] event_dropped_elements;
  logic [5:0] status_free;
  logic [5:0] status_open;

  // SCAN
  // The chains are stitched into the netlist after placement.
  assign scan_out = 16'd0;

  // RESET SYNCHRONIZERS
  flagfish_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_n     (core_rst_n),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  flagfish_reset_sync u_apb_reset (
    .clk         (apb_clk),
    .reset_n     (apb_rst_n),
    .early_reset (),
    .reset       (apb_reset)
  );

  // INGRESS
  flagfish_ingress u_ingress (
    .clk            (core_clk),
    .reset          (core_reset),
    .early_reset    (core_early_reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_addr        (in_addr),
    .in_op          (in_op),
    .in_fmt         (in_fmt),
    .in_mask        (in_mask),
    .in_tag         (in_tag),
    .in_data        (in_data),
    .cpl_valid      (cpl_valid),
    .cpl_tag        (cpl_tag),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .flush_addr     (flush_addr),
    .m_valid        (m_valid),
    .m_flush        (m_flush),
    .m_addr         (m_addr),
    .m_op           (m_op),
    .m_fmt          (m_fmt),
    .m_mask         (m_mask),
    .m_data         (m_data),
    .m_take         (m_take),
    .flush_done_in  (flush_done),
    .event_accepted (event_accepted),
    .event_flush    (event_flush)
  );

  // MATCH
  flagfish_match u_match (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .open_limit             (open_limit),
    .age_limit              (age_limit),
    .m_valid                (m_valid),
    .m_flush                (m_flush),
    .m_addr                 (m_addr),
    .m_op                   (m_op),
    .m_fmt                  (m_fmt),
    .m_mask                 (m_mask),
    .m_take                 (m_take),
    .m_advance              (m_advance),
    .m_hit                  (m_hit),
    .m_entry                (m_entry),
    .r_accept_hit           (r_accept_hit),
    .r_accept_new           (r_accept_new),
    .loop_busy              (loop_busy),
    .in_flight              (in_flight),
    .w_write_back           (w_write_back),
    .w_entry                (w_entry),
    .read_accepted          (read_accepted),
    .read_entry             (read_entry),
    .response_accepted      (response_accepted),
    .response_entry         (response_entry),
    .entry_ready            (entry_ready),
    .entry_reading          (entry_reading),
    .entry_older            (entry_older),
    .entry_address          (entry_address),
    .entry_op               (entry_op),
    .entry_fmt              (entry_fmt),
    .flush_done             (flush_done),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_chained          (event_chained),
    .event_force_out        (event_force_out),
    .event_close_flush      (event_close_flush),
    .event_close_full       (event_close_full),
    .event_close_age        (event_close_age),
    .event_dropped_op       (event_dropped_op),
    .event_dropped_elements (event_dropped_elements),
    .status_free            (status_free),
    .status_open            (status_open)
  );

  // STAGE CONTROL
  flagfish_pipe #(
    .LANES         (LANES),
    .WRITE_CREDITS (WRITE_CREDITS)
  ) u_pipe (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .m_advance             (m_advance),
    .m_hit                 (m_hit),
    .m_entry               (m_entry),
    .m_op                  (m_op),
    .m_fmt                 (m_fmt),
    .r_accept_hit          (r_accept_hit),
    .r_accept_new          (r_accept_new),
    .loop_busy             (loop_busy),
    .in_flight             (in_flight),
    .apply_request         (apply_request),
    .apply_entry           (apply_entry),
    .apply_op              (apply_op),
    .apply_fmt             (apply_fmt),
    .apply_grant           (apply_grant),
    .apply_hold_next       (apply_hold_next),
    .apply_cancel          (apply_cancel),
    .mem_wr_credit         (mem_wr_credit),
    .credits               (credits),
    .r_lane_valid          (r_lane_valid),
    .r_lane_apply          (r_lane_apply),
    .r_lane_pass           (r_lane_pass),
    .r_lane_op             (r_lane_op),
    .r_lane_fmt            (r_lane_fmt),
    .r_entry_select        (r_entry_select),
    .read_valid_next       (read_valid_next),
    .read_entry_next       (read_entry_next),
    .read_pass_next        (read_pass_next),
    .write_valid_next      (write_valid_next),
    .write_from_lanes_next (write_from_lanes_next),
    .write_entry_next      (write_entry_next),
    .write_pass_next       (write_pass_next),
    .new_load              (new_load),
    .write_slot_next       (write_slot_next),
    .x0_pass               (x0_pass),
    .x3_write_back         (x3_write_back),
    .x3_entry              (x3_entry),
    .w_apply_pass0         (w_apply_pass0),
    .w_write_back          (w_write_back),
    .w_entry               (w_entry)
  );

  // ENTRY STORE
  flagfish_store #(
    .LANES (LANES)
  ) u_store (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .m_advance             (m_advance),
    .m_hit                 (m_hit),
    .m_data                (m_data),
    .m_mask                (m_mask),
    .m_fmt                 (m_fmt),
    .r_lane_apply          (r_lane_apply),
    .r_lane_pass           (r_lane_pass),
    .apply_data            (apply_data),
    .lane_other            (lane_other),
    .lane_other_valid      (lane_other_valid),
    .read_valid_next       (read_valid_next),
    .read_entry_next       (read_entry_next),
    .read_pass_next        (read_pass_next),
    .write_valid_next      (write_valid_next),
    .write_from_lanes_next (write_from_lanes_next),
    .write_entry_next      (write_entry_next),
    .write_pass_next       (write_pass_next),
    .new_load              (new_load),
    .write_slot_next       (write_slot_next),
    .x0_pass               (x0_pass),
    .lane_sram_entry       (lane_sram_entry),
    .lane_w_data           (lane_w_data),
    .lane_w_data_valid     (lane_w_data_valid)
  );

  // MERGE LANES
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    flagfish_lane u_lane (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .r_valid        (r_lane_valid),
      .r_apply        (r_lane_apply),
      .r_op           (r_lane_op),
      .r_fmt          (r_lane_fmt),
      .r_entry_select (r_entry_select),
      .r_other        (lane_other[32 * k +: 32]),
      .r_other_valid  (lane_other_valid[2 * k +: 2]),
      .x0_sram_entry  (lane_sram_entry[34 * k +: 34]),
      .w_valid        (),
      .w_data         (lane_w_data[32 * k +: 32]),
      .w_data_valid   (lane_w_data_valid[2 * k +: 2])
    );
  end

  // WRITE-BACK
  flagfish_writeback #(
    .LANES (LANES)
  ) u_writeback (
    .clk                  (core_clk),
    .reset                (core_reset),
    .early_reset          (core_early_reset),
    .scan_en              (scan_en),
    .entry_ready          (entry_ready),
    .entry_reading        (entry_reading),
    .entry_older          (entry_older),
    .entry_address        (entry_address),
    .entry_op             (entry_op),
    .entry_fmt            (entry_fmt),
    .read_accepted        (read_accepted),
    .read_entry           (read_entry),
    .response_accepted    (response_accepted),
    .response_entry       (response_entry),
    .mem_rd_valid         (mem_rd_valid),
    .mem_rd_ready         (mem_rd_ready),
    .mem_rd_addr          (mem_rd_addr),
    .mem_rd_id            (mem_rd_id),
    .mem_rsp_valid        (mem_rsp_valid),
    .mem_rsp_ready        (mem_rsp_ready),
    .mem_rsp_id           (mem_rsp_id),
    .mem_rsp_data         (mem_rsp_data),
    .apply_request        (apply_request),
    .apply_entry          (apply_entry),
    .apply_op             (apply_op),
    .apply_fmt            (apply_fmt),
    .apply_grant          (apply_grant),
    .apply_hold_next      (apply_hold_next),
    .apply_cancel         (apply_cancel),
    .apply_data           (apply_data),
    .x3_write_back        (x3_write_back),
    .x3_entry             (x3_entry),
    .w_apply_pass0        (w_apply_pass0),
    .lane_w_data          (lane_w_data),
    .lane_w_data_valid    (lane_w_data_valid),
    .mem_wr_valid         (mem_wr_valid),
    .mem_wr_addr          (mem_wr_addr),
    .mem_wr_data          (mem_wr_data),
    .mem_wr_mask          (mem_wr_mask),
    .event_write_back     (event_write_back),
    .event_stray_response (event_stray_response)
  );

  // REGISTERS
  flagfish_regs #(
    .LANES         (LANES),
    .WRITE_CREDITS (WRITE_CREDITS)
  ) u_regs (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_en                (scan_en),
    .apb_request            (apb_request),
    .apb_write              (apb_write),
    .apb_address            (apb_address),
    .apb_write_data         (apb_write_data),
    .core_acknowledge       (core_acknowledge),
    .core_read_data         (core_read_data),
    .core_error             (core_error),
    .core_in_reset          (core_in_reset),
    .open_limit             (open_limit),
    .age_limit              (age_limit),
    .event_accepted         (event_accepted),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_chained          (event_chained),
    .event_force_out        (event_force_out),
    .event_close_flush      (event_close_flush),
    .event_close_full       (event_close_full),
    .event_close_age        (event_close_age),
    .event_write_back       (event_write_back),
    .event_flush            (event_flush),
    .event_dropped_op       (event_dropped_op),
    .event_stray_response   (event_stray_response),
    .event_dropped_elements (event_dropped_elements),
    .status_free            (status_free),
    .status_open            (status_open),
    .status_credits         (credits)
  );

  flagfish_apb u_apb (
    .clk              (apb_clk),
    .reset            (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_request      (apb_request),
    .apb_write        (apb_write),
    .apb_address      (apb_address),
    .apb_write_data   (apb_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_error       (core_error),
    .core_in_reset    (core_in_reset)
  );

endmodule
