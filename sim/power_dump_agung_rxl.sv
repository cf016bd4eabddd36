// Workload trace of the top

`timescale 1ns/1ps

module power_dump_agung_rxl;

  // Open the trace named by +power_vcd
  // The scope of $dumpvars is ignored by Verilator, so sim/power_dump_agung_rxl.vlt limits the trace to the top's
  // own logic.
  initial begin
    string file;
    if (!$value$plusargs("power_vcd=%s", file)) begin
      file = "agung_rxl_workload.vcd";
    end
    $dumpfile(file);
    $dumpvars(0, agung_rxl_tb.dut);
  end

endmodule
