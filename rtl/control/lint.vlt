`verilator_config
lint_off -rule UNUSEDPARAM -file "*/barwing_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/barwing_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/control/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/output/*"
