# Modes of the 1.47 GHz grade (releases 1.0 to 1.4)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
