Array placement timing and column utilization
=============================================

The first placements of the array on the LANES = 1 RTL missed the clock by far and put the column outside its
utilization band. We read the worst paths of each run, fixed their causes in the RTL, the constraints and the
floorplan, and placed again. Every run below is ``make place LEVEL=isect_array NUM_CORES=4`` (or 8 where noted),
with repair of setup at SS and hold at FF on ideal clocks, 5% OCV and 25 ps of setup uncertainty.

===========================  =========  ==========  =========  ===========  ==================================
Run                          WNS (ps)   TNS (ns)    Hold (ps)  Column util  Worst paths
===========================  =========  ==========  =========  ===========  ==================================
56cd52d, no repair, 8 thr.   -384.2     -117.6      -11.5      66.2%        ray setup multipliers, rst_n to
                                                                            the L1 ports, scan-enable decodes
34b3f89, no repair, 8 thr.   -534.3     -126.7      -10.5      66.5%        ray setup multipliers
34b3f89, repair              -186.8     -9.0        +0.2       66.5%        tile-to-tile through placed views
14d7969, repair              -312.7     -92.1       +0.3       60.9%        intake, ray setup (synthesis
                                                                            relaxed the clock again)
5ad71c8, repair              -711.1     -1387.1     0.0        59.8%        scan_en tree timed at the core clock
ba0ffa3, final tile views    +15.1      0           +0.1       59.5%        none
0662944, final tile views    +23.1      0           +0.3       62.3%        none
===========================  =========  ==========  =========  ===========  ==================================

Column utilization is the placement report's figure. The floorplan check reads 61.7% on the last run, since it
counts a few cells at the column's edge with the channel.

Causes and fixes
----------------

- Synthesis relaxed the whole clock (its note FLOW-042) whenever one path was out of reach, and then built the ray
  setup's 48-bit product adders as ripple chains. The first such path was rst_n to ``l1_req_valid`` and
  ``l1_rsp_ready``: a 40% input and a 50% output budget left 83 ps. The core ports now close from a register that
  takes rst_n, one edge after the first edge that samples it low (interface document, "Resets"; design review
  D5). Synthesis of the array also charges no clock-tree latency at the ports, since port delays count from the
  registers' mean clock arrival.
- Inputs into deep logic (``hit_ready``, ``l1_rsp_valid``, ``req_valid``), the free-entry search over 256 ray
  entries, and the decodes from the dispatcher's start rule into 256 clock-gate enables were moved behind
  registers (commit 9c5b3d2; the plan's control column section). Synthesis then met 833 ps in its own estimate.
- The tiles' reset was one flop a row for four tiles up to 310 um away, with 345 ps needed inside the tile; each
  tile now has its own reset flop.
- The layout's constraints left scan_en free, as the tile's do, but first with a port delay, which timed its tree
  to 13,775 flops at the core clock. It now has none, as in the tile; it is constant in every sign-off mode.
- The scan ports' setup paths were timed at the core clock in function, from the south edge to tiles 300 um away.
  They are false in function (scan_en at 0), and their hold stays timed.
- Tile-to-tile paths failed by 187 ps only through the tile's placed views, whose clock-to-output holds the
  unbuffered clock net; with the routed tile's views they pass.
- The column was sized without the cells that placement adds (7.7% of its area when timing is met) and then
  widened by the core's rounding; both are now in the floorplan.

Not checked here: the clock tree, routing and extraction, which the array's later runs cover.
