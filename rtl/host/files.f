rtl/host/domain_link.sv
rtl/host/host_bridge.sv
rtl/host/regfile.sv
rtl/host/trace.sv
