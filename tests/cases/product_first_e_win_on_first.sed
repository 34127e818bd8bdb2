/u_e_win_gate/,/);/s/\.enable      (d_valid & d_last)/.enable      (d_valid \& d_first)/
