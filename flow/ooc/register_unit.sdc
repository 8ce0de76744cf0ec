create_clock -period 14.925 -name reg_clk [get_ports reg_clk]
create_clock -period 5.0 -name core_clk [get_ports core_clk]
create_clock -period 8.333 -name engine_clk [get_ports engine_clk]
