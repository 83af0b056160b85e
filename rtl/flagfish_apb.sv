// APB3 slave on apb_clk and the APB half of the register handshake.
module flagfish_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_request,
  output logic        apb_write,
  output logic [11:0] apb_address,
  output logic [31:0] apb_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_in_reset
);

  logic acknowledge;
  logic in_reset;
  logic access;
  logic issue;
  logic complete;
  logic complete_error;

  // SYNCHRONIZERS
  flagfish_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

  flagfish_sync u_in_reset_sync (
    .clk      (clk),
    .data_in  (core_in_reset),
    .data_out (in_reset)
  );

  // ACCESS CONTROL
  // Only the access phase is acted on, which gives the core reset indication one more
  // cycle to clear after a short core reset. A new access fails at once while the core
  // is in reset. An access already requested waits for the core, which answers even in reset.
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign issue = access & ~apb_request & ~acknowledge & ~in_reset;
  assign complete_error = access & ~apb_request & in_reset;
  assign complete = (apb_request & acknowledge) | complete_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      apb_request <= 1'b0;
    end else begin
      apb_request <= issue | (apb_request & ~acknowledge);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      apb_write <= apb_pwrite;
      apb_address <= apb_paddr;
      apb_write_data <= apb_pwdata;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & (complete_error | core_error);
      if (complete) begin
        apb_prdata <= complete_error ? 32'd0 : core_read_data;
      end
    end
  end

endmodule
