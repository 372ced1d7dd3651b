Power and drop at the sustained workload
========================================

Sign-off takes each level's power from a bench run and the drop from that power. The figures below come from the
tile's whole sign-off run on the flow of commit 36ae9a6 and from the array's ``--only power,ir`` run on the layout
of that flow with the configuration of commit ea3fb63.

Tile. The run is the tile bench's ``spheres`` run (``test=spheres,seed=5``), which streams sphere pairs at the full
rate in every column for 19,731 cycles. Its flops toggle 0.095 times a cycle on average (median 0.020; 396 of 5,377
never toggle). The flow's own drop report assumes a default activity (58 mW) and reads 6.6 to 7%, where sign-off
reads 0.43%.

Array. The run is the array bench's ``workload`` run (``test=workload,seed=1``), the sustained run that prints
``FIGURE row_pair_interval``; the sign-off configuration names it under ``[power]``, and the same power gives the
drop. It runs 5,241 cycles. The column's 13,775 flops toggle 0.025
times a cycle on average (median 0.001; 3,587 never toggle). Each tile instance draws the tile's own sign-off power, 11.352 mW, and each SRAM its Liberty
power plus the 4 or 5 mW of the specification.

=========================  ============  ==============================================
Figure                     Value         Source
=========================  ============  ==============================================
Tile power                 11.352 mW     tile sign-off ``power``, ``spheres`` run
Tile drop, VDD / VSS       0.43%         tile sign-off ``ir`` (at most 1%)
Array power                253.4 mW      array sign-off ``power``, ``workload`` run
Array drop, VDD            1.386%        array sign-off ``ir`` (at most 2%), 9.7 mV
Array drop, VSS            1.977%        array sign-off ``ir`` (at most 2%), 13.8 mV
=========================  ============  ==============================================

The worst drop of both rails stands at the label SRAM on the west edge (x = 5.26 um), as before. The drop is a
static estimate: the SRAMs' and the tiles' power are what Liberty and the configuration state, and glitches are
not counted.
