# The release layout, the flow's own unless the Makefile names another.
RELEASE_DIR ?= $(FINAL_DIR)
RELEASE_FLOW_DIR ?= $(patsubst %/,%,$(dir $(RELEASE_DIR)))
RELEASE_FINAL_SUM ?= $(STAMPS)/final.sum
RELEASE_GDS_SUM ?= $(STAMPS)/gds.sum
export HANDOFF_DIR := $(OUT)/handoff
export HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
KIT_LIB_DIR := $(dir $(CELL_LIB))
KIT_SRAM_LIB := $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_ARRIVALS := $(HANDOFF_DIR)/$(TOP)_clock_arrivals.csv
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,$(TOP).gds $(TOP).v $(TOP)_supplies.v) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_ARRIVALS) $(HANDOFF_COPIES)
HANDOFF_CHECK_DIR := $(OUT)/handoff_check
HANDOFF_CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_ANTENNA_LEF)

.PHONY: handoff check-handoff check-handoff-netlist check-handoff-timing check-handoff-ports check-handoff-exceptions \
    check-handoff-corners

# STAMPS
$(STAMPS)/handoff_copy.sum: $(RELEASE_GDS_SUM) FORCE
	@scripts/stamp.sh $@ $<
$(STAMPS)/handoff_lef.sum: $(RELEASE_FINAL_SUM) FORCE
	@scripts/stamp.sh $@ $< flow/handoff_lef.tcl
$(STAMPS)/handoff_sdc.sum: $(RELEASE_FINAL_SUM) FORCE
	@scripts/stamp.sh $@ $< flow/handoff_sdc.tcl $(SDC) $(SHIFT_SDC)
$(STAMPS)/handoff_lib.sum: $(STAMPS)/handoff_sdc.sum FORCE
	@scripts/stamp.sh $@ $< flow/handoff_lib.tcl
$(STAMPS)/handoff_check.sum: $(STAMPS)/handoff_lef.sum $(STAMPS)/handoff_lib.sum FORCE
	@scripts/stamp.sh $@ $(STAMPS)/handoff_lef.sum $(STAMPS)/handoff_lib.sum scripts/check_handoff.tcl
$(STAMPS)/handoff_netlist.sum: $(STAMPS)/handoff_copy.sum FORCE
	@scripts/stamp.sh $@ $< scripts/check_handoff_netlist.tcl

# COPIES
$(HANDOFF_DIR)/$(TOP).gds: $(STAMPS)/handoff_copy.sum | $(RELEASE_DIR)/$(TOP).gds
	mkdir -p $(@D)
	cp $(RELEASE_DIR)/$(TOP).gds $@

$(HANDOFF_DIR)/%.v: $(STAMPS)/handoff_copy.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D)
	cp $(RELEASE_DIR)/$*.v $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(STAMPS)/handoff_copy.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D)
	cp $(RELEASE_DIR)/$(TOP)_$(firstword $(subst _, ,$*)).spef $@

# ABSTRACT
$(HANDOFF_DIR)/$(TOP).lef: $(STAMPS)/handoff_lef.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D) $(LOGS)
	FLOW_DIR=$(RELEASE_FLOW_DIR) $(LAYOUT) flow/handoff_lef.tcl 2>&1 | tee $(LOGS)/14_handoff_lef.log

# CONSTRAINTS
# Each mode and corner is written by the timer from the final database, one session each, so that a port
# budget that counts from the mean clock arrival names the register nearest the mean at that corner.
$(HANDOFF_DIR)/$(TOP)_func_%.sdc: $(STAMPS)/handoff_sdc.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D) $(LOGS)
	CELL_LIB=$(KIT_LIB_DIR)sky130_fd_sc_hd__$*.lib SDC=$(SDC) HANDOFF_MODE=func HANDOFF_CORNER=$* \
	    FLOW_DIR=$(RELEASE_FLOW_DIR) $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/14_handoff_func_$*.log

$(HANDOFF_DIR)/$(TOP)_shift_%.sdc: $(STAMPS)/handoff_sdc.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D) $(LOGS)
	CELL_LIB=$(KIT_LIB_DIR)sky130_fd_sc_hd__$*.lib SDC=$(SHIFT_SDC) HANDOFF_MODE=shift HANDOFF_CORNER=$* \
	    FLOW_DIR=$(RELEASE_FLOW_DIR) $(LAYOUT) flow/handoff_sdc.tcl 2>&1 | tee $(LOGS)/14_handoff_shift_$*.log

$(HANDOFF_ARRIVALS): $(HANDOFF_SDCS)
	{ echo "mode,corner,clock,mean_arrival_ns"; \
	  for mode in $(HANDOFF_MODES); do \
	      for corner in $(HANDOFF_CORNERS); do cat $(HANDOFF_WORK)/arrivals_$${mode}_$$corner.csv; done; \
	  done; } > $@.new
	mv $@.new $@

# TIMING VIEWS
# The model would count the driving cell of the clock port into every arc, so each corner's view is timed
# from that corner's functional hand-off constraints without set_driving_cell.
HANDOFF_MODEL_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/model_$(corner).sdc)
.SECONDARY: $(HANDOFF_MODEL_SDCS)

$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/$(TOP)_func_%.sdc
	mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	if grep -q set_driving_cell $@; then echo "$@: set_driving_cell left in" >&2; exit 1; fi

# Each corner is written in a session of its own with only that corner's cell library loaded. With several
# corners in one session, every view takes the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(STAMPS)/handoff_lib.sum $(HANDOFF_WORK)/model_%.sdc | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D) $(LOGS)
	CELL_LIB=$(KIT_LIB_DIR)sky130_fd_sc_hd__$*.lib SDC=$(HANDOFF_WORK)/model_$*.sdc HANDOFF_CORNER=$* \
	    FLOW_DIR=$(RELEASE_FLOW_DIR) $(LAYOUT) flow/handoff_lib.tcl 2>&1 | tee $(LOGS)/14_handoff_$*.log

# CHECKS OF THE WRITER
# A fresh session reads the abstract and every timing view, and holds them to the routed DEF.
$(HANDOFF_WORK)/check.txt: $(STAMPS)/handoff_check.sum $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS)
	mkdir -p $(@D)
	CHECK_TOP=$(TOP) CHECK_DIR=$(HANDOFF_DIR) CHECK_DEF=$(RELEASE_DIR)/$(TOP).def \
	    CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	    openroad -exit -no_init -no_splash scripts/check_handoff.tcl 2>&1 | tee $@.new
	mv $@.new $@

# The hand-off netlist must be the routed layout's, with every scan chain stitched.
$(HANDOFF_WORK)/connections.txt: $(STAMPS)/handoff_netlist.sum | $(RELEASE_DIR)/$(TOP).def
	mkdir -p $(@D)
	CHECK_TOP=$(TOP) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_DEF=$(RELEASE_DIR)/$(TOP).def CHECK_CONNECTIONS=$@.new \
	    openroad -exit -no_init -no_splash scripts/check_handoff_netlist.tcl
	mv $@.new $@

$(HANDOFF_CHECK_DIR)/netlist.txt: $(HANDOFF_WORK)/connections.txt $(HANDOFF_DIR)/$(TOP).v
	mkdir -p $(@D)
	CHECK_TOP=$(TOP) CHECK_LEFS="$(HANDOFF_CHECK_LEFS)" CHECK_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	    CHECK_CONNECTIONS=$(HANDOFF_WORK)/connections.txt \
	    openroad -exit -no_init -no_splash scripts/check_handoff_netlist.tcl 2>&1 | tee $@.new
	mv $@.new $@

check-handoff-netlist: $(HANDOFF_CHECK_DIR)/netlist.txt

# MANIFEST
# Every view with its size and sha256, and the layout and constraints that it came from.
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/check.txt $(HANDOFF_CHECK_DIR)/netlist.txt
	{ echo "# Generated by flow/handoff.mk (make handoff) from $(RELEASE_DIR). Do not edit."; \
	  echo "# layout $(RELEASE_DIR)/$(TOP).def $$(sha256sum $(RELEASE_DIR)/$(TOP).def | cut -d ' ' -f 1)"; \
	  for sdc in $(SDC) $(SHIFT_SDC); do echo "# constraints $$sdc $$(sha256sum $$sdc | cut -d ' ' -f 1)"; done; \
	  echo "# file bytes sha256"; \
	  cd $(HANDOFF_DIR); \
	  for view in $(sort $(notdir $(HANDOFF_VIEWS))); do \
	      echo "$$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d ' ' -f 1)"; \
	  done; } > $@.new
	mv $@.new $@

handoff: $(HANDOFF_DIR)/manifest.txt

# INTEGRATOR'S CHECKS
# These read only the hand-off views, the kit's Liberty and the SRAM's, and write what they find into
# build/handoff_check. CHECK_VIEWS points them at another copy of the views.
CHECK_VIEWS ?= $(HANDOFF_DIR)
SIGNOFF_REPORT ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json
TIMING_CHECKS := func_ss_100C_1v60 func_ff_n40C_1v95 shift_ss_100C_1v60 shift_ff_n40C_1v95

# Sign-off's worst setup and hold slack of each mode at ss and ff, from a fresh session a corner.
check-handoff-timing: handoff
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	for check in $(TIMING_CHECKS); do \
	    mode=$${check%%_*}; corner=$${check#*_}; \
	    CHECK_VIEWS=$(CHECK_VIEWS) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$(SIGNOFF_REPORT) \
	        CHECK_LIBS="$(KIT_LIB_DIR)sky130_fd_sc_hd__$$corner.lib $(KIT_SRAM_LIB)" \
	        sta -no_splash -exit scripts/check_handoff_timing.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/timing_$$check.txt \
	        || status=1; \
	done; \
	exit $$status

# The block's abstract and timing view in a wrapper, held to the port budgets of the specification.
check-handoff-ports: handoff
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    CHECK_VIEWS=$(CHECK_VIEWS) CHECK_CORNER=$$corner CHECK_TECH_LEF=$(TECH_LEF) CHECK_CELL_LEF=$(CELL_LEF) \
	        CHECK_CELL_LIB=$(KIT_LIB_DIR)sky130_fd_sc_hd__$$corner.lib CHECK_WRAPPER=tests/cases/$(TOP)_wrapper.v \
	        openroad -exit -no_init -no_splash scripts/check_handoff_ports.tcl 2>&1 \
	        | tee $(HANDOFF_CHECK_DIR)/ports_$$corner.txt || status=1; \
	done; \
	exit $$status

# Each output arc of a timing view must be faster than the slower corner's. A view that took the slow
# corner's clock-to-output would hide hold misses at the top.
check-handoff-corners: handoff
	mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_VIEWS=$(CHECK_VIEWS) CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	    CHECK_TOP=$(TOP) sta -no_splash -exit scripts/check_handoff_corners.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/corners.txt

# Every timing exception of both modes with the ports that its paths reach, and how the views carry it.
check-handoff-exceptions: handoff
	mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_VIEWS=$(CHECK_VIEWS) CHECK_CORNERS="$(HANDOFF_CORNERS)" CHECK_SOURCES="$(SDC) $(SHIFT_SDC)" \
	    CHECK_LIBS="$(KIT_LIB_DIR)sky130_fd_sc_hd__ss_100C_1v60.lib $(KIT_SRAM_LIB)" \
	    sta -no_splash -exit scripts/check_handoff_exceptions.tcl 2>&1 | tee $(HANDOFF_CHECK_DIR)/exceptions.txt

check-handoff: check-handoff-netlist check-handoff-timing check-handoff-ports check-handoff-exceptions \
    check-handoff-corners
