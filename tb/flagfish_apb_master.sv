// APB3 requester for the register port of the testbench.
`timescale 1ns/1ps
module flagfish_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  real drive_delay;
  int  wait_limit;
  int  errors;
  int  accesses;
  int  last_waits;
  bit  checking;

  initial begin
    drive_delay = 1.0;
    wait_limit = 400;
    errors = 0;
    accesses = 0;
    last_waits = 0;
    checking = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  function automatic void error(string text);
    errors++;
    $display("ERROR apb at %0t: %s", $realtime, text);
  endfunction

  task automatic step();
    @(posedge clk);
    #(drive_delay);
  endtask

  // An access starts in the current cycle and returns at the next drive point. An APB reset
  // in the access phase aborts it, as it does for the requester itself.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit slave_error, output bit aborted);
    int waits;
    read_data = '0;
    slave_error = 0;
    aborted = 0;
    accesses++;

    // SETUP PHASE
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'hDEAD_BEEF;
    step();

    // ACCESS PHASE
    penable = 1;
    waits = 0;
    forever begin
      @(negedge clk);
      if (rst_n !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (checking && $isunknown(pready)) begin
        error($sformatf("unknown pready in an access to %h", address));
      end
      if (pready === 1'b1) begin
        read_data = prdata;
        slave_error = pslverr;
        if (checking && $isunknown(pslverr)) begin
          error($sformatf("unknown pslverr in an access to %h", address));
        end
        if (checking && !write && pslverr === 1'b0 && $isunknown(prdata)) begin
          error($sformatf("unknown read data from %h", address));
        end
        break;
      end
      waits++;
      if (waits > wait_limit) begin
        error($sformatf("no pready within %0d cycles for an access to %h", wait_limit, address));
        aborted = 1;
        break;
      end
    end
    last_waits = waits;
    step();
    psel = 0;
    penable = 0;
    pwrite = 0;
  endtask

endmodule
