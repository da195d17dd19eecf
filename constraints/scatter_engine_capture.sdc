# scatter_engine, scan capture at speed
set sdc_mode capture
source [file join [file dirname [info script]] scatter_engine.sdc]
