# SPARE FLOPS ON THEIR NEAREST LEAF
# The tree builder clusters a spare flop with whatever registers stand near
# it, and where its clock's registers are sparse the leaf buffer can land
# over 20 um away, too far for a later metal-only change to use the flop
# as a balanced register. Each spare flop therefore moves to the leaf net
# of its own tree whose buffer lies nearest to it. Only nets below the tree
# builder's buffers count, so a flop never leaves its clock or joins a
# gated branch.

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clkbuf_* $name] && [string match BUF* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend leaves {*}[tree_leaves $below]
      }
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![string match spare_* $name]} {
      incr registers
    }
  }
  if {$registers > 0 && [tree_driver $net] ne ""} {
    lappend leaves $net
  }
  return $leaves
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match spare_g*_flop* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]

  # Root of the tree above the flop's leaf
  set root $leaf
  while {1} {
    set driver [tree_driver $root]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }

  lassign [$inst getLocation] x y
  set best $leaf
  set best_gap 1e12
  foreach net [tree_leaves $root] {
    lassign [[tree_driver $net] getLocation] bx by
    set gap [expr {abs($x - $bx) + abs($y - $by)}]
    if {$gap < $best_gap || ($gap == $best_gap && $net eq $leaf)} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best ne $leaf} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  puts [format "spare flop %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] \
    [expr {$best_gap / double($units)}]]
}
