foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# signal wiring over the cells; the supply grid above M4 would hide it
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options [list "Layers/$layer" false]
}
lappend options [list "Nets/Power" false] [list "Nets/Ground" false]
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 480 {*}$arguments $::env(PNR_PNG)
