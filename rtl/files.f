rtl/merger_pkg.sv
rtl/common/async_fifo.sv
rtl/common/cdc_bus.sv
rtl/common/cdc_pulse.sv
rtl/common/ram_sdp.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
