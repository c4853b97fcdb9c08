r18: repair on the routed layout with a full route, on r15
==========================================================

Run r18 ran the repair stage after detailed routing on the routed database
of run r15 before fill (``5_2_route.odb`` of commit 6e2c77e), at 8 threads,
with the first round's route starting from the guides after every signal
wire had been removed (commit a9cc852). Rounds 2 and 3 ran from the saved
database of round 1 with the procedures of commit ae08d04, since an edit of
the extraction script stopped the first session at its second extraction
(``can't read "::env(CFAR_RCX_DIR)"``). The procedures of both commits
route and repair alike.

Before the first round, extraction gave the misses that sign-off had
reported for r15:

.. code-block:: text

   route_eco: slew, capacitance, clock-pin slew, setup, hold, antenna and early port-register misses: 8 3 17 0 0 1 28

Round 1 placed one antenna buffer at an SRAM address pin, three buffers at
SRAM read outputs, the clock repeaters and the port clock delay buffers,
and changed 89 nets. The full route then went from 36,851 violations to
none in 35 minutes, and two rounds of diodes (63 nets, then 1) routed clean
in 5 minutes each. Run r14's incremental route of the same kind of change
had kept 43 violations.

.. list-table::
   :header-rows: 1

   * - state
     - slew
     - capacitance
     - clock pins over 0.18 ns at ss
     - setup, ns
     - hold, ns
     - antenna nets
     - early port registers
   * - before round 1
     - 8
     - 3
     - 17
     - +0.52
     - +0.09
     - 1
     - 28
   * - after round 1
     - 0
     - 0
     - 33
     - +0.54
     - +0.10
     - 0
     - 0
   * - after round 2
     - 0
     - 0
     - 17
     - +0.58
     - +0.10
     - 0
     - 0
   * - after round 3
     - 0
     - 0
     - 17
     - +0.58
     - +0.10
     - 0
     - 0

Rounds 2 and 3 routed incrementally (70 and 24 nets changed) and came clean
in 7 minutes each. The 17 pins left are the clock-gate inputs of
``u_psf_template`` on one repeater net of 18 pins, at 0.198 ns, which each
round rebuilt alike. Sign-off judges clock-pin slew at tt against 150 ps,
which r15 met with these pins. The rounds now stop when a round leaves the
same counts as the one before.

Slack is the stage's own figure on its extraction, which equalled
sign-off's on r11 and r15. The database was not filled, streamed or signed
off. Run r17, ``make signoff`` from a clean checkout of a9cc852, carries
the stage in the flow.
