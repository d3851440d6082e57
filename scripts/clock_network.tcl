# ------------------------------------------------------------------------------
# clock_network.tcl   clock network trace and signal netlist of a run
# ------------------------------------------------------------------------------
set run_dir   $::env(POWER_RUN)
set out_dir   $::env(POWER_OUT)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set odb_file $run_dir/layout/final.odb
set libs [list $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               $run_dir/power/macro0.lib $run_dir/power/macro1.lib]
foreach file [concat $odb_file $libs] {
    if {![file readable $file]} {
        puts "Error: $file is missing"
        exit 1
    }
}

foreach lib $libs { read_liberty $lib }
read_db $odb_file
set_cmd_units -capacitance pF
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------
# The kind of a master comes from the LEF class for physical and macro
# cells and from Liberty for the rest. Tie cells are CORE in the kit's LEF
# and are told apart as Liberty cells without inputs.
set netlist [open $out_dir/netlist.tsv w]
puts $netlist "odb\t[file normalize $odb_file]\t[file size $odb_file]\t[file mtime $odb_file]"
puts $netlist "voltage\t[string trimright [lindex [exec grep -m1 nom_voltage [lindex $libs 0]] 2] {;}]"

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[info exists master_kind($name)]} continue
        set lib_cell [sta::find_liberty_cell $name]
        set pins {}
        set inputs 0
        set register 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set direction [string tolower [$mterm getIoType]]
            set flags -
            set cap 0
            if {$lib_cell ne "NULL"} {
                set port [$lib_cell find_liberty_port $pin]
                if {$port ne "NULL"} {
                    set cap [get_property $port capacitance]
                    if {[get_property $port is_register_clock]} {
                        set flags register_clock
                        set register 1
                    } elseif {[get_property $port is_clock]} {
                        set flags clock
                    }
                }
            }
            if {$direction eq "input"} { incr inputs }
            lappend pins "$pin:$direction:$flags:$cap"
        }

        switch -glob -- [$master getType] {
            BLOCK*           { set kind macro }
            CORE_SPACER      { set kind filler }
            CORE_WELLTAP     { set kind tap }
            ENDCAP*          { set kind tap }
            CORE_ANTENNACELL { set kind antenna }
            CORE_TIE*        { set kind tie }
            default {
                if {$lib_cell eq "NULL"} {
                    set kind unknown
                } elseif {[string match *lgcp* $name]} {
                    set kind clock_gate
                } elseif {$register} {
                    set kind register
                } elseif {[get_property $lib_cell is_buffer]} {
                    set kind buffer
                } elseif {[get_property $lib_cell is_inverter]} {
                    set kind inverter
                } elseif {$inputs == 0} {
                    set kind tie
                } else {
                    set kind logic
                }
            }
        }
        set master_kind($name) $kind
        puts $netlist "master\t$name\t$kind\t[join $pins { }]"
    }
}

# ------------------------------------------------------------------------------
# Instances and signal nets
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    puts $netlist "inst\t[$inst getId]\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]"
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set ref [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} { lappend drivers $ref } else { lappend sinks $ref }
    }
    foreach bterm [$net getBTerms] {
        set ref @[string map {\\ {}} [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $ref } else { lappend sinks $ref }
    }
    puts $netlist "net\t[string map {\\ {}} [$net getName]]\t[join $drivers { }]\t[join $sinks { }]"
}
puts $netlist end
close $netlist

# ------------------------------------------------------------------------------
# Clock network trace
# ------------------------------------------------------------------------------
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

set trace [open $out_dir/clock_network.tsv w]
puts $trace "kind\troot\tdomain\tlevel\tinstance\tcell\tpin\tdriver\tnet\tsinks\tclock_pins\tpin_cap_pf"

# Each queue entry is a clock net with its root port, its domain (the
# nearest clock gate upstream, else the port) and the level of its driver.
# Levels count buffers and inverters and start again at a gate output.
set clocks [expr {[info exists ::env(POWER_CLOCKS)] ? $::env(POWER_CLOCKS) : "clk ring_clk"}]
set queue {}
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "Error: clock port $clock is missing or unconnected"
        exit 1
    }
    lappend queue [list [$bterm getNet] $clock $clock 0 @$clock]
}

set visited [dict create]
while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net root domain level driver
    if {[dict exists $visited [$net getId]]} {
        puts "Error: clock net [$net getName] is reached twice"
        exit 1
    }
    dict set visited [$net getId] 1

    set sinks 0
    set clock_pins 0
    set pin_cap 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set kind $master_kind($cell)
        set flags -
        set lib_cell [sta::find_liberty_cell $cell]
        if {$lib_cell ne "NULL"} {
            set port [$lib_cell find_liberty_port $pin]
            if {$port ne "NULL"} {
                set pin_cap [expr {$pin_cap + [get_property $port capacitance]}]
                if {[get_property $port is_clock]} { set flags clock }
            }
        }
        incr sinks

        if {$kind in {buffer inverter}} {
            puts $trace "$kind\t$root\t$domain\t[expr {$level + 1}]\t$name\t$cell\t$pin\t$driver\t-\t-\t-\t-"
            set out_net [output_net $inst]
            if {$out_net ne "NULL"} { lappend queue [list $out_net $root $domain [expr {$level + 1}] $name] }
        } elseif {$kind eq "clock_gate" && $flags eq "clock"} {
            puts $trace "gate\t$root\t$domain\t$level\t$name\t$cell\t$pin\t$driver\t-\t-\t-\t-"
            set out_net [output_net $inst]
            if {$out_net ne "NULL"} { lappend queue [list $out_net $root $name 0 $name] }
        } elseif {$kind in {register macro} && $flags eq "clock"} {
            incr clock_pins
            puts $trace "$kind\t$root\t$domain\t$level\t$name\t$cell\t$pin\t$driver\t-\t-\t-\t-"
        } else {
            puts $trace "other\t$root\t$domain\t$level\t$name\t$cell\t$pin\t$driver\t-\t-\t-\t-"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            incr sinks
            puts $trace "other\t$root\t$domain\t$level\t@[$bterm getName]\t-\t-\t$driver\t-\t-\t-\t-"
        }
    }
    puts $trace "net\t$root\t$domain\t$level\t-\t-\t-\t$driver\t[string map {\\ {}} [$net getName]]\t$sinks\t$clock_pins\t$pin_cap"
}
puts $trace end
close $trace
puts "clock nets [dict size $visited]"
