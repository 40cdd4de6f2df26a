# LAYOUT AND CONSTRAINT VIEWS
# Built from the final stage into $(BUILD)/views. VIEWS_AFTER= builds them from the results as they stand, without
# asking the flow whether the final stage is up to date.
VIEWS = $(BUILD)/views
VIEWS_AFTER ?= $(STAMPS)/final.sha
VIEWS_MODES = func shift
VIEWS_RUN = $(VIEWS)/logs
KIT_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: views views-layout update-lef update-views

views: views-layout views-timing check-lef check-abstract

views-layout: $(VIEWS)/gds/carthage_dil.gds $(VIEWS)/verilog/carthage_dil.v $(VIEWS)/verilog/carthage_dil_pg.v \
	$(VIEWS)/lef/carthage_dil.lef $(foreach mode,$(VIEWS_MODES),$(VIEWS)/sdc/carthage_dil_$(mode).sdc $(VIEWS)/sdc/carthage_dil_$(mode).check)

# A failing tool leaves its log in $(VIEWS_RUN) and prints the end of it.
views_log = > $(VIEWS_RUN)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_RUN)/$(1).log; exit 1; }

# GDS
$(VIEWS)/gds/carthage_dil.gds: $(VIEWS_AFTER) $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(RESULTS)/6_final.gds $@

# NETLISTS
$(VIEWS)/verilog/carthage_dil.v $(VIEWS)/verilog/carthage_dil_pg.v &: $(VIEWS_AFTER) $(RESULTS)/6_final.odb \
		scripts/views/netlists.tcl
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_NETLIST=$(VIEWS)/verilog/carthage_dil.v \
	VIEWS_NETLIST_PG=$(VIEWS)/verilog/carthage_dil_pg.v \
	openroad -exit -no_init -threads 1 scripts/views/netlists.tcl $(call views_log,netlists)

# LEF
# Built from the final database and the GDS. The committed copy in views/lef must stay equal to it (make update-lef).
$(VIEWS)/lef/carthage_dil.lef: $(VIEWS_AFTER) $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds scripts/views/lef_shapes.tcl \
		scripts/views/write_lef.py
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SHAPES=$(VIEWS)/lef/shapes.txt \
	openroad -exit -no_init -threads 1 scripts/views/lef_shapes.tcl $(call views_log,lef_shapes)
	$(PYTHON_EXE) scripts/views/write_lef.py --shapes $(VIEWS)/lef/shapes.txt --gds $(RESULTS)/6_final.gds \
		--map $(KIT_MAP) --out $@.tmp
	mv $@.tmp $@

# The committed LEF and Liberty views, from the present build, in views/ (the ECO's in views/llr_range).
VIEWS_COMMITTED ?= views
update-views: update-lef update-lib

update-lef: $(VIEWS)/lef/carthage_dil.lef
	mkdir -p $(VIEWS_COMMITTED)/lef
	cp $< $(VIEWS_COMMITTED)/lef/carthage_dil.lef

# SDC
# The slow corner's Liberty files, as the flow's configuration lists them.
$(VIEWS)/sdc/slow_libs.txt: $(CONFIG)
	mkdir -p $(@D)
	$(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $@.tmp
	test -s $@.tmp && mv $@.tmp $@

# Each mode's SDC is resolved on the routed database, with the final SPEF, so that the port delays name the register
# nearest the mean clock arrival. The worst slacks of that session go to the .slack file.
$(VIEWS)/sdc/carthage_dil_%.sdc: $(VIEWS_AFTER) constraints/%.sdc $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
		$(VIEWS)/sdc/slow_libs.txt scripts/views/write_sdc.tcl
	mkdir -p $(@D) $(VIEWS_RUN)
	VIEWS_LIBS="$$(cat $(VIEWS)/sdc/slow_libs.txt)" VIEWS_ODB=$(RESULTS)/6_final.odb VIEWS_SPEF=$(RESULTS)/6_final.spef \
	VIEWS_MODE_SDC=constraints/$*.sdc VIEWS_OUT=$@.tmp VIEWS_SLACK=$(VIEWS)/sdc/carthage_dil_$*.slack \
	openroad -exit -no_init -threads 1 scripts/views/write_sdc.tcl $(call views_log,write_sdc_$*)
	mv $@.tmp $@

# A fresh timer reads the hand-off SDC with the timing netlist and must find every object, and the same worst slacks.
$(VIEWS)/sdc/carthage_dil_%.check: $(VIEWS)/sdc/carthage_dil_%.sdc $(VIEWS)/verilog/carthage_dil.v \
		scripts/views/check_sdc.tcl
	VIEWS_LIBS="$$(cat $(VIEWS)/sdc/slow_libs.txt)" VIEWS_NETLIST=$(VIEWS)/verilog/carthage_dil.v \
	VIEWS_SPEF=$(RESULTS)/6_final.spef VIEWS_SDC=$< VIEWS_SLACK=$(VIEWS)/sdc/carthage_dil_$*.slack VIEWS_REPORT=$@.tmp \
	sta -no_init -no_splash -threads 1 -exit scripts/views/check_sdc.tcl $(call views_log,check_sdc_$*)
	tail -n 1 $(VIEWS_RUN)/check_sdc_$*.log
	mv $@.tmp $@
