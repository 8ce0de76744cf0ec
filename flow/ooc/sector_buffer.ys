read_verilog rtl/buffer_ebr.v
read_slang rtl/pi_pkg.sv rtl/lib/register_slice.sv rtl/buffer_bank.sv rtl/buffer_secded_decode.sv rtl/buffer_arbiter.sv rtl/buffer_merger.sv rtl/sector_buffer.sv --top sector_buffer
synth_ecp5 -nowidelut -top sector_buffer
