THREADS ?= 8
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# content stamp: rewritten only when the listed files or the command's output change
content_stamp = mkdir -p $(@D); { sha256sum $(1); $(2); } > $@.new; if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: hash-inputs
hash-inputs:

# place and route: $(LAYOUT_RUN) flow/STAGE.tcl
LAYOUT_RUN = nice laypnr -no_init -no_splash -threads $(THREADS) -exit

# simulator, for scripts/sim.sh
SIM_RUN = nice poppy sim --threads $(THREADS)
export SIM_RUN

# synthesis
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/sed_func.sdc
SYNTH_INPUTS = design.json $(DESIGN_FILES) $(SYNTH_SDC) constraints/sed.sdc tools/synth.tcl

$(SYNTH_DIR)/sed.inputs: hash-inputs
	@$(call content_stamp,$(SYNTH_INPUTS),echo $(SYNTH_SDC); gatesyn --version)

$(SYNTH_DIR)/sed.v: $(SYNTH_DIR)/sed.inputs
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/sed.v.new
	THREADS=$(THREADS) nice gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	mv $(SYNTH_DIR)/sed.v.new $@
	cat $(SYNTH_DIR)/summary.txt

.PHONY: synth
synth: $(SYNTH_DIR)/sed.v

# equivalence of a netlist with the RTL; EQUIV_SCAN=1 for a netlist with stitched chains
EQUIV_NETLIST ?= $(SYNTH_DIR)/sed.v
EQUIV_SCAN ?= 0
EQUIV_WALL ?= 3600
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

.PHONY: equivalence
equivalence: $(SYNTH_DIR)/sed.v
	tools/equiv.sh $(EQUIV_NETLIST) $(EQUIV_SCAN) $(EQUIV_WALL) $(THREADS) $(EQUIV_DIR) $(SYNTH_DIR) $(DESIGN_FILES)

# simulator for the project's own checks (scripts/): $(CHECK_SIM) TOP[,TOP] FILE... [+PLUSARG...],
# with SIM_RUN in the environment
CHECK_SIM = tools/check_sim.sh

# simulator with annotated delays, for the glitch replay of scripts/power.sh:
# $(TIMED_SIM) TOP SCOPE SDF MACROS REPORT FILE... [+PLUSARG...], with SIM_RUN in the environment
TIMED_SIM = tools/timed_sim.sh
