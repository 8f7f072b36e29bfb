source constraints/gcb_tile/view.sdc
source [file dirname [info script]]/ports.sdc
