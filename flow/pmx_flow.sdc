# the functional constraints with scan_en left free, read by timing repair after the clock tree, so that
# hold repair covers the scan paths between neighboring flops as well
set ::pmx_scan_free 1
source [file join [file dirname [info script]] pmx_func.sdc]
unset ::pmx_scan_free
