# TIE CELLS
# The floorplan step gives every constant pin a tie cell of its own, about 1,900 ties, two thirds of them on the
# SRAMs' BIST, mask and spare data pins. Loads in one 40 um square share a tie here, eight at most, the
# Liberty's default max_fanout. The tie that is kept stays where global placement put it, beside its first load.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr {round(40.0 * $dbu)}]
set removed 0
set kept 0

foreach {master_name output_name} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $output_name] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} continue
    lassign [[lindex $loads 0] getAvgXY] found x y
    if {!$found} {
      lassign [[[lindex $loads 0] getInst] getLocation] x y
    }
    dict lappend buckets "[expr {$x / $square}] [expr {$y / $square}]" [list $x $y $inst $loads]
  }

  dict for {key ties} $buckets {
    set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
    set keeper ""
    foreach tie $ties {
      lassign $tie x y inst loads
      if {$keeper ne "" && [llength $keeper_loads] + [llength $loads] <= 8} {
        set net [[$inst findITerm $output_name] getNet]
        foreach load $loads {
          $load disconnect
          $load connect $keeper_net
        }
        lappend keeper_loads {*}$loads
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        continue
      }
      set keeper $inst
      set keeper_net [[$inst findITerm $output_name] getNet]
      set keeper_loads $loads
      incr kept
    }
  }
}
utl::info FLW 920 "tie cells: $kept kept, $removed removed"
