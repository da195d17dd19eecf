# scatter_engine, functional mode
set sdc_mode func
source [file join [file dirname [info script]] scatter_engine.sdc]
