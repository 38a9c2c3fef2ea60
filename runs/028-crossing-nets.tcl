# ----------------------------------------------------------------------------
# 028-crossing-nets.tcl
# Nets across a near slice: drivers and routed length
# ----------------------------------------------------------------------------
# Run with: TOP_BUILD=build/sac_top TOP_THREADS=4 CROSSING_ODB=5_1_global_route.odb
# SLICE_LIB_SS=... SLICE_LIB_FF=... openroad -no_init -exit runs/028-crossing-nets.tcl
#
# A crossing net has a pin below the near slices and a pin above their
# middle, which takes in the near slices' own pins at their upper edge. Its
# span is the bounding box of its pins; its route is the sum of its guides'
# lengths along their long side on a global-routed database, or of its
# wires' lengths on a detailed-routed one.
source flow/sac_top/top_stage.tcl

open_top_stage $::env(CROSSING_ODB)
set block [ord::get_db_block]

set near_bottom ""
set near_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sac_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {$near_bottom eq "" || [$box yMin] < $near_bottom} {
    set near_bottom [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sac_slice" && [[$inst getBBox] yMin] == $near_bottom} {
    set near_top [$inst getBBox]
    set near_top [$near_top yMax]
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc route_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [um [$wire getLength]]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr length [expr {max([$box dx], [$box dy])}]
  }
  return [um $length]
}

set drivers [dict create]
set long 0
set count 0
set worst {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set low 0
  set high 0
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend xs $x
    lappend ys $y
    if {$y < $near_bottom} {
      set low 1
    }
    if {$y > ($near_bottom + $near_top) / 2} {
      set high 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {!($low && $high) || $driver eq ""} {
    continue
  }
  incr count
  dict incr drivers $driver
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set route [route_length $net]
  if {$route > 1.2 * $span} {
    incr long
  }
  lappend worst [list [expr {$route / $span}] [$net getName] $span $route $driver]
}

puts [format "crossing nets: %d, routed over 1.2 times their span: %d" $count $long]
puts "drivers:"
dict for {master number} $drivers {
  puts [format "  %-28s %5d" $master $number]
}
puts "longest routes against their span:"
foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $item ratio name span route driver
  puts [format "  %-40s span %6.1f um  route %6.1f um  %-24s" $name $span $route $driver]
}
