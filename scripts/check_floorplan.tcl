# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets on the placed design
# ----------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set placed_db     [setting CHECK_PLACED_DB    [setting BUILD build/flow]/4_place.odb]
set floorplan_db  [setting CHECK_FLOORPLAN_DB [setting BUILD build/flow]/2_floorplan.odb]
set settings      [setting CHECK_SETTINGS     [concat [glob -nocomplain flow/*.tcl] [glob -nocomplain Makefile flow/*.mk]]]

# Targets
set target_util   54.0
set util_margin   1.0
set aspect_min    3.8
set aspect_max    4.2
set halo_x        2.0
set halo_y        0.54
set channel_min   7.0
set channel_max   10.0
set short_row     14.0
set top_layer     7

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

proc um {value} {
  return [expr {double($value) / 1000.0}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_tap {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}}]
}

proc area_over_core {block with_taps} {
  set core [$block getCoreArea]
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {!$with_taps && [is_tap $master]} {
      continue
    }
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $total / ([$core dx] * double([$core dy]))}]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

foreach file [list $placed_db $floorplan_db] {
  if {![file exists $file]} {
    miss "database $file not found"
    puts "check_floorplan: FAIL ($misses)"
    exit 1
  }
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_util [area_over_core [[$floorplan getChip] getBlock] 0]
puts [format "utilization at floorplan   %6.2f %%  (target %.0f +/- %.0f)" $floorplan_util $target_util $util_margin]
if {abs($floorplan_util - $target_util) > $util_margin} {
  miss [format "floorplan utilization %.2f %% is off the %.0f %% target" $floorplan_util $target_util]
}

read_db $placed_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [box_list [$block getCoreArea]]
set die   [box_list [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die  die_x0  die_y0  die_x1  die_y1
puts [format "utilization after placing  %6.2f %%  (cells, taps and macros over the core)" [area_over_core $block 1]]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set aspect [expr {double($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "core                       %.3f x %.3f um, aspect ratio %.2f (target %.1f to %.1f)" \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $aspect $aspect_min $aspect_max]
if {$aspect < $aspect_min || $aspect > $aspect_max} {
  miss [format "core aspect ratio %.2f is outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Site and track grids
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
set m4 [$tech findLayer M4]
set m4_tracks [lsort -integer -unique [[$block findTrackGrid $m4] getGridY]]

proc pin_edge {inst} {
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list right [$box xMax]]
  }
  return [list left [$box xMin]]
}

set channels {}
set facing {}
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]

  set to_bottom [expr {[$box yMin] - $core_y0}]
  set to_top    [expr {$core_y1 - [$box yMax]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {$to_bottom >= $row_height && $to_top >= $row_height} {
    miss "macro $name is not flush with the top or bottom core edge"
  }

  # Top-row macros are mirrored about the x axis, so that their clock and
  # address pins face the central channel.
  set allowed [expr {$to_top < $row_height ? {MX R180} : {R0 MY}}]
  if {$orient ni $allowed} {
    miss "macro $name is in $orient, the floorplan gives [join $allowed { or }] on its edge"
  }
  if {$master eq "fakeram7_256x32" && [regexp {lane[_\\\[]*(\d+)} $name -> lane]} {
    set want [expr {$lane == 0 ? "top" : "bottom"}]
    set have [expr {$to_top < $row_height ? "top" : "bottom"}]
    if {$want ne $have} {
      miss "table macro $name of lane $lane is on the $have edge, the floorplan gives $want"
    }
  }

  if {$site_width > 0 && ([$box xMin] - $core_x0) % $site_width != 0} {
    miss "macro $name at x [um [$box xMin]] is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $centre] < 0} {
      miss "macro $name pin [[$iterm getMTerm] getName] at y [um $centre] is off the M4 tracks"
    }
    break
  }

  # Nearest neighbour to the right in the same row
  set right NULL
  set gap 0
  foreach other $macros {
    set obox [$other getBBox]
    if {$other eq $inst || [$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} {
      continue
    }
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]} {
      miss "macro $name overlaps [$other getName]"
    } elseif {[$obox xMin] >= [$box xMax]} {
      set distance [um [expr {[$obox xMin] - [$box xMax]}]]
      if {$right eq "NULL" || $distance < $gap} {
        set right $other
        set gap $distance
      }
    }
  }
  if {$right ne "NULL"} {
    set rbox [$right getBBox]
    set pin_pair [expr {[lindex [pin_edge $inst] 0] eq "right" && [lindex [pin_edge $right] 0] eq "left"}]
    if {$pin_pair && $gap >= $channel_min && $gap <= $channel_max} {
      lappend channels [list [$box xMax] [expr {max([$box yMin], [$rbox yMin])}] \
        [$rbox xMin] [expr {min([$box yMax], [$rbox yMax])}]]
      dict set facing $inst 1
      dict set facing $right 1
    } elseif {$gap > 0.1 && $gap < $short_row + 2 * $halo_x} {
      miss [format "macros $name and [$right getName] leave a %.2f um gap that is neither a pin channel nor a row" $gap]
    }
  }
}

foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set faces_channel [dict exists $facing $inst]
  if {$master eq "fakeram_256x64" && !$faces_channel} {
    miss "bank $name does not face a pin channel of $channel_min to $channel_max um"
  }
}
puts "macros                     [llength $macros], [llength $channels] pin channels"

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set halo_x_dbu [expr {round($halo_x * 1000)}]
set halo_y_dbu [expr {round($halo_y * 1000)}]
set keepouts {}
foreach inst $macros {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list halo "halo of [$inst getName]" [list [expr {$x0 - $halo_x_dbu}] [expr {$y0 - $halo_y_dbu}] \
    [expr {$x1 + $halo_x_dbu}] [expr {$y1 + $halo_y_dbu}]]]
}
foreach channel $channels {
  lappend keepouts [list channel "pin channel at x [um [lindex $channel 0]]" $channel]
}
set intruders {halo 0 channel 0}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set cell [box_list [$inst getBBox]]
  foreach keepout $keepouts {
    lassign $keepout kind where area
    if {[overlaps $cell $area]} {
      dict incr intruders $kind
      if {[dict get $intruders $kind] <= 10} {
        miss "cell [$inst getName] lies in the $where"
      }
      break
    }
  }
}
foreach kind {channel halo} {
  set count [dict get $intruders $kind]
  if {$count > 10} {
    miss "[expr {$count - 10}] more cells lie in a $kind"
  }
}
if {$unplaced > 0} {
  miss "$unplaced cells are not placed"
}
puts "cells in pin channels      [dict get $intruders channel]"
puts "cells in macro halos       [dict get $intruders halo]"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Hub window from the widest gap between banks of one row
set bank_edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend bank_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set bank_edges [lsort -integer -index 0 -unique $bank_edges]
set hub {0 0}
foreach a [lrange $bank_edges 0 end-1] b [lrange $bank_edges 1 end] {
  if {[lindex $b 0] - [lindex $a 1] > [lindex $hub 1] - [lindex $hub 0]} {
    set hub [list [lindex $a 1] [lindex $b 0]]
  }
}
lassign $hub hub_x0 hub_x1
set hub_margin 8000

# The codec window is the last two fifths of the input end, which ends at
# the first bank (x 90 to 150 at a 390 um core).
set ring_x0 [lindex $bank_edges 0 0]
set input_width [expr {$ring_x0 - $core_x0}]
set fm_window [list [expr {$core_x0 + $input_width * 3 / 5 - 500}] [expr {$ring_x0 + 500}]]

proc expected_side {name} {
  switch -regexp -- $name {
    {^dsi_}                 { return left }
    {^(apb_|scan_)}         { return right }
    {^(pclk|presetn)$}      { return right }
    {^sd_}                  { return top }
    {^fm_}                  { return bottom }
    {^(clk|rst_n)$}         { return bottom }
  }
  return ""
}

set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set want [expected_side $name]
  if {$want eq ""} {
    miss "pin $name has no side in the floorplan"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "pin $name is not placed"
    continue
  }
  set bpin [lindex $pins 0]
  set box  [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [box_list $box] x0 y0 x1 y1
  if {$x0 <= $die_x0} {
    set have left
  } elseif {$x1 >= $die_x1} {
    set have right
  } elseif {$y0 <= $die_y0} {
    set have bottom
  } elseif {$y1 >= $die_y1} {
    set have top
  } else {
    set have inside
  }
  if {$have ne $want} {
    miss "pin $name is on the $have side, the floorplan gives $want"
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  if {[regexp {^sd_} $name] && ($x < $hub_x0 - $hub_margin || $x > $hub_x1 + $hub_margin)} {
    miss "pin $name at x [um $x] is not above the hub"
  }
  if {[regexp {^(clk|rst_n)$} $name] && ($x < $hub_x0 || $x > $hub_x1)} {
    miss "pin $name at x [um $x] is not below the hub"
  }
  if {[regexp {^fm_} $name] && ($x < [lindex $fm_window 0] || $x > [lindex $fm_window 1])} {
    miss "pin $name at x [um $x] is outside the codec window [um [lindex $fm_window 0]] to [um [lindex $fm_window 1]]"
  }
  set vertical_edge [expr {$have in {left right}}]
  if {$vertical_edge != ([$layer getDirection] eq "HORIZONTAL")} {
    miss "pin $name is on [$layer getName], which runs along the $have edge"
  }
  if {[$layer getRoutingLevel] > $top_layer} {
    miss "pin $name is on [$layer getName], above M$top_layer"
  }
}
puts "pins                       $pin_count"

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

set max_level [$block getMaxRoutingLayer]
if {$max_level < 1} {
  miss "the database records no signal routing layers"
} else {
  puts "routing layers in database M[$block getMinRoutingLayer] to M$max_level"
}
if {$max_level > $top_layer} {
  miss "the database routes signals up to M$max_level, above M$top_layer"
}

foreach file $settings {
  set handle [open $file]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [regsub {#.*} $line ""]
    set layers {}
    if {[regexp {set_routing_layers|_ROUTING_LAYER|-hor_layers|-ver_layers|-max_routing_layer} $line]} {
      foreach {match level} [regexp -all -inline {\mM(\d+)\M} $line] {
        lappend layers $level
      }
    }
    foreach level [lsort -integer -unique $layers] {
      if {$level > $top_layer} {
        miss "$file:$number sets a signal layer M$level, above M$top_layer"
      }
    }
  }
  close $handle
}
puts "settings files             [llength $settings]"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

proc is_flop {master} {
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc single_input {inst} {
  set inputs {}
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {[llength $inputs] == 1 && $output ne "NULL"} {
    return [list [lindex $inputs 0] $output]
  }
  return {}
}

# Driver of a net through buffers and inverters: a flop, a port or nothing
proc source_of {net} {
  for {set hop 0} {$hop < 32 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_flop [$inst getMaster]]} {
      return [list flop $inst]
    }
    set path [single_input $inst]
    if {$path eq ""} {
      return [list gate $inst]
    }
    set net [[lindex $path 0] getNet]
  }
  return {}
}

# Output port that a flop drives through buffers and inverters
proc sink_port {inst} {
  set net NULL
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
      break
    }
  }
  # Breadth first through every buffer and inverter on the way, since the
  # chain end also feeds functional logic.
  set pending [list $net]
  for {set hop 0} {$hop < 256 && [llength $pending]} {incr hop} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set path [single_input [$iterm getInst]]
      if {$path ne ""} {
        lappend pending [[lindex $path 1] getNet]
      }
    }
  }
  return ""
}

# Clock root of a flop through buffers and clock gates
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set path [single_input $gate]
      if {$path eq ""} {
        return ""
      }
      set net [[lindex $path 0] getNet]
    }
  }
  return ""
}

# A spare flop of release 1.2 stays out of the chains. It counts as one
# only by its name and with every input on a spare tie cell.
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach pin {D SE SI CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      set driver [$other getInst]
      if {[[$other getMTerm] getIoType] eq "OUTPUT" && [string match sparetie_* [$driver getName]] &&
          [string match TIELO* [[$driver getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

set flops {}
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  if {[is_tied_spare $inst]} {
    incr spare_flops
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    miss "spare flop [$inst getName] has an input off its tie cell"
  }
  if {![is_scan_flop $master]} {
    incr plain
    if {$plain <= 10} {
      miss "flop [$inst getName] ([$master getName]) is not a scan flop"
    }
    continue
  }
  lappend flops $inst
}
if {$plain > 10} {
  miss "[expr {$plain - 10}] more flops are not scan flops"
}

# A chain link is an SI pin fed by a flop or a scan input port.
set previous {}
set chain_heads {}
foreach inst $flops {
  set source [source_of [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "flop"} {
    dict set previous $inst [lindex $source 1]
  } elseif {[lindex $source 0] eq "port" && [string match scan_in* [lindex $source 1]]} {
    lappend chain_heads [list $inst [lindex $source 1]]
  }
}

if {[dict size $previous] == 0 && [llength $chain_heads] == 0} {
  puts "scan                       not yet stitched, [llength $flops] scan flops, $plain other flops"
} else {
  set next {}
  dict for {inst before} $previous {
    dict lappend next $before $inst
  }
  set on_chain {}
  set chain 0
  foreach entry [lsort -dictionary -index 1 $chain_heads] {
    lassign $entry head input
    incr chain
    set clock [clock_of $head]
    set length 0
    set inst $head
    while {$inst ne ""} {
      if {[dict exists $on_chain $inst]} {
        miss "scan chain $chain loops back at [$inst getName]"
        break
      }
      dict set on_chain $inst $chain
      incr length
      if {[clock_of $inst] ne $clock} {
        miss "scan chain $chain mixes clocks $clock and [clock_of $inst] at [$inst getName]"
      }
      set followers [expr {[dict exists $next $inst] ? [dict get $next $inst] : {}}]
      if {[llength $followers] > 1} {
        miss "scan chain $chain forks after [$inst getName]"
      }
      if {[llength $followers] == 0} {
        set output [sink_port $inst]
      }
      set inst [lindex $followers 0]
    }
    if {![string match scan_out* $output]} {
      miss "scan chain from $input ends on no scan output"
    }
    puts [format "scan chain %-15s %5d flops on %-4s to %s" $input $length $clock $output]
  }
  set loose 0
  foreach inst $flops {
    if {![dict exists $on_chain $inst]} {
      incr loose
      if {$loose <= 10} {
        miss "scan flop [$inst getName] is on no chain"
      }
    }
  }
  if {$loose > 10} {
    miss "[expr {$loose - 10}] more scan flops are on no chain"
  }
}
if {$spare_flops > 0} {
  puts "scan                       $spare_flops spare flops with every input tied, out of the chains"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$misses > 0} {
  puts "check_floorplan: FAIL ($misses)"
  exit 1
}
puts "check_floorplan: PASS"
