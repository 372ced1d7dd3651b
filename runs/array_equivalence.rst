Array equivalence
=================

The array's last netlist is proven equal to its RTL with the sixteen tiles and the seven SRAMs as black boxes on
both sides, compared at their pins. The tile is proven at its own level. ``scan_en`` and ``test_mode`` are held at 0
as in function, and ``scan_out`` leaves both sides because the RTL ties it to zero and the layout stitches it.

Registers keep the names that synthesis gave them through the whole layout. The scan swap replaces each flop by its
scan twin under the same instance name, and all 14,270 registers and clock gates of the synthesis netlist are found
by name in the placed and the routed netlists. The check now fails before the proof if one of them is missing, since
the proof relates registers through those names.

Cause
-----

Up to commit 6c12f4a the array's job started after eight cycles of both resets and let the checker search for a
relation between the registers, guided by the inner stages of synthesis. Within its budget of 1,800 s it ended
without an answer, with no relation found. On the latest placement the search stopped after 1,262 s and left
1,920 registers of the reference undetermined. Three things stood in the way:

- Every flop of the kit stores the complement of its data in its Liberty model, so a register paired by name looks
  inverted against its RTL register. The checker accepts inverted pairs only where every clock comes straight from
  a clock input through buffers and clock gates.
- The AXI4-Lite registers take their clock from the divider flop through the clock mux, so that condition fails, and
  the checker's rule against pulses on clocks and resets also stops the search at ``u_cfg_regs.enable_axi``.
- The request queue has three entries under a two-bit read pointer, and the RTL reads an unknown value past its
  end. Proven for every value of that unknown, 73 points of the leaf directory's lookup registers differ, since a
  check that starts from any state also takes the pointer at 3.

Attempts
--------

Every attempt ran on the routed netlist from the layout run before the latest one, with four threads.

1. **Registers paired one to one by name.** With pairing by name, the registers' inputs become separate
   comparisons, so the size of the array no longer matters. Taken as stored, the kit's flops paired with no RTL
   register (35 s, no answer). With inverted pairs allowed, the job was refused at once because of the AXI4-Lite
   clock.
2. **A second reference from synthesis, with the netlist's register names and polarity.** Synthesis can write the
   design as read, in word-level cells, with each register as the flop it became. Paired by name against it,
   every register, output and box pin agreed but for 73 points (13 s): ``u_leaf_dir.lookup_match`` (32 bits),
   ``lookup_hold_leaf`` (24), ``lookup_hold_tag`` (8), ``lookup_hold_entry`` (8) and ``lookup_same`` (1), which all
   load the queue entry at the read pointer. Started after both resets instead, with free registers, the search
   left 1,904 registers undetermined and ended without an answer after 867 s, and after 849 s with the unknown
   value left open. The second reference also takes synthesis' word on the bits that it removed, so it was
   dropped in favour of the independent reference.
3. **From the first clock edge, registers related through the inner stages of synthesis.** This attempt uses the
   independent reference and no reset. The unknown past the queue's end may take any value, as the RTL leaves it
   open. The rule against pulses is off because of the divided clock. The proof passed in 15 s.

We then left out one setting of attempt 3 at a time, each with a 300 s budget:

===============================================  ==========================================================
Attempt 3 without                                Result
===============================================  ==========================================================
the inner stages of synthesis                    no relation found (268 s)
the unknown left open                            no relation found (276 s), 63,276 points undecided
the rule against pulses turned off               stopped at ``u_cfg_regs.enable_axi`` (272 s)
the first clock edge (from eight reset cycles)   passes (13 s)
===============================================  ==========================================================

The proof from the first clock edge needs no reset, so it claims more than the job from reset and is the one kept.

Fix
---

The array's job in ``tools/equiv.mk`` now uses the structure of attempt 3. The tile's job is unchanged. The netlist
copy also checks the register names against the synthesis netlist. The array's budget is 600 s.

``make equiv LEVEL=isect_array`` on the routed array, 47 s in all with the second synthesis run::

    netlist copy: 0 physical cells dropped, ports removed: scan_out, 14270 registers and clock gates named as in synthesis
    PASS  equivalence isect_array final: EQUIVALENT, 8601 points, 165 outputs, 6949 box pins, 12 s

``make equiv LEVEL=isect_array EQUIV_STAGE=place`` on the placement from the latest synthesis run::

    PASS  equivalence isect_array place: EQUIVALENT, 8601 points, 165 outputs, 6949 box pins, 13 s

``make equiv-fault LEVEL=isect_array``, with one XOR2 of the routed array made an XNOR2::

    PASS  equivalence isect_array final fault: the check fails with NOT-EQUIVALENT, 8601 points, 165 outputs,
          6949 box pins, 110 s; differs at u_ray_store.u_ray_low.u_macro.we_in

The tile, unchanged::

    PASS  equivalence isect_tile final: EQUIVALENT, 401 points, 329 outputs, 0 box pins, 10 s
    PASS  equivalence isect_tile final fault: the check fails with NOT-EQUIVALENT, 401 points, 329 outputs,
          0 box pins, 37 s; differs at chain_out_data[10]

=========================================  ==========================  ==========================
Array, placed netlist                      6c12f4a                     2eebc94
=========================================  ==========================  ==========================
Start                                      after eight reset cycles    first clock edge
Registers                                  searched                    related through synthesis
Unknown past the queue's end               every value                 any one value
Result                                     no answer                   equivalent
Checker time                               1,265 s                     13 s
Planted fault                              no answer (334 s)           difference found (110 s)
=========================================  ==========================  ==========================

The old job's planted fault ran on an earlier placement, and the new one's on the routed array.

Left unchecked
--------------

- Pulses on clocks and resets are not looked for, at the divided AXI4-Lite clock or anywhere else. The clock mux is
  static in each mode, and its paths are timed by sign-off.
- The netlist may give any value where the queue is read past its end. The RTL gives x there. After reset the read
  pointer wraps from 2 to 0, so it never reaches 3.
- The proof covers function mode only. Scan shift is covered by the scan benches.
- The 36 bits of ``u_dispatcher.stage_slot`` that synthesis removed as unread have no partner. No compare point
  depends on them.
