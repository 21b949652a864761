# ============================================================================
# layout_picture.tcl : picture of a placed layout from its DEF
# ============================================================================

foreach lef $env(LEFS) {
  read_lef $lef
}
read_def $env(DEF_IN)

# cells, macros, pins and keep-outs, with the grid and tracks left out
set shown {}
foreach {control value} {
  Layers/*                  false
  Layers/met4               true
  Tracks/*                  false
  Nets/Power                false
  Nets/Ground               false
  Instances/Physical/*      false
  Misc/Instances/Blockages  true
  Misc/Scale\ bar           true
} {
  lappend shown -display_option [list $control $value]
}

# 1.25 um a pixel
save_image -resolution 1.25 {*}$shown $env(IMAGE_OUT)
