# RELEASE EQUIVALENCE
# The 128-bin netlist of the sources against release 2.2's, each synthesized by the tools/synth.tcl of its own
# commit. Both netlists keep every register under its RTL name, so eqcheck pairs them register by register.
RELEASE_COMMIT ?= c7ee3f1
RELEASE_EQ_DIR := $(BUILD)/release_equivalence
RELEASE_SOURCE := $(RELEASE_EQ_DIR)/source
RELEASE_NETLIST := $(RELEASE_EQ_DIR)/release/darter_rsp.v
RELEASE_PROOF_DIR := $(RELEASE_EQ_DIR)/proof
RELEASE_WALL_SECONDS ?= 900

.PHONY: release-equivalence release-equivalence-negative

$(RELEASE_NETLIST): $(SRAM_LIB)
	rm -rf $(RELEASE_SOURCE) $(@D)
	mkdir -p $(RELEASE_SOURCE) $(@D)
	git archive $(RELEASE_COMMIT) rtl constraints tools/synth.tcl | tar -x -C $(RELEASE_SOURCE)
	cd $(RELEASE_SOURCE) && RTL="$$(ls rtl/*.v)" SDC=constraints/func.sdc SYNTH_DIR=$(abspath $(@D)) \
	    SRAM_LIB=$(abspath $(SRAM_LIB)) gatesyn tools/synth.tcl > $(abspath $(@D))/synth.log 2>&1

# The job compares the two netlists with the kit's cells and the SRAM view at their pins.
$(RELEASE_PROOF_DIR)/job.yaml: $(SRAM_LIB)
	mkdir -p $(@D)
	{ \
	    echo "input_paths: ['in/release.v', 'in/sources.v']"; \
	    echo "verilog_design1_top: 'darter_rsp'"; \
	    echo "verilog_design2_top: 'darter_rsp'"; \
	    echo "liberty_files: ['$$(readlink -f $(CELL_LIB))', '$$(readlink -f $(SRAM_LIB))']"; \
	    echo "registers: paired"; \
	    echo "clock: [clk_core, clk_fab, clk_adc, clk_scan]"; \
	    echo "control_rule: off"; \
	    echo "threads: $(THREADS)"; \
	    echo "budget_wall_s: $(RELEASE_WALL_SECONDS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: eqcheck.log"; \
	} > $@

# Only exit 0 passes. The netlists are also compared as text, which tells whether synthesis changed at all.
$(RELEASE_EQ_DIR)/pass: $(RELEASE_NETLIST) $(NETLIST) $(RELEASE_PROOF_DIR)/job.yaml
	test "$(TOP)" = darter_rsp
	rm -f $@
	mkdir -p $(RELEASE_PROOF_DIR)/in
	cp $(RELEASE_NETLIST) $(RELEASE_PROOF_DIR)/in/release.v
	cp $(NETLIST) $(RELEASE_PROOF_DIR)/in/sources.v
	cd "$$(readlink -f $(RELEASE_PROOF_DIR))" && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.out
	if cmp -s $(RELEASE_NETLIST) $(NETLIST); then echo "netlists identical"; else echo "netlists differ as text"; fi
	grep -h 'Verdict:' $(RELEASE_PROOF_DIR)/eqcheck.out > $@

release-equivalence: $(RELEASE_EQ_DIR)/pass

# The same job on a copy of the sources' netlist whose first XOR in the engine is an XNOR must end in exit 1
# (a difference) or 2 (no answer).
$(RELEASE_EQ_DIR)/negative.txt: $(RELEASE_EQ_DIR)/pass
	rm -rf $(RELEASE_EQ_DIR)/negative $@
	mkdir -p $(RELEASE_EQ_DIR)/negative/in
	cp $(RELEASE_PROOF_DIR)/job.yaml $(RELEASE_EQ_DIR)/negative/
	cp $(RELEASE_NETLIST) $(RELEASE_EQ_DIR)/negative/in/release.v
	cell=$$(awk '/^ *sky130_fd_sc_hd__xor2_1 /{name = $$2} name != "" && index($$0, "u_engine."){print name; exit} \
	    /\);$$/{name = ""}' $(NETLIST)); \
	test -n "$$cell"; \
	sed -e "/ sky130_fd_sc_hd__xor2_1 $$cell (/,/);/{s/__xor2_1 /__xnor2_1 /;s/\.X(/.Y(/}" \
	    $(NETLIST) > $(RELEASE_EQ_DIR)/negative/in/sources.v; \
	status=0; \
	(cd "$$(readlink -f $(RELEASE_EQ_DIR)/negative)" && $(EQCHECK) --config job.yaml) \
	    > $(RELEASE_EQ_DIR)/negative/eqcheck.out 2>&1 || status=$$?; \
	{ echo "cell $$cell made sky130_fd_sc_hd__xnor2_1"; echo "exit: $$status"; \
	    grep -h 'Verdict:' $(RELEASE_EQ_DIR)/negative/eqcheck.out; } > $@.new; \
	case $$status in 1|2) mv $@.new $@ ;; *) cat $@.new; exit 1 ;; esac

release-equivalence-negative: $(RELEASE_EQ_DIR)/negative.txt
