SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
NUM_BFLY ?= 2
RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/func.sdc

BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
DB := $(FLOW_DIR)/db
REPORTS := $(FLOW_DIR)/reports
PICTURES := $(FLOW_DIR)/pictures

include tools/flow.mk

# RELEASE
# Release 2.0, the 100 MHz grade, is signed off from the sources as they stand.
SIGNOFF_CONFIG := signoff/darter_rsp_100.toml
SIGNOFF_NAME := darter_rsp_100
RELEASE_DIR := $(BUILD)/flow/final
SIGNOFF_REPORT := $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LEF := $(SRAM_KIT)/lef/$(SRAM).lef
export SRAM_LIB := $(FLOW_DIR)/views/$(SRAM)_TT_1p8V_25C.lib
export NETLIST := $(SYNTH_DIR)/darter_rsp.v
export THREADS NUM_BFLY RTL SDC SYNTH_DIR FLOW_DIR

.PHONY: synth floorplan scan spares gpl stitch repair place congestion pictures
.PHONY: ci-flow ci ci-layout ci-signoff ci-spares check-floorplan early bench model clean-flow FORCE
.PHONY: signoff own-checks scan-shift xcheck

# SRAM VIEW
# The kit's view limits the address and mask pins to 0.04 ns of transition, which no sky130hd cell meets at
# ss. The flow reads a copy without that limit, and sign-off lists the pins under [[timing.macro_pin]].
$(SRAM_LIB): $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed -e '/^ *max_transition *: *0\.04 *;/d' $< > $@

# STAMPS
# Each stage's stamp holds the sha256 of its inputs and of the stamp before it, and is rewritten only when
# that changes, so a stage is redone on a change of content, never of a date.
FLOOR_SCRIPTS := flow/config.tcl flow/setup.tcl flow/timing.tcl flow/floorplan.tcl flow/macros.tcl \
    flow/taps.tcl flow/pins.tcl flow/pin_places.tcl flow/pdn.tcl

$(STAMPS)/synth.sum: $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ tools/synth.tcl $(RTL) $(SDC) $(SRAM_LIB) NUM_BFLY=$(NUM_BFLY)
$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	@scripts/stamp.sh $@ $< $(FLOOR_SCRIPTS)
$(STAMPS)/scan.sum: $(STAMPS)/floorplan.sum FORCE
	@scripts/stamp.sh $@ $< flow/scan_swap.tcl
$(STAMPS)/spares.sum: $(STAMPS)/scan.sum FORCE
	@scripts/stamp.sh $@ $< flow/spares.tcl
$(STAMPS)/gpl.sum: $(STAMPS)/spares.sum FORCE
	@scripts/stamp.sh $@ $< flow/global_place.tcl
$(STAMPS)/stitch.sum: $(STAMPS)/gpl.sum FORCE
	@scripts/stamp.sh $@ $< flow/scan_stitch.tcl
$(STAMPS)/repair.sum: $(STAMPS)/stitch.sum FORCE
	@scripts/stamp.sh $@ $< flow/repair.tcl
$(STAMPS)/place.sum: $(STAMPS)/repair.sum FORCE
	@scripts/stamp.sh $@ $< flow/detail_place.tcl
$(STAMPS)/congestion.sum: $(STAMPS)/place.sum FORCE
	@scripts/stamp.sh $@ $< flow/congestion.tcl
$(STAMPS)/pictures.sum: $(STAMPS)/place.sum FORCE
	@scripts/stamp.sh $@ $< flow/picture.tcl

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTHESIS) 2>&1 | tee $(LOGS)/synth.log
	scripts/cell_counts.sh $@ > $(SYNTH_DIR)/cell_counts.txt

synth: $(NETLIST)

# LAYOUT
$(DB)/1_floorplan.odb: $(STAMPS)/floorplan.sum | $(NETLIST)
	mkdir -p $(LOGS)
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(DB)/2_scan_swap.odb: $(STAMPS)/scan.sum | $(DB)/1_floorplan.odb
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan_swap.log

$(DB)/2_spares.odb: $(STAMPS)/spares.sum | $(DB)/2_scan_swap.odb
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOGS)/2_spares.log

$(DB)/3_global_place.odb: $(STAMPS)/gpl.sum | $(DB)/2_spares.odb
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_global_place.log

$(DB)/4_scan_stitch.odb: $(STAMPS)/stitch.sum | $(DB)/3_global_place.odb
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/4_scan_stitch.log

$(DB)/5_repair.odb: $(STAMPS)/repair.sum | $(DB)/4_scan_stitch.odb
	$(LAYOUT) flow/repair.tcl 2>&1 | tee $(LOGS)/5_repair.log

$(DB)/6_detail_place.odb: $(STAMPS)/place.sum | $(DB)/5_repair.odb
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(LOGS)/6_detail_place.log

$(REPORTS)/congestion.txt: $(STAMPS)/congestion.sum | $(DB)/6_detail_place.odb
	$(LAYOUT) flow/congestion.tcl 2>&1 | tee $(LOGS)/7_congestion.log

$(PICTURES)/placed.png: $(STAMPS)/pictures.sum | $(DB)/6_detail_place.odb
	mkdir -p $(PICTURES)
	$(PICTURE) flow/picture.tcl 2>&1 | tee $(LOGS)/8_picture.log

floorplan: $(DB)/1_floorplan.odb
scan: $(DB)/2_scan_swap.odb
spares: $(DB)/2_spares.odb
gpl: $(DB)/3_global_place.odb
stitch: $(DB)/4_scan_stitch.odb
repair: $(DB)/5_repair.odb
place: $(DB)/6_detail_place.odb
congestion: $(REPORTS)/congestion.txt
pictures: $(PICTURES)/placed.png

# CI
# The flow through global placement. Its scripts stop on a constraint that matches nothing or an
# unconstrained endpoint, and on a macro out of place or a supply pin off its grid.
ci-flow: gpl

# The sign-off checks on the sources take most of the time, mutants above all, so they run beside the
# layout checks, each with its own share of the machine.
CI_SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) > $(THREADS) + 2 ? $$(nproc) - $(THREADS) : 2 )))

ci:
	$(MAKE) -j2 --output-sync=target ci-signoff ci-layout

# The bench runs again with its clock-gate probes, which sign-off's own bench runs leave out because they
# reach inside the design.
ci-layout: bench ci-flow check-floorplan ci-spares ci-dropin early equivalence

# Sign-off checks that need only the sources: the lock, the design description, the bench on the RTL,
# coverage and mutants.
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci \
	    -j $(CI_SIGNOFF_JOBS)

# The placed layout and the flow settings against the floorplan and scan targets of the specification.
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(DB)/1_floorplan.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/config.tcl \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(DB)/6_detail_place.def CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/config.tcl \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The spare cells of the placed layout.
ci-spares: place
	$(MAKE) check-spares SPARE_DEF=$(DB)/6_detail_place.def

EARLY_DEF ?= $(DB)/6_detail_place.def
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

# SIGN-OFF
# Everything from the sources to the GDS and the hand-off views, the whole sign-off run and the own checks.
# The own checks all run, and report, even when the sign-off run or one of them fails. SIGNOFF_ARGS takes
# --record after a change that moves the recorded figures.
SIGNOFF_ARGS ?=
signoff: gds synth handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks: bench check-floorplan check-spares check-dropin check-clocks check-hold-share idle-ratio scan-shift xcheck \
    equivalence-final check-handoff

scan-shift: gds
	scripts/scan_shift.sh $(RELEASE_DIR)/darter_rsp.v --build $(BUILD)/scan/final

xcheck:
	tools/xcheck.sh --build $(abspath $(BUILD))/xcheck/run

# VERIFICATION
bench:
	scripts/run_bench.sh

model:
	python3 model/schedule.py --check
	python3 model/gen_vectors.py --out tests/cases

clean-flow:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(LOGS) $(DB) $(REPORTS) $(PICTURES) $(FLOW_DIR)/views

FORCE:

include tools/equivalence.mk
include flow/back.mk
include mk/dropin.mk
include flow/handoff.mk
include mk/checks.mk
