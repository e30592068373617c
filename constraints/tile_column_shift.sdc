# tile_column: scan shift at 10 ns
set ::sdc_mode shift
source [file join [file dirname [info script]] tile_column.sdc]
