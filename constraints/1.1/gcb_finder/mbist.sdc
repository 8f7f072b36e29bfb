source constraints/gcb_finder/mbist.sdc
source [file dirname [info script]]/ports.sdc
