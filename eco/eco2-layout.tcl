# LINK LOST FROM CLUSTERS C20 AND C46
# Six spares of cluster c20 make the link-lost flop, its next state and its
# read term, and an OR2 of c46, beside the read multiplexer, puts the term on
# bit 1 of the read data. Each line connects one spare pin, or cuts one old
# pin over to a new net; nothing is added, removed or moved.
set db_block [ord::get_db_block]

# instance            pin  net
set connections {
  spare_c20_dff_1     CLK  clknet_leaf_11_clk_ctl
  spare_c20_dff_1     D    eco2_link_lost_next
  spare_c20_dff_1     SE   spare_c20_lo
  spare_c20_dff_1     QN   eco2_link_lost_n
  spare_c20_and2_1    A    _040540_
  spare_c20_and2_1    B    _077839_
  spare_c20_and2_1    Y    eco2_link_status_read
  spare_c20_nor2_0    A    eco2_link_lost_n
  spare_c20_nor2_0    B    eco2_link_status_read
  spare_c20_nor2_0    Y    eco2_link_lost_hold
  spare_c20_oa21_0    A1   _029720_
  spare_c20_oa21_0    A2   eco2_link_lost_hold
  spare_c20_oa21_0    B    net6974
  spare_c20_oa21_0    Y    eco2_link_lost_next
  spare_c20_inv_0     A    eco2_link_lost_n
  spare_c20_inv_0     Y    eco2_link_lost
  spare_c20_and2_2    A    eco2_link_lost
  spare_c20_and2_2    B    _077839_
  spare_c20_and2_2    Y    eco2_link_lost_read
  spare_c46_or2_0     A    eco2_link_lost_read
  spare_c46_or2_0     B    _089302_
  spare_c46_or2_0     Y    eco2_read_data_1
  _144686_            A1   eco2_read_data_1
}

# Old instances, pins and nets must be there; the eco2_ nets are made on first use.
foreach {inst_name pin net_name} $connections {
  set inst [$db_block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  set net [$db_block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $net_name]} { error "no net $net_name" }
    set net [odb::dbNet_create $db_block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
}
