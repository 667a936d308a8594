# reads CHECK_DATABASE, CHECK_SDC and CHECK_REVISION (base or eco), and writes CHECK_RESULT
set env(BUILD_DIR) [file dirname $env(CHECK_DATABASE)]
source flow/settings.tcl
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $env(CHECK_DATABASE)

# the functional constraints as the timer holds them after the tree
set env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $env(CHECK_SDC)
set written $env(CHECK_RESULT).sdc
write_sdc -no_timestamp $written

# budgets of the specification: external delay against the clock, at least this much
set budgets {
    in  {sample_data[*] sample_valid}  {3.0 3.9}
    in  {meas_ready tic}               {3.0 3.0}
    out {meas_data[*] meas_valid meas_last} {3.4 4.0}
    out {irq}                          {3.0 3.0}
    in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {6.75 6.75}
    out {hrdata[*] hreadyout hresp}    {6.75 6.75}
}
set column [expr {$env(CHECK_REVISION) eq "eco" ? 1 : 0}]

# largest -max delay of each port in the written constraints
set delays [dict create]
set file [open $written]
while {[gets $file line] >= 0} {
    if {![regexp {^set_(input|output)_delay +([0-9.]+) +(.*)$} $line -> way value rest]} {
        continue
    }
    if {[string match {*-min *} $rest] && ![string match {*-max *} $rest]} {
        continue
    }
    if {![regexp {\[get_ports \{([^\}]*)\}\]} $rest -> names]} {
        error "no port list in: $line"
    }
    foreach name $names {
        set key "$way [string map {\\ {}} $name]"
        if {![dict exists $delays $key] || $value > [dict get $delays $key]} {
            dict set delays $key $value
        }
    }
}
close $file

set failures 0
set checked 0
foreach {way patterns limits} $budgets {
    set limit [lindex $limits $column]
    set direction [expr {$way eq "in" ? "input" : "output"}]
    set least ""
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {[llength $ports] == 0} {
            puts "FAIL no port matches $pattern"
            incr failures
        }
        foreach port $ports {
            set name [get_full_name $port]
            incr checked
            if {![dict exists $delays "$direction $name"]} {
                puts "FAIL $name has no $direction delay"
                incr failures
                continue
            }
            set value [dict get $delays "$direction $name"]
            if {$least eq "" || $value < $least} {
                set least $value
            }
            if {$value < $limit - 1e-6} {
                puts "FAIL $name: $direction delay $value ns, budget $limit ns"
                incr failures
            }
        }
    }
    puts [format "%s %s: least %s delay %s ns, budget %s ns" $way $patterns $direction $least $limit]
}

set verdict [expr {$failures == 0 && $checked > 0 ? "PASS" : "FAIL"}]
set text "$verdict port_budgets: $checked ports of the $env(CHECK_REVISION) revision, $failures below their func-mode budget"
puts $text
set result [open $env(CHECK_RESULT) w]
puts $result $text
close $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]
