# NAMES (PRE_FINAL_REPORT_TCL)
# A net that has the name of an instance makes the final Verilog unreadable to Yosys ("Cannot add cell ... a signal
# with the same name"). Such nets get the suffix _net here; names carry no connectivity, so the layout is
# unchanged.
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

# DOUBLED LEVELS
# flow/post_cts.tcl names each late tap's delay cells and nets after the tap, whose name already holds its level
# (u_packer/late_tap7703), and insert_buffer puts the level in front once more (u_packer/u_packer/late_tap7703_delay7704).
# A SPEF reader finds no such level, so those clock nets would have no parasitics. The doubled level is dropped
# here.
set undoubled 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {![regexp {^(.+)/\1/(.*)$} $name -> level rest]} continue
  if {![$object rename $level/$rest]} {
    error "final names: could not rename $name"
  }
  incr undoubled
}
puts "final names: $undoubled doubled levels dropped"
