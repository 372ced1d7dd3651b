Tile testbench
--------------

The tile testbench ``isect_tile_tb`` holds one ``isect_tile`` as ``dut`` and plays both of its neighbors: the west
tile, which sends the stream, and the east tile, which sends its closest hit up the chain. It is written from the
tile ports of the interface document and the arithmetic of this plan, and it takes every expected result from the
model's tile cases (``tests/cases/tile_cases.hex``).

Stimulus
~~~~~~~~

A case is one pair as the tile in column c sees it: the ray beat, the two primitive beats of index 2c and 2c + 1,
the east input and the expected chain word. We drive each pair as column c receives it. The ray beat comes in cycle
R, the primitive beats still addressed further east follow in reverse column order with ``dest`` already lowered by
c, and the tile's own two beats come last, so the second own beat is in cycle S = R + 8 - 2c. The 2c cycles that
the west tiles took are idle. The other primitive slots are filled with records from other cases. The east input is
driven in cycle S + ``TILE_LATENCY`` - 1. A miss from the east is driven either as ``chain_in_valid`` low with random
data or as ``chain_in_valid`` high with the miss word, chosen at random.

Pairs keep the spacing rule of the tile schedule: two ray beats come a whole multiple of ``INTERVAL`` apart, or
at least ``RESTART_GAP`` apart. We apply the rule to the second own beats as well, so a run that moves the tile to
another column between pairs leaves at least ``RESTART_GAP`` first.

Where a case's east input is a miss, or its expected word is not the east word, the case also gives the tile's own
result. We then move such a case to any column (indexes 2c and 2c + 1) and put another east word against it: a miss,
an equal t (the tile's own must win), a further t, or a nearer t at a chosen index. The expected word is the nearer
of the two by the rule of the plan, so these pairs need no other model.

In cycles without a beat, ``stream_in_first`` and ``stream_in_data`` carry random values, and so does
``chain_in_data`` outside the read cycle. Two runs also raise ``chain_in_valid`` at random outside the read cycle,
because the tile reads the east input only in that cycle. The random run sets the ignored record bits 255:226 of
every primitive beat at random. The scan inputs are held at 0.

Checks
~~~~~~

Every output is compared in every cycle after the first edge that samples ``rst_n`` low:

- ``stream_out_valid`` is high exactly one cycle after each ray beat and each primitive beat whose ``dest`` is not
  0, and low in every other cycle, including the cycle after an own beat and every cycle after a reset edge.
- A forwarded beat equals the input beat in all 288 bits and in ``stream_out_first``, except that ``dest`` of a
  primitive beat is one lower.
- ``chain_out_valid`` is high exactly in cycle S + ``TILE_LATENCY`` of every pair that no reset has cut, and low
  in every other cycle, and ``chain_out_data`` then equals the expected chain word in all 38 bits. A miss is the
  word ``CHAIN_MISS`` of the package.
- Two assertions: no output valid is high in the cycle after an edge that sampled ``rst_n`` low, and neither valid
  is unknown once reset has acted (four-state simulation).
- At the end, every pair sent is either checked or was cut by a reset, and the nearest-hit run has had a winner at
  every index that each column can see.

The tile's ports have no ready, so every valid cycle is a transfer, and a reset cuts the neighbors' traffic with it.
``scan_out`` is not checked, because the chains are stitched in the layout. We take the minimum reset length as 4
cycles, the array's minimum for ``rst_n``, since the tile's reset is a delayed copy of it.

Runs
~~~~

The plusargs below are those of the design file. Every run also takes ``+period_ns``, and ``+cases=FILE`` replaces
the case file.

=============================  ======================================================  =========================  =====
Plusargs                       Drives                                                  Checks beyond the above    Finds
=============================  ======================================================  =========================  =====
``+test=random +seed=1``       1,500 pairs from every set, 80% moved to a random       forwarding of the ignored
                               column with a random east word, blocks of 1 to 20       record bits
                               pairs per column, mostly at ``INTERVAL``, some gaps up
                               to 2 x ``TILE_LATENCY`` then the spacing rule;
                               random ``chain_in_valid`` outside the read cycle
``+test=columns +seed=2``      the sets random, both_roots and far_root in their own
                               column, column 0 first, back to back, then 60 moved
                               pairs in each column
``+test=nearest +seed=3``      in each column in turn, twelve rounds back to back at   a winner at every index    R3
                               ``INTERVAL`` in which the nearest hit moves over index  2c to 7 in column c
                               2c, 2c + 1 and every east index up to 7
``+test=alternating +seed=4``  the alternating set at ``INTERVAL`` in each column, in                             R5
                               an order that holds all 16 transitions between sphere
                               and disk pairs, then the set in its own columns
``+test=spheres +seed=5``      the all-sphere set at ``INTERVAL``, 100 pairs in each                              R1
                               column, then the set in its own columns
``+test=special +seed=6``      the sets at_t_min, at_t_max, ties, special_fields,
                               kind_none_reserved, zeros, extremes, rounding,
                               degenerate and any later set in their own columns,
                               back to back
``+test=reset +seed=7``        in each column, two pairs back to back and a reset in   no stray ``chain_out``,    R9
                               every cycle from the second ray beat to one past its    first pair after reset
                               result, 4 cycles long (4 to 11 every fifth), then a
                               pair in the first cycle after reset and one more; then
                               resets while idle, back to back and 50 cycles long
``+test=gaps +seed=8``         in each column every allowed spacing from ``INTERVAL``  nothing out while idle
                               to ``RESTART_GAP`` + ``TILE_LATENCY`` + ``INTERVAL``,
                               every change of column at the least spacing, 1,000
                               idle cycles, then one pair; random ``chain_in_valid``
                               outside the read cycle
=============================  ======================================================  =========================  =====

The tile has no throughput figure of its own: the spheres run shows that pairs of two spheres are accepted and
answered at ``INTERVAL``, and the array testbench measures ``row_pair_interval``.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant and coverage checks run the eight runs above. The first mutant run left survivors in the
comparator's both-zero case, in the square-root steps of the divider and in the adder's alignment and
normalization, and the first coverage run missed the overflow and underflow branches of the adder, the
multiplier and the divider. We answered them with four case sets, which the special run plays:

- zeros: ray origins on a sphere's surface or on a disk's plane, so that a root is exactly +0 or -0, against
  t_min and t_max of either zero or the smallest subnormal of either sign, with the primitive in either slot.
  A root of +0 must count against t_max = -0.
- extremes: the largest finite values and values near 2^-126 in every field, origins and centers at opposite
  extremes, rays so long that a = d·d or a disk's t overflows and so short that a·delta flushes to zero on a
  grazing miss, and whole scenes scaled by up to 2^110 and 2^-110.
- rounding: disks whose hit point lies at a square root next to a rounding midpoint, with the nearer disk's
  radius one unit in the last place below that distance and the farther one's equal to it, so a root rounded
  the wrong way changes the hit. Then disk hits whose quotient t = num / den lies next to a midpoint or to 1,
  and a sweep of the divider's digit table, with divisors in each eighth of [1, 2) against dividends across
  [1, 2).
- degenerate: rays exactly parallel to a disk's plane, so den = 0, centers that agree with the origin in their
  leading 8 to 20 bits, so o - c cancels, values near 2^-126 against exact zeros, and disk hits at a t near
  2^-126.

The last set answers a second draw (``--seed 2``), first run with the other three sets in place, whose survivors
showed a divide by zero taken as a normal operand, a zero operand's significand in the adder and a leading-zero
count after a large cancellation.

=====================  ====================  ====================  ===========================================
Check                  Before                After                 Run
=====================  ====================  ====================  ===========================================
Mutants, all           26 of 30              28 of 30              ``signoff run --only mutants``
Mutants, control       19 of 20              19 of 20
Seed 2, all            27 of 30              29 of 30              ``signoff run --only mutants --seed 2``
Seed 2, control        16 of 20              17 of 20
Lines                  97.98% (388 of 396)   100% (396 of 396)     ``signoff run --only coverage``
Branches               97.87% (184 of 188)   100% (188 of 188)
=====================  ====================  ====================  ===========================================

The after figures come from the benches of commit 6d76a91, whose eight runs took 2.5 s together in Verilator. The
survivors of the sign-off's draw are these:

- ``fp_add``, the shift limit ``distance > 27`` lowered to 25. Distances of 26 and 27 then shift by 27 instead
  of 26, and at either shift every bit of the smaller significand lands below the guard bits, so the aligned
  operand is the sticky bit alone in both. No input tells the two apart, and the proof did not finish.
- ``fp_add``, the leading-zero count for a sum whose only set bit is bit 0. Bit 0 of the sum is set only when
  the smaller operand was shifted by three or more places, and then at most one place cancels, so that sum
  never occurs.
- ``fp_divsqrt_step``, one bit of the last digit's subtrahend taken from the other register in a digit of -2.
  It moves the final remainder by about 2^-19 of its range, so only a root or quotient within about 10^-6 of a
  unit in the last place of a rounding boundary can show it. None of 40,000 square roots and 20,000 quotients
  chosen within 10^-3 and 10^-4 of a midpoint showed it when the divider was simulated alone, and no short test
  is known to reach it.

Those of the second draw are a square root of -0 read as a negative number, which only a sphere already missed
(delta below zero) can produce, the chain output register loading outside its valid cycle, which the interface
leaves undefined, a store clock gate enabled while the tile is idle, and the pair start taken again on the
second own beat, which a legal stream never allows since no ray beat comes between the two own beats.

The checks were run again (``signoff run --only lock,design,bench,coverage,mutants``) once the array bench had
gained the stimulus of its sections "Power-up", "Hot leaves" and "Divisors in the sixth eighth" (Array
testbench). The tile bench did not change, its eight runs took 3.2 s together in Verilator, and the survivors of
the sign-off's draw are the three listed above.

=====================  ==========================  ==========================================
Check                  CI run of commit 77e49ce    Benches of commit 92d95ee
=====================  ==========================  ==========================================
Mutants, all           28 of 30                    28 of 30
Mutants, control       19 of 20                    19 of 20
Lines                  100%                        100% (396 of 396)
Branches               100%                        100% (188 of 188)
=====================  ==========================  ==========================================
