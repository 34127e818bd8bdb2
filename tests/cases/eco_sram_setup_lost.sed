s/^setup_wns_sram_out .*/setup_wns_sram_out -0.5/
