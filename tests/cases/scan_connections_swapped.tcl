read_db $::env(CASE_IN)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from scan_out[index] through buffers and returns the scan flop that is count flops from the end.
proc flop_from_end {block index count} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {$count > 0} {
    set inst [[driver_of $net] getInst]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr count -1
      if {$count == 0} {
        return $inst
      }
      set net [[$inst findITerm SCD] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
}

# SWAP TWO SCAN CONNECTIONS
# The flop 100 from the end of chain 1 and the flop 200 from the end of chain 2 exchange their SCD nets.
set first [flop_from_end $block 1 100]
set second [flop_from_end $block 2 200]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "swapped the SCD nets of [$first getName] and [$second getName]"

write_db $::env(CASE_OUT)
