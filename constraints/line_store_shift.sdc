# line_store: scan shift, both clocks at 10 ns
set ::sdc_mode shift
source [file join [file dirname [info script]] line_store.sdc]
