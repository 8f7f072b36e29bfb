source constraints/gcb_finder/view.sdc
source [file dirname [info script]]/ports.sdc
