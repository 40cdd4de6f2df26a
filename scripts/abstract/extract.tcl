read_db $::env(VIEW_ODB)

# FILL
# The extractor reads no fill shape. In a database with fill each shape becomes, for this session alone, a wire of a
# special ground net, so that the SPEF holds the fill as grounded metal. That is a little pessimistic, since the
# fill floats. The database is not written.
set block [ord::get_db_block]
set fills [$block getFills]
if {[llength $fills] > 0} {
  set fill_net [odb::dbNet_create $block fill_extraction]
  $fill_net setSpecial
  $fill_net setSigType GROUND
  set fill_wire [odb::dbSWire_create $fill_net ROUTED]
  foreach fill $fills {
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  }
  puts "extract: [llength $fills] fill shapes as grounded metal"
}

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -cc_factor $::env(VIEW_CAP_SCALE) -gndc_factor $::env(VIEW_CAP_SCALE)

write_spef $::env(VIEW_SPEF)
