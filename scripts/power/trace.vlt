`verilator_config

// Keep the testbench and its dut out of the trace. Traced, they stop Verilator
// 5.046 with an internal error (V3Localize) on the bench's forked APB reads, so
// trace_tb traces a copy of the design instead.
tracing_off -file "*tb/sdeq_tb.v"
