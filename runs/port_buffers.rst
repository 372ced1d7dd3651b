Port buffers
============

Sign-off's ``electrical`` check wants every port that meets logic to meet a buffer of its own. On the routed array
of commit 77e49ce, ``req_valid`` met logic directly: the flow added a buffer to every bare port after the clock tree,
and the ECO's setup repair then took that one out again, as it takes out buffers it finds in its way.

Fix, by the flow's scripts (``keep_port_buffers`` and ``add_port_buffers`` in the common procedures):

- After global placement and the scan stitch, the array adds a buffer to every port that has lost the one that
  global placement gave it, and marks every port buffer so that no repair removes or replaces it.
- After the tree the array checks again and adds what is missing (none in the last run), and the ECO marks the
  port buffers at both levels before its repair.

The first try added them only after the tree, as before, and with the router's crosstalk buffers gone 463 ports
needed one at once; legalizing then spread cells up to 247 um and setup fell to -1,246 ps (run record "Buffers
against crosstalk at placement"). Added after global placement, the same buffers legalize with the rest.

========================================  ===============  ===============
Array                                     77e49ce          36ae9a6
========================================  ===============  ===============
Ports buffered after global placement     --               506
Port buffers added after the tree         not recorded     0
Port buffers kept through the ECO         --               1,292
Sign-off ``electrical``, port_buffers     1 port bare      passes
========================================  ===============  ===============
