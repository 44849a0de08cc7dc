`verilator_config
// The shared package holds constants and helpers of every unit.
lint_off -rule UNUSEDPARAM -file "*/barwing_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/barwing_pkg.sv"
