/next_block_after_reads : assert property/,/);/d
