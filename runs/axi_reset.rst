The AXI4-Lite reset at 45% of its period
========================================

The targets give the AXI4-Lite ports 45% of the ``clk_axi`` period, and ``aresetn`` is the AXI4-Lite reset (interface
document, port table). Up to release 1.6 the constraints gave ``aresetn`` 40%, the plan's budget table and the
integration notes with them, and the locked limits of the array and its grade now bind it to the AXI4-Lite entry.
``aresetn`` gates ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` through one gate
each, so those five paths run from port to port: at 45% in and 45% out they keep 166.6 ps of the 1,666 ps, against
250 ps at 40%. Release 1.6's array read +36.4 ps there at SS at 40%, so some -47 ps at 45% (not run).

This record gives the cause of the miss that follows, the layouts tried, and how the part stands. Every layout here
is the array laid out from synthesis at 8 threads on the released tile (its DEF equals release 1.5's), read by
``signoff run signoff/isect_array.toml --only slack,electrical`` with its own ``--out``.

Why the path does not close in sign-off's reading
-------------------------------------------------

Both port delays of these paths hang on one register, ``at_mean_arrival``'s pick of ``clk_axi``
(``u_cfg_regs.read_word[8]`` at SS, ``read_word[3]`` at FF), so the whole clock path is common to launch and capture.
Sign-off's timer, OpenSTA, takes ``clk_axi``'s source latency, from ``clk`` through the trunk and the divider to the
test mux, late at the launch and early at the capture, and the tree after the mux once (44.3 ps at both ends at SS).
The source latency is 478.7 ps late and 424.9 ps early at SS, 300.2 and 266.7 ps at FF, so the paths are charged
53.8 ps at SS and 33.5 ps at FF that no physical difference stands behind. On the same layout, parasitics and
constraints, at FF, from ``aresetn`` to ``axi_rvalid``:

==============================================================  ========================
Constraints read by OpenSTA                                     Hold at FF
==============================================================  ========================
Function, ``clk_axi`` generated on the test mux (sign-off's)     +2.9 ps
Function, ``clk_axi`` created on the same pin, same period       +36.5 ps
Shift, on ``clk_shift`` (sign-off's shift mode)                  +36.5 ps
==============================================================  ========================

With that charge, setup at SS needs the path's delay D, the port's driver included, under 1,666 - 2 x 749.7 - 25 -
53.8 = 87.8 ps, and hold at FF needs it over 8 + 33.5 = 41.5 ps: a ratio of D at SS to D at FF of 2.12 at most.
Both layouts below have 2.18 to 2.19 (97.6 / 44.4 ps and 69.5 / 31.9 ps), the ratio of the cells on the path; the
wire of the port segments scales by about 1.4. At 2.18 the best balance leaves both at about -0.7 ps. A path that
carried some 3 ps more of pure wire delay at FF might bring both to zero within a picosecond; that was not tried. The
part's +30 ps of setup and +5 ps of hold would need a ratio of 57.8 / 46.5 = 1.24, which no path of cells meets.
Giving the port delays as numbers from ``mean_clock_arrival`` instead of a reference pin did not help: the same path
read -9.7 ps at SS, and paths from ``aresetn`` into registers lost 45 ps to a source latency counted twice. The
attempt went no further. Registering the five outputs, as the core ports are, would take the paths away, but it lets
a transfer complete at the first edge that samples ``aresetn`` low, which the interface document rules out.

Layouts
-------

==========================================  ====================  ====================  ===========================
Figure                                      1: ``aresetn`` among  2: the same six pins  Release 1.6 pins (not run)
                                            the five outputs,     at the span's east
                                            mid-span              end, by cfg_regs
==========================================  ====================  ====================  ===========================
Pins to gates                               about 37 um each way  a few um              up to 66 um
Sign-off setup, function, SS                -9.7 ps               +18.3 ps              about -47 ps
Sign-off hold, function, FF                 +2.9 ps               -9.6 ps (SS -7.8,     n/r
                                                                  TT -9.2)
``port_paths`` (one arrival): setup SS      +44.0 ps              +71.0 ps              n/r
``port_paths`` (one arrival): hold FF       +36.5 ps              +23.5 ps              n/r
Router's final report, setup / hold         -19.4 / -2.8 ps       +9.4 / -16.7 ps       n/r
Farthest column cell from a spare cluster   24.24 um, over the    21.74 um              20.60 um (release 1.5)
(plan: 22 um), floorplan check at placement plan's bound
==========================================  ====================  ====================  ===========================

Sign-off's setup path at SS on layout 1, launched at clk_axi's late source latency::

    aresetn (in), driver BUFx2_ASAP7_75t_L      18.1 ps
    input385/Y   BUFx3_ASAP7_75t_SL             43.2   (37 um from the pin)
    rebuffer12665/Y  INVx3_ASAP7_75t_SL          7.6
    _44941_/Y    NOR2x2_ASAP7_75t_SL            11.3
    output1227/Y BUFx3_ASAP7_75t_SL             29.9   (37 um back to axi_wready)
    slack                                       -9.7

Layout 1 was taken first, as sign-off's reading missed on setup alone. CI's floorplan check then failed it: its
placement left ``_45279_``, at the column's east edge, 24.24 um from the nearest spare cluster, over the plan's 22 um,
and the spare-cluster fault test cannot run on a placement that fails the intact check. Layout 2 is kept: it meets
the plan's reach (21.74 um), its paths are short, and with one arrival they hold +71.0 ps of setup and +23.5 ps of
hold, over the part's +30 and +5 ps; in sign-off's reading they pass setup at +18.3 ps and miss hold at every corner,
by 9.6 ps at most.

Where it stands
---------------

- ``signoff/pending`` lists the part's ``isect_array:slack:output_hold/func/*`` and the grade's misses on these
  paths as ``tool:`` rows, and the own
  check ``port_paths`` (``make checks``, and at the grade in ``make signoff``) stands in for them: it times these five
  paths in OpenSTA with ``clk_axi`` created on the test mux's output, so that the whole clock path is taken once,
  and in a session of its own every other path into an output with the constraints as sign-off reads them, so that
  the rows cover the five paths alone. On layout 2 it reads setup +71.0 ps at SS and hold +23.5 ps at FF, the
  other outputs +158.1 and +56.7 ps; at the grade +54.4 and +23.5 ps. It fails on a SPEF whose ``aresetn`` net
  carries fifty times its capacitance (setup -41.4 ps at SS, ``make check-faults``); the same factor on
  ``axi_wready``'s short net left +35.8 ps, so that fault was not kept.
- With the rows, the array's sign-off ends OPEN, not PASS: the part is not signed off at the required AXI4-Lite
  budget.
- The flat check's function sessions leave these five paths to ``port_paths`` and say so in their result; the final
  report times them on lines of their own, and CI's route gate lists the router's four readings of them in
  ``signoff/pending``, each with its figure, which the gate holds to within 0.5 ps (a copy of the final report with
  -400 ps there failed it).
