# Tile shift constraints with scan_en held high, which leave every scan
# enable pin untimed: the bad input of the scan enable check
source constraints/stc_tile_shift.sdc
set_case_analysis 1 [get_ports scan_en]
