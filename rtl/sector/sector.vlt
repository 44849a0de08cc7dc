`verilator_config
// Shared package items that the word-clock path does not use
lint_off -rule UNUSEDPARAM -file "*barwing_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*barwing_pkg.sv"
