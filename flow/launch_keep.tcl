# The request port's buffers and the tx_fclk inverter, gate and delay stage are written into the
# RTL on purpose. Repair at the floorplan would take them for spare buffers, so every launch cell
# but the flops, which the scan swap replaces, is kept as it is until the clock tree step places
# the cluster.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first u_req_tx.launch. [$inst getName]] == 0 && ![regexp {__s?df} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
