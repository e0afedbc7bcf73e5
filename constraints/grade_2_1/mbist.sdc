# Memory self-test mode of the 120 MHz grade (revision 2.1)
set core_period 8.333
set command_period 8.333
# Longest bound on a crossing or an asynchronous port: one core period
set crossing_bound 8.333
source [file join [file dirname [info script]] .. modes mbist.sdc]
