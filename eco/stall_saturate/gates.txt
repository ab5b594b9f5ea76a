# Logic of the change on release 1.3's netlist, in spare-cell kinds. Each
# gate drives a new net named stall_saturate_GATE; a name on an input is an
# existing net, or the output of a gate above.

# INPUT_STALLS (counter 3) and OUTPUT_STALLS (counter 4) stop at all ones.
# The gate's enable is NAND2(A, B), with A the event flag's inverted output
# and B low on a clear or reset. A becomes event_n | saturated, where
# saturated = low_full & high[15:0], taken from the incrementer's carry into
# high[15] (_056947_ and _056585_, low while low_full and high[14:0] are all
# ones) and high[15]'s inverted output.
gate input_stall_event INV A=_016903_
gate input_stall_open OAI21 A1=_056947_ A2=_016068_ B=input_stall_event
move _063010_/A input_stall_open

gate output_stall_event INV A=_016899_
gate output_stall_open OAI21 A1=_056585_ A2=_015940_ B=output_stall_event
move _063006_/A output_stall_open

# ID bits 1 and 0 read 2 instead of 1. _056388_ is low exactly at address
# 0, where the read value's bit 0 is 1 and bit 1 is 0.
gate id_bit0 AND2 A=_056393_ B=_056388_
move {u_regs.response_rdata[0]$_DFF_P_/D} id_bit0

gate id_bit1 XNOR2 A=_056396_ B=_056388_
move {u_regs.response_rdata[1]$_DFF_P_/D} id_bit1
