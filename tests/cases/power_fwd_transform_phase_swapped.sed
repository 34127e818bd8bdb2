s/(array_line\[p\] & phase_half\[h\])/(array_line[p] \& phase_half[1-h])/
