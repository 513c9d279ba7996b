Clock gating throughout
=======================

Up to the second pass the netlist had the eight gates of the RTL, and every
other register with an enable was an enable-multiplexer flip-flop
(``edfxtp``), because the flow's synthesis infers no gates. Synthesis now
runs Yosys ``clockgate`` after the generic mapping to single-bit flip-flops
and ahead of the kit mapping (``flow/synth_clock_gating.tcl``): every group
of four or more flip-flops that share a clock and an enable gets one
``sdlclkp`` and loses its multiplexers. A register whose synchronous reset
overrides its enable keeps its clock, since the reset must act in any cycle.
The RTL is unchanged, and the netlist has no enable-multiplexer flip-flop
left.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Clock gates
     - Enable-multiplexer flip-flops
     - Cells
   * - second pass (commit 1e2ad09)
     - 8
     - many (``edfxtp``)
     - 34,524
   * - clock gating (commit 94a86e0)
     - 122 (8 in the RTL, 114 inferred)
     - 0
     - 34,693 placed

The synthesized netlist passes sign-off's gate-level simulation (gatesim, 18
of 18 items, run on this netlist with the second pass's final netlist beside
it). The final netlist's share is counted by ``scripts/clock_gating.py``,
which walks from each flip-flop's clock pin up to the first gate; a balance
gate (enable tied high) counts as no gate. On the routed database of the
third pass (the flow of this record), and the same on release 1.0's:

.. code-block:: text

   unit                      flip-flops   gated   share
   gen 0                            526     526  100.0%
   gen 1                            526     526  100.0%
   lane 0                           442     405   91.6%
   lane 1                           442     405   91.6%
   lane 2                           442     405   91.6%
   lane 3                           442     405   91.6%
   u_apb_reset                        2       0    0.0%
   u_bridge                          82      43   52.4%
   u_core_reset                       2       0    0.0%
   u_core_reset_pclk                  2       0    0.0%
   u_ctrl                            56      47   83.9%
   u_drain                          404     371   91.8%
   u_filter                          70      62   88.6%
   u_map                             68      64   94.1%
   u_prob                           106      99   93.4%
   u_regs                            85      82   96.5%
   total                           3697    3440   93.0%

The 257 free-running flip-flops, and why they run:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (flip-flops)
     - Reason
   * - each lane
     - ``in_*`` (12), ``read_*`` (11), ``inc_*`` (11), ``match_*`` (3)
     - the event input register and the read-modify-write pipeline take a
       new beat in every cycle, and the pipeline must advance in every
       cycle to flush the forwarding history (specification, Histogram
       accumulation)
   * - synchronizers
     - two stages each in ``u_apb_reset``, ``u_core_reset``,
       ``u_core_reset_pclk``, ``u_bridge`` (two) and ``u_regs``
     - a synchronizer must sample in every cycle
   * - ``u_bridge``
     - ``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr``, ``req``
     - the RTL loads them in every ``pclk`` cycle (the read data is zero
       outside a finished read), so there is no enable to gate
   * - ``u_drain``
     - ``step_q`` (7), ``issued_q`` (10), ``bank_clr_addr`` (9), and six
       single control bits
     - the drain sequencer's state and address counters are loaded in every
       cycle by the RTL, or have a synchronous reset over their enable
   * - ``u_ctrl``, ``u_filter``, ``u_prob``, ``u_map``
     - control bits, ``start_delay_q`` (5)
     - loaded in every cycle, or groups of fewer than four flip-flops
