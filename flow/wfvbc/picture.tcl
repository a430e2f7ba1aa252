read_db $::env(INPUT_DB)

# The picture of the whole block at 1000 pixels shows no standard cell. This
# one draws the cells at 0.1 um a pixel, without the supply grid (removed from
# this session's copy, which is not written) and without any wiring layer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Layers/* false} $::env(IMAGE)
