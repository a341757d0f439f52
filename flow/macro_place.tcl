# SRAM row against the north core edge, with channels, blockages and halos

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set site_width 0.054

# SRAMs by master, each given its slot from the west by bank and by its
# place in the bank: tag SRAMs in index order, then the presence SRAM.
# Banks 0 and 1 fill the west half in order; banks 2 and 3 mirror them about
# the central gap.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_bank_(\d+)\W+(.*)$} [$inst getName] -> bank within]} {
    utl::error FLW 902 "SRAM [$inst getName] is outside u_bank_N"
  }
  if {[string match *presence* $within]} {
    set order 99
  } elseif {![regexp {(\d+)} $within -> order]} {
    set order 0
  }
  dict lappend banks $bank [list $order $inst]
}
set bank_count [dict size $banks]
set per_bank [llength [lindex [dict values $banks] 0]]
set macro_count [expr {$bank_count * $per_bank}]
if {$bank_count != 4 || $macro_count % 2} {
  utl::error FLW 903 "Expected four banks and an even number of SRAMs, found $bank_count banks of $per_bank"
}
set macros {}
dict for {bank entries} $banks {
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    if {$bank < 2} {
      set slot [expr {$bank * $per_bank + $index}]
    } else {
      set slot [expr {$macro_count - 1 - (3 - $bank) * $per_bank - $index}]
    }
    lappend macros [list $slot [lindex $entry 1]]
    incr index
  }
}
set macros [lsort -integer -index 0 $macros]

set macro_master [[lindex $macros 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]

# Row plan: each half fills from its end of the core toward the 60 um
# central gap, banks 0 and 1 from the west and banks 3 and 2 from the east.
# Neighbours stand back to back or face each other across a channel, so an
# SRAM's pins (west edge in N, east edge in FN) always face a channel or the
# gap. Which way the first SRAM faces follows from the SRAMs per bank, so
# that a bank boundary falls between two backs and every channel takes the
# pins of two SRAMs of one bank.
set half [expr {$macro_count / 2}]
set macro_y [expr {$core_uy - $macro_height}]

# Macro origins on the site grid; the SRAM is not a whole number of sites
# wide, so neighbours stand a fraction of a site apart.
proc on_site {x origin site} {
  return [expr {$origin + round(($x - $origin) / $site) * $site}]
}
set macro_pitch [expr {ceil($macro_width / $site_width) * $site_width}]

# Channel widths from the core edge toward the gap, one channel for every
# two SRAMs. They follow the vertical track use that run R6 measured at the
# channel mouths: M5 at 18 to 29% in the two outer channels of each half and
# 53 to 63% in the two inner ones, which also take the merged read bus of
# their side. The central gap, where the way-check, queue and walker sit,
# takes the rest, 60 um at least; with less room the channels narrow
# instead, in proportion.
set channel_widths {12.0 12.0 15.0 18.0}
set channel_total [expr [join $channel_widths +]]
set gap_width [expr {$core_width - $macro_count * $macro_pitch - 2 * $channel_total}]
if {$gap_width < 60.0} {
  set scale [expr {($core_width - $macro_count * $macro_pitch - 60.0) / (2 * $channel_total)}]
  set gap_width 60.0
  set scaled {}
  foreach width $channel_widths {
    lappend scaled [expr {$width * $scale}]
  }
  set channel_widths $scaled
}
foreach width $channel_widths {
  if {$width < 10.0} {
    utl::error FLW 904 "Channels of $width um are too narrow; the core is too small"
  }
}
if {[llength $channel_widths] * 2 != $half} {
  utl::error FLW 905 "[llength $channel_widths] channel widths for $half SRAMs a side"
}

# Position 0 is at the core edge. Pins face the gap at even positions when
# a bank holds an even number of SRAMs, at odd ones otherwise.
proc faces_gap {position per_bank} {
  return [expr {($position + $per_bank) % 2 == 0}]
}
set edge_channel [expr {![faces_gap 0 $per_bank]}]

# Offset of the channels before a position, from the core edge
proc channel_offset {count widths} {
  set offset 0.0
  foreach width [lrange $widths 0 [expr {$count - 1}]] {
    set offset [expr {$offset + $width}]
  }
  return $offset
}

set channels {}
foreach entry $macros {
  lassign $entry slot inst
  set west [expr {$slot < $half}]
  set position [expr {$west ? $slot : $macro_count - 1 - $slot}]
  set channels_before [expr {$edge_channel + ($position + 1 - $edge_channel) / 2}]
  set channel_width [lindex $channel_widths [expr {$channels_before - 1}]]
  set offset [expr {[channel_offset $channels_before $channel_widths] + $position * $macro_pitch}]
  set opens [expr {$position == 0 ? $edge_channel : ![faces_gap $position $per_bank]}]
  # The SRAM beside the gap faces it, so its buses reach the gap without
  # crossing it (run P9 turned bank 1's, whose side then cleared).
  set toward_gap [expr {[faces_gap $position $per_bank] || $position == $half - 1}]
  if {$west} {
    set x [on_site [expr {$core_lx + $offset}] $core_lx $site_width]
    set orientation [expr {$toward_gap ? "MY" : "R0"}]
    if {$opens} {
      lappend channels [list [expr {$x - $channel_width}] $channel_width]
    }
  } else {
    set x [on_site [expr {$core_ux - $offset - $macro_width}] $core_lx $site_width]
    set orientation [expr {$toward_gap ? "R0" : "MY"}]
    if {$opens} {
      lappend channels [list [expr {$x + $macro_width}] $channel_width]
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
set channels [lsort -unique -real -index 0 $channels]

# The halo is the strip of MACRO_ROWS_HALO_X and _Y around each SRAM where
# tapcell cuts the rows. An instance halo in the database as well stops the
# global placer from converging (overflow stalls near 0.3), so there is none.

# Channels: the bank buses turn at the mouths, so the placer keeps cells out
# there (soft), and fills the rest of each channel to half at most, leaving
# room for the bus repeaters. The channel behind the SRAM beside the gap is
# held to a quarter: at a placement density of 0.45 the update queue spilled
# into it on bank 2's side, and every wire to it crossed that SRAM (P9).
proc blockage {x1 y1 x2 y2} {
  return [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
}
set mouth_depth 8.0
set reserved_depth 10.0
set east_fifth [expr {$core_lx + 0.8 * $core_width}]
set inner_channels [list [lindex [lsort -real -index 0 $channels] [expr {$half / 2 - 1}] 0] \
  [lindex [lsort -real -index 0 $channels] [expr {$half / 2}] 0]]
foreach channel $channels {
  lassign $channel x1 channel_width
  set x2 [expr {$x1 + $channel_width}]
  set channel_density [expr {$x1 in $inner_channels ? 25 : 50}]
  [blockage $x1 [expr {$macro_y - 2.0}] $x2 [expr {$macro_y + $mouth_depth}]] setSoft

  # In the east fifth the channel tops keep their rows empty for the
  # repeaters of the probe pins that the I/O ECO moves there. A soft blockage
  # keeps the placer out; a hard one would fail the legality check on the
  # taps in those rows.
  set partial_top $core_uy
  if {$x1 + $channel_width / 2 > $east_fifth} {
    set partial_top [expr {$core_uy - $reserved_depth}]
    [blockage $x1 $partial_top $x2 $core_uy] setSoft
  }
  [blockage $x1 [expr {$macro_y + $mouth_depth}] $x2 $partial_top] setMaxDensity $channel_density
}

puts [format "SRAM row: %d macros at y %.2f um, channels %s um, gap %.1f um" \
  [llength $macros] $macro_y [join [lmap width $channel_widths {format %.2f $width}] /] $gap_width]
