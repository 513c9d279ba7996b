Runs
====

Each run of the flow that decided something has a record in this folder.
The table gives the stage that each run reached and its figures there.
Timing is the flow's own at the stage reached, setup at the slow corner and
hold at the fast one, with the flow SDC (scan controls free). The routed row
is read from an extraction with the kit's calibre rules (max at the slow
corner, min at the fast one). Overflow is that of the first global route,
and the DRC count is the detailed router's own. Cell area leaves out fill,
taps and the macros. Commit ``e243445+`` is that commit with the working
tree's flow changes, before they were committed. Nothing here has been
through sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - abc2 (``synthesis.rst``)
     - 9cae806
     - placement
     - +0.33
     - 0
     -
     -
     -
     - 254,117 (synthesis)
   * - stock tree (``cts_base.rst``)
     - e243445+
     - clock tree; global route stopped
     - -0.01
     - -0.01
     - +0.15
     - not reached
     -
     - not kept
   * - stock tree, buffer at the port (``cts_base.rst``, ``route_base.rst``)
     - e243445+
     - global route stopped (GRT-0232)
     - +0.05
     - 0
     - +0.15
     - 193
     -
     - not kept
   * - built trunk, rows cut at the banks (``route_base.rst``)
     - e243445+
     - GDS
     - +0.43
     - 0
     - +0.10
     - 43
     - 0
     - see ``route_base.rst``
