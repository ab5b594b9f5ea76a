include tools/tools.mk

THREADS = 4
DATABASE_FAULTS = gates_bypassed cells_slvt outline_resized macro_turned pin_moved

.PHONY: $(DATABASE_FAULTS)

$(DATABASE_FAULTS):
	$(LAYOUT_RUN) tests/faults/$@.tcl
