# NAMES (PRE_FINAL_REPORT_TCL)
# A net that has the name of an instance makes the final Verilog unreadable to Yosys ("Cannot add cell ... a signal
# with the same name"), as in run r08's first sign-off run, where post_cts.tcl had given delay cells and their nets
# one name. Such nets get the suffix _net here; names carry no connectivity, so the layout is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
    set new ${name}_net$index
  }
  if {![$net rename $new]} {
    error "final names: could not rename net $name"
  }
  incr renamed
}
puts "final names: $renamed nets renamed"
