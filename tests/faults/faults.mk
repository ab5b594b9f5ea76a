include tools/tools.mk

THREADS = 4
DATABASE_FAULTS = gates_bypassed cells_slvt outline_resized macro_turned pin_moved spare_cluster_deleted spare_output_joined

.PHONY: $(DATABASE_FAULTS)

$(DATABASE_FAULTS):
	$(LAYOUT_RUN) tests/faults/$@.tcl
