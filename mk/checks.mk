# OWN LAYOUT CHECKS
# Clock trees, hold-buffer share and idle power ratio of the final layout. Each reads what the flow has
# left in build/flow and never starts a flow stage.
CHECK_DIR := $(OUT)/power
CHECK_THREADS ?= 4
FINAL_LAYOUT := $(RELEASE_DIR)

.PHONY: check-clocks check-hold-share idle-ratio

check-clocks:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FINAL_LAYOUT)/$(TOP).def CHECK_SPEF=$(FINAL_LAYOUT)/$(TOP)_CORNER.spef \
	    CHECK_OUTLINE=$(OUTLINE_SETTINGS) CHECK_THREADS=$(CHECK_THREADS) openroad -exit -no_init -no_splash scripts/check_clocks.tcl 2>&1 \
	    | tee $(CHECK_DIR)/check_clocks.log

# Hold buffers are counted against the layout of the clock-tree balance, before any hold repair.
HOLD_BEFORE_DEF ?= $(FLOW_DIR)/cts/8_cts_balance.def

check-hold-share:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FINAL_LAYOUT)/$(TOP).def CHECK_BEFORE_DEF=$(HOLD_BEFORE_DEF) \
	    openroad -exit -no_init -no_splash scripts/check_hold_share.tcl 2>&1 | tee $(CHECK_DIR)/check_hold_share.log

# The bench drives the final netlist. The standard-cell bounds are the outline's.
idle-ratio:
	mkdir -p $(CHECK_DIR)
	POWER_FINAL=$(FINAL_LAYOUT) POWER_BUILD=$(CHECK_DIR) POWER_THREADS=$(CHECK_THREADS) POWER_SETTINGS=$(OUTLINE_SETTINGS) \
	    scripts/idle_ratio.sh 2>&1 | tee $(CHECK_DIR)/idle_ratio.log

# POWER AT A STAGE
# The idle check's windows on the placed (POWER_STAGE=place), clock-tree (POWER_STAGE=cts) or resized
# (POWER_STAGE=sizing) database,
# which have no routing, with the wires estimated from placement. A report for judging a change at the
# stage where it shows: the figures are printed whatever the bounds say, and a run that gives none fails.
POWER_STAGE ?= place
STAGE_POWER_DIR := $(OUT)/stage_$(POWER_STAGE)
STAGE_DB_place := $(DB)/6_detail_place.odb
STAGE_DB_cts := $(FLOW_DIR)/cts/9_post_cts.odb
STAGE_DB_sizing := $(FLOW_DIR)/cts/9_sizing.odb

.PHONY: stage-power stage-breakdown
stage-power:
	mkdir -p $(STAGE_POWER_DIR)
	test -r "$(STAGE_DB_$(POWER_STAGE))" || { echo "no database for POWER_STAGE=$(POWER_STAGE)"; exit 1; }
	STAGE_DB=$(STAGE_DB_$(POWER_STAGE)) STAGE_OUT=$(STAGE_POWER_DIR)/views \
	    $(LAYOUT) scripts/stage_views.tcl > $(STAGE_POWER_DIR)/views.log 2>&1
	-POWER_FINAL=$(STAGE_POWER_DIR)/views POWER_BUILD=$(STAGE_POWER_DIR) POWER_THREADS=$(CHECK_THREADS) \
	    POWER_SETTINGS=$(OUTLINE_SETTINGS) scripts/idle_ratio.sh > $(STAGE_POWER_DIR)/idle_ratio.log 2>&1
	grep -E '^(idle|load|window) ' $(STAGE_POWER_DIR)/idle_ratio.log
	grep -qE '^load +[0-9.]+ +[0-9.]+$$' $(STAGE_POWER_DIR)/idle_ratio.log

stage-breakdown:
	$(MAKE) power-breakdown FINAL_LAYOUT=$(STAGE_POWER_DIR)/views CHECK_DIR=$(STAGE_POWER_DIR) \
	    BREAKDOWN_DIR=$(STAGE_POWER_DIR)/breakdown

# POWER BREAKDOWN
# Splits the idle ratio's standard-cell power by clock branch, register group and unit, and then the held
# write path, the balance's delay cells and the logic behind dout1 in power_detail.rpt. It reads the
# activity that idle-ratio left in build/power and never simulates, so idle-ratio is run first. Layouts
# without held write registers (releases 2.0 and 3.0) take HELD_WRITE=no.
BREAKDOWN_DIR := $(OUT)/breakdown
GATE_CANDIDATES ?=
HELD_WRITE ?= yes

.PHONY: power-breakdown

power-breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	POWER_LEFS="$(CHECK_LEFS)" POWER_SDC=$(SDC) POWER_SCOPE=darter_power_top/bench/dut \
	    POWER_CELL_LIB=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	    POWER_SRAM_LIB=$(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	    POWER_DEF=$(FINAL_LAYOUT)/$(TOP).def POWER_SPEF=$(FINAL_LAYOUT)/$(TOP)_tt.spef \
	    POWER_IDLE_SAIF=$(CHECK_DIR)/idle.saif POWER_LOAD_SAIF=$(CHECK_DIR)/load.saif \
	    POWER_REPORT_DIR=$(BREAKDOWN_DIR) POWER_THREADS=$(CHECK_THREADS) POWER_GATE_CANDIDATES="$(GATE_CANDIDATES)" \
	    POWER_HELD_WRITE=$(HELD_WRITE) \
	    openroad -exit -no_init -no_splash scripts/power_breakdown.tcl 2>&1 | tee $(BREAKDOWN_DIR)/power_breakdown.log

# SPARE CELLS
# The grid, kit, ties and reach of the spare cells on a layout (Darter-RSP specification, section Spare cells).
# SPARE_DEF names another layout, and SPARES_USED the spares that an ECO has taken.
SPARE_DEF ?= $(FINAL_LAYOUT)/$(TOP).def
SPARES_USED ?=

.PHONY: check-spares
check-spares:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(SPARE_DEF) CHECK_USED="$(SPARES_USED)" \
	    openroad -exit -no_init -no_splash scripts/check_spares.tcl 2>&1 | tee $(CHECK_DIR)/check_spares.log

# PATH CLASSES
# Worst setup slack at ss of each path class of the 100 MHz grade on the final layout. A report, not a check.
.PHONY: path-classes
path-classes:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FINAL_LAYOUT)/$(TOP).def CHECK_SPEF=$(FINAL_LAYOUT)/$(TOP)_ss.spef \
	    SRAM_LIB=$(SRAM_LIB) openroad -exit -no_init -no_splash scripts/path_classes.tcl 2>&1 \
	    | tee $(CHECK_DIR)/path_classes.log

# The same classes on the placed layout, with placement wires and ideal clocks, before the tree and routing.
.PHONY: path-classes-placed
path-classes-placed: place
	mkdir -p $(REPORTS)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(DB)/6_detail_place.def CHECK_SPEF=placement \
	    SRAM_LIB=$(SRAM_LIB) openroad -exit -no_init -no_splash scripts/path_classes.tcl 2>&1 \
	    | tee $(REPORTS)/path_classes_placed.txt
