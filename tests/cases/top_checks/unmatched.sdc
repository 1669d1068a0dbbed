# Functional constraints plus an exception on a port that does not exist
source [file dirname [info script]]/../../../constraints/cqe.func.sdc
set_false_path -to [get_ports quot_tkeep]
