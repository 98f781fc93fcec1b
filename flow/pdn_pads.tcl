# M3 pads of the rail stacks

# The stacks' M3 pads are 34 nm tall, so their upright sides are short edges,
# which the design rules keep 25 nm from a wire's side where the router keeps
# 18. Each pad is therefore drawn 38 nm tall, which makes those sides long edges
# with the 18 nm rule.
set block [ord::get_db_block]
set m3 [[ord::get_db_tech] findLayer M3]
set half_height [expr {round(0.019 * [$block getDbUnitsPerMicron])}]

foreach name {VDD VSS} {
  array unset pads
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
        continue
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        if {[$shape getTechLayer] ne $m3} {
          continue
        }
        set key "$x $y"
        set west [expr {$x + [$shape xMin]}]
        set east [expr {$x + [$shape xMax]}]
        if {[info exists pads($key)]} {
          lassign $pads($key) pad_wire pad_west pad_east
          set west [expr {min($west, $pad_west)}]
          set east [expr {max($east, $pad_east)}]
        }
        set pads($key) [list $wire $west $east]
      }
    }
  }

  foreach key [array names pads] {
    lassign $key x y
    lassign $pads($key) wire west east
    odb::dbSBox_create $wire $m3 $west [expr {$y - $half_height}] $east [expr {$y + $half_height}] STRIPE
  }
  puts "PDN: $name M3 pads drawn 38 nm tall at [array size pads] stacks"
}
