# The router's hold repair also pads ends that already meet the margin (203
# buffers for one end under it on the commercial layout). The ECO mends only the
# ends under the margin.
set hold_repair_options -hold_missed_only
