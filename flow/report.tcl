# Setup timing at the slow corner for each reporting period, with the signed-off functional SDC
# (scan_en held low). Writes reports/STAGE_PERIODps.rpt and prints a summary line for each.
proc report_periods {stage} {
  global period_ps
  foreach period $::env(REPORT_PERIODS_PS) {
    set period_ps $period
    read_sdc $::env(FUNC_SDC)
    set file $::env(BUILD_DIR)/reports/${stage}_${period}ps.rpt
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
    set failing [sta::endpoint_violation_count max]
    set handle [open $file w]
    puts $handle [format "%s at %d ps, slow corner: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $stage $period $worst $total $failing]
    close $handle
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $file
    puts [format "timing: %s at %d ps: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
      $stage $period $worst $total $failing]
  }
}
