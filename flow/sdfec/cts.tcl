set ::env(FROM_STAGE) 3_4_place
source flow/sdfec/setup.tcl
source flow/padding.tcl
source flow/clock_layers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The west-end region has served placement. Left in place it would keep the
# clock buffers out of the strip and the spine's west end, where the clock
# pin and the ring node's flops are.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# the tiles' clock pins leave clk until their trunk stands
set tile_pins {}
for {set index 0} {$index < 8} {incr index} {
  set iterm [[$block findInst u_tile$index] findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
}

proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] ok x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc new_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_buffers $inst
  return $net
}

# A buffer at the clock pin feeds the registers' tree and the tiles' trunk.
set port_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] / double($dbu)}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set register_loads {}
foreach iterm [$port_net getITerms] {
  lappend register_loads $iterm
}
foreach iterm $register_loads {
  $iterm disconnect
}
set trunk_buffers {}
set root_net [new_buffer clk_root BUFx16f_ASAP7_75t_SL [expr {$port_x + 1.0}] $port_y $port_net]

# Tile columns: the trunk runs up the west strip to the spine, east to the
# middle of the spine, and splits there twice, so that every column's tap
# sees the same wire and cells as the north-east one.
set columns {}
for {set index 0} {$index < 4} {incr index} {
  lassign [pin_xy [lindex $tile_pins $index]] south_x south_y
  lassign [pin_xy [lindex $tile_pins [expr {$index + 4}]]] north_x north_y
  lappend columns [list $south_x $south_y $north_y]
}
set spine_y [expr {([lindex $columns 0 1] + [lindex $columns 0 2]) / 2.0}]
set strip_x [expr {$port_x + 1.0}]
set column_x [lmap column $columns {lindex $column 0}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set west_half_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_half_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

# A few buffers at the root delay the tiles and the top's registers alike,
# so that the tiles' registers come no earlier than the top's by more than
# the block's skew allows.
set net $root_net
for {set index 0} {$index < [env_or TRUNK_DELAY 2]} {incr index} {
  set net [new_buffer clk_delay$index BUFx12f_ASAP7_75t_SL $strip_x [expr {$port_y + 2.0 + $index}] $net]
}
set corner_net [new_buffer clk_strip BUFx16f_ASAP7_75t_SL $strip_x $spine_y $net]
set net $corner_net
set repeat [env_or TRUNK_REPEAT 120.0]
set steps [expr {int(ceil(($middle_x - $strip_x) / $repeat))}]
for {set step 1} {$step < $steps} {incr step} {
  set x [expr {$strip_x + $step * ($middle_x - $strip_x) / $steps}]
  set net [new_buffer clk_spine_$step BUFx16f_ASAP7_75t_SL $x $spine_y $net]
}
set middle_net [new_buffer clk_middle BUFx16f_ASAP7_75t_SL $middle_x $spine_y $net]
set half_nets [list \
  [new_buffer clk_west_half BUFx16f_ASAP7_75t_SL $west_half_x $spine_y $middle_net] \
  [new_buffer clk_east_half BUFx16f_ASAP7_75t_SL $east_half_x $spine_y $middle_net]]
# A column may take buffers after its tap (COLUMN_DELAY, a count for each
# column from west to east, such as 0,0,1,1), so that its two tiles are clocked later than the
# others: the paths into the far tiles from the top's ports and registers
# gain what the paths out of them lose.
set column_delay [split [env_or COLUMN_DELAY 0,0,0,0] ,]
for {set index 0} {$index < 4} {incr index} {
  set tap [new_buffer clk_column$index BUFx12f_ASAP7_75t_SL [lindex $column_x $index] $spine_y \
    [lindex $half_nets [expr {$index / 2}]]]
  for {set delay 0} {$delay < [lindex $column_delay $index]} {incr delay} {
    set tap [new_buffer clk_column${index}_delay$delay BUFx12f_ASAP7_75t_SL [lindex $column_x $index] \
      [expr {$spine_y + 1.0 + $delay}] $tap]
  }
  [lindex $tile_pins $index] connect $tap
  [lindex $tile_pins [expr {$index + 4}]] connect $tap
}

# The top's registers branch off at the middle of the spine, so that they
# share the trunk with the tiles and their tree is cells more than wire, as
# the tiles' own is; a chain of buffers there brings them level.
set register_net [odb::dbNet_create $block clknet_clk_registers]
$register_net setSigType CLOCK
foreach iterm $register_loads {
  $iterm connect $register_net
}
set chain_y [expr {$spine_y - 3.0}]
set chain_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clk_registers_0]
[$chain_buffer findITerm A] connect $middle_net
[$chain_buffer findITerm Y] connect $register_net
$chain_buffer setLocation [expr {round($middle_x * $dbu)}] [expr {round($chain_y * $dbu)}]
$chain_buffer setPlacementStatus PLACED
lappend trunk_buffers $chain_buffer

# The trunk stays as built. A clock of the flow's own on the chain's output
# has the tree builder start the registers' tree at the middle of the spine,
# with the gated branches balanced against the rest; it goes once the tree
# stands.
foreach inst [lrange $trunk_buffers 0 end-1] {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}
create_clock -name clk_registers -period 1000 [get_pins clk_registers_0/Y]
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
  BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -max_slew [env_or CTS_MAX_SLEW 60] -max_skew [env_or CTS_MAX_SKEW 30] \
  -sink_clustering_size [env_or CTS_CLUSTER_SIZE 20] -apply_ndr none
delete_clock [get_clocks clk_registers]
detailed_placement
estimate_parasitics -placement

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# The tile's own insertion, from its slow view: midway between its earliest
# and latest sinks, since the latest are the register files.
set handle [open $tile_dir/${tile_cell}_ss.lib]
set view [read $handle]
close $handle
set clock_pin [string first {pin("clk")} $view]
set tree_paths {}
foreach side {min max} {
  set tree_path [string first ${side}_clock_tree_path $view $clock_pin]
  if {$clock_pin < 0 || $tree_path < 0
      || ![regexp {values\("([0-9.]+)} [string range $view $tree_path end] -> delay]} {
    error "cts: no $side clock tree path on clk in the tile's slow view"
  }
  lappend tree_paths $delay
}
set tile_insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2.0}]
set tile_clock_pins [lmap iterm $tile_pins {get_pins [[$iterm getInst] getName]/clk}]
set register_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {![string match u_tile* [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}

# Buffers go into the chain until the top's registers meet the tiles'
# registers and the boundary latency of the stream ports, 500 ps at SS and
# 280 ps at FF, each within 60 ps. This tree's FF arrival is 0.65 of its SS
# arrival, so about 475 ps at SS keeps both windows. The estimates here read
# the top's registers 15 to 25 ps later than the routed layout, hence the
# aim of 490 ps.
set boundary_latency [env_or BOUNDARY_LATENCY 490.0]
set chain_length 1
while {1} {
  set tile_arrival [expr {[mean_arrival $tile_clock_pins] + $tile_insertion}]
  set register_arrival [mean_arrival $register_pins]
  puts [format "cts: chain of %d, tiles' pins at %.1f ps and their registers %.1f ps later, top registers at %.1f ps" \
    $chain_length [mean_arrival $tile_clock_pins] $tile_insertion $register_arrival]
  if {$register_arrival + 7.0 >= max($tile_arrival, $boundary_latency) || $chain_length >= 20} {
    break
  }
  set loads {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  set added [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] clk_registers_$chain_length]
  set added_net [odb::dbNet_create $block clknet_clk_registers_$chain_length]
  $added_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $added_net
  }
  [$added findITerm A] connect $register_net
  [$added findITerm Y] connect $added_net
  $added setLocation [expr {round(($middle_x - 2.0 * $chain_length) * $dbu)}] [expr {round($chain_y * $dbu)}]
  $added setPlacementStatus PLACED
  lappend trunk_buffers $added
  incr chain_length
  detailed_placement
  estimate_parasitics -placement
}

foreach inst [lrange $trunk_buffers end-[expr {$chain_length - 1}] end] {
  set_dont_touch [get_cells [$inst getName]]
}
report_clock_latency -clock clk
report_clock_skew

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_stage 4_1_tree

repair_timing -setup -setup_margin [env_or SETUP_MARGIN 10]
repair_timing -hold -hold_margin [env_or HOLD_MARGIN 10]
# hold buffers on wide nets can leave slow edges
repair_design -slew_margin 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency -clock clk
report_clock_skew
report_stage 4_1_cts
save_stage 4_1_cts
