`verilator_config
// crossing resets are both synchronized and used as asynchronous resets by design
lint_off -rule SYNCASYNCNET -file "*rtl/lib/async_fifo.sv"
// unused outputs of the clock primitives and of the crossing handshakes are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/lib/injection_crossing.sv"
// the bridge's second clock input must stay unconnected, a tied input has no dedicated route
lint_off -rule PINMISSING -file "*rtl/top.sv" -match "*CLK1*"
// PLL B lock releases the engine and register resets and is also synchronized into core_clk
lint_off -rule SYNCASYNCNET -file "*tb/prims/EHXPLLL.sv" -match "*u_pll_b.locked*"
