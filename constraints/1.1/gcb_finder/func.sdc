source constraints/gcb_finder/func.sdc
source [file dirname [info script]]/hold_budgets.sdc
