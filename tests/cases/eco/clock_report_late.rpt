# clock report of an ECO whose tree came out 50 ps late, written by hand for the comparison's bad case
insertion delay                 3.361 ns  (limit 3.500)
skew                            0.575 ns  (limit 0.600)
