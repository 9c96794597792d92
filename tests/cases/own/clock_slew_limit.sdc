# Clock-path slew limit below what the tree gives

set_max_transition 0.05 -clock_path [all_clocks]
