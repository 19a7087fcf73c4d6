# DROP-IN CHECK
# Outline, pins in file order, bank places and spare cells of a layout against release 1.2.1's, and release
# 2.3's against release 2.2's. Each reference was written by scripts/dropin.py from that release's routed
# DEF, and flow/pin_places.tcl by scripts/pin_places.py from release 1.2.1's.
ifeq ($(OUTLINE),eco)
DROPIN_REFERENCE := tests/cases/release_2_2_outline.txt
else
DROPIN_REFERENCE := tests/cases/release_1_2_1_outline.txt
endif
DROPIN_DEF ?= $(RELEASE_DIR)/$(TOP).def

.PHONY: check-dropin check-dropin-negative ci-dropin

check-dropin:
	mkdir -p $(CHECK_DIR)
	python3 scripts/dropin.py check --def $(DROPIN_DEF) --reference $(DROPIN_REFERENCE) 2>&1 \
	    | tee $(CHECK_DIR)/check_dropin.log

# The check on damaged copies of a layout: a moved pin, two pins swapped, a wider die, a moved bank and
# spare cell, and no pins.
check-dropin-negative:
	tests/dropin/negative.sh $(DROPIN_DEF) $(DROPIN_REFERENCE) $(OUT)/dropin_negative

# CI holds the placed layout to the reference.
ci-dropin: place
	$(MAKE) check-dropin check-dropin-negative DROPIN_DEF=$(DB)/6_detail_place.def
