read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# nets of an engineering change, drawn over the rest
if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
  select -type Net -name $::env(PICTURE_HIGHLIGHT) -highlight 0
}

# the supply straps would cover everything else at this scale
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
