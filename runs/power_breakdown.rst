Power by group and by unit, release 1.2
=======================================

Sign-off's power of release 1.2 is split here, at both levels, into groups of cells and into the units of the RTL, to see
where a later change could save power. Nothing here changes the design, and the figures are the "before" of any
such change. The layouts are the release's, the same as those of the record run of commit c5ef384 and the release
run of b9ff56f (final DEF sha256 ``55e53736...`` for the tile and ``00e17b93...`` for the array, as sign-off lists
them among its inputs).

Runs
----

Sign-off's power check ran alone at each level, on commit 81c35a8, which differs from the release in documents
only:

=====  ============================================================================================  =====
Level  Command                                                                                       Time
=====  ============================================================================================  =====
tile   ``signoff run signoff/isect_tile.toml --only power --out build/pb/tile12``    152 s
array  ``signoff run signoff/isect_array.toml --only power --out build/pb/array12``  309 s
=====  ============================================================================================  =====

The tile runs the bench's ``spheres`` run (``test=spheres,seed=5``), 19,731 cycles at 0.834 ns, and the array its
``workload`` run (``test=workload,seed=1``), 5,241 cycles at 0.833 ns. Both annotate 100% of the pins (95,840
and 220,065).

The array's power check reads the tile's own sign-off report, the ``report`` of the tile's ``[[macro]]`` entry,
even though ``macro_mw.isect_tile`` gives the tile's figure. A first array run from a checkout that held no
``build/isect_tile/signoff/report.json`` wrote the instance table and then stopped with::

    ERROR power        0 of 1 items passed, 336 s
            error run: macro.report: there is no file build/isect_tile/signoff/report.json

The runs above had the report in place. A second array run of ours with the tile run's report there
(``--out build/pb/array12``) wrote an ``instances.tsv`` identical byte for byte to the one used here.

The tables come from ``scripts/power_breakdown.py``, which reads the run folder and the level's final DEF and
fails unless its groups add up to sign-off's ``power_mw`` within 0.1%::

    python3 scripts/power_breakdown.py build/pb/tile12 build/isect_tile/isect_tile.final.def \
        --config signoff/isect_tile.toml --out build/pb/out/tile
    power_breakdown: PASS isect_tile: 11.189 mW against sign-off's 11.189 mW
    python3 scripts/power_breakdown.py build/pb/array12 build/isect_array/isect_array.final.def \
        --config signoff/isect_array.toml --out build/pb/out/array
    power_breakdown: PASS isect_array: 253.049 mW against sign-off's 253.049 mW

``make power-breakdown LEVEL=... POWER_RUN=...`` runs the same. It writes the tables below as CSV and RST, and every instance with its group, unit and attribution rule to
``instances.csv``. It takes 9 s for the tile and 17 s for the array.

Tile
----

Sign-off reads 11.189 mW, as in the record run. The groups, in mW:

===================  ========  =========  =======  =======
Group                Internal  Switching  Leakage  Total
===================  ========  =========  =======  =======
Clock network        0.559     0.924      0.011    1.494
Register clock pins  3.101     --         --       3.101
Registers, the rest  1.417     0.443      0.017    1.878
Combinational logic  2.026     2.647      0.042    4.715
Spare cells          --        --         0.000    0.000
Sum                  7.103     4.015      0.071    11.189
Sign-off             7.103     4.015      0.071    11.189
===================  ========  =========  =======  =======

The clock, at the tree's cells and the registers' clock pins, takes 4.60 mW, 41% of the tile. The tree is 183
SLVT BUFx12 (1.463 mW), one BUFx4f and the 24 clock gates of ``g_store`` and ``ray_q``.

By unit, in mW, where "registers" includes their clock pins and "clock" the tree cells that clock only that unit:

==============  =========  =========  ==========  =====  =====  =====  =======
Unit            Registers  Registers  Clock pins  Clock  Logic  Total  Share
==============  =========  =========  ==========  =====  =====  =====  =======
u_stream        290        0.692      0.383       --     1.033  1.725  15.4%
u_chain         39         0.054      0.052       0.016  0.078  0.147  1.3%
u_div           855        1.783      1.333       0.118  1.046  2.948  26.3%
g_add           282        0.654      0.401       --     0.915  1.569  14.0%
g_mul           175        0.455      0.241       --     1.198  1.653  14.8%
g_store         3,136      0.692      0.177       0.198  0.120  1.009  9.0%
ray_q           288        0.103      0.015       0.010  0.025  0.138  1.2%
select_q        125        0.270      0.235       --     0.075  0.346  3.1%
g_finish        78         0.112      0.108       --     0.188  0.300  2.7%
records         44         0.067      0.066       --     0.001  0.068  0.6%
phase           24         0.040      0.034       --     0.004  0.044  0.4%
engine control  41         0.058      0.055       --     0.008  0.066  0.6%
clock tree      --         --         --          1.152  --     1.152  10.3%
shared logic    --         --         --          --     0.023  0.023  0.2%
==============  =========  =========  ==========  =====  =====  =====  =======

"Engine control" is the rest of ``u_engine`` (``own_q``, ``armed_q``, ``pending_q``, ``own_valid_q``). The 25
spare cells draw 0.3 uW. In ``u_stream`` the logic is mostly the port's cells: 800 hold buffers (0.336 mW), most of
them in chains behind the stream input buffers, 290 output buffers (0.281 mW) and 281 input buffers (0.133 mW).

Registers that never toggle in the ``spheres`` run, and those clocked every cycle (their clock pin toggles at
least 99% as often as the clock port):

==============  =========  ============  =====================  =======================
Unit            Registers  Never toggle  Clocked every cycle    Both, clock pins (mW)
==============  =========  ============  =====================  =======================
u_stream        290        0             290                    0 (--)
u_chain         39         1             39                     1 (0.001)
u_div           855        6             855                    6 (0.010)
g_add           282        0             282                    0 (--)
g_mul           175        2             175                    2 (0.003)
g_store         3,136      333           0                      0 (--)
ray_q           288        2             0                      0 (--)
select_q        125        42            125                    42 (0.086)
g_finish        78         4             78                     4 (0.006)
records         44         4             44                     4 (0.007)
phase           24         0             24                     0 (--)
engine control  41         2             41                     2 (0.003)
All             5,377      396           1,953                  61 (0.116)
==============  =========  ============  =====================  =======================

The 396 agree with the count in the run record "Power and drop at the sustained workload". Only ``g_store`` and
``ray_q`` sit behind clock gates. The 1,953 registers clocked every cycle draw 2.909 mW at their clock pins.

Array
-----

Sign-off reads 253.049 mW, as in the record run. Sign-off adds two figures from the configuration to the
instances' own power: each SRAM's ``macro_mw`` of the limits (4.0 mW for ``fakeram7_64x256``, 5.0 mW for the
other two, 31.0 mW in all) and each tile's ``macro_mw.isect_tile`` of ``signoff/isect_array.power.toml``
(11.352 mW, 181.632 mW for sixteen). In mW:

===================  ========  =========  =======  =======  =======
Group                Internal  Switching  Leakage  Added    Total
===================  ========  =========  =======  =======  =======
Clock network        2.780     3.352      0.108    --       6.239
Register clock pins  6.648     --         --       --       6.648
Registers, the rest  0.928     0.300      0.012    --       1.239
Combinational logic  0.781     1.783      0.042    --       2.606
Spare cells          --        --         0.001    --       0.001
SRAM macros          22.635    0.146      0.902    31.000   54.684
Hardened tiles       --        --         --       181.632  181.632
Sum                  33.771    5.581      1.064    212.632  253.049
Sign-off             33.771    5.581      1.064    --       253.049
===================  ========  =========  =======  =======  =======

The array less its seven SRAMs draws 198.365 mW. Less the tiles too, the column's and the channels' own cells draw
16.733 mW, of which the clock (network and register pins) is 12.887 mW, 77%. In the network, the 241 SLVT BUFx12
of the free-running trees (235 on ``clk_core``, 6 on ``clk_axi``) draw 5.292 mW, and the 1,165 BUFx12f below the
clock gates and the 495 gates 0.901 mW. The SRAMs' Liberty views charge about 1.35 pJ at every clock edge whatever
``ce_in`` does, so 22.6 of their 23.7 mW are the clock pins of seven macros clocked every cycle.

By unit, in mW:

==========================  =========  =========  ==========  =====  =====  =======  =======
Unit                        Registers  Registers  Clock pins  Clock  Logic  Total    Share
==========================  =========  =========  ==========  =====  =====  =======  =======
request intake              699        0.685      0.622       0.198  0.192  1.075    0.4%
ray store and lists         2,984      0.559      0.288       0.915  0.448  1.922    0.8%
leaf directory and buffers  2,845      1.923      1.664       0.631  0.371  2.926    1.2%
ray setup                   903        1.390      1.229       0.380  0.526  2.295    0.9%
dispatchers                 2,367      2.299      1.928       0.581  0.524  3.404    1.3%
hit return                  3,588      0.498      0.395       0.446  0.265  1.209    0.5%
cfg regs                    365        0.495      0.485       0.172  0.012  0.679    0.3%
clock/reset                 24         0.038      0.036       2.917  0.001  2.956    1.2%
shared logic                --         --         --          --     0.034  0.034    0.0%
16 tiles                    --         --         --          --     0.233  181.865  71.9%
7 SRAMs                     --         --         --          --     --     54.684   21.6%
==========================  =========  =========  ==========  =====  =====  =======  =======

The SRAMs draw 7.38 mW each at the leaf buffers, 8.37 mW for the label store and 8.40 mW for each ray half. The
tiles' logic column is almost all in 1,170 inverters (0.225 mW) whose fan-out reaches only tile pins. The row ends'
ties and the scan path's buffers into the tiles draw next to nothing.
``cfg regs`` includes the ray count and idle flag at the top, which feed only the status register, and the
``clock/reset`` clock column is the trunk and every tree cell shared by more than one unit or reaching a tile.

========================  =========  ============  ===================  =======================
Unit                      Registers  Never toggle  Clocked every cycle  Both, clock pins (mW)
========================  =========  ============  ===================  =======================
request intake            699        56            403                  0 (--)
ray store and lists       2,984      1,158         157                  0 (--)
leaf directory, buffers   2,845      1,320         827                  294 (0.428)
ray setup                 903        42            903                  42 (0.063)
dispatchers               2,367      448           1,343                224 (0.325)
hit return                3,588      326           260                  33 (0.053)
cfg regs                  365        237           365                  237 (0.327)
clock/reset               24         0             24                   0 (--)
All                       13,775     3,587         4,282                830 (1.196)
========================  =========  ============  ===================  =======================

``cfg regs`` is counted against ``clk_axi``, its own clock at half the rate. The 3,587 agree with the earlier run
record, and the 4,282 registers clocked every cycle draw 5.964 mW at their clock pins.

The tile figure
---------------

``signoff/isect_array.power.toml`` still holds the tile's 11.352 mW of commit a7e793e, while the tile's own run of
release 1.2 reads 11.189 mW (11.1887 mW recorded). The array's 253.049 mW thus counts 2.613 mW (1.0%) that the
tiles no longer draw. With the tile's own figure the array would read 250.435 mW, and 195.751 mW less its SRAMs.
The file stays as it is in release 1.2. ``make power_config LEVEL=isect_array`` renews it from the grid's feed points and the
tile's report, and the array's recorded power would move with it.

Levers
------

Each figure is the most the lever could give, if the power it names went to zero. The levers overlap and do not
add up. Figures ×16 scale the tile's own breakdown, so they use 11.189 mW a tile, not the array's 11.352 mW.

==============================================  =========  ==========  =========
Lever, at most (mW)                             Tile       Tiles ×16   Column
==============================================  =========  ==========  =========
Gating registers clocked every cycle            2.909      46.5        5.964
  in the cycles where their outputs hold        2.246      35.9        5.660
  registers that never toggle                   0.116      1.9         1.196
Clock tree buffering (whole network)            1.494      23.9        6.239
Leakage of the standard cells                   0.071      1.1         0.162
Repair cells (hold, rebuffer, remap, slew)      0.992      15.9        1.032
Port buffers                                    0.458      7.3         0.123
Logic into registers on gated clocks            0.119      1.9         0.623
Logic into registers changing in <1% of cycles  0.009      0.1         0.186
SRAM clock pins (Liberty views)                 --         --          22.6
==============================================  =========  ==========  =========

- Clock gating. The tile's free-running registers are ``u_div``, ``g_add``, ``g_mul``, ``u_stream``, ``select_q``
  and the engine's control. Weighted by their clock pins' power, their outputs change in 23% of the cycles, so
  gating that followed every hold would reach 2.246 mW a tile. In the column the free-running registers are mostly
  in the dispatchers, ray setup and the leaf directory, and ``cfg regs`` and the leaf directory hold 531 of them
  that never toggle (0.755 mW). Clock gates draw power of their own, which these figures leave out.
- Clock tree. Switching of the clock nets is 0.924 mW a tile and 3.352 mW in the column, which smaller buffers do
  not remove, so resizing the tree's BUFx12 reaches at most the network's internal power (0.559 and 2.780 mW).
- Leakage. It is 0.6% of the tile. At the array the column's cells leak 0.162 mW and the SRAM views 0.902 mW, with
  1.13 mW in the tiles, 0.9% of the array in all. SLVT cells give 0.062 of the tile's 0.071 mW and 0.147 of the
  column's 0.162 mW.
- Repair sizing. Hold buffers, setup rebuffering, remapped gates and slew buffers are what timing repair added (by
  the names the flow gives them), 0.992 mW a tile and 1.032 mW in the column. The tile's 800 hold buffers behind
  the stream inputs alone draw 0.336 mW. Removing them needs the timing they buy found elsewhere.
- Data into idle logic. Little logic feeds only idle registers: 0.119 mW a tile and 0.623 mW in the column end at
  registers on gated clocks, and under 0.2 mW at registers that change in under 1% of cycles. The arithmetic units'
  own logic (``u_div``, ``g_add``, ``g_mul``, 3.16 mW a tile) feeds registers that do change. Whether it toggles on
  operands that are then thrown away cannot be read from the activity, which holds no enable.
- SRAM clocks. The views charge every clock edge, and ``ce_in`` is high 31 to 33% of the time, so clocks gated by
  the chip enable would reach about two thirds of 22.6 mW in these views. The views have no GDS and their power is
  not the real macros', so this figure is only as good as the views. The 31 mW of ``macro_mw`` are fixed.

Method
------

Clock network. The script traces the clock from the clock port and from the generated ``clk_axi`` pin of
sign-off's written constraints (``power/mode.sdc``) through every cell but registers and macros, up to the clock
pins. The 208 cells of the tile and 1,950 of the array are exactly sign-off's own clock group (the cells with a
clock on an output), and the registers (cells with a flip-flop in Liberty, 5,402 and 13,827 with the spare flops)
are sign-off's sequential group less the macros. Both, and the rest, equal sign-off's ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw`` to within 1 nW.

Register clock pins. Sign-off's timer sets each pin's activity (transitions per second and duty) from the
activity file and computes the clock pin's internal power as, for each ``internal_power`` group of the pin, the
mean of its rise and fall tables at the pin's slew, times the duty of the group's ``when`` (pins taken as
independent), times the pin's transitions per second. The script does the same from the Liberty files that
sign-off read (its patched SEQ copies included) with the activity of each pin, at a fixed slew of 30 ps, since the
slew at each pin is not in the run folder. Sign-off's clock check read at most 39.7 ps at TT on the tile of commit
676927f (run record "Tile from placement to sign-off"). For registers whose pins other than the clock never move,
sign-off's internal power is the clock pin's alone. On those, the derivation reads:

=====  =========  ===========  ==========  ==========
Level  Registers  Derived      Sign-off    Difference
=====  =========  ===========  ==========  ==========
tile   38         0.0302 mW    0.0301 mW   +0.19%
array  1,288      1.008 mW     1.011 mW    -0.31%
=====  =========  ===========  ==========  ==========

The RVT and LVT tables are flat with slew, and the SLVT ones rise about 10% from 20 to 40 ps. At 15 and 60 ps
the tile's clock pins read 3.072 and 3.235 mW (3.101 at 30 ps), and the array's 6.689 and 6.715 mW (6.648). The
figure is taken as good to about 1% at both levels, and to 4% for any slew up to 60 ps. The registers' remaining
power takes up the difference, so the sum is unchanged.

Units. Registers, clock gates, macros and the ties of registers keep their RTL path in their names, and the
first matching prefix gives the unit. The flattened cells (``_12345_``, ``hold``, ``rebuffer``, port buffers and
so on) are attributed by the netlist of the final DEF: a cell belongs to the unit whose registers or macros its
output cone reaches, when that is exactly one unit (ports left aside). If its cone reaches several units or none, it
belongs to the one unit that feeds its input cone. A tree cell belongs to the unit whose registers it alone
clocks, else to the clock tree (``clock/reset`` at the array). What is left is "shared logic":

=====  =====================  ===================  ==================  =================
Level  Flattened logic        By fan-out           By fan-in           Shared
=====  =====================  ===================  ==================  =================
tile   4.715 mW               3.885 mW, 16,295     0.806 mW, 953       0.023 mW, 298
array  2.606 mW               2.372 mW, 33,689     0.200 mW, 2,013     0.034 mW, 985
=====  =====================  ===================  ==================  =================

The counts are cells with any power. What stays unattributed is 0.2% of the tile and 0.01% of the array (1.3% of
the column's flattened logic). Most fan-in cases are output port buffers and rebuffered SRAM read data that several
units read.

Registers that never toggle are those whose outputs have no transition in the activity file.

Checks
------

The script fails on a missing file, a line of ``instances.tsv`` or of the activity file that it cannot read, a
file that ends inside a line, a DEF whose components or nets fall short of the counts it announces, an instance in
one of the DEF and ``instances.tsv`` but not the other, a power check that did not pass, a clock network or
register set that differs from sign-off's, and a sum more than 0.1% from ``power_mw``. On the tile's run:

=====================================================  ===================================================================
Input                                                  Result
=====================================================  ===================================================================
``instances.tsv`` cut to its first 41,000 lines        FAIL: the DEF and instances.tsv differ in 444 instances
``instances.tsv`` cut at 2,000,000 bytes               FAIL: instances.tsv:27467: the file ends inside a line
``power_mw`` set to 11.352                             FAIL: the groups add up to 11.1887 mW and sign-off reads 11.3520 mW
A power check that erred, as the first array run's     FAIL: the power check says error: macro.report: there is no file ...
=====================================================  ===================================================================

``tests/power/test_power_breakdown.py`` builds a small run folder of two registers and checks the pass and six
failures (a missing line, a line cut short, a sum off by 0.2%, an unread activity line, a missing file and a failed
power check); ``python3 -m pytest -q tests/power`` passes 7 of 7.

Not checked: the clock pins' slew is assumed, not read; the tiles and SRAMs count at the configuration's figures
and their Liberty views, not at anything measured in them; glitches are not counted, as sign-off notes.
