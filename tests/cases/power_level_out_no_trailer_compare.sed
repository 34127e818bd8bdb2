s/ | level_write | (trailer != out_data)));/ | level_write));/
