include = "signoff/sed.limits.toml"
design = "design.json"

# the 900 MHz grade times the same layout with -D func_sdc=constraints/sed_func_900.sdc
[vars]
func_sdc = "constraints/sed_func.sdc"

[files]
synth = "build/synth/sed.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sed_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[rebuilt]]
committed = "views/sed.lef"
built = "build/views/sed.lef"

[[rebuilt]]
committed = "views/sed_ss.lib"
built = "build/views/sed_ss.lib"

[[rebuilt]]
committed = "views/sed_ff.lib"
built = "build/views/sed_ff.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized by two flip-flops of every domain that it resets"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins drive the resets directly, bypassing the synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request"]
reason = "request of the four-phase handshake from the APB bridge into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge of the four-phase handshake from the core domain back to the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.request_addr", "u_bridge.request_write", "u_bridge.request_wdata"]
reason = "address, direction and write data held in the APB domain from the request's rise to the acknowledge's fall, resets included: they load only as a request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_rdata", "u_regs.response_error"]
reason = "read data and error held in the core domain while the acknowledge is up, resets included: they load only while a request is seen and not yet acknowledged"

[[allow]]
what = "unread_input"
names = ["apb_enable", "apb_addr[0]", "apb_addr[1]", "apb_wdata[2]", "apb_wdata[3]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]", "apb_wdata[10]", "apb_wdata[11]", "apb_wdata[12]", "apb_wdata[13]", "apb_wdata[14]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the bridge completes a transfer by apb_ready alone, byte address bits 1 and 0 are ignored, and no register takes write data above bit 1"

[power]
workload = "test=workload"

[[fault]]
name = "scan_enable_tied"
build = "tclsh tests/faults/scan_enable_tied.tcl build/flow/final.v"
command = "make scan-shift"
says = "FAIL scan-shift: 1 of 16 chains lost or changed bits"
needs = ["build/flow/final.v"]

[[fault]]
name = "scan_input_cut"
build = "tclsh tests/faults/scan_input_cut.tcl build/flow/final.v"
command = "make scan-shift"
says = "leads to 0 scan inputs or ports"
needs = ["build/flow/final.v"]

[[fault]]
name = "filled_reset_removed_netlist"
build = "tclsh tests/faults/filled_reset_removed.tcl build/flow/final.v"
command = "make four-state"
says = "FAIL four-state netlist"
needs = ["build/flow/final.v"]

[[fault]]
name = "filled_reset_removed_rtl"
patch = "tests/faults/filled_reset_removed.patch"
command = "make four-state"
says = "FAIL four-state rtl"
needs = ["build/flow/final.v"]

[[fault]]
name = "gates_bypassed"
build = "make -f tests/faults/faults.mk gates_bypassed"
command = "make check-gating"
says = "FAIL check-gating"
needs = ["build/flow/final.odb"]

[[fault]]
name = "cells_slvt"
build = "make -f tests/faults/faults.mk cells_slvt"
command = "make check-slvt"
says = "FAIL check-slvt"
needs = ["build/flow/final.odb"]

[[fault]]
name = "outline_resized"
build = "make -f tests/faults/faults.mk outline_resized"
command = "make check-utilization"
says = "FAIL check-utilization"
needs = ["build/flow/1_floorplan.odb", "build/flow/final.odb"]

[[fault]]
name = "ahead_enable_narrow"
build = "sed -i 's/(send | load | valid | credit_return/(load | valid | credit_return/' rtl/stager.sv"
command = "make formal"
says = "FAIL hold u_ahead_gate"

[[fault]]
name = "stall_counter_wraps"
build = "make -f tests/faults/faults.mk stall_counter_wraps"
command = "make formal"
says = "FAIL counters: assertions failed"

[[fault]]
name = "netlist_oversized"
build = "python3 tests/faults/netlist_oversized.py build/synth/sed.v"
command = "make -o build/synth/sed.v build/flow/1_floorplan.odb THREADS=4"
says = "does not fit the outline"
needs = ["build/synth/sed.v", "build/flow/1_floorplan.odb"]

[[fault]]
name = "macro_turned"
build = "make -f tests/faults/faults.mk macro_turned"
command = "make -o build/flow/4_place.odb check-floorplan THREADS=4"
says = "FAIL orientation"
needs = ["build/flow/1_floorplan.odb", "build/flow/4_place.odb"]

[[fault]]
name = "pin_moved"
build = "make -f tests/faults/faults.mk pin_moved"
command = "make -o build/flow/4_place.odb check-floorplan THREADS=4"
says = "FAIL pin_side"
needs = ["build/flow/1_floorplan.odb", "build/flow/4_place.odb"]

[[fault]]
name = "fixed_priority"
patch = "tests/faults/fixed_priority.patch"
command = "make port-rules"
says = "FAIL port-rules"

[[fault]]
name = "idle_toggle"
build = "tclsh tests/faults/idle_toggle.tcl build/flow/final.v"
command = "make power"
says = "FAIL power: two passes"
release = true
needs = ["build/flow/final.v", "build/flow/7_route.spef"]

[[fault]]
name = "model_underived"
build = "make -o build/flow/final.odb -o build/views/sed.lef -o build/views/sed.v -o build/views/sed.spef -o build/views/sed.sdc views-models VIEWS_DERATES=0"
command = "make views-compare"
says = "FAIL model_timing"
needs = ["build/flow/final.odb", "build/views/sed.spef", "build/views/sed.v", "build/views/sed.sdc", "build/views/sed.lef"]

[[fault]]
name = "spare_cluster_deleted"
build = "make -f tests/faults/faults.mk spare_cluster_deleted"
command = "make check-spares"
says = "FAIL check-spares clusters"
needs = ["build/flow/final.odb", "build/flow/spare_clusters.txt"]

[[fault]]
name = "spare_output_joined"
build = "make -f tests/faults/faults.mk spare_output_joined"
command = "make check-spares"
says = "FAIL check-spares outputs"
needs = ["build/flow/final.odb", "build/flow/spare_clusters.txt"]
