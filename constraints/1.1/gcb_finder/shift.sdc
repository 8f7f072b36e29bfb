source constraints/gcb_finder/shift.sdc
source [file dirname [info script]]/ports.sdc
