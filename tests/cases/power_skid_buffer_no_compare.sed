s/ | in_take | (in_data != out_data);/ | in_take;/
