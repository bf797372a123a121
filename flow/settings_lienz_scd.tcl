# Release lienz_scd at list size 7

# outline
# Fixed at RTL freeze. The core lies four rows inside the die and holds 381 rows.
set die_width 210.06
set die_height 105.03
