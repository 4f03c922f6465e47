# ============================================================================
# picture.tcl: layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(PICTURE_DEF)

# PICTURE_ROUTING=1 shows the wires and vias of the signal nets and hides
# the fill cells under them. Otherwise a routed DEF is drawn as placed.
set routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]
set wires   [expr {$routing ? "true" : "false"}]
set fill    [expr {$routing ? "false" : "true"}]

# PICTURE_CLOCK=1 shows the wires of the clock nets alone.
set clock_only [expr {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)}]
if {$clock_only} {
  set wires true
  set fill false
}
set signal [expr {$clock_only ? "false" : "true"}]

# Straps, taps and channel blockages would hide the cells, so they are left
# out. Narrower pictures drop the standard cells altogether.
save_image -width 1400 \
  -display_option {{Nets/Power} {false}} \
  -display_option {{Nets/Ground} {false}} \
  -display_option [list {Nets/Signal} $signal] \
  -display_option [list {Shape Types/Routing/Segments} $wires] \
  -display_option [list {Shape Types/Routing/Vias} $wires] \
  -display_option [list {Instances/Physical/Fill cell} $fill] \
  -display_option {{Instances/Physical/Welltap} {false}} \
  -display_option {{Blockages/Placement} {false}} \
  $::env(PICTURE_PNG)
