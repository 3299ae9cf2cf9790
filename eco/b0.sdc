# B0 limits, read after the A0 constraints of each mode
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 90 [current_design]
