rtl/pi_pkg.sv
rtl/lib/register_slice.sv
rtl/dispatcher.sv
