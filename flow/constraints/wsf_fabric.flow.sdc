# wsf_fabric flow constraints: the functional mode with scan_en left free
set scan_en_free 1
source [file join [file dirname [info script]] wsf_fabric.func.sdc]

# scan_en stays free here so that the shift paths get hold repair. It changes
# only between shift and capture, so its setup against the functional period
# is dropped. Sign-off's shift mode times it to every SE pin at the shift clock.
set_false_path -setup -from [get_ports scan_en]
