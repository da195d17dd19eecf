# The SDC carries the uncertainties and the OCV derates
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
