{
  "comment": "Spare mapping of the gap ECO (release 1.6), read by eco/gap/eco.tcl; doc/plan.rst (ECO: gap flag) derives it. Names are the database's, brackets escaped. A spare pin that is not named keeps its tie.",
  "new_nets": ["eco_gap_pending", "eco_gap_next", "eco_gap_first", "eco_gap_load", "eco_gap_load_n",
               "eco_gap_stage_next", "eco_gap_stage"],
  "spares": [
    {"spare": "spare_r2c16_dff", "role": "u_scheduler/gap_pending",
     "pins": {"CLK": "clknet_leaf_168_clk_regs", "RESET_B": "reset_tree_927_net", "D": "eco_gap_next",
              "SCD": "u_scheduler/waiting_descriptor\\[16\\]", "SCE": "net7441", "Q": "eco_gap_pending"}},
    {"spare": "spare_r2c15_a21o", "role": "gap_pending | done_overlap & ~send_first",
     "pins": {"A1": "eco_gap_pending", "A2": "u_scheduler/net3425", "B1": "u_scheduler/done_overlap",
              "X": "eco_gap_next"}},
    {"spare": "spare_r2c17_mux2", "role": "stage_gap = send_first & gap_pending",
     "pins": {"S": "stage_first", "A0": "spare_r2c17_lo0", "A1": "eco_gap_pending", "X": "eco_gap_first"}},
    {"spare": "spare_r2c17_a21o", "role": "~stage_load & stage_user[2] | stage_gap",
     "pins": {"A1": "u_packer/net3436", "A2": "eco_gap_stage", "B1": "eco_gap_first", "X": "eco_gap_load"}},
    {"spare": "spare_r2c18_inv", "role": "inverted load value",
     "pins": {"A": "eco_gap_load", "Y": "eco_gap_load_n"}},
    {"spare": "spare_r2c18_nor2", "role": "synchronous clear by core_rst_n",
     "pins": {"A": "u_packer/_2412_", "B": "eco_gap_load_n", "Y": "eco_gap_stage_next"}},
    {"spare": "spare_r2c18_dff", "role": "u_packer/stage_user[2]",
     "pins": {"CLK": "u_packer/late_tap_net7720", "RESET_B": "spare_r2c18_hi0", "D": "eco_gap_stage_next",
              "SCD": "u_packer/stage_user\\[23\\]", "SCE": "u_packer/net7603", "Q": "eco_gap_stage"}}
  ],
  "rewires": [
    {"inst": "u_packer/u_east/_517_", "pin": "B", "from": "net1038", "to": "eco_gap_stage",
     "role": "east port bit 2: east_rst_n & stage_user[2] in place of the tie"},
    {"inst": "u_scheduler/waiting_descriptor\\[17\\]$_DFFE_PN0P_", "pin": "SCD",
     "from": "u_scheduler/waiting_descriptor\\[16\\]", "to": "eco_gap_pending",
     "role": "scan: gap_pending between waiting_descriptor[16] and [17], on clknet_leaf_168_clk_regs"},
    {"inst": "u_packer/stage_user\\[14\\]$_SDFFE_PN0P_", "pin": "SCD",
     "from": "u_packer/stage_user\\[23\\]", "to": "eco_gap_stage",
     "role": "scan: stage_user[2] between stage_user[23] and [14], on u_packer/late_tap_net7720"}
  ]
}
