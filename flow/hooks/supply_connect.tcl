# Repair adds cells after the grid was built, so their supply pins are
# connected here.
global_connect
