# Scan swap: every plain flop becomes its scan twin

# DFFHQNx<n> becomes SDFHx<n> and DFFLQNx<n> SDFLx<n>, in the same threshold
# flavour. Flops with an asynchronous reset or set (reset synchronizers) have
# no twin and stay off the chains.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}_$suffix
  }
  return ""
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
        incr kept
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan_swap: no master $twin_name for [$inst getName]"
    }

    # The twin has two more pins, so odb cannot swap the master in place.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    incr swapped
  }

  global_connect
  puts "scan_swap: $swapped flops swapped, $kept other state elements kept"
  return $swapped
}
