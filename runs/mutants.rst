Mutants (m1, ci_top)
====================

``signoff run signoff/jtok.toml --only lock,design,bench,mutants`` draws 30
mutants over all modules and 20 more in control logic.

The first run (m1, commit 2f9bb6f) missed the bar over all modules::

   FAIL  mutants      1 of 2 items passed, 795 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)

Five of the survivors were studied by building the bench against a copy of
the RTL with the mutation applied by hand:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 4
     - tile 2 never ends a chunk when a one-beat chunk meets a held result
     - A new case (``backlog``: a dense chunk, a 96-byte chunk still writing while the dense one is read back, then a one-beat chunk, on every tile) stalls the bench. Caught.
   * - 94
     - tile 7 reports a stale end string state
     - New long-string cases whose window endings repeat with an odd period, so every tile sees chunks that start and end inside strings. Caught.
   * - 22
     - lane 1 of tile 0 keeps its string state when no bytes are valid
     - The lane's clock is stopped between chunks and the next valid cycle loads the start state, so no input can show it. Equivalent; no test.
   * - 13
     - the BIST wait counter counts 0, 3, 2 instead of 0, 1, 2
     - The idle decision still falls on the third edge. Equivalent; the bench now also checks that a refused request holds ``in_ready`` low for at least two cycles.
   * - 14, 104, 106
     - a clock-gate enable's reset term, an SRAM access with no read used, bit 30 of a 32-bit stall counter
     - Power only, or out of reach of a short test; the bars allow for them.

The second run (ci_top, commit 206997a, with the new cases) passed both bars::

   PASS  mutants      2 of 2 items passed, 591 s

Its survivors, not yet studied one by one: 13, 14 and 22 as above; 104 and
106 as above; 105 and 110 (the load enable of a tile's ``res_first``
register forced open, which reloads the same held value); 108 (the merge
reader's start term ``!start_first`` stuck at 0), which may be a real gap in
the bench and is the next one to study.

Tile survivors of tile-f6
-------------------------

The tile's sign-off run (tile-f6) caught 90% of all and 85% of control
mutants. Two survivors got new bench checks, and four were shown to change
nothing that the specification lets a bench see.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Outcome
   * - 23
     - lane 0's minimum depth off by one at a closing bracket
     - New case ``dips`` (depth falls to -1 at the second of two closing brackets and comes back to 0, at every byte position of a chunk). Caught: ``entry 58812 is f0000000, expected f0000001``.
   * - 100
     - bit 11 of a tile's ``STALLS`` counter stuck at 0
     - New group in the ring run: dense chunks to one tile while the bench reads ``STALLS`` of all tiles back to back, which must never fall. Caught: ``STALLS of node 7 fell from 1810 to 444``. The busiest tile reaches 2,785, so the check depends on the count passing 2,048.
   * - 1, 25
     - lane state registers that are read only in a valid cycle after another valid cycle
     - The lane clock stops between chunks, and the first valid cycle of a chunk loads its start state. Equivalent; no test.
   * - 98
     - a tile's ``busy`` forced high
     - Keeps the tile's root clock gate open while idle: power only, which ``make power-ratios`` measures.
   * - 110
     - a ring node's snapshot marked clean while a request is outstanding
     - Status becomes valid about one handshake earlier after a core reset. The interface leaves that cycle free. No test.

With the two checks, ``signoff run signoff/jtok_tile.toml --only mutants``
on the same draw caught 93.3% of all and 90% of control mutants, and the
top's draw still passed at 86.7% and 70%, exactly on its control bar.
