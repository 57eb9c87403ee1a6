# Late clock cells taken at twice their delay, so that insertion and skew
# both miss their limits.
set_timing_derate -late -clock -cell_delay 2.0
