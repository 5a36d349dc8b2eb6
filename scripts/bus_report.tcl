# Bus plan report of a vrast layout

# Read the kit at the slow corner and the layout
foreach lef $::env(BUS_LEFS) {
  read_lef $lef
}
foreach lib $::env(BUS_LIBS) {
  read_liberty $lib
}
read_def $::env(BUS_DEF)
puts "bus: layout $::env(BUS_DEF)"

# Read the extracted parasitics
read_spef $::env(BUS_SPEF)
puts "bus: parasitics from $::env(BUS_SPEF)"

# Read the function-mode constraints against the built tree
# The parasitics come first, since the port budgets count from the clock
# arrival that the constraints measure as they are read.
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
set_propagated_clock [all_clocks]

set clock [get_clocks core_clk]
set period [get_property $clock period]
set block [ord::get_db_block]
set failures {}

# Declare the buses
# A station names its registers, macros or ports as the timer does. A later
# station of the same name replaces the earlier one.
proc bus {name width title} {
  lappend ::bus_order $name
  set ::bus_title($name) $title
  set ::bus_width($name) $width
  set ::station_order($name) {}
  set ::segments($name) {}
}

proc station {bus name kind patterns} {
  if {$name ni $::station_order($bus)} {
    lappend ::station_order($bus) $name
  }
  set ::station($bus,$name) [list $kind $patterns]
}

proc segment {bus from to} {
  lappend ::segments($bus) [list $from $to]
}

# Attribute pipe, edges 0 to 3 and the east pins at edge 4
bus attribute 128 "attribute pipe"
station attribute attr_in ports {attr_in[*]}
station attribute stage1 cells {u_attr_pipe.stage1[*}
station attribute stage2 cells {u_attr_pipe.stage2[*}
station attribute stage3 cells {u_attr_pipe.stage3[*}
station attribute stage4 cells {u_attr_pipe.stage4[*}
station attribute attr_out ports {attr_out[*]}
segment attribute attr_in stage1
segment attribute stage1 stage2
segment attribute stage2 stage3
segment attribute stage3 stage4
segment attribute stage4 attr_out

# Tile bus, walker to the Z banks to the tile queue, edges 6 to 10
bus tile "428 to 319" "tile bus"
station tile walker cells {u_walker.group[*}
station tile z_read cells {u_hiz.s7_* u_hiz.u_bank*.u_sram_*.u_macro}
station tile z_test cells {u_hiz.s8_group[* u_hiz.u_bank*.forward_word[*}
station tile tile_station cells {u_hiz.tiles[*}
station tile tile_queue cells {u_fine.g_entry[* u_fine.tile_*}
segment tile walker z_read
segment tile z_read z_test
segment tile z_test tile_station
segment tile tile_station tile_queue

# Record bus, setup to the store and the walker, edges 4 to 6
bus record 411 "record bus"
station record setup cells {u_setup.record[*}
station record store cells {u_prim_store.u_sram_0.u_macro u_prim_store.u_sram_1.u_macro}
station record offer cells {u_prim_store.walk_record[*}
station record walker cells {u_walker.group[* u_walker.saved_* u_walker.box_* u_walker.start_*}
segment record setup store
segment record setup offer
segment record store offer
segment record offer walker

# Acknowledge-to-credit return, edges 0 to 4
bus ack "17 to 7" "acknowledge-to-credit return"
station ack ack_pins ports {ack_valid ack_seq[*]}
station ack ack_port cells {u_quad_out.ack_port_valid* u_quad_out.ack_port_seq[*}
station ack compare cells {u_quad_out.held[* u_quad_out.compare[*}
station ack middle cells {u_quad_out.retire_count[*}
station ack free_count cells {u_prim_store.credit_grant[*}
station ack credit_port cells {u_prim_in.prim_credit[*}
station ack credit_pins ports {prim_credit[*]}
segment ack ack_pins ack_port
segment ack ack_port compare
segment ack compare middle
segment ack middle free_count
segment ack free_count credit_port
segment ack credit_port credit_pins

# Save-area bus, between the store, the sequencer and the save area
bus save 256 "save-area bus"
station save store cells {u_prim_store.u_sram_0.u_macro u_prim_store.u_sram_1.u_macro}
station save copy cells {u_ctx.copy_record[*}
station save sequencer cells {u_ctx.write_index[* u_ctx.record_ready* u_ctx.record_half*
  u_ctx.reload_address[* u_ctx.reload_started* u_ctx.reads_left[* u_ctx.header_read*
  u_ctx.phase[* u_ctx.since_ack[* u_ctx.ctx_write_slot[* u_ctx.read_index[* u_ctx.copy_base[*}
station save checkpoint cells {u_quad_out.u_sram_lane*.u_macro u_quad_out.held[*
  u_quad_out.g_slot_group[* u_quad_out.has_beat[* u_quad_out.head[* u_quad_out.ring_count[*
  u_quad_out.evicted_* u_quad_out.start_point[*}
station save save_area cells {u_ctx.u_sram_0.u_macro u_ctx.u_sram_1.u_macro}
station save reload cells {u_ctx.low_word[* u_ctx.high_word[*}
segment save store copy
segment save copy save_area
segment save sequencer save_area
segment save sequencer store
segment save checkpoint save_area
segment save save_area reload
segment save reload store

# Register distribution, the register port to the units and back
bus regs "3 out, 30 back" "register distribution"
station regs reg_pins ports {reg_req reg_write reg_addr[*] reg_wdata[*]}
station regs request cells {u_regs.request*}
station regs control cells {u_regs.depth_greater* u_regs.restore_command* u_regs.discard_command*}
station regs z_banks cells {u_hiz.u_bank*.u_sram_*.u_macro u_hiz.u_bank*.forward_word[*
  u_hiz.s8_group[* u_hiz.tiles_rejected[*}
station regs sequencer cells {u_ctx.phase[* u_ctx.saved* u_ctx.restore_count[* u_ctx.header_read*
  u_ctx.reload_started* u_ctx.reads_left[* u_ctx.ctx_write_slot[* u_ctx.restore_refused*}
station regs sources cells {u_setup.valid* u_setup.record_valid* u_prim_in.port_valid* u_prim_in.closed*
  u_prim_in.accepted_last* u_prim_in.launch_credits[* u_prim_in.prim_credit[* u_prim_store.live[*
  u_prim_store.credit_grant[* u_hiz.clearing* u_hiz.tiles_rejected[* u_quad_out.quads_sent[*
  u_quad_out.ack_out_of_range* u_ctx.phase[* u_ctx.saved* u_ctx.request*
  u_ctx.restore_refused*}
station regs samples cells {u_regs.status_bits[* u_regs.live_count_q[* u_regs.saved_count_q[*
  u_regs.prim_accepted_q* u_regs.quads_sent_q[* u_regs.tiles_rejected_q[* u_regs.error_events[*}
station regs readout cells {u_regs.reg_ack* u_regs.reg_rdata[*}
station regs read_pins ports {reg_ack reg_rdata[*]}
segment regs reg_pins request
segment regs request control
segment regs control z_banks
segment regs control sequencer
segment regs sources samples
segment regs samples readout
segment regs readout read_pins

# Primitive input, west pins to setup, edges 0 and 1
bus prim 257 "primitive input"
station prim prim_pins ports {prim_valid prim_data[*]}
station prim port cells {u_prim_in.port_valid* u_prim_in.port_data[*}
station prim setup cells {u_setup.valid1* u_setup.s1_*}
segment prim prim_pins port
segment prim port setup

# Quad bus, fine rasterizer to the east pins, edges 12 to 15
bus quad 257 "quad bus"
station quad block cells {u_fine.block[* u_fine.block_valid*}
station quad number cells {u_quad_out.number_lanes[* u_quad_out.number_seq[* u_quad_out.number_valid*}
station quad window cells {u_quad_out.window_beat[* u_quad_out.window_valid* u_quad_out.u_sram_lane*.u_macro}
station quad port cells {u_quad_out.quad_data[* u_quad_out.quad_valid*}
station quad quad_pins ports {quad_valid quad_data[*]}
segment quad block number
segment quad number window
segment quad window port
segment quad port quad_pins

# Read changed stations, such as a test case
if {[info exists ::env(BUS_EXTRA)] && $::env(BUS_EXTRA) ne ""} {
  source $::env(BUS_EXTRA)
  puts "bus: stations changed by $::env(BUS_EXTRA)"
}

# Index the registers and macros
# Buffers on a macro pin can carry the macro's name, so only registers and macros
# count as station members.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

# Find the members of a station and their x positions
# A flop stands at its centre and a macro at the mean of its signal pins, which
# lie along one edge. Ports stand at their pins.
proc find_station {bus name} {
  lassign $::station($bus,$name) kind patterns
  set members {}
  set xs {}
  foreach pattern $patterns {
    set found 0
    if {$kind eq "ports"} {
      foreach port [get_ports -quiet $pattern] {
        set bterm [$::block findBTerm [get_full_name $port]]
        lassign [$bterm getFirstPinLocation] ok x y
        if {!$ok} {
          error "bus: port [get_full_name $port] has no pin"
        }
        lappend members $port
        lappend xs $x
        incr found
      }
    } else {
      foreach cell [get_cells -quiet $pattern] {
        set cell_name [get_full_name $cell]
        if {![dict exists $::registers $cell_name]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] isBlock]} {
          set sum 0.0
          set count 0
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
              set sum [expr {$sum + $x}]
              incr count
            }
          }
          if {$count == 0} {
            error "bus: macro $cell_name has no placed signal pin"
          }
          lappend xs [expr {$sum / $count}]
        } else {
          set box [$inst getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        }
        lappend members $cell
        incr found
      }
    }
    if {$found == 0} {
      lappend ::failures "$bus $name: no register, macro or port matches $pattern"
      puts "bus: FAIL station $bus $name matches nothing for $pattern"
    }
  }
  set ::members($bus,$name) $members
  set ::positions($bus,$name) $xs
  return [llength $members]
}

# Take the data pins of a station as path ends
# Scan inputs and clock pins are left out, since the segment is the functional path.
proc station_ends {bus name} {
  lassign $::station($bus,$name) kind patterns
  if {$kind eq "ports"} {
    return $::members($bus,$name)
  }
  set ends {}
  foreach cell $::members($bus,$name) {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {SI SE CLK clk} || [get_property $pin is_register_clock]} continue
      lappend ends $pin
    }
  }
  return $ends
}

# Sum the routed length of a net on each layer
set wire_decoder [odb::dbWireDecoder]

proc wire_lengths {net} {
  if {[info exists ::net_lengths($net)]} {
    return $::net_lengths($net)
  }
  set lengths {}
  set dbnet [sta::sta_to_db_net $net]
  set wire [$dbnet getWire]
  if {$wire eq "NULL"} {
    set ::net_lengths($net) {}
    return {}
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        set layer [[$decoder getLayer] getName]
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr lengths $layer $step
      }
      set last $point
    }
  }
  set ::net_lengths($net) $lengths
  return $lengths
}

# Tell buffers and inverters from logic
proc is_repeater {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || $cell eq "NULL"} {
    return 0
  }
  set master [get_property $cell ref_name]
  if {![info exists ::repeater($master)]} {
    set library_cell [get_lib_cells -of_objects $cell]
    set ::repeater($master) [expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}]
  }
  return $::repeater($master)
}

# Find the net of a path pin, a port included
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    set net [get_nets -quiet [get_full_name $pin]]
  }
  return $net
}

# Check that a figure is a number
proc checked {value what} {
  if {![string is double -strict $value]} {
    lappend ::failures "$what: '$value' is not a number"
    puts "bus: FAIL $what is '$value', not a number"
    return 0.0
  }
  return $value
}

# Find the late clock arrival at the register or macro that drives a pin
proc launch_arrival {pin} {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock_pin lib_pin_name] in {CLK clk} || [get_property $clock_pin is_register_clock]} {
      return [get_property $clock_pin arrival_max_rise]
    }
  }
  return ""
}

# Time one segment
# Every endpoint of the next station gets its worst path from this one. The
# delay runs from the launching clock edge at a register, or from the pin at a
# port, to the endpoint. Its wire part is the sum of the net delays, and its
# repeater part the delay of the buffers and inverters on the way.
proc time_segment {bus from to} {
  set what "$bus $from to $to"
  if {[llength $::members($bus,$from)] == 0 || [llength $::members($bus,$to)] == 0} {
    lappend ::failures "$what: a station is empty"
    puts "bus: FAIL no timing from $bus $from to $to, a station is empty"
    return
  }
  set ends [station_ends $bus $to]
  set count [expr {[llength $ends] + 10}]
  set paths [find_timing_paths -from $::members($bus,$from) -to $ends -path_delay max \
    -group_path_count $count -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    lappend ::failures "$what: no path"
    puts "bus: FAIL no path from $bus $from to $to"
    return
  }

  set worst {}
  set worst_slack {}
  set lengths {}
  set unrouted 0
  set seen {}
  foreach path_end $paths {
    set slack [checked [expr {[$path_end slack] * 1e12}] "$what slack"]
    set points [get_property $path_end points]
    set previous_net {}
    set previous_arrival {}
    set wire 0.0
    set repeaters 0.0
    foreach point $points {
      set pin [$point pin]
      set arrival [expr {[$point arrival] * 1e12}]
      set net [pin_net $pin]
      set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
      if {$net_name ne "" && $net_name eq $previous_net} {
        set wire [expr {$wire + $arrival - $previous_arrival}]
        if {![dict exists $seen $net_name]} {
          dict set seen $net_name 1
          set net_lengths [wire_lengths $net]
          if {[dict size $net_lengths] == 0} {
            incr unrouted
            puts "bus: FAIL net $net_name of $what has no routed wire"
          }
          dict for {layer length} $net_lengths {
            dict incr lengths $layer $length
          }
        }
      } elseif {$previous_arrival ne "" && [is_repeater $pin]} {
        set repeaters [expr {$repeaters + $arrival - $previous_arrival}]
      }
      set previous_net $net_name
      set previous_arrival $arrival
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst [list $path_end $wire $repeaters]
    }
  }
  if {$unrouted > 0} {
    lappend ::failures "$what: $unrouted nets without routed wire"
  }

  # Take what the worst path holds before the timer is asked again
  # Asking the timer for an arrival can free the paths that it found.
  lassign $worst path_end wire repeaters
  set points [get_property $path_end points]
  set start_pin [[lindex $points 0] pin]
  set start [get_full_name $start_pin]
  set endpoint [get_full_name [$path_end pin]]
  set first [expr {[[lindex $points 0] arrival] * 1e12}]
  set last [expr {[$path_end data_arrival_time] * 1e12}]
  if {[lindex $::station($bus,$from) 0] eq "ports"} {
    set delay [expr {$last - $first}]
  } else {
    set launch [checked [launch_arrival $start_pin] "$what launch clock arrival"]
    set delay [expr {$last - $launch}]
  }
  set delay [checked $delay "$what delay"]
  set wire [checked $wire "$what wire delay"]
  set repeaters [checked $repeaters "$what repeater delay"]
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  set layer_text {}
  foreach layer [lsort [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / max($total, 1)}]
    if {$share >= 1.0} {
      lappend layer_text [format "%s %.0f%%" $layer $share]
    }
  }
  set ::segment_result($bus,$from,$to) [list [llength $paths] [llength $ends] $delay $wire \
    $repeaters $worst_slack [expr {$total / 1000.0}] [join $layer_text ", "] $endpoint $start]
}

# Mean, least and greatest of a list
proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Report every bus
set dbu [expr {double([$block getDefUnits])}]
set strip [expr {[[$block getDieArea] dx] / $dbu}]
foreach bus $::bus_order {
  puts ""
  puts "bus: $::bus_title($bus) ($bus), $::bus_width($bus) bits"

  # Find the stations
  puts [format "bus:   %-14s %6s %8s %8s %8s" station members "x mean" "x min" "x max"]
  set means {}
  set extent {}
  foreach name $::station_order($bus) {
    if {[find_station $bus $name] == 0} {
      puts [format "bus:   %-14s %6d %8s %8s %8s" $name 0 - - -]
      continue
    }
    lassign [spread $::positions($bus,$name)] mean least greatest
    lappend means [expr {$mean / $dbu}]
    lappend extent [expr {$least / $dbu}] [expr {$greatest / $dbu}]
    puts [format "bus:   %-14s %6d %8.1f %8.1f %8.1f" $name [llength $::members($bus,$name)] \
      [expr {$mean / $dbu}] [expr {$least / $dbu}] [expr {$greatest / $dbu}]]
  }
  if {[llength $means] > 0} {
    lassign [spread $means] mean least greatest
    lassign [spread $extent] mean first last
    puts [format "bus:   station means span %.1f um of the %.1f um strip, members lie from %.1f to %.1f um" \
      [expr {$greatest - $least}] $strip $first $last]
  }

  # Time the segments
  puts [format "bus:   %-26s %11s %7s %7s %7s %7s %5s %7s  %s" segment paths delay wire \
    repeat slack share length layers]
  foreach pair $::segments($bus) {
    lassign $pair from to
    time_segment $bus $from $to
    if {![info exists ::segment_result($bus,$from,$to)]} {
      puts [format "bus:   %-26s %11s" "$from > $to" "no path"]
      continue
    }
    lassign $::segment_result($bus,$from,$to) paths ends delay wire repeaters slack length layers \
      endpoint start
    puts [format "bus:   %-26s %5d/%-5d %7.1f %7.1f %7.1f %7.1f %4.0f%% %7.0f  %s" "$from > $to" \
      $paths $ends $delay $wire $repeaters $slack [expr {100.0 * $delay / $period}] $length $layers]
    puts "bus:     worst path $start to $endpoint"
  }
}

# Give the verdict
# Delays are in ps against the period, lengths in um summed over the nets of
# every path that was timed.
puts ""
puts [format "bus: period %.1f ps, delays and slack in ps, routed length in um" $period]
puts [format "bus: worst setup slack of the whole layout %.1f ps" [sta::worst_slack -max]]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "bus: FAIL $failure"
  }
  exit 1
}
puts "bus: PASS"
