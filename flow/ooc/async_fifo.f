rtl/lib/cdc_sync.sv
rtl/lib/gray_counter.sv
rtl/lib/async_fifo.sv
