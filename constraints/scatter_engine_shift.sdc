# scatter_engine, scan shift at 100 MHz
set sdc_mode shift
source [file join [file dirname [info script]] scatter_engine.sdc]
