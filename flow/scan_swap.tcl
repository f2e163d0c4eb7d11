source $::env(FLOW_DIR)/settings.tcl
load_stage 4_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Scan flops
# The scan twin has more pins than the plain flop, so the master cannot be swapped in
# place. Each flop is rebuilt under its own name with the same nets, SE on scan_en and SI
# left open for stitching.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> flop vt]} {
    continue
  }
  if {![dict exists $scan_swap_map $flop]} {
    error "no scan twin for $master ([$inst getName])"
  }
  set scan_master [$db findMaster [dict get $scan_swap_map $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan_swap: $swapped flops now scan flops, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

save_stage 5_scan_swap
