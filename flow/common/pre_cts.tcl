# The platform estimates clock wires at 51 ohm/um, which is near M2. The tree
# is built from large buffers with long wires on the upper layers, so it is
# estimated on M5 (19 ohm/um) to avoid oversized insertion delay.
set_wire_rc -clock -layer M5

# macro clock gates
# A gate that clocks an SRAM drives its clock pin alone, so the tree adds no
# buffer there, and ICGx1 gave that pin a 387 ps slew at the slow corner
# (top-f2). Such gates are sized up before the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk == "NULL"} {
    continue
  }
  foreach iterm [$gclk getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      replace_cell [$inst getName] ICGx4_ASAP7_75t_R
      break
    }
  }
}
