# line_store: functional operation
set ::sdc_mode func
source [file join [file dirname [info script]] line_store.sdc]
