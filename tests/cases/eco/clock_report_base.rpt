# clock report of a base revision, written by hand for the comparison's bad case
insertion delay                 3.311 ns  (limit 3.500)
skew                            0.570 ns  (limit 0.600)
