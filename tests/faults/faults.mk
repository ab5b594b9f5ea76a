include tools/tools.mk

THREADS = 4
DATABASE_FAULTS = gates_bypassed cells_slvt outline_resized macro_turned pin_moved spare_cluster_deleted spare_output_joined spare_taken_unlisted

.PHONY: $(DATABASE_FAULTS)

$(DATABASE_FAULTS):
	$(LAYOUT_RUN) tests/faults/$@.tcl

# the stall counters wrap again
.PHONY: stall_counter_wraps
stall_counter_wraps:
	sed -i 's/assign saturated = i >= FIRST_SATURATING && low_full && &high;/assign saturated = 1'"'"'b0;/' rtl/sed_regs.sv
	grep -q "assign saturated = 1'b0;" rtl/sed_regs.sv
