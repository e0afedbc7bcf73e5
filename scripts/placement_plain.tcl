# First global placement of the place stage without timing, to see whether
# the grid's ports move the placer through timing or through wire length

source flow/settings.tcl
set_thread_count $threads
read_db $::env(PDN)
foreach library $liberty_files { read_liberty $library }
read_sdc $constraints_dir/func.sdc
source $platform/setRC.tcl
source flow/scan_swap.tcl
global_connect
global_placement -density 0.6
write_def $::env(OUT)
