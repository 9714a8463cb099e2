rtl/clock_gate.v
rtl/sync_cell.v
rtl/reset_sync.v
rtl/sram_64x256.v
rtl/sram_256x32.v
rtl/event_counter.v
rtl/finder_input.v
rtl/stub_buffer.v
rtl/dup_matcher.v
rtl/refit_lane.v
rtl/solver_normalizer.v
rtl/solver_window.v
rtl/solver_divider.v
rtl/fit_solver.v
rtl/rank_bank.v
rtl/rank_network.v
rtl/apb_slave.v
rtl/core_regs.v
rtl/overlap_refit.v
