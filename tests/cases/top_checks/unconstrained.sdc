# Functional constraints without the quotient output delays
set channel [open [file dirname [info script]]/../../../constraints/cqe.func.sdc]
set lines [split [read $channel] \n]
close $channel
eval [join [lsearch -all -inline -not $lines {*quotient_outputs*}] \n]
