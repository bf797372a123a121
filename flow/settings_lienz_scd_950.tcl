# Speed grade lienz_scd_950: the release at a core period of 1052 ps

# outline
# The release's, so that the grade drops into its place. The core lies four rows inside the die
# and holds 381 rows.
set die_width 210.06
set die_height 105.03

# pins
# The release's own, from the table that scripts/pin_table.py wrote from its final layout.
set pin_table flow/pins_lienz_scd.txt
