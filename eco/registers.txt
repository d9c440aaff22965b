# Registers whose next state the end-cause patch changes; the cone of each
# is copied from the patched synthesis into the released layout

# STATUS[10:8] in the status image
u_scheduler/status_words[8]
u_scheduler/status_words[9]
u_scheduler/status_words[10]

# New registers
u_scheduler/end_cause[*]
u_scheduler/precheck_no_dies
u_scheduler/precheck_no_budget
