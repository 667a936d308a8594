# a memory clock leaf carries 1.5 pF more, as a leaf left without its buffer would
set memory_clock [lindex [get_pins -hierarchical */A_CLK] 0]
set_load 1.5 [get_nets -of_objects $memory_clock]
