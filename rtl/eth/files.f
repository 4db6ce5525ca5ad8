rtl/eth/profile_buffer.sv
rtl/eth/profile_mac.sv
rtl/eth/profile_stream.sv
rtl/eth/rgmii_tx.sv
rtl/eth/profile_tx.sv
rtl/eth/eth_rx_status.sv
