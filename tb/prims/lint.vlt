`verilator_config
// Behavioural models of vendor primitives are not held to the design rules
lint_off -file "*tb/prims/*"
lint_off -rule ZERODLY -file "*tb/prims/*"
