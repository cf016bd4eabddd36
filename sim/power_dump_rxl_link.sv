// Workload trace of the partition

`timescale 1ns/1ps

module power_dump_rxl_link;

  // Open the trace named by +power_vcd
  // The scope of $dumpvars is ignored by Verilator, so sim/power_dump_rxl_link.vlt limits the trace to the dut.
  initial begin
    string file;
    if (!$value$plusargs("power_vcd=%s", file)) begin
      file = "rxl_link_workload.vcd";
    end
    $dumpfile(file);
    $dumpvars(0, rxl_link_tb.dut);
  end

endmodule
