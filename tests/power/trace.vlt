// ----------------------------------------------------------------------------
// trace.vlt
// Trace the netlist alone, not the bench
// ----------------------------------------------------------------------------

`verilator_config

// Tracing the bench's fork blocks with underscore names included stops the
// compiler with an internal error, so the bench and wrapper are left out
tracing_off -scope "power_tb" -levels 1
tracing_off -scope "power_tb.bench" -levels 1
