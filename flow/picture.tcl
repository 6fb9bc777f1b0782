foreach lef $::env(PNR_LEFS) {
  read_lef $lef
}
read_def $::env(PNR_DEF)

# cells, macros and regions show; the supply mesh would hide them
set hidden {Nets/Power Nets/Ground Nets/Signal Nets/Clock Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Misc/Instances/names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image {*}$options -resolution 0.27 $::env(PNR_PNG)
