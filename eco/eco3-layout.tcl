# HOST ACK AND NAK WHILE THE LINK IS UP, READIES ON THE SYNCHRONOUS RESET
# The OR2 of cluster c43, beside the receive link, makes the complement of
# flit_good & link_up from the complement of flit_good (_079683_) and
# link_up's QN (_030095_). Its output takes the two loads of _079683_: the
# enable of host_ack_target (_140341_) and the NAK event (remap12711).
#
# The readies and the read handshake took the complement of the
# synchronizer's asynchronously set hold flop (net10364). Each such pin moves
# to a complement of reset_pipe[1] that its gate already has on another
# input, so no path is added. The synchronizer's own loads of net10364 stay.
set db_block [ord::get_db_block]

# instance            pin  net
set connections {
  spare_c43_or2_0     A    _079683_
  spare_c43_or2_0     B    _030095_
  spare_c43_or2_0     Y    eco3_ack_hold
  _140341_            B    eco3_ack_hold
  remap12711          A    eco3_ack_hold
  _112284_            A    net6971
  _112285_            A    _000598_
  _113131_            A    net6979
  remap12463          C    net6979
}

# Old instances, pins and nets must be there; the eco3_ nets are made on first use.
foreach {inst_name pin net_name} $connections {
  set inst [$db_block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $inst_name/$pin" }
  set net [$db_block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco3_* $net_name]} { error "no net $net_name" }
    set net [odb::dbNet_create $db_block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
}
