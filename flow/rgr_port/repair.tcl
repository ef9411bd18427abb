# Partition route repair settings

# Continue the capped route into the router's marker-repair passes, up to pass 8
# The route stage stops after pass 2 (flow/rgr_port/droute.tcl), which is the last
# of the router's three passes that rip up every net of the die; they took the
# partition from 28,491 to 9,556 and 8,697 violations, in about two hours on ten
# to twelve threads. From pass 3 on the router works only in windows that hold
# violations, so each pass costs a share of a full one. Six such passes bound the
# stage's time while the count they leave is measured (records in runs/).
set repair_end_iteration 8
