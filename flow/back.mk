include tools/back_tools.mk

CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
ECO_DIR := $(FLOW_DIR)/eco
FINAL_DIR := $(FLOW_DIR)/final
export SHIFT_SDC ?= constraints/shift.sdc
export SRAM_ANTENNA_LEF := $(FLOW_DIR)/views/$(SRAM).lef
export RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds

.PHONY: cts sizing route eco final gds route-pictures

# SRAM ANTENNA VIEW
# The kit's SRAM LEF gives its inputs no gate area, so nets into the banks would pass the antenna check
# unguarded. The router and sign-off read a copy with a small gate area on every input.
$(SRAM_ANTENNA_LEF): $(SRAM_LEF)
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# STAMPS
BACK_SCRIPTS := flow/clock_nets.tcl flow/corners.tcl flow/reports.tcl $(SHIFT_SDC)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	@scripts/stamp.sh $@ $< flow/cts.tcl $(BACK_SCRIPTS)
$(STAMPS)/cts_balance.sum: $(STAMPS)/cts.sum FORCE
	@scripts/stamp.sh $@ $< flow/cts_balance.tcl
$(STAMPS)/post_cts.sum: $(STAMPS)/cts_balance.sum FORCE
	@scripts/stamp.sh $@ $< flow/post_cts.tcl
$(STAMPS)/sizing.sum: $(STAMPS)/post_cts.sum FORCE
	@scripts/stamp.sh $@ $< flow/sizing.tcl
$(STAMPS)/route.sum: $(STAMPS)/sizing.sum $(SRAM_ANTENNA_LEF) FORCE
	@scripts/stamp.sh $@ $< flow/route.tcl $(SRAM_ANTENNA_LEF) $(ROUTE_LAYERS_HOOK)
ifneq ($(OUTLINE),eco)
$(STAMPS)/eco.sum: $(STAMPS)/route.sum FORCE
	@scripts/stamp.sh $@ $< flow/eco.tcl
endif
$(STAMPS)/final.sum: $(STAMPS)/eco.sum FORCE
	@scripts/stamp.sh $@ $< flow/final.tcl
$(STAMPS)/gds.sum: $(STAMPS)/final.sum FORCE
	@scripts/stamp.sh $@ $< scripts/merge_gds.py
$(STAMPS)/route_pictures.sum: $(STAMPS)/route.sum FORCE
	@scripts/stamp.sh $@ $< flow/route_picture.tcl

# CLOCK TREE
$(CTS_DIR)/7_cts.odb: $(STAMPS)/cts.sum | $(DB)/6_detail_place.odb
	mkdir -p $(CTS_DIR) $(LOGS)
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

$(CTS_DIR)/8_cts_balance.odb: $(STAMPS)/cts_balance.sum | $(CTS_DIR)/7_cts.odb
	$(LAYOUT) flow/cts_balance.tcl 2>&1 | tee $(LOGS)/8_cts_balance.log

$(CTS_DIR)/9_post_cts.odb: $(STAMPS)/post_cts.sum | $(CTS_DIR)/8_cts_balance.odb
	$(LAYOUT) flow/post_cts.tcl 2>&1 | tee $(LOGS)/9_post_cts.log

# SIZING RECOVERY
# Cells on paths with slack to spare are made smaller after timing and hold repair, as a stage of its own.
$(CTS_DIR)/9_sizing.odb: $(STAMPS)/sizing.sum | $(CTS_DIR)/9_post_cts.odb
	$(LAYOUT) flow/sizing.tcl 2>&1 | tee $(LOGS)/9_sizing.log

# ROUTING
$(ROUTE_DIR)/10_route.odb: $(STAMPS)/route.sum | $(CTS_DIR)/9_sizing.odb
	mkdir -p $(ROUTE_DIR)
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(LOGS)/10_route.log

$(PICTURES)/routed.png: $(STAMPS)/route_pictures.sum | $(ROUTE_DIR)/10_route.odb
	mkdir -p $(PICTURES)
	$(PICTURE) flow/route_picture.tcl 2>&1 | tee $(LOGS)/10_route_picture.log

# ECO
# The last timing repair on the routed database, as a stage of its own. Release 2.3's change has its own
# (mk/eco.mk).
ifneq ($(OUTLINE),eco)
$(ECO_DIR)/11_eco.odb: $(STAMPS)/eco.sum | $(ROUTE_DIR)/10_route.odb
	mkdir -p $(ECO_DIR)
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/11_eco.log
endif

# HAND-OFF
$(FINAL_DIR)/$(TOP).def: $(STAMPS)/final.sum | $(ECO_DIR)/11_eco.odb
	mkdir -p $(FINAL_DIR)
	$(LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/12_final.log

$(FINAL_DIR)/$(TOP).gds: $(STAMPS)/gds.sum | $(FINAL_DIR)/$(TOP).def
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FINAL_DIR)/$(TOP).def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_ANTENNA_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
		--top $(TOP) --out $@ 2>&1 | tee $(LOGS)/13_gds.log

cts: $(CTS_DIR)/9_post_cts.odb
sizing: $(CTS_DIR)/9_sizing.odb
route: $(ROUTE_DIR)/10_route.odb
route-pictures: $(PICTURES)/routed.png
eco: $(ECO_DIR)/11_eco.odb
final: $(FINAL_DIR)/$(TOP).def
gds: $(FINAL_DIR)/$(TOP).gds

# Early sign-off reads the SRAM view that sign-off names.
early: $(SRAM_ANTENNA_LEF)
