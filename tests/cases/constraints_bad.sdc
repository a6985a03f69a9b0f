# Flow constraints with a fault

source [file join $::env(DESIGN_HOME) constraints rapla_frm.sdc]

# Name a port that the chip lacks
set_false_path -from [get_ports line_valid]
