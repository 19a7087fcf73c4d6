# PIN ORDER CHECK
# Pin edges and the order of pins along each edge of a layout against an earlier release's: release 2.0's for
# the compact outline, release 3.2's for the short one. Each reference was written by scripts/pin_order.py
# from that release's routed DEF. Both outlines place their pins by region, so their coordinates differ from
# the reference's and are not compared.
ifeq ($(OUTLINE),short)
PIN_ORDER_REFERENCE := tests/cases/release_3_2_pin_order.txt
else
PIN_ORDER_REFERENCE := tests/cases/release_2_0_pin_order.txt
endif
PIN_ORDER_DEF ?= $(RELEASE_DIR)/$(TOP).def

.PHONY: check-pin-order check-pin-order-negative

check-pin-order:
	mkdir -p $(CHECK_DIR)
	python3 scripts/pin_order.py check --def $(PIN_ORDER_DEF) --reference $(PIN_ORDER_REFERENCE) 2>&1 \
	    | tee $(CHECK_DIR)/check_pin_order.log

# The check on damaged copies of a layout: two neighbouring north pins swapped, two west pins swapped, a pin on
# another edge, a pin removed, no pins, and a pin entry that cannot be parsed.
check-pin-order-negative:
	tests/pin_order/negative.sh $(PIN_ORDER_DEF) $(PIN_ORDER_REFERENCE) $(OUT)/pin_order_negative

# CI holds the placed layout to the reference.
.PHONY: ci-pin-order
ci-pin-order: place
	$(MAKE) check-pin-order check-pin-order-negative PIN_ORDER_DEF=$(DB)/6_detail_place.def
