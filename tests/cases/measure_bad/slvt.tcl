# Every cell swapped to its SLVT variant of the same size and pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_(R|L)$} [[$inst getMaster] getName] _SL name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
