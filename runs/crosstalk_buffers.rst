Buffers against crosstalk at placement
======================================

The router's repair also buffers nets that neighbouring wires may slow by crosstalk. No limit of the project asks
for that, and at the array it had filled the channels until global routing overflowed, so it was turned off from the
clock tree on. Placement still ran it, and the array's placement carried 11,243 ``rebuffer`` cells.

We sorted those buffers by the net that each drives, on the placement of the flow before this change and after it
(same netlist, same tile views):

============================  ===============  ===============
Net driven                    With the repair  Without
============================  ===============  ===============
Logic in the column           4,569            1,656
Column nets over 50 um        2,260            1,112
Nets over 50 um in channels   1,012            500
Logic in channels             716              829
Tile pins                     882              235
SRAM pins                     1,046            261
Ports                         334              13
High fanout in the column     424              510
Total                         11,243           5,116
============================  ===============  ===============

The buffers that stay serve slew, load and setup, which placement's repair was already asked for. Those that went
were on every kind of net alike; none is needed to meet a limit.

One dependence came to light. With the repair off, the first run reached the tree with 463 ports that had lost
the buffer that global placement gave them (148 on ``req_data``, 77 on ``l1_rsp_data``, 220 on ``scan_in``).
Adding them all after the tree dropped them into the margins at once, and legalizing moved 4,748 cells by more
than 5 um, up to 247 um; setup after the tree fell to -1,246 ps. The crosstalk buffers on port nets had hidden
this. Port buffers are now added after global placement and kept through every repair (run record "Port
buffers").

=================================  =====================  =====================
Array                              Repair on              Repair off
=================================  =====================  =====================
Cells at placement                 50,059                 44,848
Channel cells at placement         6,170                  4,362
Setup / hold after the tree        +7.2 / +9.2 ps         -7.9 / +9.1 ps
Setup / hold at the ECO (*)        +10.7 / +9.4 ps        +17.2 / +9.5 ps
Cells after routing (*)            56,135                 52,332
Hold buffers, share of area (*)    5.24%                  5.55%
=================================  =====================  =====================

Rows marked (*) compare with the routed layout of commit 77e49ce. The others compare two runs of the new flow to
the tree, one with the repair turned back on (before port buffers moved to placement) and the final one.

The cells in the channels at placement are 2,265 buffers, 1,806 inverters, 263 tie cells and 28 clock inverters,
as the plan allows. The tile had no overflow with the repair on; it is off there as well, and the tile's placement
kept 21,478 cells with its new hold budget.

Left open: the floorplan check measures the control column at 58.9% of its placeable area after placement, below
its band of 62 +/- 2 (61.7% at RTL freeze). The outline was sized at freeze with a placement growth of 8%, and the
crosstalk buffers were part of what that growth measured. The outline stays as frozen and no cells are added to fill
it, so the item stands in ``signoff/pending``; after routing the column is at 64.9%.
