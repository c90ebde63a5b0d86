set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Until the chains are stitched, SI joins scan_en, which is constant in every
# mode, so no tie cell is needed for each flop. Both SDFH and DFFHQN drive QN
# with the stored D, so functional polarity is unchanged. In shift mode QN is
# the inverse of SI, so a chain inverts at every flop.
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    error "[$inst getName] ($cell) has no scan input"
  }

  if {[string match SDFH* $cell]} {
    foreach pin {SE SI} {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $scan_en
    }
    incr flops
  }

  # Clock gates from synthesis come with the test enable tied low. Joining
  # it to scan_en opens them in shift mode like the gates in the RTL.
  if {[string match ICG* $cell]} {
    set iterm [$inst findITerm SE]
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne $scan_en} {
      $iterm disconnect
      $iterm connect $scan_en
      incr gates
    }
  }
}

puts "scan: $flops scan flops and $gates clock gates joined to scan_en"
