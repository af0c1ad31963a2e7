# Planted case for the flat timing check: the shift constraints with every SE pin held at 1, so that
# scan_en is timed to no SE pin and the check must fail
source [file join [file dirname [info script]] .. .. flow constraints wsf_fabric.shift.sdc]
set_case_analysis 1 [get_pins -hierarchical -filter "lib_pin_name == SE" *]
