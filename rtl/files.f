rtl/clocking/crossing_clock.v
rtl/clocking/tick_counter.v
rtl/clocking/clock_loss_monitor.v
rtl/clocking/oscillator_clocks.v
rtl/control/bunch_counter.v
rtl/control/commit_controller.v
rtl/control/control_block.v
rtl/control/core_register_port.v
rtl/control/pulse_crossing.v
rtl/control/register_bus.v
rtl/control/settings_registers.v
rtl/control/settings_loader.v
rtl/control/settings_chains.v
rtl/control/synchronizer.v
rtl/decision/channel_matrix.v
rtl/decision/compound_fields.v
rtl/decision/compound_generator.v
rtl/decision/condition_array.v
rtl/decision/condition_unit.v
rtl/decision/crossing_delay.v
rtl/decision/decision_logic.v
rtl/decision/decision_path.v
rtl/decision/field_preparation.v
rtl/decision/muon_sort.v
rtl/decision/prescaler_bank.v
rtl/decision/slice_layout.v
rtl/memory/memory_window.v
rtl/memory/source_memories.v
rtl/output/decision_output.v
rtl/output/output_serializer.v
rtl/output/serializer_aligner.v
rtl/rates/rate_counters.v
rtl/receive/alignment_memory.v
rtl/receive/clock_monitor.v
rtl/receive/frame_crc.v
rtl/receive/link_checker.v
rtl/receive/link_lock.v
rtl/receive/receive_path.v
rtl/receive/reset_synchronizer.v
rtl/receive/saturating_counter.v
rtl/receive/source_deserializer.v
rtl/readout/crossing_ring.v
rtl/readout/frame_builder.v
rtl/readout/derandomizer.v
rtl/l0du_core.v
rtl/l0du_top.v
rtl/control/quasi_static_crossing.v
rtl/ethernet/ethernet_crc.v
rtl/ethernet/packet_fifo.v
rtl/ethernet/packet_transmitter.v
rtl/ethernet/link_poll.v
rtl/ethernet/pause_receiver.v
rtl/ethernet/ethernet_port.v
rtl/memory/sdram_controller.v
rtl/memory/frame_mover.v
rtl/memory/memory_domain.v
