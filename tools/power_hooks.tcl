# The router's own simulation of a workload for power estimates

# Activity of every pin from a VCD of the ports: the router plays the port
# waveforms through the netlist and keeps the activities for report_power
proc workload_activity {vcd scope} {
    report_power_profile -input_vcd $vcd -scope $scope
}
