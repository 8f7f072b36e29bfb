# The router's design repair gives nets into or over blocks a sharper edge against switching
# neighbours, a rule that sign-off does not hold. On the routed top it then added 8,857 buffers
# where 95 mend the slew limits, so the ECO leaves these cures out. The setting is kept in the
# database.
set_signoff_parts -noise_cures 0

# The router's hold repair keeps slack in hand at ends that already meet the margin: on the routed
# compact top it added 1,820 buffers for 5 ends under a margin of 5 ps, where mending only the ends
# that miss added 12.
set hold_repair_options {-hold_missed_only}
