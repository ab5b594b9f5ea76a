// well taps have no function, but a placed netlist lists them
module TAPCELL_ASAP7_75t_L;
endmodule
