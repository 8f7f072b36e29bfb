source constraints/gcb_finder/func.sdc
source [file dirname [info script]]/ports.sdc
