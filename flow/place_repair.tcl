source [file join [file dirname [info script]] load.tcl]
flow_hook resize

# PORT BUFFERS
# Every port that switches meets a buffer first. Constant ports and clocks are left out.
buffer_ports

# ELECTRICAL REPAIR
# The scan enable switches in shift mode, so its nets are repaired without the
# functional case analysis.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# SETUP REPAIR
# Clocks are still ideal here, so this only takes the worst logic paths off the
# table. The SRAM read paths gain their clock lead with the tree.
repair_timing -setup

# PORT NETS
buffer_port_loads resize

# LEGALIZATION
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_design_area

global_connect
flow_save resize
