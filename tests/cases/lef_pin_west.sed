/^  PIN lvl_last$/,/^  END lvl_last$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.72 \2 ;/
