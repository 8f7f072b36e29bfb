source constraints/gcb_tile/func.sdc
source [file dirname [info script]]/ports.sdc
