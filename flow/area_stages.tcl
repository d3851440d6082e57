# ==============================================================================
# area_stages.tcl : cell tables of every stage for the area breakdown
# ==============================================================================
source flow/settings.tcl

set area_dir $::env(AREA_DIR)
file mkdir $area_dir

# ------------------------------------------------------------------------------
# Table of the loaded design
# ------------------------------------------------------------------------------
# One row an instance. Ties, buffers, inverters and delay cells also get the
# net that they drive, its loads by kind and half-perimeter, and the net and
# driver kind of their input. The file is written under a temporary name and
# closed by an end line with the row count, so that a cut table is seen.
proc dump_stage {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set path  $::area_dir/$stage.tsv
    set table [open $path.tmp w]
    puts $table "# stage $stage"
    foreach {label box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts $table "# $label [join [lmap value $corners { format %.3f [expr {double($value) / $dbu}] }] { }]"
    }
    puts $table [join {instance master area_um2 x_um y_um net loads kinds hpwl_um input source} "\t"]

    set rows 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell   [$master getName]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set placed [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
        if {$placed} {
            lassign [$inst getLocation] x y
            set x [format %.3f [expr {double($x) / $dbu}]]
            set y [format %.3f [expr {double($y) / $dbu}]]
        } else {
            set x -
            set y -
        }
        set driven [list - - - - - -]

        if {[regexp {^sg13g2_(tiehi|tielo|buf_|inv_|dlygate|dlyb)} $cell]} {
            set net    -
            set input  -
            set source -
            set loads  0
            set kinds  [dict create]
            set hpwl   -
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                    set input  [string map {\\ {}} [$input_net getName]]
                    set source none
                    foreach other [$input_net getITerms] {
                        if {![$other isOutputSignal]} continue
                        set driver [[[$other getInst] getMaster] getName]
                        switch -regexp -- $driver {
                            {^sg13g2_tie}                      { set source tie }
                            {^sg13g2_(buf_|inv_|dlygate|dlyb)} { set source buffer }
                            {^sg13g2_s?df}                     { set source flip-flop }
                            {^sg13g2_s?lgcp}                   { set source clock_gate }
                            {^RM_}                             { set source sram }
                            default                            { set source logic }
                        }
                    }
                    foreach bterm [$input_net getBTerms] {
                        if {[$bterm getIoType] eq "INPUT"} { set source port }
                    }
                    continue
                }
                if {![$iterm isOutputSignal]} continue

                set output_net [$iterm getNet]
                set net [string map {\\ {}} [$output_net getName]]
                set xs {}
                set ys {}
                foreach other [$output_net getITerms] {
                    set box [$other getBBox]
                    lappend xs [$box xMin] [$box xMax]
                    lappend ys [$box yMin] [$box yMax]
                    if {$other eq $iterm} continue

                    set load_master [[$other getInst] getMaster]
                    set load_cell   [$load_master getName]
                    set pin         [[$other getMTerm] getName]
                    if {[$load_master isBlock]} {
                        set kind sram@[string map {\\ {}} [[$other getInst] getName]]
                    } elseif {[regexp {^sg13g2_s?df} $load_cell]} {
                        switch -- $pin {
                            RESET_B - SET_B { set kind ff_reset }
                            D               { set kind ff_data }
                            SCD             { set kind ff_scan_data }
                            SCE             { set kind ff_scan_enable }
                            CLK             { set kind ff_clock }
                            default         { set kind ff_other }
                        }
                    } elseif {[regexp {^sg13g2_s?lgcp} $load_cell]} {
                        set kind [expr {$pin eq "CLK" ? "gate_clock" : "gate_enable"}]
                    } elseif {[regexp {^sg13g2_(buf_|inv_|dlygate|dlyb)} $load_cell]} {
                        set kind buffer
                    } elseif {[string match sg13g2_antenna* $load_cell]} {
                        set kind antenna
                    } else {
                        set kind logic
                    }
                    dict incr kinds $kind
                    incr loads
                }
                foreach bterm [$output_net getBTerms] {
                    dict incr kinds port
                    incr loads
                    foreach bpin [$bterm getBPins] {
                        set box [$bpin getBBox]
                        lappend xs [$box xMin] [$box xMax]
                        lappend ys [$box yMin] [$box yMax]
                    }
                }
                if {$placed} {
                    set xs [lsort -integer $xs]
                    set ys [lsort -integer $ys]
                    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
                    set hpwl [format %.3f [expr {double($span) / $dbu}]]
                }
            }
            set kind_text [join [lmap {kind count} $kinds { string cat $kind : $count }] ,]
            set driven [list $net $loads [expr {$kind_text eq "" ? "none" : $kind_text}] $hpwl $input $source]
        }

        set name [string map {\\ {}} [$inst getName]]
        puts $table [join [concat [list $name $cell [format %.4f $area] $x $y] $driven] "\t"]
        incr rows
    }
    puts $table "end $rows"
    close $table
    file rename -force $path.tmp $path
    puts "Area stages: $stage, $rows instances"
}

# ------------------------------------------------------------------------------
# Synthesized netlist
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $flow_dir/synth.v
link_design $design
dump_stage synth

# Connections of the synthesized netlist, one line a net with its drivers
# and loads (ports as @name), for the unit of each unnamed cell
set block [ord::get_db_block]
set path  $area_dir/synth_nets.tsv
set table [open $path.tmp w]
puts $table [join {net drivers loads} "\t"]
set rows 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads   {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} { lappend drivers $name } else { lappend loads $name }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers @[$bterm getName]
        } else {
            lappend loads @[$bterm getName]
        }
    }
    puts $table "[string map {\\ {}} [$net getName]]\t[join $drivers { }]\t[join $loads { }]"
    incr rows
}
puts $table "end $rows"
close $table
file rename -force $path.tmp $path
ord::clear

# ------------------------------------------------------------------------------
# Stage databases
# ------------------------------------------------------------------------------
# Each database is read into a cleared session, since the tool loads one
# design a session. Clearing drops the libraries too. The tie sharing stage
# came after release 1.1 and the spares stage after release 1.2, whose flow
# folders have no database of them.
foreach stage {floorplan scan_swap macros pins pdn spares global_place scan_stitch ties detailed_place
               cts global_route antenna detailed_route eco fill} {
    if {$stage in {ties spares} && ![file exists $flow_dir/$stage.odb]} continue
    foreach lib $slow_libs { read_liberty $lib }
    read_db $flow_dir/$stage.odb
    dump_stage $stage
    ord::clear
}

# ------------------------------------------------------------------------------
# Routed DEF
# ------------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $flow_dir/final.def
dump_stage final
