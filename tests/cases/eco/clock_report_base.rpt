# clock report of a base revision at the slow corner, written by hand for the
# comparison's bad case: the corner and the two figures that
# scripts/compare_clock.py reads, in the layout of scripts/clock_report.tcl
corner                       slow (ss_100C_1v60)
insertion delay                 3.311 ns  (limit 3.500)
skew                            0.570 ns  (limit 0.600)
