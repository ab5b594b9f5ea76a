SHELL := /bin/bash

THREADS ?= 8

include tools/tools.mk

FLOW_OUT ?= build/flow
FLOW_NETLIST ?= build/synth/sed.v
FLOW_SDC ?= constraints/sed_flow.sdc
export FLOW_OUT FLOW_NETLIST FLOW_SDC

FLOW_COMMON = flow/settings.tcl flow/common.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard constraints/*.sdc))

# A stage runs again when the content of its scripts, settings or input
# database changes: its stamp of hashes is rewritten only then.
# $(1) database, $(2) script, $(3) further inputs
define stage
$(FLOW_OUT)/$(1).inputs: hash-inputs $(3)
	@$$(call content_stamp,$(FLOW_COMMON) flow/$(2).tcl $(3),echo $(FLOW_NETLIST) $(FLOW_SDC))

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).inputs
	@echo "stage $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_RUN) flow/$(2).tcl > $(FLOW_OUT)/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" | tee $(FLOW_OUT)/$(1).time
endef

$(eval $(call stage,1_floorplan,floorplan,$(FLOW_NETLIST) $(FLOW_CONSTRAINTS) flow/scan_swap.tcl))
$(eval $(call stage,2_grid,power,$(FLOW_OUT)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW_OUT)/2_grid.odb))
$(eval $(call stage,4_place,place,$(FLOW_OUT)/3_pins.odb flow/scan_stitch.tcl flow/report_placed.tcl))
$(eval $(call stage,5_groute,groute,$(FLOW_OUT)/4_place.odb))

.PHONY: floorplan place groute picture ir check-floorplan early ci

floorplan: $(FLOW_OUT)/3_pins.odb

place: $(FLOW_OUT)/4_place.odb

groute: $(FLOW_OUT)/5_groute.odb

picture: $(FLOW_OUT)/5_groute.odb
	QT_QPA_PLATFORM=offscreen nice openroad -gui -no_splash flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1 || { tail -20 $(FLOW_OUT)/picture.log; exit 1; }
	@ls $(FLOW_OUT)/layout.png $(FLOW_OUT)/congestion.png

ir: $(FLOW_OUT)/4_place.odb
	$(LAYOUT_RUN) flow/ir_drop.tcl > $(FLOW_OUT)/ir_drop.log 2>&1 || { tail -20 $(FLOW_OUT)/ir_drop.log; exit 1; }
	@grep -E '^(Net|Worstcase IR drop|Percentage drop)' $(FLOW_OUT)/reports/ir_summary.txt

check-floorplan: $(FLOW_OUT)/4_place.odb
	CHECK_STAGE=floorplan $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)|passed,'; test $${PIPESTATUS[0]} -eq 0
	$(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)|passed,'; test $${PIPESTATUS[0]} -eq 0

early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/sed.toml --early $(FLOW_OUT)/4_place.def --out build/signoff-early

ci: place check-floorplan early
