# Modes of the 120 MHz grade: revision 2.1

[[mode]]
name = "func"
sdc = ["constraints/grade_2_1/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_2_1/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_2_1/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/grade_2_1/mbist.sdc"]
