# clock report of an ECO whose tree came out 50 ps late at the slow corner,
# written by hand for the comparison's bad case from clock_report_base.rpt
# with the insertion delay 50 ps and the skew 5 ps later
corner                       slow (ss_100C_1v60)
insertion delay                 3.361 ns  (limit 3.500)
skew                            0.575 ns  (limit 0.600)
