source $::env(FLOW_DIR)/settings.tcl
set ::clock_tree_built 1
read_views
read_db $::env(START_DB)
read_constraints $::env(SDC_FILE)
set_layer_values
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(START_SPEF)

set block [ord::get_db_block]

# The global router follows every change from here on.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
puts "eco2: start [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Lookups
# Registers keep their names through synthesis and layout, with a suffix for the
# flop type, and each query must match exactly one register.
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {double($value) / $::dbu}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The four counters
# Scan flops have QN alone, so each count bit is read inverted. The drop_duplicate
# counter can take two steps in a cycle.
set queue u_fill_packer.u_line_queue
set counters {installed drop_full drop_overflow drop_duplicate}
foreach counter $counters {
  set flops($counter) [lmap bit {0 1 2 3 4 5 6 7} {register "$queue.$counter\\\[$bit\\\]"}]
  set count_n($counter) [lmap flop $flops($counter) {pin_net $flop QN}]
  set next($counter) [lmap flop $flops($counter) {pin_net $flop D}]
  set site($counter) [centroid [lmap flop $flops($counter) {location $flop}]]
}

# The core reset and scan enable
# Each drives a tree of buffers and inverters. Every net of a tree is listed with
# its polarity, so that a gate can take the signal from the nearest driver. The
# reset synchronizer's last stage holds the reset, and its QN is the reset's low
# polarity.
proc signal_tree {root polarity} {
  set found {}
  set pending [list $root $polarity]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net net_polarity]
    lappend found [list $net $net_polarity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        lappend pending [$output getNet] $net_polarity
      } elseif {[regexp {^INV} [$master getName]]} {
        lappend pending [$output getNet] [expr {$net_polarity eq "high" ? "low" : "high"}]
      }
    }
  }
  return $found
}

set signal_nets(reset) [signal_tree [pin_net [register u_core_reset.u_sync.stage2_q] QN] low]
set signal_nets(scan_en) [signal_tree [[$block findBTerm scan_en] getNet] high]
puts "eco2: [llength $signal_nets(reset)] nets carry the core reset, [llength $signal_nets(scan_en)] scan enable"

# The net of a signal in the given polarity that passes nearest to a point, judged by
# its pins. Leaf nets of a tree thus win over its trunk.
proc signal_net {signal polarity point} {
  set best {}
  set best_distance {}
  foreach entry $::signal_nets($signal) {
    lassign $entry net net_polarity
    if {$net_polarity ne $polarity || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [location [$iterm getInst]] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "no net carries $signal $polarity"
  }
  return $best
}

# Spare cells
# The spare report of the release's layout lists every spare cell with its kind,
# place and whether it is free. Each is checked again here: all inputs on a tie net
# of its own cluster and the output open.
set spares_file [open $::env(SPARES_TSV)]
set header [gets $spares_file]
if {$header ne "name\tcluster\tkind\tmaster\tx_um\ty_um\tfree"} {
  error "unexpected spare table header: $header"
}
set free_spares {}
while {[gets $spares_file line] >= 0} {
  lassign [split $line \t] name cluster kind master x y free
  if {!$free || $kind in {flop tie}} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "spare $name of the table is not a $master in the database"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![string match "${spare_prefix}*" [[$iterm getNet] getName]]} {
      error "spare $name input [[$iterm getMTerm] getName] is not tied"
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "spare $name drives a net"
    }
  }
  lappend free_spares [list $inst $cluster $kind [location $inst]]
}
set spare_rows $free_spares
close $spares_file
puts "eco2: [llength $free_spares] free spare gates in the table"

set used_spares {}
set tie_nets {}
set cut_nets {}

# Moves a register pin from its net to another, and notes the net that it left
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {[lsearch -exact $::cut_nets $old] < 0} {
    lappend ::cut_nets $old
  }
  $iterm disconnect
  $iterm connect $net
}

# Connects a free spare: each input leaves its tie net for the net given, and the
# output drives a new net, or the one given. Every input must be given.
proc use_spare {inst name inputs {output NULL}} {
  set given [dict keys $inputs]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $given} {
      error "spare [$inst getName]: input [[$iterm getMTerm] getName] is not given"
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {[lsearch -exact $::tie_nets $tie] < 0} {
      lappend ::tie_nets $tie
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $tie setDoNotTouch 1
  }
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $::block $name]
  }
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend ::used_spares $inst
  take_spare $inst
  return $output
}

# Takes a spare off the free list, so that a later search passes it by
proc take_spare {inst} {
  set index [lsearch -exact -index 0 $::free_spares $inst]
  if {$index >= 0} {
    set ::free_spares [lreplace $::free_spares $index $index]
  }
  return $inst
}

# Free spares of the given kinds, nearest first
proc nearest_spares {kinds point} {
  set found {}
  foreach entry $::free_spares {
    lassign $entry inst cluster kind place
    if {$kind in $kinds} {
      lappend found [list $inst $cluster $kind [distance $place $point]]
    }
  }
  lsort -integer -index 3 $found
}

proc nearest_spare {kinds point} {
  set found [lindex [nearest_spares $kinds $point] 0]
  if {$found eq ""} {
    error "no free spare of kinds $kinds is left"
  }
  lindex $found 0
}

# Free spares of one cluster by kind
proc cluster_spares {cluster kind} {
  set found {}
  foreach entry $::free_spares {
    if {[lindex $entry 1] eq $cluster && [lindex $entry 2] eq $kind} {
      lappend found [lindex $entry 0]
    }
  }
  return $found
}

# An INV, or a NAND or NOR with all its inputs on one net
proc inverter {inst name input} {
  set pins {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName] $input
    }
  }
  use_spare $inst $name $pins
}

# Clusters in order of distance from a point, for the given kinds
proc clusters_near {kinds point} {
  set clusters {}
  foreach entry [nearest_spares $kinds $point] {
    if {[lindex $entry 1] ni $clusters} {
      lappend clusters [lindex $entry 1]
    }
  }
  return $clusters
}

# The cluster nearest to a point that still holds the given kinds
proc cluster_with {kinds point} {
  foreach cluster [clusters_near [lsort -unique $kinds] $point] {
    set enough 1
    foreach kind [lsort -unique $kinds] {
      if {[llength [cluster_spares $cluster $kind]] < [llength [lsearch -all -exact $kinds $kind]]} {
        set enough 0
      }
    }
    if {$enough} {
      return $cluster
    }
  }
  error "no spare cluster holds $kinds"
}

# OR of a net and a term in one cluster: an AO21 or AO22 with the term on both
# inputs of its AND, or a NOR and an inverter. Returns the output, or nothing where
# the cluster has no cells for it.
proc or_gate {cluster name input term} {
  if {[llength [set cells [cluster_spares $cluster ao21]]] > 0} {
    return [use_spare [lindex $cells 0] $name [list A1 $term A2 $term B $input]]
  }
  if {[llength [set cells [cluster_spares $cluster ao22]]] > 0} {
    return [use_spare [lindex $cells 0] $name [list A1 $term A2 $term B1 $input B2 $input]]
  }
  set nors [concat [cluster_spares $cluster nor2] [cluster_spares $cluster nor3]]
  set inverters [concat [cluster_spares $cluster inv] [cluster_spares $cluster nand2] [cluster_spares $cluster nand3]]
  if {[llength $nors] > 0 && [llength $inverters] > 0} {
    set nor [lindex $nors 0]
    set pins [list A $input B $term]
    if {[[$nor getMaster] findMTerm C] ne "NULL"} {
      lappend pins C $term
    }
    return [inverter [lindex $inverters 0] $name [use_spare $nor ${name}_n $pins]]
  }
  return {}
}

# The inverted scan enable of a cluster, from an inverter of its own
proc scan_enable_n {cluster} {
  if {![info exists ::scan_en_n($cluster)]} {
    set cells [concat [cluster_spares $cluster inv] [cluster_spares $cluster nand2] [cluster_spares $cluster nor2]]
    if {[llength $cells] == 0} {
      return {}
    }
    set cell [lindex $cells 0]
    set ::scan_en_n($cluster) [inverter $cell eco2_scan_en_n_$cluster [signal_net scan_en high [location $cell]]]
  }
  return $::scan_en_n($cluster)
}

# Scan input gate in one cluster: the chain in shift mode and 1 in functional mode
# where the register's counter is saturated. Where the chain comes from a bit that the
# saturation term reads, an XOR2 with the inverted scan enable serves, since that bit
# is 1 whenever the term is. Otherwise the chain is ORed with the inverted scan
# enable, or inverted and NANDed with the scan enable.
proc scan_input_gate {cluster name chain term_bit} {
  set inverted_enable {}
  if {$term_bit && [llength [cluster_spares $cluster xor2]] > 0 && [set inverted_enable [scan_enable_n $cluster]] ne ""} {
    return [use_spare [lindex [cluster_spares $cluster xor2] 0] $name [list A $chain B $inverted_enable]]
  }
  if {[llength [concat [cluster_spares $cluster ao21] [cluster_spares $cluster ao22]]] > 0 \
    && [set inverted_enable [scan_enable_n $cluster]] ne ""} {
    return [or_gate $cluster $name $chain $inverted_enable]
  }
  set nands [concat [cluster_spares $cluster nand2] [cluster_spares $cluster nand3]]
  set inverters [concat [cluster_spares $cluster inv] [cluster_spares $cluster nor2] [cluster_spares $cluster nor3] $nands]
  if {[llength $nands] > 0 && [llength $inverters] > 1} {
    set nand [lindex $nands end]
    take_spare $nand
    set inverters [lsearch -all -inline -not -exact $inverters $nand]
    set chain_n [inverter [lindex $inverters 0] ${name}_n $chain]
    set enable [signal_net scan_en high [location $nand]]
    set pins [list A $chain_n B $enable]
    if {[[$nand getMaster] findMTerm C] ne "NULL"} {
      lappend pins C $enable
    }
    return [use_spare $nand $name $pins]
  }
  return {}
}

# Saturation
# A counter must hold 255 where its sum would pass it. The drop counters' sums arrive
# late, from the packer's close logic, and the spare gates are slow, so no gate is put
# in front of the D pins. The scan flop's own input multiplexer holds the count instead:
# its select leaves the scan enable for the OR of the scan enable and a saturation term,
# and its scan input gets a gate that passes the chain in shift mode and gives 1 in
# functional mode. A saturated counter then loads 1 on every bit, while in shift mode
# the chains are as before.
# The term is a count of 255 outside reset. The duplicate counter can step by two,
# so from 254 its sum may wrap to 0 or 1: its term is a count of 254 or more outside
# reset, on bits 7 to 1. Its bit 0 keeps the scan enable and chain, and its next
# state is ORed with the term where the sum's bit k is clear, for the bit k of 1 to
# 7 whose sum arrives first. From 254 and 255 that bit is clear exactly when the sum
# wrapped, and this OR is the one gate on a late path.
set scan_held {}
foreach counter $counters {
  foreach flop $flops($counter) bit {0 1 2 3 4 5 6 7} {
    if {$counter ne "drop_duplicate" || $bit != 0} {
      lappend scan_held [list $counter $bit $flop]
    }
  }
}

# Bit 0 of the duplicate counter
# Its gate is on a late path, so it is the first taken, next to its register. Where an
# inverter drives the chosen sum bit, its input is the inverted bit, and one AO21
# makes the whole OR with the term. Otherwise a NOR2 of the bit and the inverted term
# feeds an OA21.
set bit0_flop [lindex $flops(drop_duplicate) 0]
set best {}
foreach bit {1 2 3 4 5 6 7} {
  set net [lindex $next(drop_duplicate) $bit]
  set driver [[$net getFirstOutput] getInst]
  if {[regexp {^INV} [[$driver getMaster] getName]]} {
    set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max]
    set candidate [list $bit $arrival [pin_net $driver A]]
  } else {
    set arrival [get_property [get_pins "[[lindex $flops(drop_duplicate) $bit] getName]/D"] arrival_max]
    set candidate [list $bit [expr {$arrival + 1000.0}] {}]
  }
  if {$best eq "" || [lindex $candidate 1] < [lindex $best 1]} {
    set best $candidate
  }
}
lassign $best wrap_bit wrap_arrival wrap_inverted
if {$wrap_inverted ne ""} {
  set bit0_cells [list [take_spare [nearest_spare {ao21} [location $bit0_flop]]]]
} else {
  set bit0_cells [list [take_spare [nearest_spare {nor2} [location $bit0_flop]]] [take_spare [nearest_spare {oa21} [location $bit0_flop]]]]
}

# Saturation terms, near each counter's registers, since every count bit feeds one.
# The drop counters come first, as their registers have the fewest spares near them.
# low and middle are 1 where their three count bits are all 1, and high where the
# top bits are. not_full is their NAND, and the term is its NOR with the reset. The
# duplicate counter's high already holds the reset, so its not_full is the inverted
# term that its bit 0 needs.
foreach counter {drop_full drop_duplicate drop_overflow installed} {
  set bits_n $count_n($counter)
  if {$counter eq "drop_duplicate"} {
    set low_bits [lrange $bits_n 1 3]
    set middle_bits [lrange $bits_n 4 6]
    set kinds {nor3 nor3 nor2 nand3 inv}
  } else {
    set low_bits [lrange $bits_n 0 2]
    set middle_bits [lrange $bits_n 3 5]
    set kinds {nor3 nor3 nor2 nand3 nor2}
  }
  set cluster [cluster_with $kinds $site($counter)]
  set cells [cluster_spares $cluster nor3]
  set low [use_spare [lindex $cells 0] eco2_${counter}_low \
    [list A [lindex $low_bits 0] B [lindex $low_bits 1] C [lindex $low_bits 2]]]
  set middle [use_spare [lindex $cells 1] eco2_${counter}_middle \
    [list A [lindex $middle_bits 0] B [lindex $middle_bits 1] C [lindex $middle_bits 2]]]
  set cell [lindex [cluster_spares $cluster nor2] 0]
  if {$counter eq "drop_duplicate"} {
    set high [use_spare $cell eco2_${counter}_high [list A [lindex $bits_n 7] B [signal_net reset high [location $cell]]]]
  } else {
    set high [use_spare $cell eco2_${counter}_high [list A [lindex $bits_n 6] B [lindex $bits_n 7]]]
  }
  set cell [lindex [cluster_spares $cluster nand3] 0]
  set not_full($counter) [use_spare $cell eco2_${counter}_not_full [list A $low B $middle C $high]]
  if {$counter eq "drop_duplicate"} {
    set full($counter) [inverter [lindex [cluster_spares $cluster inv] 0] eco2_${counter}_full $not_full($counter)]
  } else {
    set cell [lindex [cluster_spares $cluster nor2] 0]
    set full($counter) [use_spare $cell eco2_${counter}_full [list A $not_full($counter) B [signal_net reset high [location $cell]]]]
  }
  set term_cluster($counter) $cluster
  puts "eco2: $counter saturation term in $cluster"
}

# Bit 0 of the duplicate counter, with the gates taken above
set slack [get_property [get_pins "[$bit0_flop getName]/D"] slack_max]
set next_0 [lindex $next(drop_duplicate) 0]
if {$wrap_inverted ne ""} {
  set net [use_spare [lindex $bit0_cells 0] eco2_drop_duplicate_next_0 \
    [list A1 $wrap_inverted A2 $full(drop_duplicate) B $next_0]]
  set form "AO21 on the inverted sum bit $wrap_bit"
} else {
  lassign $bit0_cells nor or
  set wrapped [use_spare $nor eco2_drop_duplicate_wrapped \
    [list A [lindex $next(drop_duplicate) $wrap_bit] B $not_full(drop_duplicate)]]
  set net [use_spare $or eco2_drop_duplicate_next_0 [list A1 $next_0 A2 $wrapped B [signal_net reset low [location $or]]]]
  set form "NOR2 and OA21 on sum bit $wrap_bit"
}
move_pin [$bit0_flop findITerm D] $net
puts [format "eco2: drop_duplicate bit 0, release slack %.1f ps, D behind %s, %s" $slack [$net getName] $form]

# Selects, each beside its term
foreach counter $counters {
  set point [location [[$full($counter) getFirstOutput] getInst]]
  set select($counter) {}
  foreach cluster [clusters_near {ao21 ao22 nor2 nor3} $point] {
    set select($counter) [or_gate $cluster eco2_${counter}_select $full($counter) [signal_net scan_en high $point]]
    if {$select($counter) ne ""} {
      break
    }
  }
  if {$select($counter) eq ""} {
    error "no spare cluster can make the select of $counter"
  }
}

# Centroid of a cluster
proc cluster_place {cluster} {
  centroid [lmap entry $::spare_rows {expr {[lindex $entry 1] eq $cluster ? [lindex $entry 3] : [continue]}}]
}

# Scan inputs
# Where the chain comes from a count bit, that bit already runs to its counter's term,
# so the gate goes to that term's cluster or the nearest one to it, and the count
# bit's new wire has one end. A count bit's driver is small, and two long branches
# would slow its edges past the library's limit.
# The gates whose count bit runs to the farthest term are placed first.
set ordered {}
foreach entry $scan_held {
  set chain [[[lindex $entry 2] findITerm SI] getNet]
  set source none
  foreach other $counters {
    if {[lsearch -exact $count_n($other) $chain] >= 0} {
      set source $other
    }
  }
  set reach [expr {$source eq "none" ? 0 : [distance [cluster_place $term_cluster($source)] $site($source)]}]
  lappend ordered [list {*}$entry $source $reach]
}
foreach entry [lsort -integer -decreasing -index 4 $ordered] {
  lassign $entry counter bit flop source
  set si [$flop findITerm SI]
  set chain [$si getNet]
  set term_bit [expr {[lsearch -exact $count_n($counter) $chain] >= ($counter eq "drop_duplicate" ? 1 : 0)}]
  set anchor [expr {$source eq "none" ? "" : [cluster_place $term_cluster($source)]}]
  set ranked {}
  foreach cluster [clusters_near {xor2 ao21 ao22 nand2 nand3} [location $flop]] {
    set cost [distance [cluster_place $cluster] [location $flop]]
    if {$anchor ne ""} {
      set cost [expr {$cost + 3 * [distance [cluster_place $cluster] $anchor]}]
    }
    lappend ranked [list $cluster $cost]
  }
  set net {}
  foreach cluster [lmap entry [lsort -integer -index 1 $ranked] {lindex $entry 0}] {
    set net [scan_input_gate $cluster eco2_${counter}_scan_in_$bit $chain $term_bit]
    if {$net ne ""} {
      break
    }
  }
  if {$net eq ""} {
    error "no spare cluster is left for the scan input of [$flop getName]"
  }
  move_pin $si $net
  move_pin [$flop findITerm SE] $select($counter)
  puts [format "eco2: %-16s bit %d, select %s, scan input %s in %s" $counter $bit [$select($counter) getName] [$net getName] $cluster]
}

puts "eco2: [llength $used_spares] spare cells connected"
foreach inst $used_spares {
  set cluster [string range [$inst getName] 0 [string last _ [string range [$inst getName] 0 [expr {[string last _ [$inst getName]] - 1}]]]]
  set output [[$inst findITerm Y] getNet]
  set far 0
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      set far [expr {max($far, [distance [location $inst] [location [$iterm getInst]]])}]
    }
  }
  puts [format "eco2: spare %-24s %-22s drives %-36s farthest load %5s um" [$inst getName] [[$inst getMaster] getName] [$output getName] [microns $far]]
}
if {[llength [$block getInsts]] != $start_cells} {
  error "the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# Routing
# Every net that meets a connected spare loses its wires and is routed again: the
# spares' outputs, and the count bits, chains, resets and scan enables that they now
# read. So are the nets that a register pin left, whose old wires would still reach
# it, and the tie nets that the spares' inputs left.
set reroute_nets {}
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $reroute_nets $net] < 0} {
      lappend reroute_nets $net
    }
  }
}
foreach net [concat $cut_nets $tie_nets] {
  if {[lsearch -exact $reroute_nets $net] < 0} {
    lappend reroute_nets $net
  }
}
puts "eco2: [llength $reroute_nets] nets to route, [llength $cut_nets] of them left by a register pin, [llength $tie_nets] tie nets"
foreach net $reroute_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results_dir/8_route_congestion.rpt
detailed_route \
  -bottom_routing_layer $route_min_layer \
  -top_routing_layer $route_max_layer \
  -output_drc $results_dir/8_route_drc.rpt \
  -verbose 1
save_stage 8_route

# Timing of the changed registers, on extracted wires, in functional mode
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/8_route.spef
read_spef $results_dir/8_route.spef
# The stage stops if a counter register's D, select or scan input misses setup, or
# hold by less than the margin that the route stage keeps. Scan inputs behind an OR
# with the inverted scan enable are constant here, while those behind an XOR2 follow
# a count bit.
set misses 0
foreach counter $counters {
  foreach flop $flops($counter) {
    foreach pin_name {D SE SI} {
      set pin [get_pins "[$flop getName]/$pin_name"]
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      puts [format "eco2: %-52s %-2s setup %7.1f ps at SS, hold %7.1f ps at FF" [$flop getName] $pin_name $setup $hold]
      if {$setup < 0 || $hold < $routed_hold_margin} {
        incr misses
      }
    }
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts "eco2: $slew_misses pins over the slew limit, $capacitance_misses over the capacitance limit"
if {$slew_misses > 0 || $capacitance_misses > 0} {
  incr misses
}
report_checks -path_delay max -corner slow -through [get_nets {eco2_drop_duplicate_next_0 eco2_*_select eco2_*_scan_in_*}] -group_path_count 5 -digits 1 -fields {slew cap fanout} > $results_dir/8_route_eco_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets {eco2_drop_duplicate_next_0 eco2_*_select eco2_*_scan_in_*}] -group_path_count 5 -digits 1 -fields {slew cap fanout} > $results_dir/8_route_eco_hold.rpt
if {$misses > 0} {
  error "$misses counter registers miss setup or hold by the margin of $routed_hold_margin ps, or pins break a limit"
}
