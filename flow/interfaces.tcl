# worst setup and hold slack at the ports of each interface
proc report_interfaces {stage} {
    foreach {name inputs outputs} {
        sample {sample_data[*] sample_valid} {}
        stream {meas_ready} {meas_data[*] meas_valid meas_last}
        event {tic} {irq}
        ahb {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn} {hrdata[*] hreadyout hresp}
    } {
        set line [format "interface %-7s %-16s" $name $stage]
        foreach {check corner} {max slow min fast} {
            set worst ""
            foreach {direction ports} [list -from $inputs -to $outputs] {
                if {$ports eq ""} continue
                foreach path [find_timing_paths $direction [get_ports $ports] -path_delay $check -corner $corner] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
            if {$worst ne ""} {
                set worst [format %.3f $worst]
            } else {
                set worst none
            }
            append line "  [expr {$check eq "max" ? "setup" : "hold"}] $worst"
        }
        puts $line
    }
}
