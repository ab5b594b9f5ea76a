set core_period 1000
set apb_period 5000
set llr_budget 445
set ext_budget 555
set apb_budget 2000
set test_share 0.2
set test_hold ""
set reset_budget 0

source [file join [file dirname [info script]] sed.sdc]

# test_mode is static, at 0 in functional use and at 1 throughout test, so no
# path from it is timed. It is left free so that both arms of each reset
# multiplexer are timed.
set_false_path -from [get_ports test_mode]

# scan_en carries a delay on each clock so that both domains see it timed. A
# launch on one clock that ends at a register of the other is no real path,
# since scan_en settles between shift and capture. The shared constraints
# bound the same paths of core_rst_n for the flow and the shift mode alike.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks apb_clk]
set_false_path -from [get_clocks apb_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
