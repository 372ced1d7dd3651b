Release 1.3: power recovery at both levels
==========================================

Release 1.2's power, split by ``scripts/power_breakdown.py`` (``runs/power_breakdown.rst``), put 41% of the tile
in its clock and 26% in the divider, and showed 1,953 of the tile's 5,377 registers and 4,282 of the column's
13,775 clocked on every cycle. Release 1.3 goes after those causes with clock gates. The workloads, seeds, lengths,
corner and the SRAMs' figures are release 1.2's; the array counts each tile at the tile's own sign-off figure, as
in release 1.2. Sign-off's power figures below are at TT, 0.7 V, on the workload's activity. The release's own
figures are in the README and ``runs/signoff.csv``; the groups of the release layouts are at the end of this record.

Targets
-------

==========================================  ===============  ==============================================
Figure                                      Release 1.2      Release 1.3 target
==========================================  ===============  ==============================================
Tile, ``spheres`` run                       11.189 mW        at most 10.07 mW
Array less its seven SRAMs, ``workload``    198.365 mW       at least 10% below
==========================================  ===============  ==============================================

Release 1.2's array counted each tile at release 1.1's 11.352 mW (``signoff/isect_array.power.toml`` had not been
renewed) where its own tile read 11.189 mW. Renewing the figure alone takes 2.613 mW off the array, which no design
change saved, so the array's target is taken against the corrected figure, 195.751 mW less the SRAMs: at most
176.18 mW.

Levers chosen
-------------

=====================================  =====================  ================================================
Group (release 1.2, ``spheres`` or     Power                  Change
``workload`` run)
=====================================  =====================  ================================================
Tile divider, 855 registers clocked    2.948 mW (26%)         Each rank and its result register behind a
every cycle                                                   clock gate, enabled by a valid bit that travels
                                                              with the operation
Tile stream register, 290 registers    1.725 mW (15%)         The 288 data bits load only with a valid beat
Tile finish and own results            0.3 mW                 Gated on their schedule phase, which enabled
                                                              them before
Tile multiplier                        1.653 mW               None: busy in 24 of 24 phases (97.3% of cycles)
Tile adders                            1.569 mW               None: 49 and 57% busy, and shared with the
                                                              column's ray setup, whose ports would change
Column's stream data, 1,152 registers  1.83 mW                Load only with a beat
Ray setup, 903 registers               1.39 mW (registers)    One gate over the whole ray setup, open while a
                                                              ray is in it
Leaf directory, intake, hit return,    2.20 mW (registers)    Gates on the decisions, releases, events and
counters, core read                                           reads that load them
Leakage                                0.071 mW tile,         None: 0.6% of the tile at TT
                                       0.162 mW column
Clock tree buffering                   1.494 mW tile,         None directly; gated branches stop below their
                                       6.239 mW column        gates
SRAM clock pins                        22.6 mW                None: the SRAMs' views charge every edge
=====================================  =====================  ================================================

Each gate has its test enable on ``scan_en``, and every enable but two comes from a register: the tile's stream
gate takes ``stream_in_valid`` from the west neighbour's register through the port, and the hit return's result
gate takes ``chain_valid`` from a tile output.

Utilisation of the tile's units, from the schedule and the ``spheres`` run (19,727 cycles after reset):

================  =====================  ===================  ===================
Unit              Phases of 24, spheres  Phases of 24, disks  Share of the cycles
================  =====================  ===================  ===================
Multiplier        24                     24                   97.3%
Adder 0           12                     15                   48.7%
Adder 1           14                     9                    56.8%
Divider           8                      4                    32.4%
Stream beat       --                     --                   24.2%
================  =====================  ===================  ===================

How the ideas were judged
-------------------------

Each idea was to be judged at placement with the flow's estimate of power, and kept only where sign-off's figure
confirmed it. The first step was not done: the tile's whole flow takes about four minutes and sign-off's power
check two and a half, so each tile idea was judged directly by sign-off's power on its routed layout, and each
column idea on the array's routed layout in the same way. The flow's placement-stage power estimate was not read
for any of them.

Tile, on 4-thread layouts of the same RTL as the release, by sign-off's ``power``:

====================================================  ==========  =========================================
Attempt                                               Power       Kept
====================================================  ==========  =========================================
Release 1.2                                           11.19 mW    --
Divider ranks and stream register gated, adders too   7.92 mW     No: the adders' new ports, left open in
                                                                  the ray setup, failed the array bench in
                                                                  one simulator; setup -5 ps
Divider and stream gated, finish and own results on   8.19 mW     Yes: setup +17.6 ps, hold +7.6 ps
their phases, adders free
====================================================  ==========  =========================================

By group, against release 1.2: the divider's registers -1.04 mW, combinational logic -0.83 mW, the stream's data
registers -0.48 mW, clock buffers -0.41 mW, finish and own registers -0.15 mW, the new valid flops +0.02 mW and
hold buffers +0.03 mW.

Column, on 4-thread layouts with release 1.2's tile (each tile counted at 11.352 mW), by sign-off's ``power``:

====================================================  ==============  =====================================
Attempt                                               Column's cells  Kept
====================================================  ==============  =====================================
Release 1.2                                           16.73 mW        --
Slot state gated slot by slot                         about 12.8 mW   No: control mutants fell to 15 of 20,
                                                                      each mutant reaching one slot
One gate over the slot vector, the rest as below      13.15 mW        Yes
====================================================  ==============  =====================================

==================================================  =========  ==========  ==========  ===========
Group                                               Registers  Release     Gated       Gate open
                                                               1.2 (mW)    (mW)
==================================================  =========  ==========  ==========  ===========
Stream data                                         1,152      1.833       0.815       35%
Ray setup                                           903        1.390       1.394       94%
Slot state                                          384        0.554       0.192       32%
Event counters                                      256        0.368       0.032       0.6 to 16%
Free map                                            256        0.360       0.080       17%
Fetch queue                                         192        0.279       0.020       one entry
Column-0 results                                    152        0.210       0.018       4%
Lookup queue                                        120        0.169       0.022       5%
Lookup stage                                        73         0.121       0.049       25%
L1 request, core read and beat registers            91         0.135       0.005       under 5%
==================================================  =========  ==========  ==========  ===========

The ray setup's gate saves nothing at this workload: rays start about every 8.5 cycles, so it stays 94% open.
Gates for each of its stages would open about 35% of the time and save about 0.8 mW, but would put the squarers and
the adders after them on different gated branches, which the ray setup's setup margin does not allow.

The release 1.3 candidate
-------------------------

``make record`` on a clean clone of commit e865fb3 read 8.188 mW at the tile and 198.850 mW at the array, SIGNOFF
PASS at both levels; ``scripts/power_breakdown.py`` on those runs (``make power-breakdown`` with ``POWER_RUN`` at
the record's sign-off folders) adds up to both figures exactly. In mW:

===================================  ==============  ==============  ==============  ==============
Group                                Tile 1.2        Tile 1.3        Array 1.2       Array 1.3
===================================  ==============  ==============  ==============  ==============
Clock network                        1.494           1.095           6.239           5.412
Register clock pins                  3.101           1.747           6.648           3.711
Registers, the rest                  1.878           1.438           1.239           1.267
Combinational logic                  4.715           3.908           2.606           2.765
SRAM macros                          --              --              54.684          54.686
Hardened tiles                       --              --              181.632         131.008
Whole level                          11.189          8.188           253.049         198.850
Array less its SRAMs                 --              --              198.365         144.164
===================================  ==============  ==============  ==============  ==============

The tile is 26.8% below release 1.2, under its target of 10.07 mW. The array less its SRAMs is 26.4% below release
1.2's 195.751 mW with the tile's own figure, and 27.3% below the 198.365 mW recorded; 50.6 of the 54.2 mW come from
the sixteen tiles and 3.6 mW from the column's own cells (16.733 to 13.156 mW).

By unit, the tile's divider fell from 2.948 to 1.798 mW and its stream register from 1.725 to 0.894 mW; the adders
and multiplier stay at 1.68 and 1.71 mW. In the column the dispatchers fell from 3.404 to 2.253 mW, the leaf
directory and buffers from 2.926 to 2.072 mW and the request intake from 1.075 to 0.560 mW. The ray setup rose from
2.295 to 2.608 mW: its gate stays open 94% of the time, and its gate and the tree below it add to the registers'
clock.

What limits the figure now: the tiles' arithmetic units, which work in most cycles (3.4 mW of each tile's 8.2 mW in
the adders and the multiplier); the column's clock network (5.4 mW), most of it the free-running trunk and the
trees of the registers still clocked every cycle; and the SRAMs, whose views charge every clock edge (22.6 mW) and
whose 31 mW of assumed power do not move.

Release 1.3
-----------

The release's record, ``make record`` on a clean clone of commit ac4d095, whose array ECO repairs the outputs' shift
hold against a larger margin, read the same figures: 8.188 mW at the tile, whose layout is unchanged, and 198.850 mW at the array. The breakdown
of the array's run (``scripts/power_breakdown.py``) gives the array's groups above to the third decimal (5.412,
3.711, 1.267 and 2.765 mW for the column, 54.686 mW for the SRAMs); the tile's run was not broken down again.
