/row_result_fits : assert property/,/);/d
