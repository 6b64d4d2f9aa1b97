# Spare cells after global placement
#
# Each group is two rows of small cells with every input on the group's own
# tie-low cell and every output open, so that a later fix is a change of
# metal. Groups stand in every narrow channel beside a block, then on a
# regular grid of at most spare_pitch over the tiles of the core that hold
# standard cells, and then wherever a standard cell is still further than
# spare_reach from a group. Blocks, halos, blockages and fixed cells are kept
# clear. Gates and ties are kept from repair; the flops are fixed but free,
# because the tree builder stops at a dont_touch flop.
#
# Settings: spare_pitch and spare_reach (um); at the top also
# spare_version_cells, a pattern for the version cells, each of which gets a
# tie of the other polarity beside it.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_db [ord::get_db]

# Group contents, lower row then upper row: name, master, input pins
set spare_rows_of_group {
  {
    {flop DFFHQx4 {CLK D}}
    {scan SDFHx1 {CLK D SE SI}}
    {xor XOR2x1 {A B}}
    {mux AO22x1 {A1 A2 B1 B2}}
  }
  {
    {aoi AOI22x1 {A1 A2 B1 B2}}
    {oai OAI22x1 {A1 A2 B1 B2}}
    {nand0 NAND2x1 {A B}}
    {nand1 NAND2x1 {A B}}
    {nor0 NOR2x1 {A B}}
    {nor1 NOR2x1 {A B}}
    {buf0 BUFx2 A}
    {buf1 BUFx2 A}
    {delay0 HB1xp67 A}
    {delay1 HB1xp67 A}
    {inv0 INVx1 A}
    {inv1 INVx1 A}
    {tiehi TIEHIx1 {}}
    {tielo TIELOx1 {}}
  }
}
set spare_suffix _ASAP7_75t_R

proc spare_master {name} {
  set master [$::spare_db findMaster $name$::spare_suffix]
  if {$master eq "NULL"} {
    error "spares: no master $name$::spare_suffix"
  }
  return $master
}

proc spare_um {value} {
  expr {double($value) / $::spare_dbu}
}

# Rows by height: origin, end, site width and orientation of each segment
set spare_rows [dict create]
set spare_row_height 0
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set spare_row_height [$site getHeight]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
}
if {![dict size $spare_rows]} {
  error "spares: the block has no rows"
}

# Blocked spans of each row: blocks with their halos, placement blockages and
# every cell that is already fixed
set spare_blocked [dict create]
proc spare_block_box {xlo ylo xhi yhi} {
  set h $::spare_row_height
  dict for {y segments} $::spare_rows {
    if {$y + $h > $ylo && $y < $yhi} {
      dict lappend ::spare_blocked $y [list $xlo $xhi]
    }
  }
}

set spare_blocks {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0; set bottom 0; set right 0; set top 0
    if {$halo ne "NULL"} {
      set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
    }
    spare_block_box [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
    lappend spare_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Free spans of a row at height y: its segments less the blocked spans
proc spare_free_spans {y} {
  if {![dict exists $::spare_rows $y]} {
    return {}
  }
  set blocked [expr {[dict exists $::spare_blocked $y] ? [dict get $::spare_blocked $y] : {}}]
  set blocked [lsort -integer -index 0 $blocked]
  set free {}
  foreach segment [dict get $::spare_rows $y] {
    lassign $segment lo hi
    set start $lo
    foreach span $blocked {
      lassign $span blo bhi
      if {$bhi <= $start || $blo >= $hi} continue
      if {$blo > $start} {
        lappend free [list $start $blo]
      }
      set start [expr {max($start, $bhi)}]
    }
    if {$start < $hi} {
      lappend free [list $start $hi]
    }
  }
  return $free
}

proc spare_intersect {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set lo [expr {max([lindex $a 0], [lindex $b 0])}]
      set hi [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$hi > $lo} {
        lappend common [list $lo $hi]
      }
    }
  }
  return $common
}

# The legal place nearest to (x, y) for a box of the given width and number
# of rows, inside the window {xlo ylo xhi yhi}. Returns {x y} of its lower
# left corner, or an empty list.
proc spare_find_place {x y width rows window} {
  lassign $window wxlo wylo wxhi wyhi
  set h $::spare_row_height
  set best {}
  set best_cost 1e30
  dict for {row_y segments} $::spare_rows {
    if {$row_y < $wylo || $row_y + $rows * $h > $wyhi} continue
    set free [spare_free_spans $row_y]
    for {set above 1} {$above < $rows} {incr above} {
      set free [spare_intersect $free [spare_free_spans [expr {$row_y + $above * $h}]]]
    }
    set site [lindex [dict get $::spare_rows $row_y] 0 2]
    set origin [lindex [dict get $::spare_rows $row_y] 0 0]
    set centre_y [expr {$row_y + $rows * $h / 2.0}]
    foreach span $free {
      lassign $span lo hi
      set lo [expr {max($lo, $wxlo)}]
      set hi [expr {min($hi, $wxhi)}]
      set lo [expr {$origin + int(ceil(double($lo - $origin) / $site)) * $site}]
      if {$hi - $lo < $width} continue
      set place [expr {$x - $width / 2.0}]
      set place [expr {min(max($place, $lo), $hi - $width)}]
      set place [expr {$origin + int(floor(double($place - $origin) / $site)) * $site}]
      if {$place < $lo} {
        set place [expr {$place + $site}]
      }
      if {$place + $width > $hi} continue
      set cost [expr {hypot($place + $width / 2.0 - $x, $centre_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $place $row_y]
      }
    }
  }
  return $best
}

proc spare_row_orient {y} {
  lindex [dict get $::spare_rows $y] 0 3
}

# Row widths of a group
set spare_width 0
foreach row $spare_rows_of_group {
  set width 0
  foreach cell $row {
    incr width [[spare_master [lindex $cell 1]] getWidth]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

set spare_groups {}
proc spare_add_group {x y} {
  set group [llength $::spare_groups]
  set low [odb::dbNet_create $::spare_block spare_${group}_low]
  set row_y $y
  set pins {}
  set tie {}
  foreach row $::spare_rows_of_group {
    set orient [spare_row_orient $row_y]
    set cell_x $x
    foreach cell $row {
      lassign $cell name master_name inputs
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $::spare_block $master spare_${group}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      foreach pin $inputs {
        [$inst findITerm $pin] connect $low
      }
      if {$name eq "tielo"} {
        [$inst findITerm L] connect $low
      }
      if {![string match {*flop} $name] && $name ne "scan"} {
        $inst setDoNotTouch 1
      }
      incr cell_x [$master getWidth]
    }
    spare_block_box $x $row_y $cell_x [expr {$row_y + $::spare_row_height}]
    incr row_y $::spare_row_height
  }
  $low setDoNotTouch 1
  lappend ::spare_groups [list [expr {$x + $::spare_width / 2.0}] [expr {$y + $::spare_row_height}]]
}

set pitch [expr {round($spare_pitch * $spare_dbu)}]
set reach [expr {$spare_reach * $spare_dbu}]
set core [$spare_block getCoreArea]
set group_rows [llength $spare_rows_of_group]

# The level's own standard cells, where global placement left them. A cell
# over a block is left out, since legalization moves it off.
set own_cells {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set over_block 0
  foreach other $spare_blocks {
    lassign $other bxlo bylo bxhi byhi
    if {$x > $bxlo && $x < $bxhi && $y > $bylo && $y < $byhi} {
      set over_block 1
      break
    }
  }
  if {!$over_block} {
    lappend own_cells [list $x $y]
  }
}

# Channels narrower than half the pitch, between two blocks that face each
# other with nothing between them or between a block and the core's edge, get
# one column of groups down the middle at half the pitch. A 60 um stretch of
# a channel then holds four groups, as a 60 x 60 um window of the grid does.
# Wider ones are left to the grid.
set strip_pitch [expr {$pitch / 2}]
set channels {}
foreach west $spare_blocks {
  lassign $west wxlo wylo wxhi wyhi
  foreach east $spare_blocks {
    lassign $east exlo eylo exhi eyhi
    set gap [expr {$exlo - $wxhi}]
    set ylo [expr {max($wylo, $eylo)}]
    set yhi [expr {min($wyhi, $eyhi)}]
    if {$gap <= 0 || $gap >= $strip_pitch || $yhi <= $ylo} continue
    set between 0
    foreach other $spare_blocks {
      lassign $other oxlo oylo oxhi oyhi
      if {$oxlo >= $wxhi && $oxhi <= $exlo && $oyhi > $ylo && $oylo < $yhi} {
        set between 1
      }
    }
    if {!$between} {
      lappend channels [list $wxhi $exlo $ylo $yhi]
    }
  }
  if {$wxlo - [$core xMin] > 0 && $wxlo - [$core xMin] < $strip_pitch} {
    lappend channels [list [$core xMin] $wxlo $wylo $wyhi]
  }
  if {[$core xMax] - $wxhi > 0 && [$core xMax] - $wxhi < $strip_pitch} {
    lappend channels [list $wxhi [$core xMax] $wylo $wyhi]
  }
}
# Stretches of one channel that several blocks share are joined.
set channels [lsort -integer -index 2 [lsort -integer -index 0 $channels]]
set joined {}
foreach channel $channels {
  lassign $channel xlo xhi ylo yhi
  set last [lindex $joined end]
  if {[llength $last] && abs([lindex $last 0] - $xlo) < $pitch / 4 && $ylo <= [lindex $last 3] + $pitch / 2} {
    lset joined end 3 [expr {max([lindex $last 3], $yhi)}]
    lset joined end 1 [expr {min([lindex $last 1], $xhi)}]
  } else {
    lappend joined $channel
  }
}
foreach channel $joined {
  lassign $channel xlo xhi ylo yhi
  set count [expr {max(1, int(ceil(double($yhi - $ylo) / $strip_pitch)))}]
  set step [expr {double($yhi - $ylo) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set y [expr {$ylo + ($index + 0.5) * $step}]
    set window [list $xlo [expr {$y - $step / 2}] $xhi [expr {$y + $step / 2}]]
    set place [spare_find_place [expr {($xlo + $xhi) / 2.0}] $y $spare_width $group_rows $window]
    if {[llength $place]} {
      spare_add_group {*}$place
    }
  }
}
set channel_groups [llength $spare_groups]

# Regular grid over the core: the place nearest to the centre of each tile
# that holds standard cells, unless it already holds a group
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
set occupied [dict create]
foreach cell $own_cells {
  lassign $cell x y
  dict set occupied [expr {int(($x - [$core xMin]) / $tile_width)}],[expr {int(($y - [$core yMin]) / $tile_height)}] 1
}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $occupied $column,$row]} continue
    set xlo [expr {[$core xMin] + $column * $tile_width}]
    set ylo [expr {[$core yMin] + $row * $tile_height}]
    set xhi [expr {$xlo + $tile_width}]
    set yhi [expr {$ylo + $tile_height}]
    set taken 0
    foreach group $spare_groups {
      lassign $group gx gy
      if {$gx >= $xlo && $gx < $xhi && $gy >= $ylo && $gy < $yhi} {
        set taken 1
        break
      }
    }
    if {$taken} continue
    set place [spare_find_place [expr {($xlo + $xhi) / 2}] [expr {($ylo + $yhi) / 2}] $spare_width $group_rows \
      [list $xlo $ylo $xhi $yhi]]
    if {[llength $place]} {
      spare_add_group {*}$place
    }
  }
}
set grid_groups [expr {[llength $spare_groups] - $channel_groups}]

proc spare_covered {x y} {
  foreach group $::spare_groups {
    lassign $group gx gy
    if {hypot($gx - $x, $gy - $y) <= $::reach} {
      return 1
    }
  }
  return 0
}
set uncovered {}
foreach cell $own_cells {
  if {![spare_covered {*}$cell]} {
    lappend uncovered $cell
  }
}
set unreached {}
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x y
  set near {}
  foreach cell $uncovered {
    lassign $cell cx cy
    if {hypot($cx - $x, $cy - $y) <= $reach} {
      lappend near $cell
    }
  }
  set cx 0.0; set cy 0.0
  foreach cell $near {
    set cx [expr {$cx + [lindex $cell 0]}]
    set cy [expr {$cy + [lindex $cell 1]}]
  }
  set cx [expr {$cx / [llength $near]}]
  set cy [expr {$cy / [llength $near]}]
  set window [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set place [spare_find_place $cx $cy $spare_width $group_rows $window]
  if {[llength $place]} {
    spare_add_group {*}$place
  }
  # A group at the centre of a spread of cells may miss the one that set it.
  if {![spare_covered $x $y]} {
    set place [spare_find_place $x $y $spare_width $group_rows $window]
    if {[llength $place]} {
      spare_add_group {*}$place
    }
  }
  set left {}
  foreach cell $uncovered {
    if {![spare_covered {*}$cell]} {
      if {$cell eq [lindex $uncovered 0]} {
        lappend unreached $cell
      } else {
        lappend left $cell
      }
    }
  }
  set uncovered $left
}
set fill_groups [expr {[llength $spare_groups] - $channel_groups - $grid_groups}]

# Version cells, each fixed where it was placed with its partner beside it
set version_cells 0
if {[info exists spare_version_cells]} {
  set tie_width [[spare_master TIEHIx1] getWidth]
  foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![string match $spare_version_cells $name]} continue
    if {![regexp {\[(\d+)\\?\]} $name -> bit]} {
      error "spares: no bit index in the version cell $name"
    }
    set master [[$inst getMaster] getName]
    switch -glob $master {
      TIEHI* { set partner TIELOx1; set output H }
      TIELO* { set partner TIEHIx1; set output L }
      default { error "spares: version cell $name is a $master" }
    }
    lassign [$inst getLocation] x y
    set place [spare_find_place [expr {$x + $tie_width}] $y [expr {2 * $tie_width}] 1 \
      [list [expr {$x - $pitch}] [expr {$y - $pitch}] [expr {$x + $pitch}] [expr {$y + $pitch}]]]
    if {![llength $place]} {
      error "spares: no room beside the version cell $name"
    }
    lassign $place x y
    set orient [spare_row_orient $y]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [[$inst findITerm $output] getNet] setDoNotTouch 1
    set other [odb::dbInst_create $spare_block [spare_master $partner] version_partner_$bit]
    $other setOrient $orient
    $other setLocation [expr {$x + $tie_width}] $y
    $other setPlacementStatus FIRM
    $other setDoNotTouch 1
    spare_block_box $x $y [expr {$x + 2 * $tie_width}] [expr {$y + $spare_row_height}]
    incr version_cells
  }
  if {$version_cells != 8} {
    error "spares: $version_cells version cells match '$spare_version_cells', not 8"
  }
}

global_connect

# Summary
set area 0.0
foreach inst [$spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
  }
}
set reports [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "$::env(TOP_RESULTS)/reports"}]
file mkdir $reports
set out [open $reports/spares.txt w]
puts $out "groups [llength $spare_groups]"
puts $out "channel_groups $channel_groups"
puts $out "grid_groups $grid_groups"
puts $out "fill_groups $fill_groups"
puts $out [format "spare_area_um2 %.2f" $area]
puts $out "version_cells $version_cells"
puts $out "unreached_cells [llength $unreached]"
close $out
puts "spares: [llength $spare_groups] groups ($channel_groups in channels, $grid_groups on the grid,\
  $fill_groups to reach the rest), [format %.1f $area] um2, $version_cells version cells"
if {[llength $unreached]} {
  error "spares: [llength $unreached] cells lie beyond reach of any free place, the first at\
    [format {%.1f %.1f} [spare_um [lindex $unreached 0 0]] [spare_um [lindex $unreached 0 1]]] um"
}
