# Scan shift mode constraints, revision B

# Revision A constraints
source [file join [file dirname [info script]] shift.sdc]

# Clock margins
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# Design rules
set_max_transition 90 [current_design]
