# METAL ECO OF RELEASE 1.2.1
# Release 1.2.1 is release 1.2's routed database with the CAPPED interrupt built from spare cells. The
# sources and scripts of release 1.2 stay as they are and rebuild its layout, whose DEF must match the
# release record. The changed RTL and bench are a patch applied to a copy of the sources, and the ECO is
# a script on the routed database that changes metal and vias only.
ECO_PATCH := eco/capped_irq.patch
ECO_SCRIPT := eco/capped_irq.tcl
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(SOURCE_ROOT)
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_FINAL_DIR := $(RELEASE_DIR)
ECO_COPIED := rtl tb model scripts tests tools constraints design.json
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
BASE_DEF_SHA256 := eedeab37ece15b8a0a0927cacc56d0061a8e6eb17f32bedb1d845b462f840a3b

SIGNOFF_REPORT := $(BUILD)/signoff/darter_rsp_eco/report.json

.PHONY: eco-src eco-synth release-sources base-check eco eco-final eco-gds release-gds eco-compare eco-spares

# PATCHED SOURCES
# design.json of the copy names the copy's files, so that sign-off reads the patched RTL and bench.
$(STAMPS)/eco_src.sum: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f | sort)

$(ECO_BUILD)/design.json: $(STAMPS)/eco_src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [p + f for f in d["bench"]["data"]]; d["model"] = p + d["model"]; \
	    json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC) $@.new
	mv $@.new $@

eco-src: $(ECO_BUILD)/design.json

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equiv compares the routed netlist with this one; the layout keeps release 1.2's netlist.
$(STAMPS)/eco_synth.sum: $(STAMPS)/eco_src.sum FORCE
	@scripts/stamp.sh $@ $< tools/synth.tcl $(SDC) $(SRAM_LIB) NUM_BFLY=$(NUM_BFLY)

$(ECO_SYNTH_DIR)/darter_rsp.v: $(STAMPS)/eco_synth.sum | $(ECO_BUILD)/design.json
	mkdir -p $(ECO_SYNTH_DIR) $(LOGS)
	RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTHESIS) 2>&1 | tee $(LOGS)/eco_synth.log

eco-synth: $(ECO_SYNTH_DIR)/darter_rsp.v

# What sign-off reads besides the layout: the patched sources and their synthesis.
release-sources: eco-src eco-synth

# BASE LAYOUT
# The routed database of release 1.2, rebuilt from these sources, must be the released one.
$(ECO_BUILD)/base.ok: $(STAMPS)/gds.sum | $(FINAL_DIR)/darter_rsp.gds
	mkdir -p $(@D)
	sha=$$(sha256sum $(FINAL_DIR)/darter_rsp.def | cut -d ' ' -f 1); \
	if [ "$$sha" != "$(BASE_DEF_SHA256)" ]; then \
	    echo "base layout: DEF sha256 $$sha, release 1.2 has $(BASE_DEF_SHA256)" >&2; exit 1; \
	fi; \
	echo "base layout $(FINAL_DIR)/darter_rsp.def sha256 $$sha, release 1.2" > $@

base-check: $(ECO_BUILD)/base.ok

# ECO
$(STAMPS)/metal_eco.sum: $(STAMPS)/gds.sum FORCE
	@scripts/stamp.sh $@ $< $(ECO_SCRIPT)
$(STAMPS)/eco_final.sum: $(STAMPS)/metal_eco.sum FORCE
	@scripts/stamp.sh $@ $< flow/final.tcl
$(STAMPS)/eco_gds.sum: $(STAMPS)/eco_final.sum FORCE
	@scripts/stamp.sh $@ $< scripts/merge_gds.py

$(ECO_FLOW_DIR)/eco/11_eco.odb: $(STAMPS)/metal_eco.sum | $(ECO_BUILD)/base.ok
	mkdir -p $(@D) $(LOGS)
	ECO_FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) $(ECO_SCRIPT) 2>&1 | tee $(LOGS)/15_eco_capped.log

$(ECO_FINAL_DIR)/darter_rsp.def: $(STAMPS)/eco_final.sum | $(ECO_FLOW_DIR)/eco/11_eco.odb
	mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW_DIR) $(LAYOUT) flow/final.tcl 2>&1 | tee $(LOGS)/16_eco_final.log

$(ECO_FINAL_DIR)/darter_rsp.gds: $(STAMPS)/eco_gds.sum | $(ECO_FINAL_DIR)/darter_rsp.def
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_FINAL_DIR)/darter_rsp.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_ANTENNA_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) \
		--top darter_rsp --out $@ 2>&1 | tee $(LOGS)/17_eco_gds.log

eco: $(ECO_FLOW_DIR)/eco/11_eco.odb
eco-final: $(ECO_FINAL_DIR)/darter_rsp.def
eco-gds: $(ECO_FINAL_DIR)/darter_rsp.gds
release-gds: eco-gds

# CHECKS OF THE ECO
# Both layouts layer by layer and cell by cell: nothing below the first metal, no cell and no wire of an
# untouched net may differ.
ECO_CHECK_DIR := $(BUILD)/eco_check

eco-compare: eco-gds
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/compare_def.py --base $(FINAL_DIR)/darter_rsp.def --new $(ECO_FINAL_DIR)/darter_rsp.def \
	    --touched $(ECO_FLOW_DIR)/eco/touched_nets.txt --out $(ECO_CHECK_DIR)/def_compare.txt
	$(KLAYOUT_PYTHON) scripts/compare_gds.py --base $(FINAL_DIR)/darter_rsp.gds --new $(ECO_FINAL_DIR)/darter_rsp.gds \
	    --top darter_rsp --out $(ECO_CHECK_DIR)/gds_compare.csv

# The spare cells, with those that the ECO has taken.
eco-spares: eco-final
	$(MAKE) check-spares SPARE_DEF=$(ECO_FINAL_DIR)/darter_rsp.def \
	    SPARES_USED="$$(tr '\n' ' ' < $(ECO_FLOW_DIR)/eco/spares_used.txt)"
