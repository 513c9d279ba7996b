Release 1.4 run
===============

Release 1.4 puts the clock pre-route into the route step
(``preroute_flow.rst``). Its build did not come from one ``make signoff``:
the first start stopped on a fault of the Makefile, and the antenna step
after the main route needed four fixes, each found on this build. This
record gives every start, so that you can see which commit made which part
of the layout.

How the build ran
-----------------

The build folder is ``build/`` of a fresh clone, linked to an empty folder
under /var/cache, with ``NUM_CORES=8``.

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - Command
     - Outcome
   * - 1
     - 1352269
     - ``make signoff SIGNOFF_ARGS=--record``
     - synthesis, floorplan, placement, clock tree, global route and the six
       pre-route rounds; then the route step stopped, because its round loop
       took the exit status of the ``cat`` that found no marker file after
       the last round (fixed in 1f238c3)
   * - 2
     - af0f8dd
     - ``make route_main``, then ``final``, ``handoff``, ``signoff_checks``
     - main route; the first antenna round stopped with DRT-0218 on
       ``clock_tree_0_1_0_0``, the net that the pre-route left to the main
       route, whose guides the round kept when it froze the net (fixed in
       d098efb and 0f45156)
   * - 3 to 5
     - d098efb to 980b4f5
     - ``make route_antennas`` and the later targets
     - the first antenna round crashed at its exit after writing
       (``munmap_chunk(): invalid pointer``), a round from that database
       crashed in the global router's pin access, and a new first round
       crashed writing the router's access points back (SIGSEGV in
       ``dbITerm::setAccessPoint``; fixed in 912520e by clearing the stored
       access before the round's detailed route)
   * - 6
     - 912520e
     - ``make route_antennas``, ``final``, ``handoff``, ``signoff_checks
       SIGNOFF_ARGS=--record``
     - four antenna rounds took the nets over the ratio to zero; the
       sign-off command failed on electrical (8 slew and 2 load misses),
       routing and drc (22 met3 shapes under the minimum area on the clock
       nets)
   * - 7
     - 67e4c20 to 2a3fb8d
     - antenna rounds 5 to 11 on the saved round 4, then fill, the rule
       check, ``final``, ``handoff``, ``signoff_checks SIGNOFF_ARGS=--record``
     - see below

Start 7 added the slew and load repair and the last free route to the
antenna step, and its rounds found five more faults of that repair, each
fixed before the next round ran:

- Extracted in the session, the parasitics did not reach the timer, which
  counted no miss. Written and read back as SPEF they gave 6 slew and 2
  load misses, against the first sign-off's 8 and 2 (f8efc83).
- The extraction rewrites the wires it reads, with pin and SHORT codes that
  the save of the clock nets' wires did not know (FLW-0032). The step now
  extracts in a session of its own (a8b210e, e1d47d8).
- With the flow's margin of 35%, the repair resized 192 cells, and their
  nets kept wires that no longer met the pins. The margin is now 15%, and
  every net of a resized or moved cell is routed again (64329a2).
- A round that ended with no net over the ratio wrote no marker for the
  next, so the step ended before its slew check (80be527).
- The repair leaves a net that a bank output drives alone. Two bank outputs
  (``u_map/g_bank[3]`` ``dout1[15]`` at 58.3 fF and ``dout1[0]`` against
  27.6 fF) now get a ``buf_4`` outside the bank, and a repair that changes
  nothing ends the repair rounds (2a3fb8d).

Synthesis through the pre-route ran once, at 1352269. The commits after it
change no file that those steps read, except ``flow/clock_preroute_step.tcl``
(comments only) and ``flow/antenna_repair.tcl`` (the renaming of earlier
diodes before each antenna repair, which has nothing to rename before the
pre-route's last round, where it would rename the first round's diodes).
The main route ran once, at af0f8dd, whose ``flow/clock_release.tcl`` did not
yet clear the clock nets' guides. The antenna step clears them instead.

Status
------

The seventh start was still running when this part of the record was
written: the antenna step's last round, the free detailed route, had begun,
and fill, the finished layout, the hand-off and the sign-off command were
still to come. Until its results are recorded here, release 1.3 is the last
recorded release, and the README's figures are release 1.3's.

Figures so far
--------------

Measured on this build before start 7:

- Pre-route: all rounds as on the trial, except that
  ``clock_tap_buffer_59/A`` stayed over 0.9 of its antenna limit through
  six rounds (1.55, 1.50, 1.43, 1.37 and 1.31 of the limit with one to five
  added diodes; round 4 moved a diode out of a spacing fault), so
  ``clock_tree_0_1_0_0`` was left to the main route (FLW-0033). The other
  218 nets were frozen.
- Main route: no violation after its 16th iteration, 34 minutes at eight
  threads.
- Rule 1 on the main route and after the first four antenna rounds: 37
  counts under the pin-access reading, 20 under the strict one, all on
  ``clock_tree_0_1_0_0``; rules 2, 3 and 4 at zero. The 218 frozen nets
  carry none.
- Antenna rounds 1 to 4: 197 nets over the ratio after the main route (59 of
  them at bank inputs, none a clock net above the gates), then 169, 15, 1
  and 0, with all 219 clock nets keeping their wires in every round.
- Start 6's finished layout: insertion 3.608 ns at ss, 2.058 at tt, 1.389 at
  ff, tree skew 0.635, 0.359 and 0.231 ns, both modes alike
  (``scripts/check_clock.py`` on the hand-off SPEF); sign-off FAIL on
  electrical, routing and drc only, antenna, slack, clocks, LVS and the
  rest passing.
