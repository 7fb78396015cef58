// Workload bench with the routed netlist's nets dumped for the power windows.
module idle_power_tb;

  kettledrum_tb bench ();

  string dump_file;

  initial begin
    if ($value$plusargs("vcd=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
