# CONSTANT NETS
# Case analysis holds scan_en and test_mode in both modes, and repair leaves
# a constant net alone, so their fanout of thousands would stay unbuffered.
# The constants are lifted for this stage's electrical repair only. The SDC
# on disk keeps them.
unset_case_analysis [get_ports {scan_en test_mode}]

source flow/hooks/tie_share.tcl
