Cell count and the choice of LANES
==================================

We synthesized the tile at the planned two lanes first, then once at one lane, with the same synthesis script and
libraries (SS, LVT, RVT and SLVT). The plan asks for about 18,000 cells a tile and 330,000 placed cells in all, with
a control column of about 42,000.

=======  ===========  =====  ==========  =================================  =======================
LANES    Tile cells   Flops  Area (um²)  Array estimate (16 tiles + 42,000)  Source
=======  ===========  =====  ==========  =================================  =======================
2        25,692       7,001  3,943       453,000                            first synthesis, RTL of commit c0b3f37 at 08:46
1        19,414       4,778  2,941       353,000                            synthesis of the same RTL with LANES = 1
=======  ===========  =====  ==========  =================================  =======================

Two lanes put the tile 43% over the plan, mostly in flops: a pair stays in the tile for about 80 cycles, so at a
12-cycle interval seven pairs are in flight and the operand store holds seven copies of many values. At one lane the
interval is 24 cycles, about half as many pairs are in flight, and one multiplier less is needed. One lane comes
nearest to the plan (8% over a tile), so we set ``LANES`` = 1. A row then finishes a pair every 24 cycles, which the
specification accepts (every 24 cycles at one lane), and the request-to-hit budget becomes 4 + 12 + 10 + 82 + 4 =
112 cycles against 120. Three lanes did not elaborate correctly at that time and was not counted.
