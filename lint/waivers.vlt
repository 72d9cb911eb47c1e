`verilator_config

// deskew and bridge fills and follower strobes are watched by the testbench only
lint_off -rule UNUSEDSIGNAL -file "*rtl/otn_core.sv" -match "*'deskew_fill'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/otn_core.sv" -match "*'bridge_fill'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/otn_core.sv" -match "*'strobe'*"

// only the disagreement and invalid counters take a second event per frame
lint_off -rule UNUSEDSIGNAL -file "*rtl/core_regs.sv" -match "*'extra_event'*"

// the line-receive reset also feeds the core-side status synchronizer as data
lint_off -rule SYNCASYNCNET -file "*rtl/prims/sync_bit.sv" -match "*'otn_core.__Vcellinp__g_rx_reset_status*.rx_reset_seen__d'*"
