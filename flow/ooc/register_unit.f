rtl/pi_pkg.sv
rtl/reg_pkg.sv
rtl/lib/cdc_sync.sv
rtl/lib/reset_sync.sv
rtl/lib/cdc_handshake.sv
rtl/lib/gray_counter.sv
rtl/lib/async_fifo.sv
rtl/lib/injection_crossing.sv
rtl/event_counters.sv
rtl/qspi_slave.sv
rtl/lookup_port.sv
rtl/reg_block.sv
flow/ooc/register_unit.sv
