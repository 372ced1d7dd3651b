Array from placement to GDS and sign-off
========================================

The array was taken from placement to GDS with the flow of commit 77e49ce (``make final LEVEL=isect_array
NUM_CORES=8``, about 3.5 minutes from synthesis), on the routed tile's views. Three layouts were built; a whole
sign-off run covered the second, and a partial run (``--only slack,electrical,clocks,power,ir,routing,grid``) the
third, which is the committed flow.

Clock tree. The stock tree builder clocked only the column from its tap, so the flow builds a trunk of its own:
from the northeast corner along the channels, an H-tree to the sixteen tile clock pins with two delay stages that
stand for the tile's own tree, a tap for the column, and an early branch of three stages for ``clk_div`` (review row
R11). The SRAM clock pins come off before the tree and hang on leaves of the register tree after it, and the gated
trees are built first so that the column's tree balances them.

=====================================  ===============  ===============  ========
Figure (extracted, final layout)       SS               FF               Limit
=====================================  ===============  ===============  ========
Insertion, core registers, SRAM pins   507 ps           345 ps           650 ps
Insertion, clk_axi registers           493 ps           313 ps           765 ps
Tile registers (pin + tile tree)       485 ps           318 ps           650 ps
Skew over the block (flow)             42.6 ps          44.6 ps          120 ps
Skew over the block (own check)        70.6 ps          59.8 ps          120 ps
=====================================  ===============  ===============  ========

Grid and drop. With the first grid (M8 and M9 straps 1.6 um wide at a 21.6 um pitch) the drop was 5.4% on VDD and
6.3% on VSS, with the tiles still carrying no power. The straps are now 1.8 um at a 6 um pitch, with M5 straps over
the SRAMs at a 1.8 um pitch, and every tile draws its own sign-off power (11.085 mW) in the analysis (review row C4),
each SRAM its Liberty power plus 4 or 5 mW. The second layout still read 2.37% on VSS at the narrow label SRAM on
the west edge, which one M5 strap of each rail crossed; the third reads 1.99% (13.9 mV), against 2%.

Routing. The router's repair against crosstalk had added 34,000 buffers in the channels and overflowed global
routing; it is off from the clock tree on (no limit asks for it), which left no overflow. No signal wire runs over
a tile, nothing above M7, and the 3,946 tile-to-tile nets run straight across their channels (longest 8.09 um).
Detailed routing ended with 0 violations. The ECO repairs timing once on the extracted wires: setup +10.7 ps and hold
+9.4 ps by the flow, with 6,088 hold buffers (5.25% of the cell area).

From the whole run on the second layout::

    OPEN  slack        hold/func/FF: -0.001028 ns, l1_rsp_data[222] to u_leaf_dir.beat_data[222]
    OPEN  electrical   slew/func/SS: u_clk_div.u_clock_mux.u_mux/B2 0.6393 ns (at most 0.32); port_buffers: 37 ports
    OPEN  ir           drop/VSS: 2.3661 % (at most 2)
    OPEN  clocks       port_skew/func/SS/clk_core: 0.15928 ns (at most 0.04165), u_clk_div.u_divider/CLK
    OPEN  crossings    256 crossings with no [[crossing]] entry: scan_in to the tiles' scan_in
    OPEN  structure    constant AXI4-Lite responses and 67 unread inputs not listed

Fixes for the third layout and the configuration: repeaters on ``test_mode``, which the repair skips while case
analysis holds it, and buffers on the ports that placement's repair had removed; a hold margin of 10 ps, since
sign-off reads about 7 ps worse than the flow; the grid above. In the configuration, the divider's early tap stands
under ``[[timing.offset]]`` with row R11 as its reason, ``scan_in`` is a static input in function, and the unread
and constant ports are listed as the interface document defines them.

Left open, in ``signoff/pending``: shift-mode hold at FF (-2.7 ps on two endpoints from the AXI4-Lite registers
into scan inputs, since the flow repairs hold in function only), one port without a buffer (``req_valid``, whose
buffer the ECO's buffer removal takes out), and hold across the hierarchy in flat timing (-9.3 ps at FF, own check
``flat_timing``). The fakeram macros have no GDS in the kit, so they are empty cells in the merged GDS. DRC on the
second layout judged 0 violations; its 279 windows take most of the run's 55 minutes.
