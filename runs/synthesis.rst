Synthesis settings and generator count
======================================

The first synthesis of the full RTL counted 75,037 cells with four
generators, twice the planned 37,000. The generators alone held 53,400 of
them. The specification sets the generator count to the value whose cell
count comes nearest 37,000, so the count and the synthesis settings were
judged together, each variant through placement at the slow corner with scan
flip-flops, padding and the 0.4 ns uncertainty. The RTL was that of commit
9cae806 in every run.

.. list-table::
   :header-rows: 1

   * - Variant
     - Generators
     - Synthesis
     - Cells
     - Cell area (um2)
     - Placed WNS / TNS at ss (ns)
   * - stock
     - 4
     - ORFS defaults (full-adder map, ABC speed script)
     - 30,885
     - 353,305
     - -18.13 / -7,608.6
   * - noabc4
     - 4
     - ``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS = -noabc``
     - 75,037
     - 447,000
     - +0.57 / 0
   * - abc4
     - 4
     - ``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``
     - 50,233
     - 360,548
     - -0.22 / -1.26
   * - noabc2
     - 2
     - as noabc4
     - 48,695
     - 302,514
     - +0.70 / 0
   * - abc2
     - 2
     - as abc4
     - 34,524
     - 254,117
     - +0.33 / 0

The stock settings map the multipliers' adders to ripple chains of full
adders, which miss the clock by 18 ns. ``-noabc`` keeps Yosys's own parallel
adders but doubles the cell count for 0.4 ns of slack. The abc4 miss sits on
the path from ``bgs_prob``'s result through ``q = 2^23 - p`` into the
generators' p buffers.

The abc2 setting is the only one near 37,000 cells that meets placed timing,
so the block is built with two generators and without ``-noabc``. The drain
then takes 1,024 cycles, within the architecture's accepted range, and the
four-generator setting keeps a simulation of its own.

Reports read: ``synth_cells.rpt`` and ``3_place_timing.rpt`` of each variant.
The variants other than the built one are not kept as flow settings.

The built setting's placed report (``3_place_timing.rpt``) begins::

   worst slack max 0.33
   tns max 0.00
   worst slack min 0.11
   tns min 0.00

   g_gen[1].u_generator/u_seed_unit/preset_even[22]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   11.99   11.65    0.33 (MET)

and ``Electrical limit violations: slew 0 capacitance 0``. The worst path is
the seed unit's preset of the recursion multiplier. The placed picture is
place_base.png.

Not checked at placement: clock latency and skew (ideal clocks), routed
parasitics, and the scan chains, which were not stitched yet.
