// Activity dump of the netlist

module mdet_power_trace;

  string path;

  // Dump the block's nets and the pins of its cells when the run names a file
  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, mdet_tb.dut);
    end
  end

endmodule

// Attach to the testbench without changing it
bind mdet_tb mdet_power_trace u_power_trace ();
