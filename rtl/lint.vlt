`verilator_config
// Unconnected outputs are left open by name on purpose
lint_off -rule PINCONNECTEMPTY
// Domain resets are asynchronous in some units and synchronous in others
lint_off -rule SYNCASYNCNET
