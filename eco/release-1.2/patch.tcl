# crc-16 error of release 1.2, wired from spares of islands 25, 32, 33 and 34
#
# u_regs.crc_error         spare_i25_dff_0    the error state, beside the CONTROL register
# u_tx.crc_word_formed     spare_i34_dff_0    word 2 of a header in the formed stage
# u_tx.crc_word_scrambled  spare_i32_dff_0    the same word in the scrambled stage
#
# the spare islands hold no nor2, and2 or plain or2, so the and of the error with the scrambled
# stage is a nand2 and an inverter, the hold of the state is an xor2 with that and, and the
# or into the response register is an aoi21 and an inverter

# existing nets of the 1.1 database, checked against their drivers below; the database keeps
# brackets in instance names escaped
set existing_nets {
  write_control_n   u_regs._0105_              u_regs._1424_            Y
  access_data_2     _0139_                     {u_regs.access_data\[2\]$_DFF_PN0_} Q
  control_selected  {u_regs.selected[1]}       {u_regs.selected\[1\]$_DFF_PN0_} Q
  response_next_2   u_regs._0893_              u_regs._2215_            Y
  header_word_2     u_tx._0189_                u_tx._1089_              Y
  scrambled_10      {u_tx.scrambled_data[10]}  {u_tx.scrambled_data\[10\]$_DFF_PN0_} Q
  clock_control     clknet_leaf_686_clk        clkbuf_leaf_686_clk      X
  clock_formed      clknet_leaf_461_clk        clkbuf_leaf_461_clk      X
  clock_scrambled   clknet_leaf_715_clk        clkbuf_leaf_715_clk      X
  reset_registers   net95489                   rebuffer95479            X
  reset_formed      net91369                   load_slew91359           X
  reset_scrambled   net91453                   load_slew91443           X
}

# new nets
set new_nets {
  eco_crc_error eco_crc_error_east eco_crc_error_next eco_crc_error_keep eco_crc_error_sent eco_response_2_n
  eco_response_2
  eco_word_formed eco_word_formed_east eco_word_formed_west eco_word_scrambled eco_flip_n
  eco_flip_n_east eco_flip_east eco_tx_data_10
}

# spare pin, net: an existing net by its role, or a new net
set connections {
  spare_i25_dff_0   D       eco_crc_error_next
  spare_i25_dff_0   CLK     clock_control
  spare_i25_dff_0   RESET_B reset_registers
  spare_i25_dff_0   Q       eco_crc_error
  spare_i25_mux2_0  S       write_control_n
  spare_i25_mux2_0  A0      access_data_2
  spare_i25_mux2_0  A1      eco_crc_error_keep
  spare_i25_mux2_0  X       eco_crc_error_next
  spare_i25_xor2_0  A       eco_crc_error
  spare_i25_xor2_0  B       eco_crc_error_sent
  spare_i25_xor2_0  X       eco_crc_error_keep
  spare_i25_aoi21_0 A1      control_selected
  spare_i25_aoi21_0 A2      eco_crc_error
  spare_i25_aoi21_0 B1      response_next_2
  spare_i25_aoi21_0 Y       eco_response_2_n
  spare_i25_inv_0   A       eco_response_2_n
  spare_i25_inv_0   Y       eco_response_2
  spare_i25_buf_0   A       eco_crc_error
  spare_i25_buf_0   X       eco_crc_error_east

  spare_i34_dff_0   D       header_word_2
  spare_i34_dff_0   CLK     clock_formed
  spare_i34_dff_0   RESET_B reset_formed
  spare_i34_dff_0   Q       eco_word_formed
  spare_i34_buf_0   A       eco_word_formed
  spare_i34_buf_0   X       eco_word_formed_east
  spare_i33_buf_0   A       eco_word_formed_east
  spare_i33_buf_0   X       eco_word_formed_west

  spare_i32_dff_0   D       eco_word_formed_west
  spare_i32_dff_0   CLK     clock_scrambled
  spare_i32_dff_0   RESET_B reset_scrambled
  spare_i32_dff_0   Q       eco_word_scrambled
  spare_i32_nand2_0 A       eco_crc_error_east
  spare_i32_nand2_0 B       eco_word_scrambled
  spare_i32_nand2_0 Y       eco_flip_n
  spare_i32_inv_0   A       eco_flip_n
  spare_i32_inv_0   Y       eco_crc_error_sent
  spare_i32_buf_0   A       eco_flip_n
  spare_i32_buf_0   X       eco_flip_n_east
  spare_i33_inv_0   A       eco_flip_n_east
  spare_i33_inv_0   Y       eco_flip_east

  spare_i34_xor2_0  A       scrambled_10
  spare_i34_xor2_0  B       eco_flip_east
  spare_i34_xor2_0  X       eco_tx_data_10
}

# register inputs moved onto the new logic
set moved_pins {
  {u_regs.response_data\[2\]$_DFF_PN0_} D eco_response_2
  {u_tx.tx_data\[10\]$_DFF_PN0_}      D eco_tx_data_10
}

set block [ord::get_db_block]
set touched {}

proc eco_net {name} {
  global roles block
  if {[dict exists $roles $name]} {
    set name [dict get $roles $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_pin {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# each existing net must still be driven as in the 1.1 database
set roles [dict create]
foreach {role name driver pin} $existing_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name for $role"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
      set found 1
    }
  }
  if {!$found} {
    error "eco: $name ($role) is not driven by $driver/$pin"
  }
  dict set roles $role $name
}

foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# a used spare and its island's tie net leave the dont_touch set while the spare is rewired, and
# both are held again below. An input that was on a net must have been on the tie net
foreach {inst_name pin net_name} $connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match spare_i* $inst_name]} {
    error "eco: $inst_name is not a spare"
  }
  $inst setDoNotTouch 0
  set iterm [eco_pin $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {![string match spare_i*_low [$old getName]] && [$iterm isInputSignal]} {
      error "eco: $inst_name/$pin is on [$old getName], not on its tie net"
    }
    $old setDoNotTouch 0
    lappend touched [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  lappend touched [[eco_net $net_name] getName]
  puts "eco: $inst_name/$pin to [[eco_net $net_name] getName]"
}

foreach {inst_name pin net_name} $moved_pins {
  set iterm [eco_pin $inst_name $pin]
  set old [$iterm getNet]
  lappend touched [$old getName]
  $iterm disconnect
  $iterm connect [eco_net $net_name]
  puts "eco: $inst_name/$pin from [$old getName] to $net_name"
}

foreach {inst_name pin net_name} $connections {
  [$block findInst $inst_name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
foreach name $touched {
  if {[string match spare_i*_low $name]} {
    [$block findNet $name] setDoNotTouch 1
  }
}

# the spares of the change, for the spare check
set used_spares [lsort -unique [dict keys [dict create {*}[concat {*}[lmap {inst pin net} $connections {list $inst 1}]]]]]
puts "eco: [llength $used_spares] spares used, [llength $touched] nets touched"
