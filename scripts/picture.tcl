# ------------------------------------------------------------------
# picture.tcl                 Layout picture of a placed DEF
# ------------------------------------------------------------------

foreach lef $env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)
save_image -resolution $env(PICTURE_RESOLUTION) [file normalize $env(PICTURE_PNG)]
