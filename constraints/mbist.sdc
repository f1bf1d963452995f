# Memory test mode

set mode mbist
source [file join [file dirname [info script]] lapidary_fxap.sdc]
