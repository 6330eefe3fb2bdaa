# OpenROAD's scan_replace cannot use the ASAP7 scan flops, so each DFFHQN is swapped for
# the SDFH of the same drive and Vt here. SDFH keeps the QN = !D function of DFFHQN when
# SE is low, and shifts QN = !SI when it is high, so chains invert at every stage.
# The reset synchronizers' DFFASRHQNx1 stay unscanned, because no scan flop has an
# asynchronous reset.
set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable [$scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_replace: no scan_en net"
}

# Until the chains are stitched after global placement, each SI takes its own flop's QN.
# A shared tie-low net would reach all 8,000 flops, pull them together in global placement
# and be buffered by repair_design, while this net adds one local load.
set scan_swapped 0
set scan_left [dict create]
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
    set scan_master [$scan_db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_replace: no SDFH${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $scan_block $scan_master $name]
    foreach pin {CLK D QN} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] eq "NULL"} {
      error "scan_replace: $name has no QN net"
    }
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr scan_swapped
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_} $master_name]} {
    dict incr scan_left $master_name
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    error "scan_replace: [$inst getName] is a $master_name, which has no scan flop here"
  }
}

set scan_left_count 0
foreach count [dict values $scan_left] {
  incr scan_left_count $count
}
puts "scan_replace: $scan_swapped flops swapped to SDFH, $scan_left_count left unscanned ($scan_left)"
