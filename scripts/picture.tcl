# PICTURE OF A FINAL DATABASE
# PICTURE_LEVEL names the level; the picture shows cells, macros and signal routing with the
# power grid and fill hidden, at PICTURE_RESOLUTION um a pixel.
set level $::env(PICTURE_LEVEL)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
read_db build/$level/6_final.odb

set hidden {}
foreach layer {M8 M9 V7 V8} {
  lappend hidden -display_option "Layers/$layer false"
}
lappend hidden -display_option "Nets/Power false" -display_option "Nets/Ground false"
save_image -resolution $resolution {*}$hidden build/$level/final.png
