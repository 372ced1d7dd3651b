Tile schedule
-------------

A tile tests its two primitives of each pair on a pool of shared binary32 units: ``LANES`` multipliers, the adders
of the table below, one divide and square-root unit, and comparators of its own for the range, root and distance
tests. A static modulo schedule issues one pair every ``INTERVAL`` cycles. Every operation has a fixed unit and a
fixed cycle, counted from the pair's start, and the operands it takes depend only on the kind of the primitive it
serves. We call a unit and a cycle a slot.

We count the schedule from cycle S, where S is the cycle in which the tile's second own primitive beat is on
``stream_in`` (the interface's S). In cycle 0 the first primitive, A, with index 2c, stands in the stream register,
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
so two of the disk's early products fall in slots that the sphere uses after s. That stretches the disk, and the
disk's late products in turn stretch the sphere by about 16 cycles against its own best order.

At three lanes the table needs four adders, not three. With three adders at an interval of nine there are 27 adder
slots for 26 sphere additions, one to spare, so nearly every disk addition must share a cycle with a sphere addition
of the same primitive. The disk's t = num / den then has to share a divider cycle with one of the sphere's s, sq, t1
or t2. With s, four disk additions would come before it against the sphere's two (p1 and p). With sq, five disk
additions (ptx, pty, ptz, pp1, pp) would come after it against the sphere's two (q and cnear). With t1 or t2 none
of the disk's later additions fits. No table exists, so ``ADDERS`` is 4 at three lanes.

==============  ========  ======  ========  =======  ===========  ============
``LANES``       Interval  Adders  Divider   Finish   Own result   TILE_LATENCY
==============  ========  ======  ========  =======  ===========  ============
@SUMMARY@
==============  ========  ======  ========  =======  ===========  ============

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
disk), and t1 <= t2 or dist <= r, and pick the nearer counting root, as the plan's arithmetic says. In the cycle
after the later finish, the own-result cycle, the tile takes the nearer of A and B (A on a tie) into its own
register. The hit chain combines that register with ``chain_in`` in the next cycle, S + ``TILE_LATENCY`` - 1, and
drives ``chain_out`` in cycle S + ``TILE_LATENCY``, so ``TILE_LATENCY`` is the own-result cycle plus two.

Reservation tables
~~~~~~~~~~~~~~~~~~

Each entry is the primitive, the cycle of issue and the operation for a sphere and for a disk (``-`` for none);
an entry with one name is common to both. The names follow the plan's arithmetic, with the components and partial
sums written out:

- sphere: mx = fx·dx, p1 = mx + my, p = p1 + mz, s = b / a, sdx = s·dx, lx = fx + sdx, llx = lx·lx,
  ll1 = llx + lly, ll = ll1 + llz, rr, delta, ad, sq, q, bs, cnear, t1 and t2
- disk: gnx = gx·nx, num1 = gnx + gny, num = num1 + gnz, dnx = dx·nx, den1 = dnx + dny, den = den1 + dnz,
  t = num / den, tdx = t·dx, ptx = fx + tdx, ppx = ptx·ptx, pp1 = ppx + ppy, pp = pp1 + ppz, dist = sqrt(pp)

@RESERVATION@

Lifetimes at two lanes
~~~~~~~~~~~~~~~~~~~~~~

Written is the cycle at whose end copy 0 takes the value. Values read only in the cycle they leave their unit are
not listed.

@LIFETIMES@

==============  ===============  =================  ========================
``LANES``       Store registers  Stored bits        Multiplexer inputs
==============  ===============  =================  ========================
@STORE@
==============  ===============  =================  ========================

Latency budget
~~~~~~~~~~~~~~

A request's hit returns at most 120 cycles after the request is accepted when its leaf is resident and nothing
competes for its row.

==========================================  ==========  ==========  ==========
Step                                        1 lane      2 lanes     3 lanes
==========================================  ==========  ==========  ==========
@BUDGET@
==========================================  ==========  ==========  ==========

Derivation
~~~~~~~~~~

The tables are found by ``model/schedule/derive_schedule.py`` with a constraint solver (the Python package
``ortools``, CP-SAT). Its ``solve`` step searches first for the earliest finish of both primitives of both kinds
under the rules above, then, at that finish, for the fewest stored bits, and writes the schedule of one ``LANES``
value to ``model/schedule/schedule_lanesN.txt``. Its ``emit`` step reads the three schedules, runs them through a
cycle model of the phase, records and operand store with random kinds, gaps of one to four intervals and restarts
after ``RESTART_GAP``, in columns 0 and 3, fails on any unit that runs two operations or any operand that is not
the value it should be, and then writes the package ``prim_schedule_pkg`` that ``prim_engine`` is built from.
@PROOF@
