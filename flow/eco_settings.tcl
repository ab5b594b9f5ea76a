# metal-only ECO
# kinds that no spare serves, as the spare kind of their complement, which
# takes an inverter behind it
set eco_rewrites {OR2 NOR2 NAND3 AND3}

# The changed nets stay off M7, whose tracks the top level keeps.
set eco_layer_low M2
set eco_layer_high M6
