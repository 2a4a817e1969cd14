# Delay that a fix through a spare adds at ss for a wire length to its group, and what a spare flop adds to a clock
# leaf. The fix's path runs from a flop through the driving cell, a wire of the length to the spare, the spare, and
# a wire of the same length back to the capturing flop. Each figure is the later of the rising and falling edges.
read_liberty $::env(SLOW_LIB)
set drivers {inv_1 nand2_1 a22oi_1 nand4_1 o21ai_0}
set spares {nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 xor2_2}
set lengths {0 100 120 140 150 200 210 240 300}
set wire_ff_per_um 0.2

proc pins_of {cell direction} {
  lmap pin [get_lib_pins -of_objects [get_lib_cells */sky130_fd_sc_hd__$cell]] {
    if {[get_property $pin direction] ne $direction} continue
    get_property $pin name
  }
}

proc instance {cell name inputs output} {
  set connections [lmap pin [pins_of $cell input] { string cat ".$pin" "($inputs)" }]
  lappend connections ".[lindex [pins_of $cell output] 0]($output)"
  return "  sky130_fd_sc_hd__$cell $name ([join $connections {, }]);"
}

# Netlist
set netlist $::env(WORK)/spare_reach.v
set file [open $netlist w]
set leaves {clkbuf_16 clkinv_8 clkbuf_8 clkbuf_4}
puts $file "module spare_reach (input clk, input d, input leaf_in, [join [lmap leaf $leaves { string cat "output leaf_$leaf" }] {, }]);"
foreach driver $drivers {
  foreach spare $spares {
    set path ${driver}_$spare
    puts $file "  wire ${path}_launched, ${path}_driven, ${path}_spared, ${path}_q;"
    puts $file "  sky130_fd_sc_hd__dfxtp_1 ${path}_launch (.CLK(clk), .D(d), .Q(${path}_launched));"
    puts $file [instance $driver ${path}_driver ${path}_launched ${path}_driven]
    puts $file [instance $spare ${path}_spare ${path}_driven ${path}_spared]
    puts $file "  sky130_fd_sc_hd__dfxtp_1 ${path}_capture (.CLK(clk), .D(${path}_spared), .Q(${path}_q));"
  }
}
foreach leaf $leaves {
  puts $file [instance $leaf leaf_$leaf leaf_in leaf_$leaf]
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design spare_reach
create_clock -name clk -period 13.333 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_input_transition 0.3 [get_ports leaf_in]

proc arrival {pin edge} {
  get_property [lindex [find_timing_paths -$edge [get_pins $pin] -path_delay max] 0] arrival
}

# Added delay, and the worst slew on the two wires, by driver and spare
puts [format "%-8s %-8s %-7s %-9s %s" driver spare d_um added_ns slew_ns]
foreach driver $drivers {
  foreach spare $spares {
    set path ${driver}_$spare
    foreach length $lengths {
      set load [expr {$length * $wire_ff_per_um / 1000.0}]
      set_load $load [get_nets ${path}_driven]
      set_load $load [get_nets ${path}_spared]
      set added 0.0
      foreach edge {rise_to fall_to} {
        set at [arrival ${path}_capture/D $edge]
        if {$length == 0} {
          set base($edge) $at
        }
        set added [expr {max($added, $at - $base($edge))}]
      }
      set slew [expr {max([get_property [get_pins ${path}_driver/[lindex [pins_of $driver output] 0]] slew_max],
        [get_property [get_pins ${path}_spare/[lindex [pins_of $spare output] 0]] slew_max])}]
      puts [format "%-8s %-8s %-7d %-9.3f %-9.3f" $driver $spare $length $added $slew]
    }
  }
}

# Leaf drivers
# The slope over 10 fF more, at a light and a heavy leaf load, on the edge that reaches the flops rising
puts [format "%-10s %-8s %-9s %-9s %s" leaf load_fF rise_ns plus_10fF ps_per_fF]
foreach leaf $leaves {
  set output [get_ports leaf_$leaf]
  foreach start {0.040 0.080} {
    set delays {}
    foreach load [list $start [expr {$start + 0.010}]] {
      set_load $load $output
      lappend delays [get_property [lindex [find_timing_paths -from [get_ports leaf_in] -rise_to $output \
        -unconstrained] 0] arrival]
    }
    lassign $delays before after
    puts [format "%-10s %-8.0f %-9.4f %-9.4f %.2f" $leaf [expr {$start * 1000}] $before $after \
      [expr {($after - $before) * 1000 / 10.0}]]
  }
}
