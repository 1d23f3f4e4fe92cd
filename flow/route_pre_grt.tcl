# LAYERS
# Lower layers carry the pin access, so they keep some of their tracks free.
# With 0.45 and 0.35 on met1 and met2 and 0.1 above, 254 gcell edges
# overflowed at the mouths of the channels between the east SRAMs; these
# values leave none.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# TIE CELLS
# A tie cell abutting some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PINS AT OBSTRUCTIONS
# Pins on the notch's edges abut its obstructions on their own layer, and the
# router then reports a short at every wire that ends on such a pin. The
# obstruction is set back from the pins by a clearance on that layer.
set clearance [ord::microns_to_dbu 0.5]
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach pin_box [$pin getBoxes] {
        if {[$pin_box getTechLayer] ne $layer} {
          continue
        }
        set px0 [$pin_box xMin]
        set py0 [$pin_box yMin]
        set px1 [$pin_box xMax]
        set py1 [$pin_box yMax]
        if {$px1 + $clearance <= $x0 || $px0 - $clearance >= $x1 || $py1 + $clearance <= $y0 || $py0 - $clearance >= $y1} {
          continue
        }
        if {$px1 <= $x0 + $clearance} {
          set x0 [expr {$px1 + $clearance}]
        } elseif {$py1 <= $y0 + $clearance} {
          set y0 [expr {$py1 + $clearance}]
        }
      }
    }
  }
  if {$x0 != [$box xMin] || $y0 != [$box yMin]} {
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    puts "obstruction on [$layer getName] set back from its pins to [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]"
  }
}
