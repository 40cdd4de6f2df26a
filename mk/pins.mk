# PIN TABLE
# doc/pin_table.rst from the final database unless PIN_TABLE_ODB names another.
PIN_TABLE_ODB ?= $(RESULTS)/6_final.odb
.PHONY: pin-table check-lef

pin-table:
	PIN_TABLE_ODB=$(PIN_TABLE_ODB) PIN_TABLE_OUT=doc/pin_table.rst openroad -exit -no_init scripts/pin_table.tcl

# LEF PIN CHECK
# Pins of the LEF abstract against the pin order file: sets, edges, layers, order and floorplan sides.
PIN_CHECK_LEF ?= $(BUILD)/views/lef/carthage_dil.lef
PIN_ORDER_FILE ?= flow/carthage_dil.pins

check-lef: $(PIN_CHECK_LEF)
	python3 scripts/check_lef_pins.py --lef $(PIN_CHECK_LEF) --order $(PIN_ORDER_FILE)
