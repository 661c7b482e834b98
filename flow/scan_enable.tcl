# The sign-off func mode holds scan_en at 0, which would leave its net
# without a port buffer and its paths to the scan enables untimed in the
# flow. The flow lets it switch with its setup dropped, so that repair
# buffers it and meets its hold, which is the same check as in the shift
# mode: the same minimum input delay, uncertainty and derates.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
