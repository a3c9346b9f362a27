# Global placement of release 1.3, then its spare cells, which the scan
# stitch stage takes into the chains

source [file join [file dirname [file dirname [file normalize [info script]]]] global_place.tcl]
source [file join [file dirname [file normalize [info script]]] spares.tcl]

save_stage 6_global
