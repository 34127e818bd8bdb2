/u_sample_gate/,/);/s/\.enable      (sum_valid & sum_vertical)/.enable      (sum_valid \& sum_vertical \& ~block_win.is_static)/
