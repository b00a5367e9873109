# functional constraints without the input driver, for the top's timing views
# The functional file sets its driver on every input unconditionally, and
# the timing view would count that driver into every arc. Its
# set_driving_cell is therefore skipped while the file is read.
rename set_driving_cell mtc_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] mtc_top_func.sdc]
rename set_driving_cell {}
rename mtc_set_driving_cell set_driving_cell
