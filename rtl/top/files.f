rtl/top/clock_toggle.sv
rtl/top/clock_monitor.sv
rtl/top/pll_set.sv
rtl/top/kinabalu_top.sv
