rtl/core/peak_list_pkg.sv
rtl/core/peak_width.sv
rtl/core/peak_lane.sv
rtl/core/list_bank_ctrl.sv
rtl/core/solve_rank.sv
rtl/core/core_back.sv
rtl/core/line_core.sv
