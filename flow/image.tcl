# ----------------------------------------------------------------------------
# image.tcl    picture of the final layout
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) { read_lef $lef }
read_def $::env(DEF)

# One pixel for every 4.5 um keeps the picture near 600 by 400 pixels.
save_image -resolution 4.5 $::env(IMAGE)
