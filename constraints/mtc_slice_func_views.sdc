# functional constraints without the input driver, for the abstract's timing views
set ::mtc_no_driver 1
source [file join [file dirname [info script]] mtc_slice_func.sdc]
unset ::mtc_no_driver
