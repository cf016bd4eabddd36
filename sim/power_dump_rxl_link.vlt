`verilator_config

// Trace the partition alone
tracing_off -scope "rxl_link_tb*"
tracing_on -scope "rxl_link_tb.dut*"
