# scatter_engine, memory BIST at speed
set sdc_mode bist
source [file join [file dirname [info script]] scatter_engine.sdc]
