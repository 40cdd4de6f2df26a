include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE (RELEASE 1.7)
# Leaf drivers and the level above them are resized to their loads before the tree is padded (flow/clock_leaves.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/clock_leaves.tcl
