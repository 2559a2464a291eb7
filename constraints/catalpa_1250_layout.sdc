# the layout is timed as func with scan_en free, so that repair buffers scan_en and mends
# hold on the chains, which shift mode needs at any period
source constraints/catalpa_1250_func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture at scan_clk's pace, so its setup is left to
# the shift mode; its hold stays, which shift needs too
set_false_path -setup -from [get_ports scan_en]
