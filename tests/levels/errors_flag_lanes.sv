// Lane count of the block under test for the pool model of the ERRORS flag test.
`timescale 1ns/1ps

module errors_flag_lanes;

  // The pool model starts at eight lanes and judges write-back timing by its lane
  // count. The test never reads CONFIG, as the top-level bench does, so the count
  // is copied from the block once the model's own start values are set.
  initial begin
    #1;
    errors_flag_tb.pool.lanes = errors_flag_tb.dut.LANES;
  end

endmodule

bind errors_flag_tb errors_flag_lanes u_lanes ();
