/u_d3_gate (/,/);/s/\.enable      (d2_valid)/.enable      (d1_valid)/
