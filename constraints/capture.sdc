# Scan capture mode of the 100 MHz grade (revisions 1.0, 1.1 and 2.0)
set core_period 10.0
set command_period 10.0
# Longest bound on a crossing or an asynchronous port
set crossing_bound 10.0
source [file join [file dirname [info script]] modes capture.sdc]
