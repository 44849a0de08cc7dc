`verilator_config
// The shared package carries sizes and formats that one unit alone does not use.
lint_off -rule UNUSEDPARAM -file "*/barwing_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/barwing_pkg.sv"
