# Options that only the place-and-route tool takes. The layout scripts in flow/ keep to
# OpenROAD's commands and read these through variables; flow/settings.tcl sources this file when
# LAYOUT_HOOKS names it (tools.mk), and leaves the variables empty otherwise.

# Hold repair pads ends that already meet the margin, unless told not to. In release 1.2 that
# padding added 824 cells at global routing for 15 ends under the margin, and 1,036 in the
# post-route ECO stage for 109. OpenROAD's repair_timing does not pad.
set hold_repair_options {-hold_missed_only}
