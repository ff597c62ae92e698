read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# with a pattern, only the nets that match it keep their wires in the picture
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $::env(PICTURE_NETS) [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the supply straps would cover everything else at this scale
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
