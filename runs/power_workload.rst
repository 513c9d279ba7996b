Power from the workload
=======================

``scripts/power_workload.sh`` simulates the testbench's workload run on the
routed netlist of release 1.0 (Verilator, the kit's cell models, the
project's SRAM model), dumps the block's nets from the first to the sixth
accepted row end (23,392.748 to 174,788.963 ns, 11,355 clock cycles, five
drains and five accumulation windows), and reports power at tt
(``sky130_fd_sc_hd__tt_025C_1v80``, 1.80 V, 25 C) in OpenROAD with the
parasitics extracted by the kit's nominal rules and the functional
constraints. 97.8% of the pins took their activity from the simulation; the
2,827 others are antenna diode pins, which carry no power. The run took
261 s. The simulation has no cell delays, so glitches are not counted, and
the SRAM's power is its typical Liberty view's, 13.8 pJ an edge on each
clock, so the macros' share is an estimate.

.. code-block:: text

   | Unit                                     |  Cells | Internal mW | Switching mW | Leakage uW |  Total mW |  Share |
   | g_gen[0].u_generator                     |   9022 |       0.713 |        0.770 |      0.031 |     1.484 |   2.6% |
   | g_gen[1].u_generator                     |   8964 |       0.715 |        0.768 |      0.030 |     1.483 |   2.6% |
   | g_lane[0].u_lane                         |   1967 |       0.529 |        0.475 |      0.010 |     1.004 |   1.8% |
   | g_lane[1].u_lane                         |   1958 |       0.498 |        0.375 |      0.010 |     0.873 |   1.5% |
   | g_lane[2].u_lane                         |   1943 |       0.482 |        0.352 |      0.010 |     0.834 |   1.5% |
   | g_lane[3].u_lane                         |   1972 |       0.497 |        0.390 |      0.010 |     0.887 |   1.6% |
   | u_drain                                  |   2352 |       0.424 |        0.448 |      0.011 |     0.872 |   1.5% |
   | u_filter                                 |   2606 |       0.068 |        0.082 |      0.006 |     0.150 |   0.3% |
   | u_prob                                   |   1980 |       0.071 |        0.076 |      0.006 |     0.147 |   0.3% |
   | u_map                                    |   1368 |       0.036 |        0.049 |      0.007 |     0.085 |   0.2% |
   | u_bridge, u_regs, u_ctrl, synchronizers  |    743 |       0.101 |        0.000 |      0.004 |     0.101 |   0.2% |
   | clock tree                               |   1305 |       6.691 |        8.179 |      0.016 |    14.870 |  26.4% |
   | macros                                   |      8 |      33.140 |        0.000 |    141.808 |    33.281 |  59.1% |
   | top level (buffers, glue, lockup latch)  |   1259 |       0.071 |        0.217 |      0.007 |     0.288 |   0.5% |
   | total                                    | 465781 |      44.035 |       12.181 |    141.949 |    56.358 | 100.0% |

The cell count of the total includes 428,334 physical cells (taps, fill,
decap, diodes), which draw nothing.

Sign-off's power check read the same database over its whole workload run
(189,342 ns, reset and the clear included). It adds the limits' 6 mW for each
of the eight macros to the Liberty figure, which already carries the macros'
own 33.3 mW, so its 104.5 mW counts the macros twice. The static drop that
it reports at that power, 5.7 mV (0.32%) on the worse rail against 2%, is
therefore high by that margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off (mW)
     - This run (mW)
   * - power, with the 48 mW allowance
     - 104.545
     - 104.358
   * - internal
     - 44.022
     - 44.035
   * - switching
     - 12.381
     - 12.181
   * - clock
     - 14.826
     - 14.870
   * - macros, with the allowance
     - 81.399
     - 81.281

Against the second pass (56.2 mW, commit 1e2ad09's flow) the generators
dropped from 2.09 to 1.48 mW each and the lanes from about 1.4 to 0.9 mW,
since their registers no longer clock their enable multiplexers in every
cycle. The clock tree rose from 9.8 to 14.9 mW: it now has about 1,000 gate
copies and balance gates as its leaves, where the second pass had eight
gates and buffer trees, and the ungated sinks' balance gates switch in every
cycle. The total is the same within 0.2 mW.

Release 1.1
-----------

``make signoff`` of release 1.1 (runs/release_1_1.rst) ran the same report
on its routed database and gave 49.7 mW at tt over the workload's
window: 8.1 mW in the clock tree, 33.3 mW in the macros (estimate), 3.4 mW
in the flip-flops and 4.9 mW in the other logic. The clock tree takes
6.8 mW less than release 1.0's, whose trunk had two to eight ``clkbuf_16``
in parallel on each net; the tree with one driver a net has ``clkinv_16``
above the taps and smaller taps and gates where the balance slowed them.
