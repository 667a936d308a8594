run,stage reached,setup WNS slow (ns),setup TNS slow (ns),hold WNS fast (ns),overflow (tracks),DRC count,area (um2),note
synth_no_gating,synthesis,-1.23,-457.0,,,,2311464,synthesis estimate with ideal clocks; 3 clock gates; earlier RTL
synth_clock_gating,synthesis,-1.53,-463.7,,,,2198122,synthesis estimate with ideal clocks; 65056 logic cells with 2183 clock gates; N=10
place,detailed placement,0.218,0.000,,,,,estimated wires; utilization 54.6%
cts_first_tree,clock tree,,,,,,,stopped in repair; 1.12 ns skew and 3.15 ns latency by the builder's count
cts,clock tree and repair,0.000,0.000,0.100,,,2642363,estimated wires; slow insertion 2.57 ns and skew 0.45 ns
global_route,global route (gate),-11.576,-247.271,-0.388,109810,not routed,,stopped at the gate; 10% of the die over detailed-route capacity
global_route_wide_corridor,global route,,,,75953,not routed,,corridor 250 um; overflow from the congestion report
global_route_pin_registers,global route (gate),-4.177,-1601.541,-1.658,86972,not routed,,memory pin registers held in their channels; slow insertion 3.26 ns
