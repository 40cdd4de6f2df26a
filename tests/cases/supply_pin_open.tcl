read_db $::env(CASE_IN)
set block [ord::get_db_block]

# FIRST MACRO'S VDD! OFF ITS NET
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    [$inst findITerm VDD!] disconnect
    break
  }
}

write_db $::env(CASE_OUT)
