# FLOORPLAN
set floorplan_utilization 0.52            ;# cells and macros over the core less the keep-out
set die_outline {2212.32 1701.00}         ;# release 1.2's die, kept from release 1.4 on
set pin_table flow/release_12_lef.tsv     ;# release 1.2's pins, kept from release 1.4 on
set floorplan_aspect 1.3                  ;# die width over height
set keepout_size 260.0                    ;# square at the south-east die corner
set core_margin_x 3.84
set core_margin_y 3.78
set pair_channel 80.0                     ;# between the pin edges of a macro pair
set south_opening_need 270.0              ;# the three south-row openings together
set macro_halo 5.0
set pin_corner_gap 20.0

# Outer macro first, west pair first in each row.
set north_pairs {
    {u_pred_ord_ram u_pred_bd_ram}
    {u_coef_ord_ram0 u_coef_ord_ram1}
}
set south_pairs {
    {u_orig_ram u_bg_ram}
    {u_coef_bd_ram0 u_coef_bd_ram1}
}

# ROUTING
set signal_layers Metal1-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# Share of each layer that global routing holds back; Metal2 carries most of the
# pin access, so it is derated most.
set routing_adjustments {Metal1 0.80 Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_adjustments {Metal1 0.80 Metal2 0.30 Metal3 0.45 Metal4 0.00 Metal5 0.10}

# SRAM PORTS
set sram_enable_pins {*_MEN *_WEN *_REN}
set sram_logic_depth 3                    ;# cells traced back from an enable pin

# SCAN
set scan_chain_count 8
set scan_axil_chain 7
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_band 40.0                        ;# height of the bands that chains snake through
set reset_synchronizers {u_core_reset_sync u_axil_reset_sync}
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# PLACEMENT
set placement_density 0.60

# TIMING REPAIR
set slew_margin 10                        ;# percent; extraction read 5% over the global route's slew
set setup_margin 0.0                      ;# ns kept in hand by setup repair after the tree
set hold_margin 0.1                       ;# the SRAM inputs' hold at the fast corner needs it
set hold_buffer_limit 8.0                 ;# percent of the cell area

# CLOCK TREE
set cts_cluster_size 8                    ;# the Liberty fanout limit binds clock nets too
set cts_max_slew 0.18                     ;# ns at the register clock pins, slow corner (runs 033, 034)
set sram_clock_pins {A_CLK B_CLK}
set sram_clock_lead_aim 0.45              ;# slow corner
set sram_clock_buffer sg13g2_buf_8
set sram_wire_delay 0.25                ;# ns per mm of branch wire at slow, a first guess

# ROUTING AND FILL
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
