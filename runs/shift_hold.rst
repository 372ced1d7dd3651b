Hold in scan shift
==================

The whole sign-off run on the routed array of commit 77e49ce failed hold in the shift mode at FF by 2.7 ps, on two
endpoints from the AXI4-Lite registers into scan inputs. The function mode passed. The flow's constraints time
function alone, with ``scan_en`` free so that shift paths inside one clock are repaired too, but with ``test_mode``
at 0 the AXI4-Lite registers keep the divided clock. In shift they take ``clk`` through the test mux and its two
matching buffers, so their paths into the core's scan chains were never repaired against the shift clock.

Fix. The ECO now times both modes at once: the function constraints stand as one mode and the shift mode's
constraints (the same file that sign-off reads) as a second, each at the slow and the fast corner, and one hold
repair serves all four scenes. The parasitics are read after the scenes are made, since a scene made later has
none. The tile's ECO does the same.

From the array's ECO log (flow of commit 36ae9a6)::

    ECO before, fast: setup 104.6 ps, hold -12.8 ps
    ECO before, shift_fast: setup 1851.6 ps, hold -8.9 ps
    ECO repaired, fast: setup 104.6 ps, hold 10.0 ps
    ECO repaired, shift_fast: setup 1851.7 ps, hold 10.0 ps

=====================================  ===============  ===============
Sign-off, array, worst slack           77e49ce          800de95
=====================================  ===============  ===============
Function setup, SS                     +29.4 ps         +24.4 ps
Function hold, FF                      +4.0 ps          +1.4 ps
Shift hold, FF                         -2.7 ps          +1.4 ps
=====================================  ===============  ===============

The figures of 800de95 come from the recorded whole sign-off run (``make record``), on the layout that the flow of
commit 36ae9a6 builds. Both modes' worst hold at FF is 1.4 ps, on paths that the two modes share, about 8.6 ps below
the flow's last figure; the margin is thin but met.
