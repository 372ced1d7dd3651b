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
                               kind_none_reserved and every set numbered 10 or more
                               in their own columns, back to back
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
