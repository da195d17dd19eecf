# scatter_slice, scan capture at speed
set sdc_mode capture
source [file join [file dirname [info script]] scatter_slice.sdc]
