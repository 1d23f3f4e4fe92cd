# The notch at the northeast corner belongs to the link transceiver: no row, cell, wire or strap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $notch { expr {round($value * $dbu)} }] notch_x1 notch_y1 notch_x2 notch_y2

# ROWS
# Rows that reach above the notch edge end one site short of its west side, so that the met1
# pins of a cell at the end of such a row keep their spacing to the notch's obstruction.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $notch_y1 || [$box xMax] <= $notch_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  set sites [expr {($notch_x1 - $x) / [$site getWidth] - 1}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# BLOCKAGES
create_blockage -region $notch
foreach layer {li1 met1 met2 met3 met4 met5} {
  create_obstruction -region $notch -layer $layer
}
