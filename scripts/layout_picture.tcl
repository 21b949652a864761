# ============================================================================
# layout_picture.tcl : picture of a layout from its DEF
# ============================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF_IN)

# cells, macros, pins and keep-outs, with the grid and tracks left out
set shown [list -display_option {Layers/* false}]
set layers met4
if {[info exists env(IMAGE_LAYERS)]} {
  set layers $env(IMAGE_LAYERS)
}
foreach layer $layers {
  lappend shown -display_option [list Layers/$layer true]
}
foreach {control value} {
  Tracks/*                  false
  Nets/Power                false
  Nets/Ground               false
  Instances/Physical/*      false
  Misc/Instances/Blockages  true
  Misc/Scale\ bar           true
} {
  lappend shown -display_option [list $control $value]
}

# um a pixel: 1.25 for the run records, coarser for the README
set resolution 1.25
if {[info exists env(IMAGE_RESOLUTION)]} {
  set resolution $env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$shown $env(IMAGE_OUT)
