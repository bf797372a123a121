# Speed grade lienz_scd_950: the release at a core period of 1052 ps

# outline
# The release's, so that the grade drops into its place. The core lies four rows inside the die
# and holds 381 rows.
set die_width 210.06
set die_height 105.03

# pins
# The release's own, from the table that scripts/pin_table.py wrote from its final layout.
set pin_table flow/pins_lienz_scd.txt

# spare cells
# Clusters on a grid below the bus corridor, and more around the register file, the sequencer, the
# report queue and survivor selection. A unit entry gives its register pattern, the offsets of its
# clusters from the unit's centre in um, their threshold voltage and the clocks of their spare flops.
set spare_cells 1
set spare_grid {7 5}
set spare_reach 3.0
set spare_kinds {inv INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 xor2 XOR2x1 xnor2 XNOR2x1}
set spare_units {
    u_regs.* {0 8 8 -6 8 8} L {reg_clk reg_clk}
    u_sequencer.u_report_fifo.* {0 0 -8 6} L {core_clk core_clk}
    u_sequencer.* {0 0 10 6} L {core_clk core_clk}
    u_list_decoder.u_survivor_select.* {-8 -6 8 -6 -8 8 8 8} SL {core_clk}
}
# Grid clusters within this distance of the selection cone's centre get SLVT too.
set spare_slvt_unit u_list_decoder.u_survivor_select.*
set spare_slvt_reach 16.0
