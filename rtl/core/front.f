rtl/core/hf_kinv_multiply.sv
rtl/core/deriv_lane.sv
rtl/core/eigen_lane.sv
rtl/core/hessian_front.sv
