SHELL := /bin/bash

THREADS ?= 8

include tools/tools.mk

FLOW_OUT ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/sed.v
LAYOUT ?= final
FLOW_SDC ?= constraints/sed_flow.sdc
export FLOW_OUT FLOW_NETLIST FLOW_SDC LAYOUT

# FLOW_SETTINGS names a Tcl file of settings that override flow/settings.tcl,
# for a variant in a FLOW_OUT of its own
FLOW_SETTINGS ?=
export FLOW_SETTINGS
FLOW_COMMON = flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS)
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
$(eval $(call stage,4_place,place,$(FLOW_OUT)/3_pins.odb flow/scan_stitch.tcl flow/spares.tcl scripts/spare_plan.py flow/report_placed.tcl))
$(eval $(call stage,5_groute,groute,$(FLOW_OUT)/4_place.odb))

.PHONY: floorplan place groute picture ir check-floorplan constraints-fault early ci model ci-signoff ci-equivalence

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

# The floorplan stage's constraint check on a bad input: the flow's
# constraints without the output delays of llr_ready must stop the stage with
# a finding that names the port.
CONSTRAINTS_FAULT_OUT = build/constraints-fault
constraints-fault: $(FLOW_NETLIST)
	rm -rf $(CONSTRAINTS_FAULT_OUT)
	mkdir -p $(CONSTRAINTS_FAULT_OUT)/constraints $(CONSTRAINTS_FAULT_OUT)/flow
	cp constraints/sed_flow.sdc $(CONSTRAINTS_FAULT_OUT)/constraints/
	grep -v '^set_output_delay .* \[get_ports llr_ready\]$$' constraints/sed.sdc > $(CONSTRAINTS_FAULT_OUT)/constraints/sed.sdc || true
	test $$(diff constraints/sed.sdc $(CONSTRAINTS_FAULT_OUT)/constraints/sed.sdc | grep -c '^<') -eq 2
	if FLOW_OUT=$(CONSTRAINTS_FAULT_OUT)/flow FLOW_SDC=$(CONSTRAINTS_FAULT_OUT)/constraints/sed_flow.sdc \
	    $(LAYOUT_RUN) flow/floorplan.tcl > $(CONSTRAINTS_FAULT_OUT)/floorplan.log 2>&1; then \
	  echo "FAIL constraints-fault: the floorplan stage passed without the output delays of llr_ready"; exit 1; fi
	grep -m1 'check_setup: .*llr_ready' $(CONSTRAINTS_FAULT_OUT)/floorplan.log || \
	  { echo "FAIL constraints-fault: the floorplan stage stopped, but not on llr_ready:"; tail -5 $(CONSTRAINTS_FAULT_OUT)/floorplan.log; exit 1; }
	@echo "PASS constraints-fault: the floorplan stage stopped on the missing output delay of llr_ready"

early: $(FLOW_OUT)/4_place.odb
	signoff run signoff/sed.toml --early $(FLOW_OUT)/4_place.def --out build/signoff-early

# what CI runs on every landing
ci: model ci-signoff formal port-rules port-rules-mutants crossing-hold place check-floorplan constraints-fault ci-equivalence early

model:
	cd model && python3 check_model.py 120

ci-signoff:
	signoff run signoff/sed.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

ci-equivalence: $(FLOW_OUT)/$(LAYOUT).odb
	$(MAKE) equivalence EQUIV_NETLIST=$(FLOW_OUT)/$(LAYOUT).v EQUIV_SCAN=1 EQUIV_DIR=$(SYNTH_DIR)/equiv-$(LAYOUT)

# clock tree, routing and finish
$(eval $(call stage,6_cts,cts,$(FLOW_OUT)/4_place.odb flow/clock_report.tcl flow/scan_order.tcl))
$(eval $(call stage,7_route,route,$(FLOW_OUT)/6_cts.odb))
$(eval $(call stage,final,finish,$(FLOW_OUT)/7_route.odb))

KIT_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_256x256.lef
GDS_CELLS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
SIGNOFF_OUT ?= build/signoff/sed

.PHONY: cts route final gds final-reports signoff

cts: $(FLOW_OUT)/6_cts.odb

route: $(FLOW_OUT)/7_route.odb

final: $(FLOW_OUT)/final.odb

$(FLOW_OUT)/%.gds: $(FLOW_OUT)/%.odb flow/gds.py
	nice $(PYTHON_EXE) flow/gds.py --def $(FLOW_OUT)/$*.def --top sed --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --empty 'fakeram7_.*' \
	  --out $@ > $(FLOW_OUT)/$*_gds.log 2>&1 || { tail -20 $(FLOW_OUT)/$*_gds.log; exit 1; }

gds: $(FLOW_OUT)/$(LAYOUT).gds

# ECO
# An ECO starts from the released layout, rebuilt bit for bit, and leaves
# rtl/ and the flow as they are. eco/NAME/ holds the change as a patch to a
# copy of the design's files (rtl.patch), the start's DEF SHA-256
# (start.sha256) and its own sign-off configuration (signoff.toml).
ECO ?= none
ECO_DIR ?= eco/$(ECO)
ECO_OUT ?= build/eco/$(ECO)
ECO_START ?= build/flow
export ECO_START
SPARE_PREFIX = $(shell sed -n 's/^set spare_prefix //p' flow/settings.tcl)
ECO_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_OUT)/design.json"))["files"]))')

$(ECO_OUT)/start.ok: $(ECO_START)/final.odb $(ECO_DIR)/start.sha256
	@mkdir -p $(@D)
	@expected=$$(awk '{print $$1}' $(ECO_DIR)/start.sha256); actual=$$(sha256sum $(ECO_START)/final.def | awk '{print $$1}'); \
	  if [ "$$expected" != "$$actual" ]; then \
	    echo "FAIL start: $(ECO_START)/final.def has SHA-256 $$actual, the release's is $$expected"; rm -f $@; exit 1; \
	  fi; \
	  echo "start: $(ECO_START)/final.def is the released layout (SHA-256 $$actual)"; echo "$$actual" > $@

start: $(ECO_OUT)/start.ok

# the copy holds the design's files, the bench and the formal checks
ECO_COPIED = design.json $(DESIGN_FILES) $(CHECK_BENCH) $(wildcard tests/formal/*)

$(ECO_OUT)/src.inputs: hash-inputs
	@$(call content_stamp,$(ECO_COPIED) $(ECO_DIR)/rtl.patch,true)

$(ECO_OUT)/src.ok: $(ECO_OUT)/src.inputs
	rm -rf $(ECO_OUT)/src
	mkdir -p $(ECO_OUT)/src
	cp --parents $(ECO_COPIED) $(ECO_OUT)/src
	if [ -s $(ECO_DIR)/rtl.patch ]; then patch -p1 -d $(ECO_OUT)/src < $(ECO_DIR)/rtl.patch; fi
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); copy = lambda names: [sys.argv[2] + "/" + name for name in names]; \
	  d.update({key: copy(d.get(key, [])) for key in ("files", "inc")}); \
	  d["bench"].update({key: copy(d["bench"].get(key, [])) for key in ("files", "inc")}); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_OUT)/src/design.json $(ECO_OUT)/src $(ECO_OUT)/design.json
	touch $@

# synthesis of the copy, in a make of its own
.PHONY: eco-synth
eco-synth: $(ECO_OUT)/src.ok
	$(MAKE) synth SYNTH_DIR=$(ECO_OUT)/synth DESIGN_FILES="$(ECO_DESIGN_FILES)"

# the formal checks of the patched copy
.PHONY: eco-formal
eco-formal: $(ECO_OUT)/src.ok
	python3 $(ECO_OUT)/src/tests/formal/hold.py $(ECO_OUT)/checks/formal $(FORMAL_ARGS)

ECO_PATCH_INPUTS = $(ECO_OUT)/synth/sed.v $(ECO_START)/final.v $(ECO_START)/final.def scripts/eco_patch.py

$(ECO_OUT)/flow/8_patch.data.inputs: hash-inputs $(ECO_OUT)/start.ok eco-synth
	@$(call content_stamp,$(ECO_PATCH_INPUTS) $(CELL_LIBS),echo $(ECO))

$(ECO_OUT)/flow/8_patch.data.tcl: $(ECO_OUT)/flow/8_patch.data.inputs
	python3 scripts/eco_patch.py --new $(ECO_OUT)/synth/sed.v --start $(ECO_START)/final.v --def $(ECO_START)/final.def \
	  $(addprefix --lib ,$(CELL_LIBS)) --ignore-port 'scan_out*' --spares '$(SPARE_PREFIX)*' --prefix $(ECO)_ \
	  --out $@.new --report $(ECO_OUT)/flow/8_patch.data.txt
	mv $@.new $@

# A metal-only ECO gives its logic as gates on the start's nets
# (eco/NAME/gates.txt), which stage 8_map puts on spare cells; 9_route
# routes the changed nets alone and 9_eco splices them into the layout.
ECO_GATES = $(wildcard $(ECO_DIR)/gates.txt)
export ECO ECO_GATES

# the stages run in a make of their own, whose FLOW_OUT is the ECO's
ifneq ($(ECO_STAGES),)
ifneq ($(ECO_GATES),)
$(eval $(call stage,8_map,eco_map,$(ECO_START)/final.odb $(ECO_GATES) flow/eco_settings.tcl))
$(eval $(call stage,9_route,eco_reroute,$(FLOW_OUT)/8_map.odb flow/eco_settings.tcl))
$(eval $(call stage,9_eco,eco_finish,$(FLOW_OUT)/9_route.odb flow/eco_settings.tcl scripts/def_splice.py))
else
$(eval $(call stage,8_patch,eco_patch,$(ECO_START)/final.odb $(FLOW_OUT)/8_patch.data.tcl))
$(eval $(call stage,9_eco,eco_route,$(FLOW_OUT)/8_patch.odb))
endif
endif

.PHONY: start eco
eco: $(ECO_OUT)/start.ok $(if $(ECO_GATES),eco-synth,$(ECO_OUT)/flow/8_patch.data.tcl)
	$(MAKE) $(ECO_OUT)/flow/9_eco.odb ECO_STAGES=1 FLOW_OUT=$(ECO_OUT)/flow ECO_START=$(ECO_START) LAYOUT=9_eco
	cp $(ECO_START)/spare_clusters.txt $(ECO_OUT)/flow/

# the layout with the spare clusters marked
picture-spares: $(FLOW_OUT)/$(LAYOUT).odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(LAYOUT) nice openroad -gui -no_splash flow/picture_spares.tcl > $(FLOW_OUT)/picture_spares.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/picture_spares.log; exit 1; }

.PHONY: picture-spares

# the ECO layout with the patch's cells, clock gates and rerouted nets marked
picture-eco: $(FLOW_OUT)/$(LAYOUT).odb
	QT_QPA_PLATFORM=offscreen LAYOUT=$(LAYOUT) nice openroad -gui -no_splash flow/picture_eco.tcl > $(FLOW_OUT)/picture_eco.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/picture_eco.log; exit 1; }

.PHONY: picture-eco

# timing of each mode at SS and FF on extracted parasitics, and the routed picture
final-reports: $(FLOW_OUT)/$(LAYOUT).odb
	for mode in func shift; do \
	  FLOW_SDC=constraints/sed_$$mode.sdc LAYOUT=$(LAYOUT) $(LAYOUT_RUN) flow/report_final.tcl > $(FLOW_OUT)/report_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/report_$$mode.log; exit 1; }; \
	  cat $(FLOW_OUT)/reports/final_$${mode}_summary.txt; \
	done
	QT_QPA_PLATFORM=offscreen LAYOUT=$(LAYOUT) nice openroad -gui -no_splash flow/picture_routed.tcl > $(FLOW_OUT)/picture_routed.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/picture_routed.log; exit 1; }

# own checks
# They read the final netlist and database (CHECK_VIEW=4_place for the
# placed ones) and fail while those are missing. Power runs outside CI.
CHECK_VIEW ?= $(LAYOUT)
CHECK_NETLIST ?= $(FLOW_OUT)/$(CHECK_VIEW).v
CHECK_DB ?= $(FLOW_OUT)/$(CHECK_VIEW).odb
CHECK_DEF ?= $(FLOW_OUT)/$(CHECK_VIEW).def
# the final stage adds fill and keeps the routed parasitics
CHECK_SPEF ?= $(wildcard $(FLOW_OUT)/$(if $(filter final,$(CHECK_VIEW)),7_route,$(CHECK_VIEW)).spef)
CHECK_FLOORPLAN_DB ?= $(FLOW_OUT)/1_floorplan.odb
CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_BENCH ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_RUN = SIM_RUN='$(SIM_RUN)' CHECK_SIM='$(CHECK_SIM)' THREADS=$(THREADS)
CELL_LIBS = $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* $(KIT_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
CHECK_TARGETS = check-slvt check-gating check-utilization check-spares scan-shift four-state port-rules port-rules-mutants crossing-hold power

.PHONY: checks $(CHECK_TARGETS)

checks: check-slvt check-gating check-utilization check-spares scan-shift four-state port-rules crossing-hold

$(CHECK_TARGETS) $(CHECK_OUT)/cells.v: THREADS = $(CHECK_THREADS)

# cell models for simulation, from the kit's Liberty; the clock gate, which
# Liberty leaves out, and the SRAM have models in scripts/models
$(CHECK_OUT)/cells.v: $(CELL_LIBS)
	@test -n "$(CELL_LIBS)" || { echo "no Liberty files in $(KIT_DIR)/lib/NLDM"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(CHECK_OUT)/cells.log 2>&1 || { tail -20 $(CHECK_OUT)/cells.log; exit 1; }
	mv $@.new $@

check-slvt:
	CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) scripts/check_slvt.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; test $${PIPESTATUS[0]} -eq 0

check-gating:
	CHECK_DB=$(CHECK_DB) $(LAYOUT_RUN) scripts/check_gating.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; test $${PIPESTATUS[0]} -eq 0

check-utilization:
	CHECK_DB=$(CHECK_DB) CHECK_REPORT_ONLY=1 $(LAYOUT_RUN) scripts/check_utilization.tcl 2>&1 | grep -E '^(note|FAIL|Error)'; test $${PIPESTATUS[0]} -eq 0
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(LAYOUT_RUN) scripts/check_utilization.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; test $${PIPESTATUS[0]} -eq 0

# spares by kind and cluster, their pins, and the reach of every register
# spares that an ECO took, one SPARE_NAME GATE_NAME a line; empty when every spare is free
CHECK_SPARES_TAKEN ?=

check-spares:
	mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECK_OUT)/spares.txt CHECK_SPARES_TAKEN='$(CHECK_SPARES_TAKEN)' \
	  $(LAYOUT_RUN) scripts/check_spares.tcl 2>&1 | grep -E '^(PASS|FAIL|Error)'; test $${PIPESTATUS[0]} -eq 0

scan-shift: $(CHECK_OUT)/cells.v
	$(CHECK_RUN) scripts/scan_shift.sh $(CHECK_NETLIST) $< $(CHECK_OUT)/scan-shift

four-state: $(CHECK_OUT)/cells.v
	$(CHECK_RUN) scripts/four_state.sh $(CHECK_NETLIST) $< $(CHECK_OUT)/four-state $(DESIGN_FILES)

# round robin and wait at the stager port, the memories in a core reset and
# decoding through an APB reset, for each of a fixed list of seeds; RTL only
port-rules:
	$(CHECK_RUN) scripts/port_rules.sh $(CHECK_OUT)/port-rules $(DESIGN_FILES)

# the request and response registers of the register handshake change only
# where the other domain cannot be sampling them, resets included, for each
# of a fixed list of seeds; RTL only
crossing-hold:
	$(CHECK_RUN) scripts/crossing_hold.sh $(CHECK_OUT)/crossing-hold $(DESIGN_FILES)

# the same check on copies of the RTL with known faults, outside CI
port-rules-mutants:
	$(CHECK_RUN) scripts/port_rules_mutants.sh $(CHECK_OUT)/port-rules-mutants $(DESIGN_FILES)

# Each gate listed in tests/formal/hold.py must close only on edges at which
# its registers would keep their value. FORMAL_ARGS can add --base REV, which
# checks the ungated RTL of a revision, or --enable GATE=EXPRESSION, which
# tries another enable.
FORMAL_ARGS ?=

.PHONY: formal

formal:
	python3 tests/formal/hold.py $(CHECK_OUT)/formal $(FORMAL_ARGS)

# The one layout serves two speed grades, named by their core clock in MHz.
# Each grade's row gives the period in ns that the testbench runs at, then
# the limits for two passes in mW, one pass in % of two passes, idle in mW
# and idle in % of two passes. The report sets the specification's shares
# beside them. POWER_SPAN=run takes the whole runs instead of the steady
# windows, and POWER_DELAYS=1 adds a replay of each run with the routed
# delays at TT, which counts glitches.
POWER_GRADE ?= 1000
POWER_GRADE_1000 = 1.0 29.8 57.1 2.87 15
POWER_GRADE_900 = 1.111 26.8 57.1 2.585 15
POWER_GRADES = $(patsubst POWER_GRADE_%,%,$(filter POWER_GRADE_%,$(.VARIABLES)))
POWER_SPAN ?= window
POWER_DELAYS ?= 0
POWER_OUT = $(CHECK_OUT)/power-$(POWER_GRADE)$(if $(filter run,$(POWER_SPAN)),-run)

power: $(CHECK_OUT)/cells.v
	@test -n "$(POWER_GRADE_$(POWER_GRADE))" || { echo "FAIL power: no speed grade '$(POWER_GRADE)', POWER_GRADE is one of: $(POWER_GRADES)"; exit 1; }
	$(CHECK_RUN) LAYOUT_RUN='$(LAYOUT_RUN)' TIMED_SIM='$(TIMED_SIM)' scripts/power.sh $(CHECK_NETLIST) $(CHECK_DEF) '$(CHECK_SPEF)' $< \
	  $(POWER_OUT) $(POWER_SPAN) $(POWER_DELAYS) $(POWER_GRADE) '$(POWER_GRADE_$(POWER_GRADE))' $(CHECK_BENCH)

# worst paths by class
# Setup at SS and hold at FF on the routed design, its hold buffers by the
# class of path they sit on, and hold at FF on the clock tree stage with its
# hold buffers taken out. One database, mode and corner a session.
PATHS_OUT ?= $(FLOW_OUT)/reports
PATHS_THREADS ?= 4
# $(1) database, $(2) mode, $(3) setup, hold or buffers, $(4) further settings
define paths_run
	PATHS_DB=$(1) FLOW_SDC=constraints/sed_$(2).sdc PATHS_REPORT=$(3) PATHS_OUT=$(PATHS_OUT) $(4) \
	  $(LAYOUT_RUN) flow/report_paths.tcl > $(PATHS_OUT)/paths_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(PATHS_OUT)/paths_$(1)_$(2)_$(3).log; exit 1; }
	sed -n '/^\(setup\|hold\) paths of\|^hold buffers of/,$$p' $(PATHS_OUT)/paths_$(1)_$(2)_$(3).log
endef

.PHONY: paths

paths: THREADS = $(PATHS_THREADS)
paths:
	mkdir -p $(PATHS_OUT)
	$(call paths_run,$(LAYOUT),func,setup)
	$(call paths_run,$(LAYOUT),func,hold)
	$(call paths_run,$(LAYOUT),shift,hold)
	$(call paths_run,$(LAYOUT),flow,buffers)
	$(call paths_run,6_cts,func,hold,PATHS_UNBUFFERED=1)
	$(call paths_run,6_cts,shift,hold,PATHS_UNBUFFERED=1)

# hand-off views
# One session writes the abstract, the netlist, the parasitics and the
# constraints from the routed database, and one more for each corner writes
# its timing model. The block's own timing at each corner then sets the
# models' guard band, and the models as handed over are compared with it.
# The check reads every view back.
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 4
# 0 writes models without the derates and the guard band, which the
# comparison must fail; give such a run a VIEWS_OUT of its own
VIEWS_DERATES ?= 1
VIEWS_COMMON = $(FLOW_COMMON) flow/views_common.tcl
VIEWS_LAYOUT = $(addprefix $(VIEWS_OUT)/sed,.lef .v .spef .sdc)
VIEWS_MODELS = $(addprefix $(VIEWS_OUT)/sed,_ss.lib _ff.lib)
VIEWS_UNPADDED = $(addprefix $(VIEWS_OUT)/check/sed,_ss_unpadded.lib _ff_unpadded.lib)
VIEWS_BLOCK = $(addprefix $(VIEWS_OUT)/check/block,_ss.txt _ff.txt)
export VIEWS_OUT VIEWS_DERATES

.PHONY: views views-models views-compare

views: $(VIEWS_OUT)/check.txt

views-models: $(VIEWS_MODELS)

$(VIEWS_LAYOUT) $(VIEWS_UNPADDED) $(VIEWS_BLOCK) $(VIEWS_MODELS) $(VIEWS_OUT)/timing.txt $(VIEWS_OUT)/check.txt views-compare: private THREADS = $(VIEWS_THREADS)

$(VIEWS_LAYOUT) &: $(FLOW_OUT)/$(LAYOUT).odb $(VIEWS_COMMON) flow/views.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS_OUT)
	$(LAYOUT_RUN) flow/views.tcl > $(VIEWS_OUT)/views.log 2>&1 || { tail -20 $(VIEWS_OUT)/views.log; exit 1; }

$(VIEWS_OUT)/models.inputs: hash-inputs
	@$(call content_stamp,flow/views_model.tcl,echo derates $(VIEWS_DERATES))

$(VIEWS_OUT)/check/sed_%_unpadded.lib: $(VIEWS_OUT)/sed.spef $(VIEWS_OUT)/sed.sdc $(VIEWS_OUT)/models.inputs $(VIEWS_COMMON)
	VIEWS_CORNER=$* $(LAYOUT_RUN) flow/views_model.tcl > $(VIEWS_OUT)/model_$*.log 2>&1 || { tail -20 $(VIEWS_OUT)/model_$*.log; exit 1; }

# the block's own timing at the ports, at each corner
$(VIEWS_OUT)/check/block_%.txt: $(VIEWS_LAYOUT) $(VIEWS_COMMON) flow/views_compare.tcl
	VIEWS_COMPARE=block VIEWS_CORNER=$* $(LAYOUT_RUN) flow/views_compare.tcl > $(VIEWS_OUT)/block_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_OUT)/block_$*.log; rm -f $@; exit 1; }

$(VIEWS_MODELS) &: $(VIEWS_UNPADDED) $(VIEWS_BLOCK) $(VIEWS_OUT)/models.inputs flow/views_compare.tcl
	VIEWS_COMPARE=pad $(LAYOUT_RUN) flow/views_compare.tcl > $(VIEWS_OUT)/pad.log 2>&1 || { tail -20 $(VIEWS_OUT)/pad.log; exit 1; }
	@grep -E '^pads' $(VIEWS_OUT)/pad.log

# both models against the block; writes the table and fails on a model more
# optimistic than the block
define views_compare
	rm -f $(VIEWS_OUT)/timing.txt $(VIEWS_OUT)/timing.txt.new
	VIEWS_COMPARE=model $(LAYOUT_RUN) flow/views_compare.tcl > $(VIEWS_OUT)/timing.log 2>&1; status=$$?; \
	  cat $(VIEWS_OUT)/timing.txt.new 2> /dev/null; grep -E '^(PASS|FAIL|Error)|passed,' $(VIEWS_OUT)/timing.log; \
	  test $$status -eq 0
	mv $(VIEWS_OUT)/timing.txt.new $(VIEWS_OUT)/timing.txt
endef

$(VIEWS_OUT)/timing.txt: $(VIEWS_MODELS) $(VIEWS_BLOCK)
	$(views_compare)

# the comparison alone, on the models and the block's timing that VIEWS_OUT holds
views-compare:
	$(views_compare)

$(VIEWS_OUT)/sed.gds: $(FLOW_OUT)/$(LAYOUT).gds
	cp $< $@

# chain lengths and ends, as the ordering after the clock tree listed them
$(VIEWS_OUT)/sed_scan.txt: $(FLOW_OUT)/6_cts.odb
	cp $(FLOW_OUT)/reports/scan_chains_ordered.txt $@

# The routed layout's DEF is named with its hash, which the sign-off report
# also records for the layout it judged.
$(VIEWS_OUT)/check.txt: $(VIEWS_LAYOUT) $(VIEWS_MODELS) $(VIEWS_OUT)/timing.txt $(VIEWS_OUT)/sed.gds $(VIEWS_OUT)/sed_scan.txt flow/views_check.tcl
	rm -f $@ $@.new
	set -o pipefail; sha256sum $(FLOW_OUT)/$(LAYOUT).def | awk '{print "layout " $$2 " sha256 " $$1}' > $@.new
	grep -E '^(PASS|FAIL)' $(VIEWS_OUT)/timing.log >> $@.new
	for part in layout netlist models; do \
	  VIEWS_CHECK=$$part $(LAYOUT_RUN) flow/views_check.tcl > $(VIEWS_OUT)/check_$$part.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note|Error)|passed,' $(VIEWS_OUT)/check_$$part.log | tee -a $@.new; \
	  test $$status -eq 0 || exit 1; \
	done
	mv $@.new $@

# The windows that sign-off's DRC draws checked, read from their clips, and
# the share of the die that they cover together. DRC_DRAWS lists
# LABEL=FOLDER for each draw's --out; the target fails until every window
# of the die is covered. DRC_FOCUS names a file of windows that the report
# lists apart, such as make eco-windows writes.
DRC_DRAWS ?= default=$(SIGNOFF_OUT)
DRC_FOCUS ?=

.PHONY: drc-windows eco-windows
drc-windows:
	mkdir -p $(CHECK_OUT)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DRAWS) --report $(CHECK_OUT)/drc_windows.txt $(if $(DRC_FOCUS),--focus $(DRC_FOCUS))

# the DRC windows that the ECO's rerouted nets and taken spares touch
eco-windows:
	mkdir -p $(CHECK_OUT)
	python3 scripts/eco_windows.py --def $(ECO_OUT)/flow/9_eco.def --nets $(ECO_OUT)/flow/8_map.nets \
	  --spares $(ECO_OUT)/flow/spares_taken.txt --out $(CHECK_OUT)/eco_windows.txt

# release: every stage and view, the whole sign-off, then the own checks
# Release 1.3's whole sign-off took 38 minutes at 8 threads in a fresh clone
# (run r21), so nothing else runs beside it. SIGNOFF_ARGS=--record renews
# runs/signoff.csv. Release 1.4 was a metal-only ECO (eco/stall_saturate),
# which is rebuilt from its own commit, 653c109.
SIGNOFF_ARGS ?=

signoff: $(FLOW_OUT)/$(LAYOUT).gds $(VIEWS_OUT)/check.txt
	mkdir -p $(dir $(SIGNOFF_OUT))
	set -o pipefail; nice signoff run signoff/sed.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_OUT).log
	$(MAKE) formal
	$(MAKE) checks
	$(MAKE) power POWER_GRADE=1000
	$(MAKE) power POWER_GRADE=900
