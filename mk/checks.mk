# OWN LAYOUT CHECKS
# Clock trees, hold-buffer share and idle power ratio of the final layout. Each reads what the flow has
# left in build/flow and never starts a flow stage.
CHECK_DIR := $(BUILD)/power
CHECK_THREADS ?= 4
FINAL_LAYOUT := $(FLOW_DIR)/final

.PHONY: check-clocks check-hold-share idle-ratio

check-clocks:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FINAL_LAYOUT)/darter_rsp.def CHECK_SPEF=$(FINAL_LAYOUT)/darter_rsp_CORNER.spef \
	    CHECK_THREADS=$(CHECK_THREADS) openroad -exit -no_init -no_splash scripts/check_clocks.tcl 2>&1 \
	    | tee $(CHECK_DIR)/check_clocks.log

check-hold-share:
	mkdir -p $(CHECK_DIR)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(FINAL_LAYOUT)/darter_rsp.def CHECK_BEFORE_DEF=$(FLOW_DIR)/cts/8_cts_balance.def \
	    openroad -exit -no_init -no_splash scripts/check_hold_share.tcl 2>&1 | tee $(CHECK_DIR)/check_hold_share.log

idle-ratio:
	mkdir -p $(CHECK_DIR)
	POWER_THREADS=$(CHECK_THREADS) scripts/idle_ratio.sh 2>&1 | tee $(CHECK_DIR)/idle_ratio.log
