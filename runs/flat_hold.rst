Hold across the hierarchy
=========================

Flat timing (own check ``flat_timing``: the array's netlist with the tile's linked under every instance and each
tile's parasitics read at its path) failed hold at FF on the routed layouts of commit 77e49ce, while sign-off,
which reads the tile by its timing view, passed at both levels.

=====================  ==========================  ==========================
Flat timing at FF      77e49ce layouts             After the fixes below
=====================  ==========================  ==========================
Function, hold         -9.3 ps (TNS -191 ps)       +7.0 ps (TNS 0)
Shift, hold            -9.9 ps (TNS -272 ps)       +7.2 ps (TNS 0)
Function, setup at SS  +7.5 ps                     +10.6 ps
Tile to tile, hold     not reported                +80.7 ps
Tile to tile, setup    +50.8 ps at SS              +58.7 ps at SS
=====================  ==========================  ==========================

Cause. The failing paths were not hops between tiles. All of them ran from the array's input ports into the control
column's registers, the worst ``l1_rsp_data[216]`` into ``u_leaf_dir.beat_data[216]``::

    0.0    282.3   input external delay (at the mean arrival)
    ...    355.7   data arrival time
           352.8   clock network delay at the capture register
           -9.3    slack (VIOLATED)

A port's budget counts from the mean clock arrival at the block's registers. Flat timing takes that mean over all
99,763 registers, sign-off over the column's 13,731 alone, since a tile view is a macro and no sink. The two means
differed because the tiles' registers were clocked 20 ps (FF) and 24 ps (SS) ahead of the column's:

===================  ===============  ===============
Mean arrival         FF               SS
===================  ===============  ===============
Column registers     318.8 ps         479.0 ps
Tiles' registers     298.9 ps         455.2 ps
===================  ===============  ===============

The array's tree was balanced against an estimate of the tiles' registers taken from the longest path of the
tile's tree in its view (``max_clock_tree_path``), which stood 15 to 23 ps above their mean. The mean of the view's
shortest and longest paths matched flat timing within 2 ps (93.8 against 92.5 ps at FF, 146.6 against 145.8 ps at
SS).

The tile's run record had expected the 33 input registers that the tile clocks 24 ps late to cost hold on hops
between tiles. Flat timing shows no such cost: a hop launches from a registered output about 70 ps after its clock
edge at FF, and the closest hop (``u_tile_r1c1`` stream valid into ``u_tile_r1c2``) holds with 80.7 ps. The late
capture gives those hops setup, and their hold margin comes from the neighbor's clock-to-output.

Fixes.

- The array's clock report takes a tile's registers at the mean of its view's shortest and longest tree paths.
- The tile branch of the array's tree has three stages at the centre in place of two. One stage adds about 15 ps
  at FF and 24 ps at SS, and the tiles' registers now arrive within 3 ps (FF) and 7 ps (SS) of the column's on
  the mean (clock report after the tree: 337.5 against 335.0 ps at FF, 519.6 against 512.4 ps at SS).
- Each tile input now has a hold budget of 10 ps (a minimum input delay of -10 ps in both modes), derived in the
  plan from the skew between tile clock pins and the derates on the unshared branches of the array's tree.

The flow's ECO also repairs hold in the shift mode now (run record "Hold in scan shift").

Left unchecked: flat timing reads one extraction corner, as the kit has one set of extraction rules.
