source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# a first placement to stitch by
set unplaced 0
set cells 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    incr cells
    if { ![$inst isPlaced] } {
      incr unplaced
    }
  }
}
if { $unplaced > $cells / 2 } {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock source of a flop, through buffers, inverters and clock gates
proc clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match ICG* [$master getName]] } {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# snake order in horizontal strips
proc snake_order { insts strip } {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr { $y / $strip }]
    set key [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# scan flops by clock domain
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create]
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  set name [[$inst getMaster] getName]
  if { ![string match SDF* $name] } {
    continue
  }
  set edge [string index $name 3]
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend domains "[clock_root $clock_net]/$edge" $inst
}

set strip [ord::microns_to_dbu 10]
# the largest domain, the core clock's, gives the chains their order. each smaller domain goes in as one
# block beside its nearest core register, inside one chain, so that every chain starts and ends on the core
# clock, which times the scan ports, with a lockup latch at each change of clock
set by_size [lsort -command {apply {{a b} {
    upvar domains domains
    expr { [llength [dict get $domains $b]] - [llength [dict get $domains $a]] }
  }}} [dict keys $domains]]
set main_domain [lindex $by_size 0]
set domain_of [dict create]
set ordered [snake_order [dict get $domains $main_domain] $strip]
foreach inst $ordered {
  dict set domain_of $inst $main_domain
}
set chain_count $::env(SCAN_CHAINS)
set total 0
foreach domain $by_size {
  incr total [llength [dict get $domains $domain]]
}
foreach domain $by_size {
  utl::report "scan domain $domain: [llength [dict get $domains $domain]] flops"
}
foreach domain [lrange $by_size 1 end] {
  set group [snake_order [dict get $domains $domain] $strip]
  set size [llength $group]
  lassign [location [lindex $group 0]] bx by
  set position 0
  set best 1e30
  set index 0
  foreach inst $ordered {
    lassign [location $inst] x y
    set distance [expr { abs($x - $bx) + abs($y - $by) }]
    if { [dict get $domain_of $inst] == $main_domain && $distance < $best } {
      set best $distance
      set position [expr { $index + 1 }]
    }
    incr index
  }
  # keep the block off the first and last place of its chain
  set chain [expr { min($chain_count - 1, $position * $chain_count / $total) }]
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  if { $last - $first + 1 < $size + 2 } {
    utl::error FLW 7060 "scan domain $domain ($size flops) does not fit inside one chain"
  }
  set position [expr { max($first + 1, min($position, $last - $size)) }]
  set ordered [linsert $ordered $position {*}$group]
  foreach inst $group {
    dict set domain_of $inst $domain
  }
  utl::report "scan domain $domain: placed as a block at $position of chain $chain"
}

# first stages of synchronizers must not end a chain
proc first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  # the flop that drives D, through the inverters and buffers of the netlist
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    if { [dict exists $domain_of $source] } {
      return [expr { [dict get $domain_of $source] != [dict get $domain_of $inst] }]
    }
    set input [$source findITerm A]
    if { ![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] || $input == "NULL" } {
      return 0
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set first [expr { $chain * $total / $chain_count }]
  set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
  set members [lrange $ordered $first $last]
  for { set index [expr { [llength $members] - 1 }] } { $index > 0 } { incr index -1 } {
    if { ![first_stage [lindex $members end] $domain_of] } {
      break
    }
    set tail [lindex $members end]
    set members [lreplace $members end end [lindex $members $index-1]]
    set members [lreplace $members $index-1 $index-1 $tail]
  }
  lappend chains $members
}
# nor stand before a change of clock, where the lockup latch would be a second load of the first stage:
# the last such flop of a domain's run changes places with the nearest earlier flop of the run that is none
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  for { set index 0 } { $index < [llength $members] - 1 } { incr index } {
    set inst [lindex $members $index]
    set domain [dict get $domain_of $inst]
    if { $domain == [dict get $domain_of [lindex $members $index+1]] || ![first_stage $inst $domain_of] } {
      continue
    }
    set other -1
    for { set earlier [expr { $index - 1 }] } { $earlier >= 0 } { incr earlier -1 } {
      set candidate [lindex $members $earlier]
      if { [dict get $domain_of $candidate] != $domain } {
        break
      }
      if { ![first_stage $candidate $domain_of] } {
        set other $earlier
        break
      }
    }
    if { $other < 0 } {
      utl::error FLW 7062 "scan chain $chain: only first stages of synchronizers before the change of clock at [$inst getName]"
    }
    set members [lreplace $members $other $other $inst]
    set members [lreplace $members $index $index [lindex $chains $chain $other]]
    lset chains $chain $members
    utl::report "scan chain $chain: [$inst getName] moved away from the change of clock"
  }
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  foreach end [list [lindex $members 0] [lindex $members end]] {
    if { [dict get $domain_of $end] != $main_domain } {
      utl::error FLW 7061 "scan chain $chain starts or ends on [$end getName] of [dict get $domain_of $end]"
    }
  }
}

proc output_net { inst block } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

# stitch, with a lockup latch where a chain changes clock
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  set previous ""
  foreach inst $members {
    if { $previous != "" && [dict get $domain_of $previous] != [dict get $domain_of $inst] } {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${lockups}_Q"]
      [$latch findITerm Q] connect $net
      lassign [location $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
    }
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst $block]
    set previous $inst
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set readers 0
    foreach iterm [$old getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr readers
      }
    }
    if { $readers == 0 } {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  utl::report "scan chain $chain: [llength $members] flops, ends on [[lindex $members end] getName]"
}
utl::report "scan: $total flops in $chain_count chains, $lockups lockup latches"

# clock gates whose test enable synthesis tied low join scan_en
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if { $net != "NULL" && $net != $scan_enable && [llength [$net getBTerms]] == 0 } {
    set driver [driver_of $net]
    if { $driver != "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]] } {
      $se disconnect
      $se connect $scan_enable
    }
  }
}

# buffer tree on scan_en, in groups of up to 24 loads by place
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set fanout 24
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads $iterm
}
set level 0
set buffers 0
set tree {}
while { [llength $loads] > $fanout } {
  set keyed {}
  foreach iterm $loads {
    lassign [location [$iterm getInst]] x y
    set band [expr { $y / $strip }]
    lappend keyed [list $band [expr { $band % 2 == 0 ? $x : -$x }] $iterm]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $item 2]
  }
  set next {}
  for { set start 0 } { $start < [llength $sorted] } { incr start $fanout } {
    set group [lrange $sorted $start [expr { $start + $fanout - 1 }]]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buf_${level}_$buffers"]
    set net [odb::dbNet_create $block "scan_en_${level}_$buffers"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [$buffer findITerm A]
    incr buffers
  }
  set loads $next
  incr level
}

# the placer removes buffers that are not held
foreach object $tree {
  $object setDoNotTouch 1
}
utl::report "scan_en: $buffers buffers in $level levels"
