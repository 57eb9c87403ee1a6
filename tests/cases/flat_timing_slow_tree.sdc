# Late clock cells inside plane 0 taken at three times their delay, so that
# insertion and skew both miss their limits.
set_timing_derate -late -clock -cell_delay 3.0 [get_cells u_plane0/*]
