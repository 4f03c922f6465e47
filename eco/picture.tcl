# ============================================================================
# picture.tcl: cells of the register block's area
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells alone: eco/picture_change.py draws the change's wires on top.
save_image -width 900 -area $::env(PICTURE_AREA) \
  -display_option {{Nets/Power} {false}} \
  -display_option {{Nets/Ground} {false}} \
  -display_option {{Nets/Signal} {false}} \
  -display_option {{Nets/Clock} {false}} \
  -display_option {{Instances/Physical/Fill cell} {false}} \
  -display_option {{Instances/Physical/Welltap} {false}} \
  -display_option {{Blockages/Placement} {false}} \
  $::env(PICTURE_PNG)
