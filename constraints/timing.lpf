# DERIVED CLOCKS
