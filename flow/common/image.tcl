# Picture of a finished level

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_OUT)/final.def
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(FLOW_OUT)/final.png
