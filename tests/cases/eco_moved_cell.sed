0,/\(\$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( \)/s//\11/
