# Clock tree hook

source $::env(FLOW_DIR)/legalize.tcl
source $::env(FLOW_DIR)/legalize_report.tcl

# Estimate clock wires on M5, whose resistance is well below the platform's clock default
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group [av1_group]
lassign [av1_box] fence_x0 fence_y0 fence_x1 fence_y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Hold the root clock gates where the placement hook put them, beside the clk pin. The tree
# builder moves clock gates toward their sinks, and in run 5 it took them up to 260 um away,
# those of u_av1 into the fence, whence the legalizer pushed them to its east edge.
set gates {}
foreach inst [$block getInsts] {
  if {[string match "*u_clock.g_lane*.u_icg" [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "clock tree: no root clock gate found"
}

# Each root gate drives its region taps itself, with no tree between them (see the tree's
# arguments below), so it takes the strongest gate of the library. The wider cell is legalized
# once, with small moves beside the clk pin, before the gates are held.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  error "clock tree: no ICGx8DC_ASAP7_75t_L"
}
foreach gate $gates {
  $gate swapMaster $gate_master
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}

# Put each gate's enable flop beside its gate, on the gate's row, where the legalization after
# the tree settles it. The placer left lane 1's BAC enable flop 12.2 um from its gate in run 23.
proc enable_flop {gate} {
  set net [[$gate findITerm ENA] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
set moved_flops 0
foreach gate $gates {
  set flop [enable_flop $gate]
  if {$flop eq "" || [$flop isFixed]} {
    continue
  }
  set gate_box [$gate getBBox]
  set flop_box [$flop getBBox]
  set distance [expr {(abs([$gate_box xMin] - [$flop_box xMin]) + abs([$gate_box yMin] - [$flop_box yMin])) / double($dbu)}]
  if {$distance > 3.0} {
    $flop setLocation [$gate_box xMax] [$gate_box yMin]
    incr moved_flops
    puts [format "clock tree: enable flop %s moved beside its gate from %.1f um" [string map {\\ ""} [$flop getName]] $distance]
  }
}

# The fence's memories stand in a south row and, over lane 2's pair only, a north row. Cells have
# rows in the CDF channels between the south row's memories that are at least 10 um wide, in the
# band between the two rows, and in the open part of the fence above the south row where no
# north memory stands. Narrower gaps between memories have no rows. Over a memory only M5 to M7
# are free, and M6 is then the one horizontal layer over it: in run
# 18 the global router took the net of one u_av1 branch buffer, east of lane 2's memory, to its
# leaf buffers west of it round the memory's south end: 286 um of route for a half perimeter of
# 94 um, and their registers were clocked up to 209 ps after the tree's mean.
set channels {}
set south_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [av1_cell $inst] && [[$inst getBBox] yMin] < $fence_y0 + round(5.0 * $dbu)} {
    lappend south_row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
for {set i 1} {$i < [llength $south_row]} {incr i} {
  set left [lindex $south_row $i-1 1]
  set right [lindex $south_row $i 0]
  if {$right - $left >= round(10.0 * $dbu)} {
    lappend channels [list $left $right]
  }
}
if {![llength $channels]} {
  error "clock tree: no CDF channel in the fence's south row"
}

# Name the region of a sink by its centre: the west strip, the east strip, the south channel
# below the fence, or inside the fence one of two regions for each CDF channel, so that no clock
# net of u_av1 need cross a memory. A sink in a channel, from the fence's foot to its top, belongs
# to that channel (fence_K). A sink above the south row outside the channels, in the band between
# the rows or in the open part, belongs to the band region of the nearest channel (band_K), whose
# sinks then stand in one memory-free area on one side of lane 2's north row.
proc sink_region {inst} {
  lassign [av1_box] x0 y0 x1 y1
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < $x0} {
    return west
  }
  if {$x >= $x1} {
    return east
  }
  if {$y < $y0} {
    return south
  }
  set nearest 0
  set best ""
  set k 0
  foreach channel $::cts_channels {
    lassign $channel left right
    if {$x >= $left && $x < $right} {
      return fence_$k
    }
    set distance [expr {abs($x - ($left + $right) / 2)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $k
    }
    incr k
  }
  return band_$nearest
}
set ::cts_channels $channels

# Tap points, one for each region, all reached from the root without crossing the fence: the
# west and east strips at their corners beside the south channel, and both regions of a CDF
# channel at the channel's foot, whence their trunks run up the channel on the vertical layers
set channel_y [expr {[[$block getCoreArea] yMin] + 4 * $row_height}]
set tap_points [dict create \
  west [list [expr {$fence_x0 - round(4.0 * $dbu)}] $channel_y] \
  east [list [expr {$fence_x1 + round(2.0 * $dbu)}] $channel_y]]
set regions {west east}
set k 0
foreach channel $channels {
  lassign $channel left right
  set centre [expr {($left + $right) / 2}]
  dict set tap_points fence_$k [list [expr {$centre - round(2.5 * $dbu)}] [expr {$fence_y0 + $row_height}]]
  dict set tap_points band_$k [list [expr {$centre + round(1.5 * $dbu)}] [expr {$fence_y0 + $row_height}]]
  lappend regions fence_$k band_$k
  puts [format "clock tree: CDF channel %d from x %.2f to %.2f um" $k [expr {$left / double($dbu)}] \
    [expr {$right / double($dbu)}]]
  incr k
}

# Split every clock net from the clk pin or a root gate into one tap a region, and leave the
# sinks in the south channel (gates, enable flops, synchronizers) on the root net. A root gate's
# own sinks in the south channel get a tap too, at their centre, so that every gate drives taps
# alone.
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach gate $gates {
  lappend clock_nets [[$gate findITerm GCLK] getNet]
}
# Boxes of the fixed cells (taps, end caps), which no tap may overlap
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Step a tap along its row, one site at a time either way, off any fixed cell. In run 28 a
# south tap at its sinks' centre landed on a tap cell, and the placement check stopped the stage.
proc clear_of_fixed {x y width height site_width boxes} {
  for {set step 0} {$step < 200} {incr step} {
    foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
      set clear 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$candidate < $x1 && $candidate + $width > $x0 && $y < $y1 && $y + $height > $y0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "clock tree: no place clear of fixed cells near ($x, $y)"
}

set taps 0
set stacked [dict create]
foreach net $clock_nets {
  set by_region [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst in $gates} {
      continue
    }
    dict lappend by_region [sink_region $inst] $iterm
  }
  set net_regions $regions
  if {[$net getName] ne [[[$block findBTerm clk] getNet] getName]} {
    lappend net_regions south
  }
  foreach region $net_regions {
    if {![dict exists $by_region $region]} {
      continue
    }
    set name "clk_tap_${region}_$taps"
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    foreach iterm [dict get $by_region $region] {
      $iterm disconnect
      $iterm connect $tap_net
    }

    # Stack taps of one region upward, one row apart; a south tap stands at its sinks' centre
    if {$region eq "south"} {
      set sum_x 0
      set sum_y 0
      foreach iterm [dict get $by_region $region] {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set count [llength [dict get $by_region $region]]
      set row_y0 [[$block getCoreArea] yMin]
      dict set tap_points south [list [expr {$sum_x / $count}] \
        [expr {$row_y0 + (($sum_y / $count - $row_y0) / $row_height) * $row_height}]]
    }
    lassign [dict get $tap_points $region] x y
    set level [expr {[dict exists $stacked $region] ? [dict get $stacked $region] : 0}]
    dict set stacked $region [expr {$level + 1}]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core_x0 [[$block getCoreArea] xMin]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$y + $level * $row_height}]
    set x [clear_of_fixed $x $y [$tap_master getWidth] [$tap_master getHeight] $site_width $fixed_boxes]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
        $tap setOrient [$row getOrient]
      }
    }
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    set box [$tap getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match fence_* $region] || [string match band_* $region]} {
      $group addInst $tap
    }
    puts [format "clock tree: %s drives %d %s sinks of %s" $name [llength [dict get $by_region $region]] $region \
      [$net getName]]
    incr taps
  }
}
puts "clock tree: $taps taps placed"

# Two root buffers beside the clk pin split the root net: one drives the root gates alone, with
# no tree (they stand within 10 um of the pin), and one takes the rest of the root net's sinks
# (the enable flops, the ungated taps, the south channel's synchronizers), below which the tree
# builder works. In run 24's first tree the root net's tree put two levels ahead of the gates,
# which saw the clock at up to 120 ps at the slow corner with placement parasitics, against
# 42 ps at the first buffer.
set clk_net [[$block findBTerm clk] getNet]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x0 [[$block getCoreArea] xMin]
set root_y [[$block getCoreArea] yMin]
set root_x [expr {$core_x0 + ((([$pin_box xMin] + [$pin_box xMax]) / 2 - $core_x0) / $site_width) * $site_width}]
set root_nets {}
set root_buffers {}
set root_sinks [dict create gates {} tree {}]
set gate_names [lmap gate $gates {$gate getName}]
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    dict lappend root_sinks [expr {[[$iterm getInst] getName] in $gate_names ? "gates" : "tree"}] $iterm
  }
}
foreach {name part} {clk_root_gates gates clk_root_tree tree} {
  set buffer [odb::dbInst_create $block $root_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set moved [dict get $root_sinks $part]
  [$buffer findITerm A] connect $clk_net
  [$buffer findITerm Y] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $root_y && [$box xMin] <= $root_x && [$box xMax] > $root_x} {
      $buffer setOrient [$row getOrient]
    }
  }
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  set root_x [expr {$root_x + [[$buffer getBBox] getDX]}]
  dict set root_nets $part $net
  dict set root_buffers $part $buffer
  puts "clock tree: $name drives [llength $moved] sinks of clk"
}
connect_rails
# Settle the root buffers among the gates beside the pin, then hold them
detailed_placement
dict for {part buffer} $root_buffers {
  $buffer setPlacementStatus FIRM
}

# The tree builder takes the placement blockages over the memories and their halos for
# obstructions and moves tree buffers from them to the nearest place that none covers, which for
# a u_av1 tree is often outside the fence, up to 80 um from the sinks, where the fence hook then
# clamps them to the fence's edge. Lift the blockages for the tree; the legalization hook puts
# them back before the first legalization.
set ::cts_lifted_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::cts_lifted_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
puts "clock tree: [llength $::cts_lifted_blockages] placement blockages lifted for the tree"

# Tree buffers. The tree builder's default took BUFx24 alone for every level and every leaf of
# the tree: in run 23 1,146 of them drew 15.7 of the clock network's 16.4 mW at the AV1 full
# load, most of it their own internal power, whatever their load. A leaf of ten flops needs a
# fraction of that drive. The tree now takes buffers from BUFx4f to BUFx24 by its
# characterization, BUFx12f at the roots and for the latency balancer's delay buffers, and
# BUFx8 for the leaves, whose clusters of twenty sinks within 20 um keep the clock pins' slew
# within the sign-off limit of 60 ps at TT (trial t3 on run 23's placement). These arguments
# replace the CTS_ARGS of flow/config.mk, which the flow reads after this hook; config.mk stays
# as it was, so that the stages before the tree keep their inputs.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20 \
  -repair_clock_nets -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_buffer BUFx8_ASAP7_75t_L]

# Trees on the root net and below every tap only. A root gate's net, which now feeds taps alone,
# gets no tree: in trial t4 the builder put two levels of buffers between each AV1 gate and its
# taps, 83 ps, at the centre of the taps over the CDF stores, whence the legalization moved them
# up to 39.5 um. Without the latency balancer across the gates' branches, the leaf balancing
# after the tree (flow/clock_balance.tcl) evens the arrivals.
set tree_nets [list [[dict get $root_nets tree] getName] [[[$block findBTerm ring_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match clk_tap_* [$inst getName]]} {
    lappend tree_nets [[[$inst findITerm Y] getNet] getName]
  }
}
foreach gate $gates {
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_tap_* [[$iterm getInst] getName]]} {
      error "clock tree: [[$iterm getInst] getName] hangs on a root gate's net without a tap"
    }
  }
}
lappend ::env(CTS_ARGS) -clk_nets $tree_nets
puts "clock tree: arguments $::env(CTS_ARGS)"
