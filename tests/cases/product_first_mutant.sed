s/^module rdo_dequant$/module rdo_dequant_mutant/
s/^\( *d_first <= \)product_first;$/\1~product_first;/
s/(product_valid & product_first)/(product_valid \& ~product_first)/
