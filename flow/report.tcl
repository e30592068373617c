# Figures and worst paths of a stage, printed and kept under reports/

proc cell_counts {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set taps 0
  set cell_area 0
  set macro_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $taps $cell_area $macro_area]
}

proc report_stage {stage seconds} {
  set block [ord::get_db_block]
  set reports [file join $::build reports]
  file mkdir $reports
  lassign [cell_counts] cells slvt taps cell_area macro_area
  set core [$block getCoreArea]
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set core_area [expr {[$core dx] * double([$core dy])}]

  set figures [dict create \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    cell_area_um2 [format %.0f [expr {$cell_area / $dbu2}]] \
    macro_area_um2 [format %.0f [expr {$macro_area / $dbu2}]] \
    cells $cells \
    taps $taps \
    slvt_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]] \
    setup_wns_ss_ps [format %.1f [sta::worst_slack -max -scene ss]] \
    setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -scene ss]] \
    hold_wns_ff_ps [format %.1f [sta::worst_slack -min -scene ff]] \
    run_time_s $seconds]

  set stream [open [file join $reports $stage.txt] w]
  dict for {name value} $figures {
    puts "$stage: $name $value"
    puts $stream "$name $value"
  }
  close $stream

  report_checks -path_delay max -scenes ss -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > [file join $reports ${stage}_setup.txt]
  report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1 \
    -digits 1 > [file join $reports ${stage}_hold.txt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports ${stage}_limits.txt]
  return $figures
}
