# Scan shift mode of the 120 MHz grade (revision 2.1)
set core_period 40.0
set command_period 40.0
# Longest bound on a crossing or an asynchronous port: one core period
set crossing_bound 8.333
source [file join [file dirname [info script]] .. modes shift.sdc]
