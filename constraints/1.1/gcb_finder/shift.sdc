source constraints/gcb_finder/shift.sdc
source [file dirname [info script]]/hold_budgets.sdc
