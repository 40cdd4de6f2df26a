# Writes a DEF of release 1.6's final database with only the ECO's changed nets wired, and no fill or grid, for
# the layout picture of the ECO (make gap-picture). Environment: PICTURE_ODB, PICTURE_NETS, PICTURE_DEF.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set channel [open $::env(PICTURE_NETS)]
set keep [split [string trim [read $channel]] \n]
close $channel
foreach net [$block getNets] {
  if {[$net getName] in $keep} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
write_def $::env(PICTURE_DEF)
