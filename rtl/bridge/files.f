rtl/bridge/bridge_skid.sv
rtl/bridge/bridge_buffer.sv
rtl/bridge/bridge_credit_buffer.sv
rtl/bridge/bridge_port.sv
rtl/bridge/bridge_cmd_arbiter.sv
rtl/bridge/bridge_write_queue.sv
rtl/bridge/bridge_reader.sv
rtl/bridge/frame_bridge.sv
