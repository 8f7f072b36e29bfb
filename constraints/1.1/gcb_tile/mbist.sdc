source constraints/gcb_tile/mbist.sdc
source [file dirname [info script]]/ports.sdc
