# POWER BY GROUP
# Power of every instance at the typical corner with the workload's activity, as sign-off's power check computes it,
# with each instance's group, unit and the share of a register's internal power that its clock pin alone draws.
# scripts/power_table.py sums the tables.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
source constraints/func.sdc
if {$::env(POWER_SPEF) ne ""} {
  # The extraction writes '.' as its divider, against '/' in the database.
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set out $::env(POWER_OUT)
file mkdir $out
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every cell between the clock ports and the clock pins of registers and macros, through buffers, inverters, delay
# cells, the root mux and clock gates (by their CLK pin only).
set tree_cell {}
set gate_sinks {}
proc walk {net gate} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    set key [string map {\\ {}} $name]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate|mux2)} $master] && !($master eq "sg13g2_mux2_1" && $pin eq "S")} {
      if {[dict exists $::tree_cell $key]} continue
      dict set ::tree_cell $key tree
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk [$output getNet] $gate
        }
      }
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {$pin ne "CLK" || [dict exists $::tree_cell $key]} continue
      dict set ::tree_cell $key gate
      dict set ::gate_sinks $name {}
      dict set ::gate_parent $name $gate
      walk [[$inst findITerm GCLK] getNet] $name
    } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock] || [string match *CLK* $pin]} {
      dict set ::sink_gate $key $gate
      if {$gate ne ""} {
        dict lappend ::gate_sinks $gate $name
      }
    }
  }
}
set ::sink_gate {}
set ::gate_parent {}
foreach port {clk_core scan_clk} {
  walk [$block findNet $port] ""
}

# GROUPS
proc unit_of {name} {
  set first [lindex [split $name /] 0]
  expr {[string match u_* $first] && [string first / $name] > 0 ? $first : "top"}
}
proc activity_of {pin} {
  lrange [get_property $pin activity] 0 1
}

# A register's clock pin: its internal energy for a clock cycle with every other pin held still, measured once for
# each cell type on one register and scaled by each register's clock activity. Setting the activity of every
# register's pins in turn takes hours on this netlist.
set ::clock_energy {}
proc register_clock_power {inst cell} {
  set clock [lindex [get_pins -of_objects $inst -filter "is_clock == 1"] 0]
  if {$clock eq ""} {
    set clock [lindex [get_pins -of_objects $inst -filter "lib_pin_name =~ *CLK* || lib_pin_name == GATE_N"] 0]
  }
  if {$clock eq ""} {
    return 0.0
  }
  set density [lindex [activity_of $clock] 0]
  if {![dict exists $::clock_energy $cell] && $density > 0} {
    set saved {}
    foreach pin [get_pins -of_objects $inst] {
      if {$pin eq $clock || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
      lappend saved $pin [activity_of $pin]
      sta::set_power_pin_activity $pin 0 [lindex [activity_of $pin] 1]
    }
    dict set ::clock_energy $cell [expr {[lindex [sta::instance_power $inst $::scene] 0] / $density}]
    foreach {pin activity} $saved {
      sta::set_power_pin_activity $pin {*}$activity
    }
  }
  if {![dict exists $::clock_energy $cell]} {
    return 0.0
  }
  expr {[dict get $::clock_energy $cell] * $density}
}
set ::scene $scene

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tunit\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set liberty [$inst liberty_cell]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set clock_pin 0.0
  if {[dict exists $tree_cell $name]} {
    set group clock_[dict get $tree_cell $name]
  } elseif {$liberty eq "NULL"} {
    set group macro
  } elseif {[string match *RM_IHPSG13* $cell]} {
    set group macro
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $cell]} {
    set group [expr {[regexp {^u_clock_reset/(phase|strobe)} $name] ? "clock_divider" : "register"}]
    set clock_pin [register_clock_power $inst $cell]
  } elseif {[regexp {^(hold|fanout|wire|rebuffer|split|input|output|clone|max_length|load_slew|place)\d} [file tail $name]]} {
    set group repair
  } else {
    set group logic
  }
  puts $table [join [list $name $cell $group [unit_of $name] $internal $switching $leakage $clock_pin] \t]
}
close $table

# CLOCK GATES
# Each gate with its domain, its registers and the activity of its enable.
set gates [open $out/clock_gates.tsv w]
puts $gates "gate\tparent\tsinks\tenable_toggles_per_s\tenable_duty"
dict for {gate sinks} $gate_sinks {
  lassign [activity_of [get_pins $gate/GATE]] density duty
  puts $gates [join [list [string map {\\ {}} $gate] [string map {\\ {}} [dict get $gate_parent $gate]] [llength $sinks] $density $duty] \t]
}
close $gates
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "sink\tgate"
dict for {sink gate} $sink_gate {
  puts $sinks "$sink\t[string map {\\ {}} $gate]"
}
close $sinks

# SRAM ENABLES
set memories [open $out/memories.tsv w]
puts $memories "macro\tpin\ttoggles_per_s\tduty"
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin {A_MEN A_REN A_WEN A_CLK} {
    puts $memories [join [list [get_full_name $inst] $pin {*}[activity_of [get_pins [get_full_name $inst]/$pin]]] \t]
  }
}
close $memories

# OUTPUT PORT LOADS AND WIRE
set nets [open $out/nets.tsv w]
puts $nets "net\tdriver\ttoggles_per_s\tcapacitance_pf"
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set density [lindex [activity_of $driver] 0]
  puts $nets [join [list [get_full_name $net] [get_full_name $driver] $density [$net capacitance $scene max]] \t]
}
close $nets
set ports [open $out/ports.tsv w]
puts $ports "port\tdirection\ttoggles_per_s"
foreach port [get_ports *] {
  puts $ports [join [list [get_full_name $port] [get_property $port direction] [lindex [activity_of $port] 0]] \t]
}
close $ports
puts "power table: [llength [sta::network_leaf_instances]] instances, [dict size $tree_cell] clock network cells, [dict size $gate_sinks] clock gates"
