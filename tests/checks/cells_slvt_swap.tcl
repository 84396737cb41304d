# Every other RVT cell becomes its SLVT twin.
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_R$} $name -> base] || [string match TAPCELL* $name]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
  }
}
