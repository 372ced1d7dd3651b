Tile schedule
-------------

A tile tests its two primitives of each pair on a pool of shared binary32 units: ``LANES`` multipliers, the adders
of the table below, one divide and square-root unit, and comparators of its own for the range, root and distance
tests. A static modulo schedule issues one pair every ``INTERVAL`` cycles. Every operation has a fixed unit and a
fixed cycle, counted from the pair's start, and the operands it takes depend only on the kind of the primitive it
serves. We call a unit and a cycle a slot.

We count the schedule from cycle S, where S is the cycle in which the tile's second own primitive beat is on
``stream_in``, as in the interface document's section "Tile ports". In cycle 0 the first primitive, A, with index 2c, stands in the stream register,
and in cycle 1 the second, B, with index 2c + 1. The ray register holds the pair's ray beat from its arrival until
cycle 2 at least (column 0 is the tightest).

Rules of the table
~~~~~~~~~~~~~~~~~~

- A slot belongs to one primitive of the pair, A or B. Slots of A and B never share a unit in one phase (the cycle
  modulo ``INTERVAL``), whatever the kinds, since consecutive pairs and the two primitives of a pair mix kinds.
- A slot does one sphere operation, one disk operation, or one operation common to both (the three subtractions
  f = o - c). The sphere's operands serve every kind but the disk, and kinds 0 and 3 are then forced to miss.
- Both kinds of a primitive use the same slot only in the same cycle, never in cycles one ``INTERVAL`` apart.
- A result can be read in the cycle it leaves its unit, straight from the unit's output, or later from the operand
  store.

At one and two lanes the multipliers are full, so a sphere and a disk take exactly the same twelve multiplier
slots. A disk needs six products before its divide and a sphere only four (mx, my, mz and rr) before its first one,
so two of the disk's early products fall in slots that the sphere uses after s. That delays the disk's divide, and the
disk's late products in turn delay the sphere. At two lanes a sphere alone would finish in cycle 60 (A) or 61 (B);
in the shared table the two finish in cycles 75 and 78.

At three lanes the table needs four adders, not three. With three adders at an interval of nine, a primitive has
13 adder slots and at most one more, so the disk's nine additions after f must nearly all share cycles with the
sphere's ten. The divider has nine slots for the eight divides of two spheres, so at least one primitive's disk t =
num / den must also share a cycle with its sphere's s, sq, t1 or t2. With s, four disk additions (num1, num, den1,
den) come before it against the sphere's two (p1 and p) and the spare. With sq, five disk additions (ptx, pty, ptz,
pp1, pp) come after it against the sphere's two (q and cnear) and the spare. With t1 or t2, all five come after the
sphere's last addition. No table exists, so ``ADDERS`` is 4 at three lanes.

=====  ========  ======  =======  ======  ==========  ============  ===========
LANES  Interval  Adders  Divider  Finish  Own result  TILE_LATENCY  RESTART_GAP
=====  ========  ======  =======  ======  ==========  ============  ===========
1      24        2       8        79, 77  80          82            81
2      12        3       8        75, 78  79          81            80
3      9         4       8        71, 67  72          74            73
=====  ========  ======  =======  ======  ==========  ============  ===========

Pair spacing
~~~~~~~~~~~~

The table is free of conflicts only for pairs that start a whole multiple of ``INTERVAL`` apart. A row's second own
beats, and so its ray beats, must therefore come a whole multiple of ``INTERVAL`` apart, or at least
``RESTART_GAP`` cycles apart, when the previous pair has left every unit and register of the tile. A pair that
starts after such a gap realigns the tile's phase. The dispatcher issues on that rule, and a testbench that moves a
tile from one column to another between pairs leaves a gap of ``RESTART_GAP`` first, because S moves by two cycles
a column.

Control
~~~~~~~

A pair starts with the first own beat that follows a ray beat, and its second own beat follows in the next cycle. A
one-hot phase register counts the schedule modulo ``INTERVAL``, and a shift register of pair records (valid, kind
and index of A and B) moves once per ``INTERVAL``, so record m holds the pair that started m intervals ago. A start
sets the phase to 0 and shifts the records at once. A slot is active when the phase matches its cycle and the record
of its interval is valid with a kind of the slot's class. The selects of every operand multiplexer are decoded from
the next phase and records and registered, so the multiplexers in front of the units start from flops. A core reset
clears the phase, the records, the selects and the start flags, so a pair cut by a reset never reports.

Operand store
~~~~~~~~~~~~~

Every value that is read later than the cycle it is made in is kept in a chain of copies. Copy 0 takes the value in
the phase in which it is written, and the whole chain shifts once per ``INTERVAL`` in that same phase, clocked by
a clock gate for that phase. A value written at the end of cycle w and read in cycle r is therefore always in copy
(r - w - 1) div ``INTERVAL``, so every read has a fixed register and the chain holds (last read - w - 1) div
``INTERVAL`` + 1 copies. The ray's chains start from the ray register at the end of cycle 2, and the primitive
fields (center, radius, normal) from the stream register in the primitive's own cycle. Results share a chain when
the sphere and disk operations of one slot make them.

The sign of delta is kept as one bit, and each primitive's result (hit, kind, index and t) in a register written in
its finish cycle.

Finish and hit chain
~~~~~~~~~~~~~~~~~~~~

In its finish cycle a primitive's comparators test t_min < t and t <= t_max for t1 and t2 (a sphere) or t (a
disk), and t1 <= t2 or dist <= r, and pick the nearer counting root, as the section "Arithmetic" gives it. In the cycle
after the later finish, the own-result cycle, the tile takes the nearer of A and B (A on a tie) into its own
register. The hit chain combines that register with ``chain_in`` in the next cycle, S + ``TILE_LATENCY`` - 1, and
drives ``chain_out`` in cycle S + ``TILE_LATENCY``, so ``TILE_LATENCY`` is the own-result cycle plus two.

Reservation tables
~~~~~~~~~~~~~~~~~~

Each entry is the primitive, the cycle of issue and the operation for a sphere and for a disk (``-`` for none);
an entry with one name is common to both. The names follow the section "Arithmetic", with the components and partial
sums written out:

- sphere: mx = fx·dx, p1 = mx + my, p = p1 + mz, s = b / a, sdx = s·dx, lx = fx + sdx, llx = lx·lx,
  ll1 = llx + lly, ll = ll1 + llz, rr, delta, ad, sq, q, bs, cnear, t1 and t2
- disk: gnx = gx·nx, num1 = gnx + gny, num = num1 + gnz, dnx = dx·nx, den1 = dnx + dny, den = den1 + dnz,
  t = num / den, tdx = t·dx, ptx = fx + tdx, ppx = ptx·ptx, pp1 = ppx + ppy, pp = pp1 + ppz, dist = sqrt(pp)

At one lane:

=====  ===========  ==========  =============  ===========
Phase  mul0         add0        add1           div0
=====  ===========  ==========  =============  ===========
0      B24 sdx/dnz  A0 fx       B48 ll/-       --
1      B25 sdy/gnz  B1 fy       A1 fy          --
2      A26 sdx/gnz  A50 ll/-    A26 ly/num1    --
3      A3 mx/dnx    B3 fx       B51 delta/pty  --
4      B4 my/dny    B28 -/den   B28 ly/num     --
5      A5 my/gny    A29 lx/num  A53 delta/-    --
6      B54 ad/ppy   A6 fz       --             --
7      B7 mx/gny    B7 fz       --             B31 -/t
8      A56 ad/ppx   A8 p1/-     A56 -/ptz      A32 -/t
9      A9 mz/dny    --          B57 -/pp1      B57 sq/-
10     B10 mz/dnx   B10 p1/-    --             --
11     A59 bs/ppz   A59 -/pp1   --             A59 sq/-
12     A12 rr/dnz   --          A12 p/den1     --
13     B13 rr/gnx   B13 p/-     B13 -/den1     --
14     B62 bs/ppz   A62 -/pp    --             --
15     B39 sdz/tdx  A15 -/den   B39 lx/-       A15 s/-
16     A40 sdz/tdy  B16 -/num1  --             B16 s/-
17     B41 lly/tdz  B65 q/-     B65 cnear/-    A65 -/dist
18     B42 llx/tdy  B66 -/pp    B42 lz/ptx     --
19     A43 llx/tdx  A43 lz/pty  A67 q/-        --
20     A44 lly/tdz  B44 -/ptz   A68 cnear/-    B68 t1/-
21     B45 llz/ppx  --          B45 ll1/-      B69 t2/dist
22     A46 llz/ppy  A46 -/ptx   --             A70 t2/-
23     A23 sdy/gnx  --          A47 ll1/-      A71 t1/-
=====  ===========  ==========  =============  ===========

At two lanes:

=====  ===========  ===========  ===========  ==========  ============  ===========
Phase  mul0         mul1         add0         add1        add2          div0
=====  ===========  ===========  ===========  ==========  ============  ===========
0      B36 lly/tdx  B12 rr/dny   A0 fy        B24 lx/num  A0 fx         A12 s/-
1      B37 sdz/tdy  B37 llx/tdz  B1 fx        B1 fy       B25 -/den     B13 s/-
2      A38 llx/tdz  A50 ad/ppz   A38 lz/pty   A62 q/-     A38 -/ptx     A26 -/t
3      A3 my/dny    A3 mx/dnx    B39 -/ptx    A3 fz       B51 delta/-   --
4      B4 mx/gny    B4 my/gnx    B40 -/pty    B40 lz/ptz  B4 fz         B28 -/t
5      A41 bs/ppy   A41 llz/ppx  A41 ll1/ptz  B65 q/-     A53 cnear/pp  A65 t1/-
6      B54 ad/ppz   A6 mz/gnx    B54 cnear/-  A6 p1/den1  B54 -/pp1     A54 sq/-
7      B7 mz/dnx    B43 llz/ppy  B7 -/num1    B7 p1/-     B43 ll1/-     A67 t2/dist
8      A20 sdx/gnz  A20 sdy/dnz  A20 -/num1   A44 ll/pp1  A32 ly/-      B68 t1/-
9      B45 bs/ppx   B21 sdx/gnz  B33 ly/-     A9 p/-      B57 -/pp      B57 sq/-
10     B22 sdy/dnz  A10 rr/gny   B22 -/den1   B10 p/-     B46 ll/-      B70 t2/dist
11     A35 lly/tdx  A35 sdz/tdy  A47 delta/-  A23 -/den   A23 lx/num    --
=====  ===========  ===========  ===========  ==========  ============  ===========

At three lanes:

=====  ===========  ===========  ===========  =============  ===========  ===========  ===========  ===========
Phase  mul0         mul1         mul2         add0           add1         add2         add3         div0
=====  ===========  ===========  ===========  =============  ===========  ===========  ===========  ===========
0      A36 llx/tdx  A36 lly/tdy  A45 bs/ppy   A0 fx          A0 fy        A9 p/den1    A45 delta/-  A63 t2/dist
1      A37 llz/tdz  B10 mz/dnz   B10 rr/gnz   B10 p1/num1    B1 fy        B55 q/-      B1 fx        A28 -/t
2      B29 sdz/tdz  B2 -/dny     B2 -/dnx     B29 ly/ptx     B29 -/pty    B29 lx/-     B38 ll/pp    B47 sq/-
3      A3 mx/gny    A3 my/gnx    A48 ad/ppz   A48 cnear/pp1  A39 -/ptx    A39 ll1/pty  A3 fz        A12 s/-
4      A31 sdz/-    A22 sdx/gnz  A22 sdy/dnz  B4 fz          A40 -/ptz    B13 p/den    B13 -/num    B58 t1/-
5      B32 bs/ppy   B32 lly/-    B32 llx/ppx  B32 lz/ptz     B5 -/den1    B41 delta/-  A59 q/-      B59 t2/dist
6      A42 rr/ppx   A6 -/dnx     A6 mz/dny    A6 p1/num1     A51 -/pp     A33 lx/-     A42 ll/-     A51 sq/-
7      B7 my/gnx    B7 mx/gny    B25 sdy/tdx  A25 ly/den     A34 lz/-     A25 -/num    --           B16 s/t
8      B44 ad/-     B35 llz/ppz  B26 sdx/tdy  B35 ll1/pp1    B44 cnear/-  --           --           A62 t1/-
=====  ===========  ===========  ===========  =============  ===========  ===========  ===========  ===========

Lifetimes at two lanes
~~~~~~~~~~~~~~~~~~~~~~

Written is the cycle at whose end copy 0 takes the value. Values read only in the cycle they leave their unit are
not listed.

==========  =======  =========  ========  ======
Value       Written  Last read  Lifetime  Copies
==========  =======  =========  ========  ======
ray a       2        70         68        6
ray dir_x   2        36         34        3
ray dir_y   2        37         35        3
ray dir_z   2        38         36        3
ray org_z   2        4          2         1
ray t_max   2        78         76        7
ray t_min   2        78         76        7
A center_z  0        3          3         1
A normal_x  0        6          6         1
A normal_y  0        10         10        1
A normal_z  0        20         20        2
A radius    0        75         75        7
B center_z  1        4          3         1
B normal_x  1        7          6         1
B normal_y  1        12         11        1
B normal_z  1        22         21        2
B radius    1        78         77        7
A fx        3        38         35        3
A fy        3        38         35        3
A fz        6        41         35        3
A mz/gnx    9        20         11        1
A p1/den1   9        23         14        2
A p/-       12       62         50        5
A rr/gny    13       47         34        3
A s/-       20       41         21        2
A sdy/dnz   23       32         9         1
A lx/num    26       38         12        1
A -/t       34       75         41        4
A lly/tdx   38       41         3         1
A bs/ppy    44       53         9         1
A ll1/ptz   44       50         6         1
A ll/pp1    47       53         6         1
A delta/-   50       53         3         1
A ad/ppz    53       54         1         1
A cnear/pp  56       67         11        1
A q/-       65       67         2         1
A t1/-      73       75         2         1
B fx        4        39         35        3
B fy        4        40         36        3
B fz        7        40         33        3
B -/num1    10       24         14        2
B mz/dnx    10       22         12        1
B p/-       13       65         52        5
B rr/dny    15       51         36        3
B s/-       21       45         24        2
B sdy/dnz   25       33         8         1
B lx/num    27       37         10        1
B -/t       36       78         42        4
B lly/tdx   39       43         4         1
B llx/tdz   40       43         3         1
B -/ptx     42       45         3         1
B lz/ptz    43       54         11        1
B llz/ppy   46       54         8         1
B bs/ppx    48       54         6         1
B ll/-      49       51         2         1
B cnear/-   57       68         11        1
B -/pp      60       70         10        1
B q/-       68       70         2         1
B t1/-      76       78         2         1
==========  =======  =========  ========  ======

The operand store in all, with the inputs of every operand multiplexer counted once:

=====  ===============  ===========  ==================
LANES  Store registers  Stored bits  Multiplexer inputs
=====  ===============  ===========  ==================
1      98               3214         125
2      130              4241         149
3      132              4306         152
=====  ===============  ===========  ==================

Latency budget
~~~~~~~~~~~~~~

A request's hit returns at most 120 cycles after the request is accepted when its leaf is resident and nothing
competes for its row.

======================  ======  =======  =======
Step                    1 lane  2 lanes  3 lanes
======================  ======  =======  =======
Intake                  4       4        4
Dispatch and ray setup  12      12       12
Stream to column 0      10      10       10
Tile (TILE_LATENCY)     82      81       74
Hit return              4       4        4
Total                   112     111      104
Margin to 120           8       9        16
======================  ======  =======  =======

Derivation
~~~~~~~~~~

The tables are found by ``model/schedule/derive_schedule.py`` with a constraint solver (the Python package
``ortools``, CP-SAT). Its ``solve`` step searches first for the earliest finish of both primitives of both kinds
under the rules above, then, at that finish, for the fewest stored bits, and writes the schedule of one ``LANES``
value to ``model/schedule/schedule_lanesN.txt``. Its ``emit`` step reads the three schedules, runs them through a
cycle model of the phase, records and operand store with random kinds, gaps of one to four intervals and restarts
after ``RESTART_GAP``, in columns 0 and 3, fails on any unit that runs two operations or any operand that is not
the value it should be, and then writes the package ``prim_schedule_pkg`` that ``prim_engine`` is built from.
At one and two lanes the solver proves the finish cycles optimal. At three lanes the finish in cycle 71 is the best
it found, against a lower bound of 66. The stored bits are the fewest found within the search effort, with no proof.
A ``solve`` takes up to an hour on four threads, so its results are kept, and ``emit`` alone rebuilds the package
from them byte for byte.
