source constraints/gcb_tile/shift.sdc
source [file dirname [info script]]/ports.sdc
