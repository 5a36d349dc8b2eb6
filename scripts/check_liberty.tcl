# Liberty model check of vrast

# Sampled ports on each edge
set sample {
  west {
    inputs {prim_valid prim_data[0] prim_data[128] prim_data[255] attr_in[0] attr_in[127]}
    outputs {prim_credit[0] prim_credit[6]}
  }
  east {
    inputs {quad_ready ack_valid ack_seq[0] ack_seq[15]}
    outputs {quad_valid quad_data[0] quad_data[255] attr_out[0] attr_out[127]}
  }
  north {
    inputs {reg_req reg_write reg_addr[0] reg_wdata[0] rst_n preempt_req scan_in[0]}
    outputs {reg_ack reg_rdata[0] reg_rdata[31] preempt_ack scan_out[0]}
  }
}

# Port conditions of both sides
# Every input gets the same slew and every output the same load, and the data
# counts from the clock edge at the clk port, so that the figures of the model
# and of the flat netlist mean the same thing.
set input_slew_ps 20.0
set output_load_ff 4.0
set capacitance_bound_ff 0.05

# Measure one side at one corner
# The flat side times the routed netlist with its parasitics, the model side a
# wrapper that holds one instance of the model. Both read the hand-off
# constraints' clock, case analysis and global derates, which reach the model's
# delay arcs as they would at the top. The flat side also gets the SRAM
# derates, whose cells the model side does not have.
if {[info exists ::env(LIBERTY_SIDE)]} {
  set side $::env(LIBERTY_SIDE)
  set corner $::env(LIBERTY_CORNER)
  puts "liberty: $corner $side timing"
  if {$side eq "flat"} {
    foreach lib [concat $::env(LIBERTY_CELL_LIBS_$corner) $::env(LIBERTY_MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $::env(LIBERTY_NETLIST)
    link_design vrast
    read_spef $::env(LIBERTY_SPEF_$corner)
  } else {
    read_liberty $::env(LIBERTY_MODEL_$corner)
    read_verilog $::env(LIBERTY_WRAPPER)
    link_design vrast_model
  }

  # Take the clock, case analysis and derates of the hand-off constraints
  set constraints [open $::env(LIBERTY_SDC) r]
  set kept 0
  foreach line [split [read $constraints] \n] {
    if {![regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_timing_derate) } $line -> command]} continue
    if {$side eq "model" && [string match {*get_lib_cells*} $line]} continue
    eval $line
    incr kept
  }
  close $constraints
  puts "liberty: $corner $side read $kept constraint lines"

  # Drive and load every port alike
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  set_input_transition $input_slew_ps [all_inputs]
  set_input_delay 0 -clock core_clk $inputs
  set_output_delay 0 -clock core_clk [all_outputs]
  set_load $output_load_ff [all_outputs]

  set figures [open $::env(LIBERTY_FIGURES) w]

  # Record the earliest and latest arrival that each sampled input allows
  foreach {edge ports} $sample {
    foreach port [dict get $ports inputs] {
      foreach {path_delay figure sign} {max "latest arrival" 1 min "earliest arrival" -1} {
        set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          puts $figures [format "%s\t%s\t%s ps\t%.3f" $edge $port $figure [expr {$sign * [sta::time_sta_ui [[lindex $ends 0] slack]]}]]
        }
      }
      if {$side eq "flat"} {
        with_output_to_variable text [list report_net -digits 4 $port]
        if {[regexp {Total capacitance: [-0-9.]+-([-0-9.]+)} $text -> capacitance]} {
          puts $figures [format "%s\t%s\tcapacitance fF\t%.4f" $edge $port $capacitance]
        }
      } else {
        set lib_pin [get_lib_pins */vrast/$port]
        puts $figures [format "%s\t%s\tcapacitance fF\t%.4f" $edge $port [get_property $lib_pin capacitance]]
      }
    }

    # Record the clock-to-output delay of each sampled output
    foreach port [dict get $ports outputs] {
      foreach {path_delay figure} {max "late output" min "early output"} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          puts $figures [format "%s\t%s\t%s ps\t%.3f" $edge $port $figure [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]]
        }
      }
    }
  }

  # Record the clock pin's load and insertion delay
  # The model's clock tree path is nominal, so the flat tree is read without
  # derates too.
  if {$side eq "flat"} {
    with_output_to_variable text [list report_net -digits 4 clk]
    if {[regexp {Total capacitance: [-0-9.]+-([-0-9.]+)} $text -> capacitance]} {
      puts $figures [format "north\tclk\tcapacitance fF\t%.4f" $capacitance]
    }
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    with_output_to_variable text [list report_clock_latency -digits 3]
  } else {
    puts $figures [format "north\tclk\tcapacitance fF\t%.4f" [get_property [get_lib_pins */vrast/clk] capacitance]]
    with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 3]
  }
  if {[regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $text -> early late]} {
    puts $figures [format "north\tclk\tearliest insertion ps\t%.3f" $early]
    puts $figures [format "north\tclk\tlatest insertion ps\t%.3f" $late]
  }
  close $figures
  puts "liberty: $corner $side figures written"
  exit 0
}

# Write the model's wrapper from the netlist's port list
set out $::env(LIBERTY_OUT)
file mkdir $out
set netlist [open $::env(LIBERTY_NETLIST) r]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
    lappend declarations "  [string trim $line]"
    lappend names $name
  }
  if {[regexp {^\s*(wire|[A-Za-z0-9_]+_ASAP7)} $line]} break
}
close $netlist
if {![llength $names]} {
  error "liberty: no ports in $::env(LIBERTY_NETLIST)"
}
set wrapper [open $out/vrast_model.v w]
puts $wrapper "module vrast_model ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  vrast u_model ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
puts "liberty: wrapper of [llength $names] ports"

# Run both sides of every corner
# The flat sessions run side by side, one thread each, then the model ones.
set corners $::env(LIBERTY_CORNERS)
set failures 0
set timer [info nameofexecutable]
set script [info script]
foreach side {flat model} {
  puts "liberty: $side timing at [join $corners {, }]"
  set sessions {}
  foreach corner $corners {
    set ::env(LIBERTY_SIDE) $side
    set ::env(LIBERTY_CORNER) $corner
    set ::env(LIBERTY_WRAPPER) $out/vrast_model.v
    set ::env(LIBERTY_FIGURES) $out/${corner}_$side.tsv
    file delete $out/${corner}_$side.tsv
    lappend sessions $corner [open "|$timer -no_init -no_splash -threads 1 -exit $script > $out/${corner}_$side.log 2>@1" w]
  }
  foreach {corner session} $sessions {
    if {[catch {close $session} message]} {
      puts "liberty: $corner $side session failed, see $out/${corner}_$side.log"
      incr failures
    }
  }
  unset ::env(LIBERTY_SIDE)
}

# Compare the figures
set bound $::env(LIBERTY_BOUND_PS)
set worst 0.0
set worst_where "none"
foreach corner $corners {
  foreach side {flat model} {
    set $side [dict create]
    if {![file exists $out/${corner}_$side.tsv]} {
      puts "liberty: $corner $side figures missing"
      incr failures
      continue
    }
    set figures [open $out/${corner}_$side.tsv r]
    foreach line [split [string trimright [read $figures] \n] \n] {
      set fields [split $line \t]
      if {[llength $fields] != 4} {
        puts "liberty: $corner $side unparsed line: $line"
        incr failures
        continue
      }
      lassign $fields edge port figure value
      dict set $side [list $edge $port $figure] $value
    }
    close $figures
  }
  puts ""
  puts "liberty: corner $corner"
  puts [format "%-6s %-15s %-22s %10s %10s %8s" edge port figure model flat diff]
  set keys {}
  foreach {edge ports} $sample {
    foreach port [dict get $ports inputs] {
      foreach figure {"latest arrival ps" "earliest arrival ps" "capacitance fF"} {
        lappend keys [list $edge $port $figure]
      }
    }
    foreach port [dict get $ports outputs] {
      foreach figure {"late output ps" "early output ps"} {
        lappend keys [list $edge $port $figure]
      }
    }
  }
  foreach figure {"capacitance fF" "earliest insertion ps" "latest insertion ps"} {
    lappend keys [list north clk $figure]
  }
  foreach key [lsort -unique [concat [dict keys $flat] [dict keys $model]]] {
    if {$key ni $keys} {
      puts "liberty: $corner has an unexpected figure: $key"
      incr failures
    }
  }
  foreach key $keys {
    lassign $key edge port figure
    if {![dict exists $flat $key] || ![dict exists $model $key]} {
      set found "missing"
      if {[dict exists $flat $key]} {
        set found "flat only"
      }
      if {[dict exists $model $key]} {
        set found "model only"
      }
      puts [format "%-6s %-15s %-22s %s  FAIL" $edge $port $figure $found]
      incr failures
      continue
    }
    set model_value [dict get $model $key]
    set flat_value [dict get $flat $key]
    set difference [expr {$model_value - $flat_value}]
    if {[string match {* fF} $figure]} {
      set limit $capacitance_bound_ff
    } else {
      set limit $bound
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_where "$corner $port $figure"
      }
    }
    set verdict ""
    if {abs($difference) > $limit} {
      set verdict "  FAIL"
      incr failures
    }
    puts [format "%-6s %-15s %-22s %10.3f %10.3f %8.3f%s" $edge $port $figure $model_value $flat_value $difference $verdict]
  }
}

# Report the verdict
puts ""
puts [format "liberty: worst time difference %.3f ps (%s), bound %.1f ps" $worst $worst_where $bound]
if {$failures} {
  puts "LIBERTY FAIL: $failures failed figures or sessions"
  exit 1
}
puts "LIBERTY PASS"
