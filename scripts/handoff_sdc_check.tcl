# Read back written constraints

source [file dirname [info script]]/../flow/setup.tcl
read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the lanes' SRAM views, which the written derates name
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Read the plain SDC alone
# Neither the project SDC nor /opt/signoff is read, as an integrator has neither.
read_sdc $::env(SDC)
puts "handoff: $::env(MODE) readback [format {setup %.2f %.2f hold %.2f %.2f} \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
