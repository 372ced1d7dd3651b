Tile from placement to sign-off
===============================

The tile was taken from its placement through the clock tree, global and detailed routing, an ECO on the extracted
wires and the final stage, with the flow of commit 676927f (``make final views VIEW_STAGE=final LEVEL=isect_tile
NUM_CORES=8``, about a minute after placement), and then through a whole sign-off run, ``signoff run
signoff/isect_tile.toml -j 8 --record``, which took 17 minutes beside other runs.

=========  =======================  ==========  ======================================================
Stage      Setup WNS / TNS (ps)     Hold (ps)   Other
=========  =======================  ==========  ======================================================
place      +14.0 / 0                +0.7        21,255 cells, 70.7% utilization, SLVT 16.3%
cts        +3.0 / 0                 +6.1        insertion 193 ps SS, skew 36.9 ps; 795 hold buffers
grt        +5.5 / 0                 +6.1        no overflow after five rounds
route      --                       --          0 router violations
eco        +6.7 / 0                 +7.2        345 cells changed, 93 nets routed again
final      +6.7 / 0                 +7.2        insertion 186.5 ps SS, skew 37.7 ps; 73.6% utilization
=========  =======================  ==========  ======================================================

The first whole run failed setup by 0.1 ps at one endpoint, ``chain_in_valid`` into the hit-chain register. That
compare has 60% of the period for about 425 ps of logic, and after the tree the input loses about 30 ps against
the late-derated reference register. Three changes closed it: SLVT BUFx12 tree buffers (insertion 210 to 177 ps),
repair after the tree and at global route, and one buffer ahead of the clock pins of the 33 registers that miss
setup from an input, which clocks them 24 ps after the mean, inside the 41.65 ps port-skew limit. On a hop between
tiles that late capture gives the path 24 ps of setup and takes it from hold; it does not cancel. Flat timing of the
routed array (run record "Hold across the hierarchy") shows the hops holding with 80.7 ps at FF all the same, since
a hop leaves a register some 70 ps after its clock edge. The same run failed ``electrical`` on 15 ``scan_out`` ports driven
straight by a flop, since the stitch moves each port off the buffer that placement gave it; the stitch now adds one.

From the recorded run::

    PASS  slack        30 of 30 items passed
      setup/func/SS   0.012449 ns, chain_in_valid to u_chain.data_q[4]$_DFFE_PP_/D
      hold/func/SS    0.018496 ns
    PASS  clocks       port_skew/func/SS/clk_core 0.023896 ns (at most 0.04165); slew 39.7 ps at TT (at most 60)
    PASS  ir           drop/VDD 0.40129 % (at most 1); drop/VSS 0.40886 %
    PASS  drc          ran 258 rules
    PASS  mutants      28 of 30 caught, control 19 of 20
    PASS  coverage     lines 396 of 396, branches 188 of 188
    SIGNOFF PASS isect_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The function checks of that run read the tile's test cases as they stood while the new sets were being written,
before commit 6d76a91; CI runs the whole tile sign-off again on every commit. The flow's own drop report shows 6.6%
and 7.0%, since it assumes a default activity (58 mW); sign-off's 0.41% at the workload's 11.1 mW is the figure.
