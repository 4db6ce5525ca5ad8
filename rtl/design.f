rtl/pkg/kinabalu_pkg.sv
-f rtl/cells/common.f
-f rtl/sensor/files.f
-f rtl/bridge/files.f
-f rtl/sdram/files.f
-f rtl/core/front.f
-f rtl/core/back.f
-f rtl/eth/files.f
-f rtl/host/files.f
-f rtl/top/files.f
