SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

THREADS ?= 8
NUM_BFLY ?= 2
RTL ?= $(sort $(wildcard rtl/*.v))
SDC ?= constraints/func.sdc

# OUTLINE
# Three outlines: the mission's 4:3 outline of release 2.0 and the compact outline of release 3.0 lay out one
# synthesized netlist of the 128-bin configuration, and the short outline of release 4.0 lays out the 64-bin
# configuration (DARTER_SHORT_RANGE), with its own top, SRAM and synthesis. Each has its own settings file
# (flow/outline_NAME.tcl), build folder, design description and sign-off configuration.
# OUTLINE=eco is release 2.3: the mission outline's routed layout of release 2.2 changed by an ECO into the
# patched copy of the sources (mk/eco.mk).
OUTLINE ?= mission
BUILD := build
# SIGNOFF_80 runs the bench, coverage and mutants of the same sources at the required 80 MHz clocks, and
# BENCH_PERIODS are the clk_core periods of make bench and make extra. The short-range part is specified at
# the 100 MHz grade only.
ifeq ($(OUTLINE),mission)
OUT := $(BUILD)
SIGNOFF_NAME := darter_rsp_100
BENCH_PERIODS := 10 12.5
SIGNOFF_80 := signoff/darter_rsp.toml
else ifeq ($(OUTLINE),compact)
OUT := $(BUILD)/compact
SIGNOFF_NAME := darter_rsp_compact
BENCH_PERIODS := 10 12.5
SIGNOFF_80 := signoff/darter_rsp.toml
else ifeq ($(OUTLINE),short)
OUT := $(BUILD)/short
SIGNOFF_NAME := darter_rsp_short
BENCH_PERIODS := 10
SIGNOFF_80 :=
else ifeq ($(OUTLINE),eco)
OUT := $(BUILD)/eco
SIGNOFF_NAME := darter_rsp_eco
BENCH_PERIODS := 10 12.5
SIGNOFF_80 := signoff/darter_rsp_eco_80.toml
else
$(error OUTLINE is mission, compact, short or eco, not $(OUTLINE))
endif
ifeq ($(OUTLINE),short)
export DESIGN := designs/darter_rsp_short.json
export TOP := darter_rsp_short
export RTL_DEFINES := DARTER_SHORT_RANGE
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SYNTH_DIR := $(OUT)/synth
else ifeq ($(OUTLINE),eco)
export DESIGN := designs/darter_rsp_eco.json
export TOP := darter_rsp
export RTL_DEFINES :=
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_DIR := $(OUT)/synth
ECO_SRC := $(OUT)/src
RTL := $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))
ECO_EXTRA_TESTS := near_range_cap near_range_fab_reset
BENCH_SOURCES := $(ECO_SRC)/applied
BENCH_ENV := RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb EXTRA_DIR=$(ECO_SRC)/tests/extra \
    EXTRA_TESTS="$(ECO_EXTRA_TESTS)"
else
export DESIGN := design.json
export TOP := darter_rsp
export RTL_DEFINES :=
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SYNTH_DIR := $(BUILD)/synth
endif
OUTLINE_SETTINGS := flow/outline_$(OUTLINE).tcl
FLOW_DIR := $(OUT)/flow
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs
DB := $(FLOW_DIR)/db
REPORTS := $(FLOW_DIR)/reports
PICTURES := $(FLOW_DIR)/pictures

include tools/flow.mk

# RELEASE
# Release 2.0 on the mission's outline and release 3.0 on the compact one are signed off from the sources as
# they stand.
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
RELEASE_DIR := $(FLOW_DIR)/final
SIGNOFF_REPORT := $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json

# KIT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SRAM_LEF := $(SRAM_KIT)/lef/$(SRAM).lef
export SRAM_LIB := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export THREADS NUM_BFLY RTL SDC SYNTH_DIR FLOW_DIR OUTLINE SRAM

.PHONY: synth floorplan scan spares gpl stitch repair place congestion pictures
.PHONY: ci-flow ci ci-eco ci-bench-three ci-layout ci-outline ci-signoff ci-signoff-80 ci-signoff-short ci-spares ci-pins check-floorplan early bench extra extra-negative model clean-flow FORCE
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
# Synthesis is shared by both outlines, so its stamp stands beside the netlist.
FLOOR_SCRIPTS := flow/config.tcl $(OUTLINE_SETTINGS) flow/setup.tcl flow/timing.tcl flow/floorplan.tcl \
    flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/pin_places.tcl flow/pin_regions.tcl flow/pdn.tcl
SYNTH_STAMP := $(SYNTH_DIR)/synth.sum

$(SYNTH_STAMP): $(SRAM_LIB) FORCE
	@scripts/stamp.sh $@ tools/synth.tcl $(RTL) $(SDC) $(SRAM_LIB) NUM_BFLY=$(NUM_BFLY) TOP=$(TOP) $(addprefix DEFINE=,$(RTL_DEFINES))
$(STAMPS)/floorplan.sum: $(SYNTH_STAMP) FORCE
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
$(NETLIST): $(SYNTH_STAMP)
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

# CI lays out the three outlines side by side, each on THREADS cores, and the sign-off checks on the sources,
# mutants above all, take the rest of the machine in three chains: the 100 MHz configuration, the 80 MHz one
# and the 64-bin one.
CI_SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) > 2 * $(THREADS) + 6 ? ($$(nproc) - 2 * $(THREADS)) / 3 + 1 : 2 )))

# The extra bench's negative runs build one bench after another for about half an hour, so they run in
# three parts beside the other parts and not after the sign-off checks.
ci:
	$(MAKE) -j8 --output-sync=target ci-signoff ci-signoff-80 ci-signoff-short ci-layout extra-negative ci-eco \
	    ci-bench-three

# Sign-off's bench, coverage and mutants elaborate the synthesized count of two butterflies only, so the bench of
# both range-bin counts runs again on the RTL with three.
ci-bench-three:
	$(MAKE) bench NUM_BFLY=3
	$(MAKE) bench OUTLINE=short NUM_BFLY=3

# Release 2.3: the cone extractor on its small cases, the patch applied to a copy and synthesized, the lock,
# design description and bench of the patched copy at both grades' clocks, and the early check on its
# synthesized netlist.
ci-eco:
	tests/eco/negative.sh $(BUILD)/eco_cones
	$(MAKE) synth OUTLINE=eco THREADS=$(THREADS)
	$(SIGNOFF) run signoff/darter_rsp_eco.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco -j 2
	$(SIGNOFF) run signoff/darter_rsp_eco_80.toml --only lock,design,bench --out $(BUILD)/signoff/ci_eco_80 -j 2
	$(SIGNOFF) run signoff/darter_rsp_eco.toml --early $(BUILD)/eco/synth/$(TOP).v

# The benches of both configurations run again with their clock-gate probes, which sign-off's own bench runs
# leave out because they reach inside the design.
ci-layout: bench extra synth
	$(MAKE) bench extra OUTLINE=short
	$(MAKE) -j3 --output-sync=target ci-outline-mission ci-outline-compact ci-outline-short

ci-outline-%:
	$(MAKE) ci-outline OUTLINE=$*

ci-outline: ci-flow check-floorplan ci-spares ci-pins early equivalence

# Sign-off checks that need only the sources: the lock, the design description, the bench on the RTL,
# coverage and mutants of both configurations, and the compact outline's configuration with its own lock and
# design checks. ci-signoff-80 runs the 128-bin one's again at the required 80 MHz clocks.
ci-signoff:
	$(SIGNOFF) run signoff/darter_rsp_100.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci \
	    -j $(CI_SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/darter_rsp_compact.toml --only lock,design --out $(BUILD)/signoff/ci_compact

ci-signoff-80:
	$(SIGNOFF) run signoff/darter_rsp.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_80 -j $(CI_SIGNOFF_JOBS)

ci-signoff-short:
	$(SIGNOFF) run signoff/darter_rsp_short.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_short \
	    -j $(CI_SIGNOFF_JOBS)

# The placed layout and the flow settings against the floorplan and scan targets of the specification.
CHECK_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
FLOORPLAN_CHECK_ENV := CHECK_LEFS="$(CHECK_LEFS)" CHECK_SETTINGS=flow/config.tcl CHECK_OUTLINE=$(OUTLINE_SETTINGS) \
    CHECK_SRAM=$(SRAM)
check-floorplan: place
	CHECK_STAGE=floorplan CHECK_DEF=$(DB)/1_floorplan.def $(FLOORPLAN_CHECK_ENV) \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DEF=$(DB)/6_detail_place.def $(FLOORPLAN_CHECK_ENV) \
	    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# The spare cells of the placed layout.
ci-spares: place
	$(MAKE) check-spares SPARE_DEF=$(DB)/6_detail_place.def

# The pins of the placed layout: the drop-in check on the mission's outline, the pin order on the compact one.
ifneq ($(filter $(OUTLINE),mission eco),)
PIN_CHECK := check-dropin
ci-pins: ci-dropin
else
PIN_CHECK := check-pin-order
ci-pins: ci-pin-order
endif

EARLY_DEF ?= $(DB)/6_detail_place.def
early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

# SIGN-OFF
# Everything from the sources to the GDS and the hand-off views, the whole sign-off run and the own checks.
# The own checks all run, and report, even when the sign-off run or one of them fails. SIGNOFF_ARGS takes
# --record after a change that moves the recorded figures.
SIGNOFF_ARGS ?=
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
signoff: gds synth handoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(if $(SIGNOFF_80),$(SIGNOFF) run $(SIGNOFF_80) --only $(FUNCTION_CHECKS) -j $(THREADS) || status=1;) \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

ifeq ($(OUTLINE),eco)
# Release 2.3 has no floorplan or placement of its own: the frozen-layout check of sign-off holds its outline
# and places to release 2.2's, whose floorplan check stands.
own-checks: bench extra check-spares $(PIN_CHECK) check-clocks check-hold-share idle-ratio scan-shift xcheck \
    equivalence-final check-handoff
else
own-checks: bench extra check-floorplan check-spares $(PIN_CHECK) check-clocks check-hold-share idle-ratio scan-shift xcheck \
    equivalence-final check-handoff
endif

scan-shift: gds
	SCAN_THREADS=$(THREADS) scripts/scan_shift.sh $(RELEASE_DIR)/$(TOP).v --chains $(REPORTS)/scan_chains.txt --build $(OUT)/scan/final

xcheck:
	tools/xcheck.sh --build $(abspath $(BUILD))/xcheck/run

# VERIFICATION
# NUM_BFLY=3 runs the bench on the RTL with three butterflies, in a folder of its own.
bench: $(BENCH_SOURCES)
	BENCH_BUILD=$(OUT)/bench$(if $(filter-out 2,$(NUM_BFLY)),_bfly$(NUM_BFLY)) PERIODS="$(BENCH_PERIODS)" $(BENCH_ENV) \
	    scripts/run_bench.sh

# The extra bench, built with the port gate probes and again as sign-off's coverage and mutant runs build it.
extra: $(BENCH_SOURCES)
	EXTRA_BUILD=$(OUT)/extra PERIODS="$(BENCH_PERIODS)" $(BENCH_ENV) scripts/run_extra.sh

# The port gate probes and the extra bench on damaged copies of the bank and of ingress, each of which must
# fail, in three parts that make can run side by side.
extra-negative: extra-negative-1 extra-negative-2 extra-negative-3

extra-negative-%:
	NEGATIVE_PART=$*/3 tests/extra/negative.sh $(BUILD)/negative/$*

# The schedule check covers both range-bin counts, and the float check both sizes against a floating-point FFT
# and CFAR. Both configurations' vectors and the near-range gate's cases of release 2.3 are written again; git
# diff shows any change.
model:
	OMP_NUM_THREADS=1 python3 model/schedule.py --check
	OMP_NUM_THREADS=1 python3 model/float_check.py
	OMP_NUM_THREADS=1 python3 model/gen_vectors.py --out tests/cases
	OMP_NUM_THREADS=1 python3 model/gen_vectors.py --range-bins 64 --out tests/cases/short
	OMP_NUM_THREADS=1 python3 model/gen_vectors.py --near-range --out tests/cases/near_range

clean-flow:
	rm -rf $(SYNTH_DIR) $(STAMPS) $(LOGS) $(DB) $(REPORTS) $(PICTURES) $(FLOW_DIR)/views

FORCE:

include tools/equivalence.mk
include tools/release_equivalence.mk
include flow/back.mk
include mk/dropin.mk
include mk/pin_order.mk
include flow/handoff.mk
include mk/checks.mk
ifeq ($(OUTLINE),eco)
include mk/eco.mk
endif
