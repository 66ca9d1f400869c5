// Bench top that delays the time-valid flag on its way to the core.
`timescale 1ns/1ps
module tb_valid_skew;

  tpu_tb bench ();

  // LATE COPY OF THE FLAG
  always @(bench.dut.u_tbase.valid) begin
    #(bench.VALID_SKEW);
    bench.valid_late = bench.dut.u_tbase.valid;
  end

  // The force stays on to the end of the run, since its release was slow to
  // restore the net in the simulator.
  initial begin
    wait (bench.skew_on);
    force bench.dut.u_tsync.valid = bench.valid_late;
  end

endmodule
