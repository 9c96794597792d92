# Hornblende-DMC: the modes of the 140 MHz grade (releases 1.0 to 1.3). The functional mode's
# constraints take the core period and its setup uncertainty of that grade when no grade names
# others.

[[mode]]
name = "func"
sdc = ["constraints/hornblende_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hornblende_dmc_shift.sdc"]
