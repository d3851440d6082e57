# ------------------------------------------------------------------
# check_radar_resets.tcl   no asynchronous reset in the radar domain
# ------------------------------------------------------------------
# Usage: sta -no_init -exit scripts/check_radar_resets.tcl
#   with NETLIST, TOP, SDC and LIBS (space separated) in the environment.
#
# Every radar-domain register must see its reset at the D input only, so
# that no reset edge reaches an SRAM pin or the logic feeding it at a
# random time. A register clocked by clk whose asynchronous clear or preset
# is driven by anything but a tie-high cell fails the check. The reset
# synchronizer itself has no reset and passes.
#
# Spare flip-flops, named with SPARE_PREFIX (spare_ unless given), hold
# their clock and reset low and are left out. One that clk reaches fails.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set spares {}
foreach register [all_registers -edge_triggered] {
  if {[string match $spare_prefix* [get_full_name $register]]} {
    lappend spares [get_full_name $register]
  }
}

set registers {}
set clocked_spares {}
foreach register [all_registers -clock clk -edge_triggered] {
  if {[string match $spare_prefix* [get_full_name $register]]} {
    lappend clocked_spares [get_full_name $register]
  } else {
    lappend registers $register
  }
}
if {[llength $registers] == 0} {
  puts "FAIL: no register is clocked by clk"
  exit 1
}

set checked 0
set failures {}
foreach register $registers {
  foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {RESET_B SET_B}} {
      continue
    }
    incr checked
    set net [get_nets -quiet -of_objects $pin]
    set tied 0
    if {$net ne ""} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[string match "sg13g2_tiehi*" $cell]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend failures "[get_full_name $pin] on [expr {$net eq {} ? {no net} : [get_full_name $net]}]"
    }
  }
}

puts "radar-domain registers: [llength $registers], reset pins checked: $checked"
puts "spare flip-flops left out: [llength $spares]"
foreach spare [lrange $clocked_spares 0 9] {
  puts "spare flip-flop on clk: $spare"
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "asynchronous reset in the radar domain: $failure"
  }
}
if {[llength $clocked_spares] > 0} {
  puts "FAIL: [llength $clocked_spares] spare flip-flops are clocked by clk"
}
if {[llength $failures] > 0} {
  puts "FAIL: [llength $failures] radar-domain reset pins are not tied inactive"
}
if {[llength $failures] + [llength $clocked_spares] > 0} {
  exit 1
}
puts "PASS: every radar-domain register is reset synchronously"
