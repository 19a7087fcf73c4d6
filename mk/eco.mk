# RELEASE 2.3
# Release 2.2's sources, scripts and routed database stay as they are. The change is eco/near_range.patch,
# applied to a copy of the RTL, the testbench and the extra bench in build/eco/src. That copy is synthesized
# with release 2.2's synthesis script, and flow/eco_near_range.tcl builds its cones into release 2.2's final
# database (Darter-RSP specification, section Near-range gate (release 2.3)).
# The copy's folder, its RTL and the bench's settings stand in the Makefile's outline section.
ECO_PATCH := eco/near_range.patch
ECO_COPIED := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/*.sv)) tests/extra/darter_extra_tb.sv

# Release 2.2's layout, and its synthesized netlist, against which the new registers are found.
ECO_START_DIR := $(BUILD)/flow/final
ECO_OLD_NETLIST := $(BUILD)/synth/$(TOP).v

# The kept nets of the patch whose cones the ECO copies beside those of the new registers.
ECO_KEPT_NETS := u_cfar.range_open $(foreach bit,0 1 2 3 4 5 6,u_seq.u_regs.min_range_read[$(bit)])

.PHONY: eco-source eco-start eco-cones

# PATCHED COPY
$(ECO_SRC)/patched.sum: FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(ECO_PATCH) $(ECO_COPIED)

$(ECO_SRC)/applied: $(ECO_SRC)/patched.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SRC)/applied

$(SYNTH_STAMP): $(ECO_SRC)/applied

# RELEASE 2.2
# make rebuilds release 2.2's routed database from main; the stamps redo nothing that is current.
eco-start:
	env -u RTL $(MAKE) final synth OUTLINE=mission THREADS=$(THREADS)

# CONES
$(STAMPS)/eco.sum: eco-start $(NETLIST) FORCE
	@mkdir -p $(@D)
	@scripts/stamp.sh $@ $(NETLIST) $(ECO_OLD_NETLIST) $(ECO_START_DIR)/$(TOP).def $(ECO_START_DIR)/$(TOP).v \
	    flow/eco_near_range.tcl \
	    scripts/eco_cones.py $(OUTLINE_SETTINGS) flow/outline_mission.tcl flow/config.tcl $(BACK_SCRIPTS) \
	    KEPT="$(ECO_KEPT_NETS)"

$(ECO_DIR)/cones.tcl: $(STAMPS)/eco.sum | $(NETLIST)
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_cones.py --new $(NETLIST) --old $(ECO_OLD_NETLIST) --layout $(ECO_START_DIR)/$(TOP).v \
	    --liberty $(CELL_LIB) $(addprefix --net ,$(ECO_KEPT_NETS)) --out $@

eco-cones: $(ECO_DIR)/cones.tcl

# ECO
$(ECO_DIR)/11_eco.odb: $(STAMPS)/eco.sum | $(ECO_DIR)/cones.tcl
	mkdir -p $(ECO_DIR) $(LOGS) $(REPORTS)
	ECO_START_DB=$(ECO_START_DIR)/$(TOP).odb ECO_CONES=$(ECO_DIR)/cones.tcl \
	    $(LAYOUT) flow/eco_near_range.tcl 2>&1 | tee $(LOGS)/11_eco.log

# The GDS reads the SRAM view with antenna areas, which release 2.3 has no routing stage of its own to write.
$(FINAL_DIR)/$(TOP).gds: $(SRAM_ANTENNA_LEF)

# OWN CHECKS
# Hold buffers count from release 2.2's layout before its hold repair.
HOLD_BEFORE_DEF := $(BUILD)/flow/cts/8_cts_balance.def

# PICTURES
# The routed block and the area of the change, with the new cells highlighted.
.PHONY: eco-pictures
eco-pictures: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(PICTURES)
	$(PICTURE) flow/eco_picture.tcl 2>&1 | tee $(LOGS)/14_eco_picture.log
