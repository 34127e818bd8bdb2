source constraints/cappadocia_rdo_func.sdc

# Hold uncertainty of 1 ns on every clock, which puts most endpoints under the
# industrial margin.
set_clock_uncertainty -hold 1.0 [all_clocks]
