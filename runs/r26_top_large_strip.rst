R26: the top around the 40% strips
==================================

R26 builds the top (48,481 cells, 15,311 flops) against the strip outline
of R24 (1,023.04 x 1,534.08 um). The strip's abstract and timing views
came from R25's tree database (``ABSTRACT_SOURCE=4_cts``), so the top's
tree was balanced to the strip's tree-stage insertion delay (2.57 to
3.44 ns at the slow corner), not to its routed one. The floorplan script
needed no change: the die is 4,173.12 x 2,752.64 um, with the strips at
y 1,077.12 um.

Global placement
----------------

With the wider die the timing-driven global placement stopped in its
virtual rebuffering:

::

  [CRITICAL RSZ-2008] buffering pin slice_valid\[0\]$_DFF_PN0_/Q: wire step options empty

The strip's ``slice_valid`` and ``scan_en`` inputs load their nets with
0.27 and 0.22 pF in the strip's view. Placing without timing gave -206.9
ns before repair and -7.304 ns after it, with the join logic spread over
the die (chains of ten wire buffers on one path). Keeping the two nets of
each strip out of the rebuffering with ``set_dont_touch`` during the
timing-driven placement brought back -10.4 ns before repair.

The detailed-route trial of R08 had left most of its violations on met1
where the join logic between the shape tables was packed densest, so the
placement density was tried lower:

=======  ==============================  ==================================
density  placed slack (ns), hold (ns)    global route estimate, met1
=======  ==============================  ==================================
0.55     -0.171, -1.101                  24.4%
0.47     -0.314, -1.133                  not read
0.40     -0.736, -1.148                  29.7%
=======  ==============================  ==================================

0.47 is kept. The top's placed slack is within the 5% allowance (-0.67 ns).

Clock tree and routing
----------------------

::

  4_cts: slow setup -2.063 ns (TNS -2047.2), hold 0.156 ns;
         fast setup -0.094 ns (TNS -0.1), hold 0.047 ns; 2260 tree buffers
  4_cts: Design area 8267508 um^2 73% utilization (macros included)
  setup skew 5.359 ns: source latency 8.838 ns at the north band's skid
  count, target 3.879 ns at a skid clock gate

The top's tree reaches 8.8 ns of insertion at the slow corner, and the
worst setup paths after it are in the join logic (``head_core`` of link
queue 0 to the count of link queue 3, -2.028 ns in the slow session).
The gating checks of the north band's skid gates lose most of the 5.4 ns
of skew, as in the strip.

The global route with the met1 reserve of 0.30 ended without overflow
(met1 28.7%, met2 19.6%, met3 24.8%, met4 6.9%, met5 19.8%) and with 22
antenna violations after its repair. On global-route parasitics the slow
corner read -10.674 ns (TNS -4,980.3). The detailed route ran bounded at
three iterations so that the pass ends with a layout:

::

  iteration 0: 112,067 violations
  iteration 1:  77,432 violations
  iteration 2:  71,484 violations

After the first pass met1 held most of them (37,486 shorts and 14,267
spacing violations, against 8,591 and 2,379 on met2). The run was stopped
in its fourth iteration: it was not converging, and the strip's GDS that
the top's GDS needs did not exist yet, so no top database was written
after the global route.

The layout for sign-off
-----------------------

To end the pass with a layout, the route stage ran again from the tree
database with the detailed route bounded at one pass. Antenna repair then
added diodes and routed once more, which ended at 236,262 router
violations. The finish stage and the GDS merge, with the strip's R25 GDS,
ran as committed:

::

  6_final slow: setup -2.646 ns (TNS -2942.8), hold -1.804 ns (TNS -1249.5)
  6_final fast: setup 4.115 ns (TNS 0.0), hold -0.716 ns (TNS -811.2)
  6_final: 31 antenna violations

The hold misses come from the strip views. The top's tree was balanced to
the views of R25's tree stage (2.57 to 3.44 ns of insertion at the slow
corner), while the routed strip's views read 1.51 to 1.97 ns, so the strip
outputs now arrive about 1 ns early at the capture queues.

``signoff run signoff/clu_top.toml -j 6`` on this layout (4f3a2f6) passed
lock, design, size, placement, grid, bench, power, parasitics, corners,
coverage, IR drop, exceptions, constraints, SDC and mutants. It also found
a fault of the top's tree stage. The stage takes the SRAM clock pins off
before the tree and joins each afterwards to the nearest register of its
clock, and for both shape tables' ``clk1`` that register sat behind a
clock gate. Equivalence, the RTL comparison and the shape test in gate
simulation failed on it. The stage now joins each pin to the nearest
register that shared its net before the tree (4f3a2f6), and has not been
rerun. The structure and crossing failures were configuration: the scan
lockups and the unread AXI bits are now listed under ``[[allow]]`` with
their reasons, the Gray-pointer crossing names the registers as the
netlist names them, and a reset entry for shift mode, which the check does
not search, is gone. Both checks pass on the same layout with the new
configuration. The remaining misses (antenna, electrical, slack, macros,
routing, clocks, LVS) are listed in ``signoff/pending`` with their figures.

The run's DRC ended after the other checks (about 65 minutes in all) with
26,972 m1.2, 13,558 m2.2 and 9,734 m3.2 errors, and its verdict was
``SIGNOFF FAIL clu_top (not signed off): 15 passed``. The levels check
failed because no strip run judged the merged strip GDS under the strip's
default report folder, and record because no figures are recorded yet.
These now have rows in ``signoff/pending`` too.

