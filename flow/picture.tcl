# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Straps, taps and channel blockages would hide the cells, so they are left
# out. Narrower pictures drop the standard cells altogether.
save_image -width 1400 \
  -display_option {{Nets/Power} {false}} \
  -display_option {{Nets/Ground} {false}} \
  -display_option {{Instances/Physical/Welltap} {false}} \
  -display_option {{Blockages/Placement} {false}} \
  $::env(PICTURE_PNG)
