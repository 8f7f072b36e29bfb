source constraints/gcb_finder/view.sdc
source [file dirname [info script]]/hold_budgets.sdc
