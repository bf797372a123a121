# List-size-8 derivative lienz_scd_l8

# outline
# Fixed from the derivative's first synthesis. The core lies four rows inside the die and holds
# 402 rows.
set die_width 221.40
set die_height 110.70
