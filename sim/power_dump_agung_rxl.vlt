`verilator_config

// Trace the top's own logic, without the partitions
// Their ports stay in the trace, since they are nets of the top.
tracing_off -scope "agung_rxl_tb*"
tracing_on -scope "agung_rxl_tb.dut*"
tracing_off -scope "agung_rxl_tb.dut.u_link*"
