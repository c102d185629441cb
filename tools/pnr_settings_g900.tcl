# ROUTER SETTINGS OF THE 900 PS GRADE
# The common settings, and at the top a repair that goes on where the worst ends can't meet.
source [file join [file dirname [info script]] pnr_settings.tcl]

# At the top, the lane gate enables miss by more than 4% of the period, and laypnr's setup
# repair then stops short on every other end too (RSZ-9962); -close_reachable has it close the
# ends that are within reach and hold the worst. The top's core has several times its cells'
# area free (RSZ-9933), so a percent of period is priced at 20% of area, not 1.2%.
if {$::env(LEVEL) eq "sja_top"} {
  set_opt_config -close_reachable 1 -area_per_period 20
}
