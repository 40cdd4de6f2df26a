# RESET NETS
# repair_design buffers each reset as chains of sg13g2_buf_1 fanout cells, nine deep for core_rst_n, with slews up
# to 1.9 ns at the slow corner. So the buffers of each reset net are removed here and a balanced tree is built in
# their place. A reset net is the first net with buffers that is reached from the second stage of a
# synchronizer, through its bypass mux and the gate that joins two synchronizers.
set block [ord::get_db_block]
set reset_drivers {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match u_clock_reset/*/stage2* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend nets [[$inst findITerm Q] getNet]
  }
}
set visited {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net in $visited} continue
  lappend visited $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set driver [$net getFirstOutput]
      if {$driver ni $reset_drivers} {
        lappend reset_drivers $driver
      }
    } elseif {[string match u_clock_reset/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
if {[llength $reset_drivers] == 0} {
  error "reset tree: no buffered reset net found below the synchronizers"
}

# Buffers below a net with their depth, and the pins where the tree ends.
proc walk_tree {net {depth 1}} {
  set buffers {}
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend buffers [list $inst $depth]
      lassign [walk_tree [$output getNet] [expr {$depth + 1}]] below ends_below
      lappend buffers {*}$below
      lappend ends {*}$ends_below
    } else {
      lappend ends $iterm
    }
  }
  list $buffers $ends
}

proc describe_tree {net} {
  lassign [walk_tree $net] buffers ends
  set levels 0
  set cells {}
  foreach entry $buffers {
    lassign $entry inst depth
    set levels [expr {max($levels, $depth)}]
    dict incr cells [[$inst getMaster] getName]
  }
  format "%s: %d levels, %d buffers (%s), %d loads" [$net getName] $levels [llength $buffers] \
    [join [lmap {cell count} [lsort -stride 2 $cells] {concat $count $cell}] ", "] [llength $ends]
}

# Groups of at most size pins, by cutting the set across its wider side. The cut falls where each part needs about
# half of the groups, so that few groups are left short.
proc split_pins {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap pin $pins {list $pin {*}[lrange [$pin getAvgXY] 1 2]}]]
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set half [expr {round([llength $pins] * double(($groups + 1) / 2) / $groups)}]
  concat [split_pins [lmap entry [lrange $sorted 0 $half-1] {lindex $entry 0}] $size] \
    [split_pins [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $size]
}

# Load in pF of a buffer at location (dbu) driving the pins, with the wire taken as the half perimeter of the
# box around them at the platform's signal wire capacitance.
proc load_of {pins location} {
  set xs [list [lindex $location 0]]
  set ys [list [lindex $location 1]]
  set load 0.0
  foreach pin $pins {
    lappend xs [lindex [$pin getAvgXY] 1]
    lappend ys [lindex [$pin getAvgXY] 2]
    set name [[[$pin getInst] getMaster] getName]/[[$pin getMTerm] getName]
    if {![info exists ::pin_capacitance($name)]} {
      set ::pin_capacitance($name) [get_property [lindex [get_lib_pins */$name] 0] capacitance]
    }
    set load [expr {$load + $::pin_capacitance($name)}]
  }
  set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  expr {$load + $length * 1.73e-4}
}

# A buffer between net and the pins, made in the database because insert_buffer takes over a second on a net of
# several thousand pins.
proc add_buffer {net pins cell location} {
  set block [ord::get_db_block]
  set name reset_tree_[incr ::reset_buffer_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block $name]
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# TREES
# Each level puts a buffer at the pin nearest the middle of every group of eight loads, which the Liberty fanout
# limit allows, sized for its load. The last buffer stands next to the driver, which is a small gate. The new cells
# are legalized with the rest after repair.
set ::reset_buffer_count 0
set cell_loads {sg13g2_buf_2 0.05 sg13g2_buf_4 0.1 sg13g2_buf_8 0.2 sg13g2_buf_16 1.0}
foreach driver $reset_drivers {
  puts "reset tree before: [describe_tree [$driver getNet]]"
  lassign [walk_tree [$driver getNet]] buffers ends
  set buffers [lmap entry $buffers {[lindex $entry 0] getName}]

  # The cell count is checked, because remove_buffers strips every buffer, the clock tree too, when its argument
  # matches nothing.
  set count [llength [$block getInsts]]
  remove_buffers {*}$buffers
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $buffers]} {
    error "reset tree: remove_buffers took $removed cells for [llength $buffers] buffers"
  }

  while 1 {
    set net [$driver getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [split_pins $loads 8]
    foreach group $groups {
      if {[llength $groups] == 1} {
        set location [lrange [$driver getAvgXY] 1 2]
      } else {
        set middle_x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex [$pin getAvgXY] 1}]] / [llength $group]}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex [$pin getAvgXY] 2}]] / [llength $group]}]
        set nearest [lindex [lsort -real -index 1 [lmap pin $group {
          list $pin [expr {hypot([lindex [$pin getAvgXY] 1] - $middle_x, [lindex [$pin getAvgXY] 2] - $middle_y)}]
        }]] 0 0]
        set location [lrange [$nearest getAvgXY] 1 2]
      }
      set load [load_of $group $location]
      foreach {cell limit} $cell_loads {
        if {$load <= $limit} break
      }
      add_buffer $net $group $cell $location
    }
    if {[llength $groups] == 1} break
  }

  set reached [llength [lindex [walk_tree [$driver getNet]] 1]]
  if {$reached != [llength $ends]} {
    error "reset tree: [[$driver getNet] getName] reaches $reached pins, not [llength $ends]"
  }
  puts "reset tree after: [describe_tree [$driver getNet]]"
}
estimate_parasitics -placement
