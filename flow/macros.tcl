# Tag column and data field

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# data macros by way and bank, tag macros by way
set data {}
set tags {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {way\D{0,3}(\d)} $name -> way]} {
    error "macro $name has no way number in its name"
  }
  switch [$master getName] {
    fakeram_256x128 {
      if {![regexp {bank\D{0,3}(\d)} $name -> bank]} {
        error "data macro $name has no bank number in its name"
      }
      dict set data $way $bank $inst
    }
    fakeregfile_64x64 {
      dict set tags $way $inst
    }
    default {
      error "macro $name is neither a data nor a tag array"
    }
  }
}
foreach way {0 1 2 3} {
  foreach bank {0 1} {
    if {![dict exists $data $way $bank]} {
      error "no data macro for way $way bank $bank"
    }
  }
  if {![dict exists $tags $way]} {
    error "no tag macro for way $way"
  }
}

set data_master [[dict get $data 0 0] getMaster]
set data_width [$data_master getWidth]
set data_height [$data_master getHeight]
set tag_master [[dict get $tags 0] getMaster]
set tag_width [$tag_master getWidth]
set tag_height [$tag_master getHeight]

# Columns are 5 um apart, west edges on the site grid.
set channel [expr {round(5.0 * $dbu)}]
proc site_floor {x origin site} {
  expr {$origin + (($x - $origin) / $site) * $site}
}

# Way 3 is flush with the east edge, way 0 westmost. Bank 0 is flush with the
# north edge and bank 1 with the south edge, all pins facing west. The clock
# pin sits in a top corner of the macro, so bank 0 is mirrored (MX) to bring it
# down to the rows between the two data rows, where the clock buffers can stand.
# Mirrored, its pins fall half an M4 pitch off the tracks, so it stands 24 nm
# below the edge to put them back on.
set mirror_shift [expr {round(0.024 * $dbu)}]
set x [site_floor [expr {[$core xMax] - $data_width}] [$core xMin] $site]
foreach way {3 2 1 0} {
  set column($way) $x
  set x [site_floor [expr {$x - $channel - $data_width}] [$core xMin] $site]
}
foreach way {0 1 2 3} {
  set north [dict get $data $way 0]
  $north setOrient MX
  $north setLocation $column($way) [expr {[$core yMax] - $data_height - $mirror_shift}]
  $north setPlacementStatus FIRM
  set south [dict get $data $way 1]
  $south setOrient R0
  $south setLocation $column($way) [$core yMin]
  $south setPlacementStatus FIRM
}

# Tag macros sit one channel west of way 0, stacked at mid-height, way 0 on top.
# Their pitch is rounded up to 2.16 um so that every macro starts on a row and an M4 track.
set tag_x [site_floor [expr {$column(0) - $channel - $tag_width}] [$core xMin] $site]
set step [expr {round(2.16 * $dbu)}]
set tag_pitch [expr {(($tag_height + $step - 1) / $step) * $step}]
set stack [expr {3 * $tag_pitch + $tag_height}]
set tag_y [expr {[$core yMin] + (([$core dy] - $stack) / 2 / $step) * $step}]
foreach way {0 1 2 3} {
  set tag [dict get $tags $way]
  $tag setOrient R0
  $tag setLocation $tag_x [expr {$tag_y + (3 - $way) * $tag_pitch}]
  $tag setPlacementStatus FIRM
}

# Channels between macros side by side are kept free of cells, because rows
# narrower than 14 um get no tap cell.
set macros [concat [dict values $tags] {*}[lmap way [dict keys $data] {dict values [dict get $data $way]}]]
set blocked 0
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    set gap [expr {[$b xMin] - [$a xMax]}]
    set bottom [expr {max([$a yMin], [$b yMin])}]
    set top [expr {min([$a yMax], [$b yMax])}]
    if {$gap > 0 && $gap < 14 * $dbu && $top > $bottom} {
      odb::dbBlockage_create $block [$a xMax] $bottom [$b xMin] $top
      incr blocked
    }
  }
}
puts [format "Macros: data columns at x = %s um, tag column at x = %.3f um, %d channel blockages" \
  [join [lmap way {0 1 2 3} {format %.3f [expr {double($column($way)) / $dbu}]}] ", "] \
  [expr {double($tag_x) / $dbu}] $blocked]
