set core_period 10000
set apb_period 10000
set llr_budget 2000
set ext_budget 2000
set apb_budget 2000
set test_share 0.2
set test_hold 1
set reset_budget 2000

source [file join [file dirname [info script]] sed.sdc]
