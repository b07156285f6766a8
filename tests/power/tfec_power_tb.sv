`timescale 1ns/1ps

// the slice bench with an activity dump, for the power figures
module tfec_power_tb;

  tfec_tb bench ();

  // the simulator ignores $dumpoff, so the dump runs from its start to the end of the run and
  // the power tool reads only the window
  string vcd_file;
  real vcd_from_ns;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      if (!$value$plusargs("vcd_from_ns=%f", vcd_from_ns)) vcd_from_ns = 0.0;
      #(vcd_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
