# vrast port registers and attribute stations

global block dbu core_x0 core_x1 core_y0 core_y1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Keep a set of registers inside a column of the core
# The region is inclusive, so other cells may share it. A buffer that a repair
# step puts on a grouped register's net joins that register's group, so the
# hold and repair buffers of the port registers stay in the column too.
proc station {name x0 x1 patterns} {
  global block dbu core_y0 core_y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "stations: $name holds no register"
  }
  puts [format "stations: %s from %.1f to %.1f um, %d registers" $name $x0 $x1 $count]
}

# Find the east edges of the save area and of the replay window
set save_east $core_x0
set replay_east $core_x0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[string match u_ctx.* $name]} {
    set save_east [expr {max($save_east, double([$box xMax]) / $dbu)}]
  }
  if {[string match u_quad_out.* $name]} {
    set replay_east [expr {max($replay_east, double([$box xMax]) / $dbu)}]
  }
}

# Keep clear of the macros' halo, which the floorplan sets to 2 um
set halo 2.0
set width 8.0

# Hold the west port registers just east of the save area
# Only the west pins' own nets then cross the save area on M6. Left free, the
# primitive input's registers spread from the west edge to 150 um and added
# crossings, and in the column west of the save area they missed setup into
# the first setup stage by 20.9 ps at global routing.
station west_ports [expr {$save_east + $halo}] [expr {$save_east + $halo + $width}] \
  {u_attr_pipe.stage1* u_prim_in.prim_credit* u_prim_in.port_*}

# Hold the east port registers and the last attribute stage at the east edge
station east_ports [expr {$replay_east + $halo}] $core_x1 {
  u_quad_out.quad_data* u_quad_out.quad_valid* u_quad_out.ack_port* u_attr_pipe.stage4*
}

# Spread the middle attribute stages at a third and two thirds of the strip
foreach stage {2 3} {
  set x [expr {$core_x0 + ($stage - 1) * ($core_x1 - $core_x0) / 3.0}]
  station attribute_stage$stage [expr {$x - $width / 2}] [expr {$x + $width / 2}] \
    [list u_attr_pipe.stage$stage*]
}
