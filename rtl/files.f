# Synthesis and simulation file list of ltf_top, one path per line from the
# repository root. Include directory: rtl/fit.
rtl/lib/sync_bit.v
rtl/lib/sat_counter.v
rtl/lib/slot_tap.v
rtl/lib/reset_tap.v
rtl/lib/bus_tap.v
rtl/lib/bus_arbiter.v
rtl/lib/event_sync.v
rtl/lib/gray_counter.v
rtl/lib/gray_to_binary.v
rtl/lib/crc16_update.v
rtl/lib/domain_reset.v
rtl/lib/crc32_update.v
rtl/io/ltf_clocks.v
rtl/io/link_phy.v
rtl/io/out_phy.v
rtl/io/rgmii_phy.v
rtl/io/flash_io.v
rtl/io/tc_phy.v
rtl/timing/tc_decoder.v
rtl/timing/slot_timer.v
rtl/link/link_copy.v
rtl/link/link_lane.v
rtl/link/link_rx.v
rtl/link/out_tx.v
rtl/fit/fit_tap.v
rtl/fit/mult18.v
rtl/fit/fit_coef_ram.v
rtl/fit/fit_square.v
rtl/fit/fit_decode.v
rtl/fit/fit_row_unit.v
rtl/fit/fit_engine.v
rtl/core/residual_unit.v
rtl/core/fit_select.v
rtl/core/dup_filter.v
rtl/core/decision_unit.v
rtl/core/core_regs.v
rtl/core/spy_memory.v
rtl/daq/daq_history.v
rtl/daq/daq_fifo.v
rtl/daq/daq_builder.v
rtl/fit_chain.v
rtl/eth/phy_reset.v
rtl/eth/mdio_master.v
rtl/eth/flash_ctrl.v
rtl/eth/eth_frame_rx.v
rtl/eth/eth_frame_tx.v
rtl/eth/eth_frame.v
rtl/eth/eth_regs.v
rtl/eth/eth_bus_bridge.v
rtl/eth/eth_request_reply.v
rtl/eth/eth_request.v
rtl/eth/eth_daq_sender.v
rtl/eth/eth_port.v
rtl/test_backdoor.v
rtl/jtag_bridge.v
rtl/ltf_top.v
