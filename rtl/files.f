rtl/merger_pkg.sv
rtl/eth/eth_pkg.sv
rtl/common/async_fifo.sv
rtl/common/cdc_bus.sv
rtl/common/cdc_pulse.sv
rtl/common/fifo_slice.sv
rtl/common/ram_sdp.sv
rtl/common/reset_sync.sv
rtl/common/sync_bit.sv
rtl/core/cal_ram.sv
rtl/core/cordic.sv
rtl/core/core.sv
rtl/core/core_calib.sv
rtl/core/core_ooc.sv
rtl/core/core_regs.sv
rtl/core/core_sort.sv
rtl/core/core_sums.sv
rtl/eth/eth_mdio.sv
rtl/eth/eth_port.sv
rtl/eth/eth_proto.sv
rtl/eth/eth_ram.sv
rtl/eth/eth_readout.sv
rtl/eth/eth_regs.sv
rtl/eth/eth_rgmii_rx.sv
rtl/eth/eth_rgmii_tx.sv
rtl/eth/eth_rx_frame.sv
rtl/eth/eth_tx_frame.sv
rtl/input/aligner_registers.sv
rtl/input/event_aligner.sv
rtl/input/input_subsystem.sv
rtl/input/node_capture.sv
rtl/input/node_receiver.sv
rtl/input/node_unit.sv
rtl/link/link_readout.sv
rtl/link/link_serializer.sv
rtl/link/readout_staging.sv
rtl/link/timing_clock_monitor.sv
rtl/link/timing_control.sv
rtl/top/clock_gen.sv
rtl/top/merger_top.sv
