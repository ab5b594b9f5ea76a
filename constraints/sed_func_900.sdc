set core_period 1111
set apb_period 5000
set llr_budget 445
set ext_budget 555
set apb_budget 2000
set test_share 0.2
set test_hold 0
set reset_budget ""

source [file join [file dirname [info script]] sed.sdc]
