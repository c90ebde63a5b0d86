read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# clock source of a pin: the first clock gate or port found walking back
# through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return port
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return gate
    }
    set input ""
    foreach term [[$driver getInst] getITerms] {
      if {[$term isInputSignal] && [[$term getMTerm] getName] eq "A"} {
        set input $term
      }
    }
    if {$input eq ""} {
      return other
    }
    set net [$input getNet]
  }
  return port
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  incr flops
  if {[clock_source $clock] eq "gate"} {
    incr gated
  }
}

set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
puts [format "clock_gated_flops %d of %d (%.1f%%)" $gated $flops $share]
if {$flops == 0 || $share < 90.0} {
  puts "FAIL fewer than 90% of flops behind clock gates"
  exit 1
}
puts "PASS at least 90% of flops behind clock gates"
