Runs
====

Each row is one flow run at the slow corner (ss, 1.60 V, 100 C) unless the
stage says otherwise. Slack is in ns; hold is the worst hold slack at the fast
corner. Overflow is the global router's, DRC the detailed router's violation
count. A dash means the stage was not reached. The records beside this file
give the cause and the fix for each run that decided something.

The routed rows are read from an extraction with the kit's calibre rules,
one corner a session, and their cell area leaves out fill, taps, diodes and
the macros. Runs marked "working tree" were made from flow files that were
not yet committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - stock
     - 9cae806
     - placement
     - -18.13
     - -7,608.6
     - n/a
     - -
     - -
     - 353,305
     - synthesis.rst
   * - noabc4
     - 9cae806
     - placement
     - +0.57
     - 0
     - +0.11
     - -
     - -
     - 447,000
     - synthesis.rst
   * - abc4
     - 9cae806
     - placement
     - -0.22
     - -1.26
     - +0.11
     - -
     - -
     - 360,548
     - synthesis.rst
   * - noabc2
     - 9cae806
     - placement
     - +0.70
     - 0
     - +0.11
     - -
     - -
     - 302,514
     - synthesis.rst
   * - abc2 (built)
     - e243445
     - placement
     - +0.33
     - 0
     - +0.11
     - -
     - -
     - 254,117
     - synthesis.rst
   * - stock tree
     - working tree
     - clock tree; global route stopped
     - -0.01
     - -0.01
     - +0.15
     - -
     - -
     - not kept
     - cts_base.rst
   * - stock tree, buffer at the port
     - working tree
     - global route stopped (GRT-0232)
     - +0.05
     - 0
     - +0.15
     - 193
     - -
     - not kept
     - cts_base.rst, route_base.rst
   * - built trunk, rows cut at the banks (pass 1)
     - between 67e8403 and 1e2ad09
     - GDS, antennas not repaired
     - +0.43
     - 0
     - +0.10
     - 43
     - 0
     - 332,583
     - route_base.rst
   * - as above, antennas repaired before detailed routing (pass 2)
     - 1e2ad09
     - GDS, 65 antenna nets left
     - +0.46
     - 0
     - +0.10
     - 43
     - 0
     - 332,583
     - route_base.rst
   * - data-flow regions, bank rows on the routing grid, end-row straps
     - working tree, on the netlist of 1e2ad09
     - placement, global route
     - -0.00 placed; -1.67 on global routes
     - -305.9 on global routes
     - +0.11 placed
     - 0, no allowance
     - -
     - not kept
     - placement_dataflow.rst
   * - clock routing rule, antenna repair, on the second pass's tree
     - working tree
     - detailed route
     - -0.064 at global route
     - -42.3
     - n/a
     - 29
     - 0
     - not kept
     - routing_rules.rst
   * - clock gating, tree built by script (pass 3)
     - 94a86e0
     - GDS
     - +0.20 after the tree (estimate); not judged routed
     - 0
     - +0.15 after the tree (estimate); shift -0.017 routed
     - 0
     - 0
     - not kept
     - clock_tree.rst, clock_gating.rst, route_pass3.rst
   * - first clean-checkout run (pass 4)
     - 3cd75a6
     - GDS, sign-off
     - +0.309
     - 0
     - +0.012 func; shift -0.030 at tt
     - 0
     - 2
     - 332,484
     - release_1_0.rst, power_workload.rst
   * - release 1.0, clean checkout, 40 routing iterations
     - 824d264
     - GDS, sign-off
     - +0.309
     - 0
     - +0.012 func; shift -0.030 at tt
     - 0
     - 0
     - 332,484
     - release_1_0.rst, power_workload.rst
   * - repairs before detailed routing, on release 1.0's tree (working tree)
     - 824d264
     - global route and the repairs before detailed routing
     - -0.177 (global-route estimate)
     - -1.69 (estimate)
     - +0.150 func and shift (estimate); shift +0.236 at tt
     - 0 on the first route; later incremental routes not counted
     - -
     - not measured
     - long_nets.rst
   * - pass 4, tree with one driver a net, on release 1.0's placement
     - bed9d3e
     - GDS, sign-off
     - +0.550
     - 0
     - +0.126
     - 0 on the first route; 3 incremental routes with congestion
     - 0
     - 323,490
     - route_pass4.rst
   * - release 1.1, first clean-checkout run
     - 58d59e2
     - global route (stopped, GRT-0116)
     - -
     - -
     - -
     - 11
     - -
     - -
     - release_1_1.rst
   * - release 1.1, second clean-checkout run, overflow allowed
     - 593aa11
     - global route (stopped, GRT-0183)
     - -
     - -
     - -
     - 11
     - -
     - -
     - release_1_1.rst
   * - release 1.1, clean checkout
     - d0f6940
     - GDS, sign-off
     - +0.550
     - 0
     - +0.126
     - 0
     - 0
     - 323,490
     - release_1_1.rst, route_pass4.rst
   * - third clock tree, on release 1.1's placement
     - b2cbe03 (working tree)
     - global route
     - +0.007
     - 0
     - +0.150
     - 0
     - -
     - -
     - clock_tree.rst
   * - clock pre-route, full design, three variants
     - b2cbe03, 05b2d1f, ef9d608
     - detailed route (stopped, DRT-0218)
     - -
     - -
     - -
     - 0
     - -
     - -
     - rule1_trials.rst
   * - release 1.2, first clean-checkout run
     - 05b2d1f
     - detailed route (stopped, DRT-0218)
     - -
     - -
     - -
     - 0
     - -
     - -
     - release_1_2.rst
   * - release 1.2, second clean-checkout run
     - ef18ff1
     - detailed route, then the antenna repair after it (stopped, DRT-0352)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - release_1_2.rst
   * - bank input buffers, on release 1.1's clock tree
     - fe53772 (working tree)
     - global route (detailed route stopped by hand)
     - +0.005
     - 0
     - +0.154
     - 0
     - -
     - -
     - bank_edges.rst
   * - release 1.2, clean checkout
     - 2356d4f
     - GDS, sign-off
     - +0.538
     - 0
     - +0.116
     - 0
     - 0
     - 324,794
     - release_1_2.rst
   * - antenna repair after routing, from release 1.2's global routes
     - 7a03f2f (working tree)
     - GDS, part of sign-off
     - +0.535
     - 0
     - +0.123
     - 0
     - 0
     - -
     - antenna_repair.rst
   * - clock antennas, first global route of the trial
     - e2239cc (working tree)
     - global route (stopped, GRT-0116)
     - -
     - -
     - -
     - 12
     - -
     - -
     - clock_antennas.rst
   * - clock antennas, clock rule before detailed routing only
     - e2239cc (working tree)
     - GDS, part of sign-off
     - +0.578
     - 0
     - +0.098
     - 0
     - 0
     - 328,137
     - clock_antennas.rst
   * - clock pre-route, main route in a new session, from release 1.2's global routes
     - 8bbdd1e (working tree)
     - detailed route
     - -
     - -
     - -
     - 0
     - 0
     - -
     - rule1_preroute.rst
   * - release 1.3, clean checkout
     - 274263c
     - GDS, sign-off
     - +0.578
     - 0
     - +0.098
     - 0
     - 0
     - 328,137
     - release_1_3.rst
   * - pre-route trial on release 1.3's global routes
     - working tree, then 1352269 to 5e8a180
     - detailed route and two antenna rounds (no fill, no timing)
     - n/a
     - n/a
     - n/a
     - 0 (release 1.3's global route)
     - 0
     - n/a
     - preroute_flow.rst
   * - release 1.4, start 7
     - 1352269 to 2a3fb8d
     - GDS, sign-off (FAIL: antenna, electrical, routing, drc)
     - +0.529
     - 0
     - +0.096
     - 0
     - 0 (router); 5 met3 minimum-area shapes in the sign-off's router check
     - 328,377
     - release_1_4.rst
   * - release 1.4, start 8
     - 1352269, af0f8dd, 20eaa46
     - GDS, sign-off (FAIL: electrical, routing, drc)
     - +0.524
     - 0
     - +0.094
     - 0
     - 0 (router); 22 met3 minimum-area shapes in the sign-off's router check
     - 328,377
     - release_1_4.rst

   * - pre-route rounds with the met3 ring, on release 1.4's global routes
     - working tree, the last round at ca38f24
     - six pre-route rounds at six threads, no main route
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - release_1_5.rst
   * - release 1.5, start 1
     - a6335aa
     - detailed route; stopped with DRT-0297 in its first antenna repair
     - -
     - -
     - -
     - 0
     - -
     - -
     - release_1_5.rst
   * - release 1.5, clean checkout
     - fcbf3c6
     - GDS, sign-off (PASS, release bars pass)
     - +0.578
     - 0
     - +0.098
     - 0
     - 0
     - 328,137
     - release_1_5.rst
   * - pre-route build, clean checkout
     - fcbf3c6 with ``BGS_CLOCK_PREROUTE=1``
     - GDS, sign-off (FAIL: electrical)
     - +0.607
     - 0
     - +0.092
     - 0
     - 0
     - 328,483
     - release_1_5.rst
   * - pre-route trial, antenna step from start 3's last round
     - d59a444, ``flow/routed_slew.tcl`` of 808c31d from round 8
     - GDS, sign-off (FAIL: record only)
     - +0.607
     - 0
     - +0.092
     - 0
     - 0
     - 328,528
     - release_1_5.rst
   * - trial 5, antenna step from start 3's last round with the kit's extraction
     - da9363d
     - antenna round 9; stopped by hand with one net over its slew limit
     - -
     - -
     - -
     - 0
     - 0
     - -
     - release_1_6.rst
   * - trial 6, the same with new nets estimated
     - 1e992a9
     - GDS, sign-off (FAIL: record only)
     - +0.607
     - 0
     - +0.093
     - 0
     - 0
     - 328,588
     - release_1_6.rst
   * - release 1.6, clean checkout
     - 1e992a9
     - GDS, sign-off (PASS, release bars pass)
     - +0.607
     - 0
     - +0.092
     - 0
     - 0
     - 328,588
     - release_1_6.rst
   * - release 1.7 build, clean checkout
     - 4842f57 (checks of ea3b395)
     - GDS, sign-off (FAIL: routing, drc, lvs)
     - +0.231
     - 0
     - +0.081
     - 0
     - 18
     - 329,451
     - release_1_7.rst
   * - band block trial, from the release 1.7 build's tree
     - 6a8f6d0, ``BGS_CLOCK_BAND_BLOCK=1``
     - main route (0 violations, rules 1 to 4 at 0)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - release_1_7.rst
   * - release 1.6 again, to the main route
     - 1e992a9
     - main route (0 violations)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - release_1_8.rst
   * - band block build, clean checkout
     - 8dcb757 (pending of e8beffe for the release bars)
     - GDS, sign-off (PASS, release bars pass)
     - +0.234
     - 0
     - +0.084
     - 0
     - 0
     - 329,403
     - release_1_8.rst
   * - own global route trial, from the band block build's tree
     - working tree (the change of 0a4e32e)
     - main route (0 violations, rules 1 to 4 at 0)
     - -
     - -
     - -
     - 0
     - 0
     - -
     - release_1_8.rst
   * - release 1.8, clean checkout
     - 0a4e32e (checks and pending of e8beffe)
     - GDS, sign-off (PASS, release bars pass)
     - +0.097
     - 0
     - +0.099
     - 0
     - 0
     - 329,412
     - release_1_8.rst
