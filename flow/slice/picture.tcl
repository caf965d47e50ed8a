# Layout picture of a stage's DEF, for the documents

source [file dirname [info script]]/../common/platform.tcl

read_platform_lef
read_def $::env(PICTURE_DEF)

# The batch viewer has no display controls, so rows and the supply grid are
# taken out of this session's copy to let the cells show.
if {![info exists ::env(PICTURE_GRID)] || !$::env(PICTURE_GRID)} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
      }
    }
  }
}

save_image -resolution 0.25 $::env(PICTURE_PNG)
