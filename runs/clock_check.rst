Clock check judged on tree skew
===============================

``scripts/check_clock.py`` counted skew as the latest late arrival minus the
earliest early arrival, with the 5% derates and no removal of common-path
pessimism. That charged 5% of the path from the port to the column drivers,
which the sinks share, as skew. On-chip variation between two sinks is
charged by the setup and hold checks, so the check now judges the tree skew:
the latest minus the earliest late arrival of ``clk`` at its sinks, with the
derates removed, at ss, tt and ff in both modes. The insertion delay is
measured as before. The specification's Clocking section gives both
definitions.

Beside the tree skew the script reports two figures that it does not judge.
The first is the latest late minus the earliest early arrival without
derates, which is the skew of ``report_clock_latency``. The second is the
derated skew with CRPR, taken over every pair of sink pins, including pairs
with no path between them. For a pair, the credit is the late minus early
arrival at the deepest pin that the late path of one sink and the early path
of the other share. Sinks below one driver share their paths, so the pairs
are taken driver by driver, and the six sessions took 1 min 48 s on two
threads.

The changed check (working tree on commit e6205bb) was run on the release 1.0
database with the hand-off SPEF, as ``make signoff`` runs it, with the files
of the release build's results, hand-off and macro folders::

   openroad -no_init -no_splash -exit -python scripts/check_clock.py \
       --odb 6_final.odb --spef slow=bgs_ss_100C_1v60.spef \
       typical=bgs_tt_025C_1v80.spef fast=bgs_ff_n40C_1v95.spef \
       --macro-lib sky130_sram_2kbyte_1rw1r_32x512_8.lib --threads 2

It failed at ss in both modes and exited with status 1:

.. code-block:: text

   Mode func (flow/bgs_func.sdc), corner slow, parasitics SPEF .../bgs_ss_100C_1v60.spef
     insertion delay, latest sink, late derate        3.625 ns  u_regs/recip[3]$_DFFE_PN0P_/CLK (rise) at x + y = 511.6 um
     tree skew, no derates                            0.817 ns
       latest sink                                    3.452 ns  u_regs/recip[3]$_DFFE_PN0P_/CLK (rise) at x + y = 511.6 um
       earliest sink                                  2.635 ns  u_map/g_bank[2].u_bank/u_macro/clk0 (fall) at x + y = 1934.3 um
     tree skew of rising edges, no derates            0.744 ns
     latest late minus earliest early, no derates     0.941 ns  not judged
     skew with derates and CRPR (not judged)          1.239 ns
       CRPR credit at the common pin                  0.000 ns  clk
     result: FAIL, insertion 3.625 ns over 3.50 ns; tree skew 0.817 ns over 0.70 ns

   check_clock: FAIL
     func slow: insertion 3.625 ns over 3.50 ns
     func slow: tree skew 0.817 ns over 0.70 ns
     shift slow: insertion 3.625 ns over 3.50 ns
     shift slow: tree skew 0.817 ns over 0.70 ns

Shift mode gave the same figures as functional mode at every corner. Before
is the old check in the release run (runs/release_1_0.rst), after is the
changed check on the same database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Before: derated skew (judged)
     - After: tree skew (judged)
     - Late minus early, no derates
     - Derated skew with CRPR
     - Insertion, late derate
   * - ss
     - 1.239 ns (over)
     - 0.817 ns (over)
     - 0.941 ns
     - 1.239 ns
     - 3.625 ns (over)
   * - tt
     - 0.718 ns (over)
     - 0.474 ns
     - 0.555 ns
     - 0.718 ns
     - 1.995 ns
   * - ff
     - 0.567 ns
     - 0.394 ns
     - 0.461 ns
     - 0.567 ns
     - 1.347 ns

Release 1.0 therefore still misses the skew target at ss, by 0.117 ns, and
no longer misses it at tt.

The CRPR figure equals the old derated skew at every corner. At ss the late
path to ``u_regs/recip[3]`` runs through ``clock_trunk_root_1`` and the early
path to ``g_lane[1].u_lane/u_bank/u_macro/clk1`` through
``clock_trunk_root_0``. The two root buffers drive one net, but the timer
finds the common pin on the paths, so only the ``clk`` port is shared and no
credit is given. OpenSTA's own ``report_clock_skew`` also gave 0.000 ns of
CRPR on its worst setup pair of ``clk`` at ss. A setup or hold check whose two
clock paths pass through different buffers of a parallel stage (root, centre
or column) gets credit only for the stages above that one, and none at the
root stage.

Two cross-checks were made with the functional constraints at tt. Without
derates, ``report_clock_latency`` gave 1.3444 to 1.8998 ns, 0.5554 ns of
skew, which is the script's late minus early figure. On the hold path from
``g_lane[3].u_lane/counts[190]`` to ``u_filter/map_wr_data[30]``, the timer's
clock reconvergence pessimism was 0.0820 ns, and the script's procedures gave
the same credit at the deepest pin that the two clock paths share
(``clock_trunk_centre_7/X``). The CRPR figure was compared with the timer on that one pair only.

The check was also seen to fail, each time with status 1, when a corner's
SPEF file did not exist, when no SPEF was given for one of the corners, and
when a copy of the script outside the repository wrote a line that the
parser does not know.

The arrivals at the SRAM clock pins use the pin loads of the macro's
typical-only Liberty view at every corner, so the figures that involve them
(the earliest sink at ss is a bank's ``clk0``) are estimates.
