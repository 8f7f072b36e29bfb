# The memory test runs in functional operation at the core clock, and its enable is timed as it switches, so the
# mode's constraints are the functional ones.
source [file dirname [info script]]/func.sdc
