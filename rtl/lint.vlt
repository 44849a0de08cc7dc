`verilator_config
// Unconnected outputs are left open by name on purpose
lint_off -rule PINCONNECTEMPTY
