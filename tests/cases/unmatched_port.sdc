source flow/sf_slice.func.sdc

# deliberate bad input: a constraint that matches no port
set_input_delay 100 -clock clk [get_ports no_such_port]
