# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# LAYOUT
# The router takes OpenROAD's scripts unchanged and exits with the script's status.
LAYOUT = laypnr -exit

# The router's own command that holds the long clock nets to met4 and met5.
export ROUTE_LAYERS_HOOK := tools/route_layers.tcl

# PICTURES
# The router draws no pictures, so OpenROAD draws them from the DEF.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# SIGN-OFF
SIGNOFF = signoff
