# expect: pin 'no_such_register/CLK' not found
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay 300 -clock core_clk -reference_pin [get_pins {no_such_register/CLK}] [get_ports cell_valid]
