# GPM search array, constraints for the layout flow

# The functional constraints, with the scan enable left free, so that timing repair also sees
# the scan paths that shift mode uses and fixes their hold
source [file join [file dirname [file normalize [info script]]] gpm_array_func.sdc]
unset_case_analysis [get_ports scan_en]

# Shift mode times the scan enable at 3 ns of its 10 ns period, so the functional clock
# does not bound its setup. Sign-off reads the mode constraints, not this file.
set_false_path -setup -from [get_ports scan_en]
