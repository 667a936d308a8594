# one channel register is moved from its channel's gate onto the free clock
set root [[$block findBTerm clk_core] getNet]
foreach inst [$block getInsts] {
    if {[string match g_channel*accumulator* [$inst getName]]} {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $root
        break
    }
}
