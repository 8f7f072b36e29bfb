source constraints/gcb_tile/shift.sdc
source [file dirname [info script]]/hold_budgets.sdc
