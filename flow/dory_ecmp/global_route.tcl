# A whole route of the netlist as the repairs of global route left it: their incremental routes stop
# once every gcell edge has a free track, which leaves the overflow above the layer adjustment's
# reserve where it fell. Its congestion report and overflow table are the stage's figures.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
