# Clock slew limit that no tree of the bad top meets

set_max_transition 5 -clock_path [all_clocks]
