foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, without the wiring
set hidden {}
foreach kind {Power Ground Signal Clock} {
  lappend hidden -display_option [list Nets/$kind false]
}
save_image -resolution 0.25 {*}$hidden $::env(PICTURE_PNG)
