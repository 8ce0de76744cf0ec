rtl/pi_pkg.sv
rtl/sector_checker.sv
