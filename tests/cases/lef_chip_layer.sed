s/^    LAYER TopMetal1 ;$/    LAYER TopMetal2 ;\n     RECT  0 0 2312.16 1780.38 ;\n    LAYER TopMetal1 ;/
