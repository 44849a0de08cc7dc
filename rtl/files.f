rtl/common/barwing_pkg.sv
rtl/common/reset_sync.sv
rtl/top/clock_reset.sv
rtl/top/barwing_top.sv
