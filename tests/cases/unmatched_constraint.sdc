source constraints/cappadocia_rdo_func.sdc

# The level stream's ready input misspelled, so the constraint matches no port.
set_input_delay -clock core_clk -max 3.5 [get_ports lvl_redy]
