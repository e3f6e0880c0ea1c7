R30: ECO rounds on the routed layouts of both levels
=====================================================

R30 takes R29's routed strip and R29's routed top after its hold ECO
through further ECO rounds on the routed databases (``flow/common/eco.tcl``,
``flow/<block>/eco.tcl``, Meltwater-CLU implementation flow, ECO rounds on
the routed design). No RTL, placement or clock tree changed. The aim was
the sign-off items that R29 left open without a new route: antennas, port
buffers, slew and capacitance, and the top's remaining hold misses.

The strip's antennas
--------------------

The first strip round repaired antennas, port buffers, slew and hold in one
session on R29's ``5_route.odb`` (8 threads). The antenna repair on the
routed wires found 1,315 violations (1,120 nets by ``check_antennas``) and
inserted 3,066 diodes, every other cell held in place. With the nets of
every cell within 3 um of a changed one rerouted, 3,291 changed cells took
so many nets that the incremental global route's maze routing had not
ended after 25 minutes (the strip's global route keeps an overflow in its
north-west corner, and the default is 50 rounds of removing it), and the
plain search for the neighbours had itself taken over 10 minutes (now done
by 20 um tiles, 0.5 s). With the overflow allowed after five rounds the
detailed route started:

::

  pass 0: 100,133 violations (13 min on 8 threads; R29's new route: 80,547)
  pass 1:  37,942

That is the pace of a new route of the strip, which took 43 passes and
3 h 37 min in R29, so the round was stopped. The strip's rounds now leave
antennas out. They need the repair on the strip's global routes, before
its detailed route, in its next route.

The strip's rounds
------------------

============  ===========================  =====  =====  ========  ============
round         steps                        cells  nets   passes    violations
============  ===========================  =====  =====  ========  ============
``5_3_eco``   port buffers, slew, hold     202    1,268  22        0
``5_4_eco``   slew, hold                   22     -      5         0
============  ===========================  =====  =====  ========  ============

``5_3_eco`` buffered 169 ports (13 inputs, 156 outputs; ``buf_4``), resized
3 cells for slew and put 30 delay cells on hold paths that the input
buffers had shortened. Its route passes:

::

  8,665 1,390 1,077 343 249 208 177 168 140 140 112 111 105 62 11 8 8 8 2 1 1 0

Extracted after it: setup -4.301 ns (TNS -1,931.4, from -4.535 ns, since
the round also sized ``find_link[214]``, which had driven 136.8 fF), hold
0.249 ns slow and 0.050 ns fast, 1,127 antenna nets (1,120 before).

Sign-off on it (full run with ``--record``, ``build/signoff_r30_strip``):
port buffers pass, DRC and LVS pass, and electrical reads worse than R29,
with 55 slow-corner slew misses (worst 3.488 ns at ``output34047/A``, an
output buffer's input) and 17 capacitance misses (worst 238.3 fF at
``link_row[0]/Q``), against R29's 19 and 3. The round judges the slew of
the nets it makes without wires, since they have no parasitics yet, and the
output buffers sit at the south edge, far from their drivers. The second
round, ``5_4_eco``, repairs slew again on the first round's extraction.
It resized 22 drivers (no hold misses, no buffers) and routed clean in
five passes (1,916 157 114 2 0). Its session then stopped on a script
error after writing its database: the script had been edited while the
session was still reading it, so the round's antenna count and summary
line (with its count of rerouted nets) are missing, and the finish stage
counted the antennas instead. Extracted after it: setup -4.301 ns (TNS
-1,931.5), hold 0.249 ns slow and 0.050 ns fast, 1,126 antenna nets.

Sign-off on the strip after ``5_4_eco`` (full run with ``--record``,
``build/signoff_r30c_strip``, after the three electrical pending rows were
removed): ``SIGNOFF OPEN``, 24 checks pass, electrical among them for the
first time (slew, capacitance and a buffer at every port). Open: antenna
(1,126 nets), slack (setup -4.317 ns, 992 endpoints, TNS -1,952 ns, from
``find_link`` into ``acc_own``, then the run finder's gate enables at
-4.18 ns; hold met) and clocks (port skew 0.734 ns slow, 165 clock pins
over 150 ps at the typical corner), all three as in R29 apart from the
figures. The first full run on this layout (``build/signoff_r30b_strip``)
had read ``SIGNOFF FAIL`` only on those stale rows.

The top's rounds
----------------

============  =====================================  ===========  =====  =====  ======  ==========
round         steps                                  corners      cells  nets   passes  violations
============  =====================================  ===========  =====  =====  ======  ==========
``5_3_eco``   hold, ``clk_ctrl`` aside (R29)         slow, fast   1,041  10,861 14      0
``5_4_eco``   antennas, ``clk_ctrl`` hold            fast         1,056  5,350  14      0
``5_5_eco``   antennas, slew, hold                   slow, fast   1,962  21,376 23      0
``5_6_eco``   slew, hold                             slow, fast   251    6,646  22      0
============  =====================================  ===========  =====  =====  ======  ==========

``5_4_eco`` put 996 diodes on the 269 antenna nets (311 pin violations
with the margin) and 60 delay cells on the ``clk_ctrl`` hold paths; 57
antenna nets were left. Its route passes:

::

  29,862 5,610 4,307 1,165 459 267 164 126 94 57 23 20 20 0

Extracted after it: setup -3.151 ns slow (TNS -5,344.4), hold -0.706 ns
slow (TNS -27.7) and -0.336 ns fast (TNS -24.8), the fast misses now at
the row inputs into the north band's capture registers.

``5_5_eco`` needed three tries. In the first, the 1,350 delay cells that
the hold repair put round the north band crowded the incremental global
route, whose maze routing had not ended after 30 minutes; the round now
allows the overflow after five rounds, as the strip's does. In the second
the router stopped after its first pass (55,345 violations) on
``u_join.u_engine.tag[11]``'s RESET_B pin without an access point
(DRT-1231), as R29's third hold ECO trial had on ``tag[39]``. The third
reroutes the nets round every tag register (``TOP_ECO_EXTRA_PREFIXES``).

The round reads the parasitics before the SDC. R29's round had read them
after, so the port budgets counted from a register chosen on no
parasitics, and the round took the row inputs' hold as met while its
extraction read -0.773 ns. Read in this order, the round's own start
reads -0.752 ns at ``capture_tot[188]``, next to sign-off's -0.798 ns,
and its repair put 1,350 delay cells on 1,531 endpoints within the 0.1 ns
margin. Its slew repair found 250 violations (123 cells resized, 96
buffers) and 393 diodes went on the 57 antenna nets.

It routed clean after 23 passes, in 70 minutes on 7 threads:

::

  61,840 14,992 11,154 4,005 1,957 1,252 783 630 485 378 193 139 94 45
  34 32 26 26 17 14 3 3 0

Extracted after it, hold is met at both corners (0.198 ns slow, 0.008 ns
fast), but setup reads -7.746 ns slow (TNS -5,570.7), and 149 nets break
an antenna rule, since the 21,376 rerouted nets made new violations. The
worst path passes ``wire61494``, a ``clkbuf_1`` that the slew repair put
on the long net from the record registers to the record buffer's SRAM:

::

     5    0.937   17.295   11.268   20.037 ^ wire61494/X (sky130_fd_sc_hd__clkbuf_1)
                   0.215    0.000   28.158 ^ u_buf_lo.u_macro/din0[18] (sky130_sram_2kbyte_1rw1r_32x512_8)
                                    -7.746   slack (VIOLATED)

The repair judged that net without wires, as the strip's first round had
its port nets, so ``5_6_eco`` repairs slew and hold again on 5_5's
extraction.

Sign-off on the top after ``5_5_eco`` (full run with ``--record``,
``build/signoff_r30_top``, with R30's strip inside): 24 checks pass, DRC
on the merged GDS (2,631 s) and LVS with the strip inside among them, and
hold at the slow corner. It read ``SIGNOFF FAIL`` only on the pending row
for the top's record, which this run wrote (``runs/signoff.csv``), so the
row is removed and the layout reads ``SIGNOFF OPEN``. Open:

=============  ===========================================  ==========================
check          R30 (round 5_5)                              R29 (hold ECO)
=============  ===========================================  ==========================
setup, slow    -7.880 ns (wire61494), 4,094 endpoints       -3.102 ns, 4,050
setup, typ.    -0.163 ns (a shape table's read data)        met
hold, slow     met                                          -0.798 ns, 52 endpoints
hold, typ.     -0.109 ns, 21 (skid into capture SCD)        -0.569 ns, 292
hold, fast     -0.003 ns, 4                                 -0.393 ns, 148
output hold    met                                          -0.490 ns fast
antenna        149 nets                                     269 nets
slew, slow     1,586 pins, worst 18.15 ns                   1,628 pins, worst 3.51 ns
capacitance    33 pins (wire61494 937 fF)                   3 pins
port skew      1.457 ns slow, 0.849 ns typical              1.260 ns, 0.753 ns
clock slew     72 pins over 150 ps (typical)                80 pins
=============  ===========================================  ==========================

The port skew grew because the rounds reroute the nets of every cell
within 3 um of a change, clock nets included: the latest capture
register's clock moved from 8.798 to 8.967 ns. The rounds should leave
clock nets out unless a changed cell sits on them; that is not yet done.

Scan shift simulation passes all 12 chains of this netlist with the
strip's (5,111 bits each; compile 67 s, simulation 866 s), and both strip
chains of the strip's netlist alone (2,774 bits each). ``make measure``
on the two R30 layouts (``build/measure_r30``): flat ``clk_core`` setup
-7.746 ns and hold -0.836 ns slow and -0.431 ns fast (at the strips'
slice inputs), ``clk_rd`` setup -0.819 ns; utilization strip 41.2%, north
band 38.9%, join band 22.2%; skew between communicating registers 3.390
ns slow; IR 0.021% strip and 0.036% top (estimates).

``5_6_eco`` then ran on 5_5's extraction, after the sign-off had started:
it resized or added 251 cells and rerouted 6,646 nets, clean after 22
passes (29,739 7,088 5,460 2,378 ... 20 19 19 0). Extracted (in a folder
of its own, ``build/clu_top_56``): setup -4.341 ns slow (TNS -5,577.7),
hold 0.331 ns slow and -0.002 ns fast, 164 antenna nets. It removed the
two 937 fF nets, but its own slew repair did the same once more:
``wire62898``, a ``clkbuf_2``, drives 285 fF with 2.345 ns of slew on a
lane's ratio path. A round must give its new nets parasitics before it
judges their slew (placement estimates for the nets the SPEF does not
hold); until then each slew repair leaves a few such nets. Sign-off on the top after ``5_6_eco`` (full run with ``--record``,
``build/signoff_r30_top56``, working tree of 6607566, R30's strip
inside): ``SIGNOFF OPEN``, 24 checks pass, DRC on the merged GDS and LVS
among them. Open: setup -4.385 ns slow (4,085 endpoints, through
``wire62898``), output setup -0.160 ns at ``row_stall``, hold -0.043 ns
typical (3) and -0.012 ns fast (2) from ``clk_core`` counters into the
AXI read data, 164 antenna nets, 1,405 slow slew pins (worst 8.97 ns) and
18 capacitance misses, port skew 1.310 ns slow, levels and goals. This is
the top's recorded sign-off (``runs/signoff.csv``).

Timing study of the placed slack
--------------------------------

Beside the rounds, the three path families that keep placed slack outside
5% of the period were measured on synthesized netlists (copies of the RTL
at 7271195; Yosys with the repository's script, then OpenROAD
``repair_design -pre_placement`` and OpenSTA at the slow corner with ideal
clocks). Each version was mapped three ways, since the mapping moves
untouched logic by up to 2.7 ns, and medians are compared. Differences
under about 0.7 ns are inside that spread. Nothing here was placed.

On R29's routed strip every input of the merge stage's hold reaches the
run finder's gate late: ``find_link`` -4.54 ns, ``own_state`` -4.03,
``find_carry`` -3.71, ``all_owned`` -3.23, the free count -3.07. The gate
copy is clocked 1.57 ns before the ``find_link`` flop that launches the
worst path. At the top the slot gate copy is clocked 2.81 ns before
``head_west_current``, and the next endpoints (the head registers' D pins
at -2.92 ns, the group accumulators at -2.80) are close behind.

===================================  ==========  ============================
family (median arrival, ns)          RTL         change
===================================  ==========  ============================
hold into the run finder's gate      11.57       9.29, long-chain rule from
                                                 the links
merge loop into ``own_state``        11.04       10.34, one squaring a cycle
top slot, head and item gates        10.18,      1.62, 2.45, 2.86, gates off
                                     9.54,       the engine's pop
                                     10.53
===================================  ==========  ============================

The top change keeps every cycle: port and boundary traces of all 12 bench
runs and the join unit test are identical. It removes the gate endpoints
but leaves the head D pins, so the top's routed worst would move only from
-3.07 to about -2.9 ns. Both strip changes alter when a row waits (the
long-chain rule), which the specification fixes, so they need a change of
the specification, and they overlap. The bench passes 12 of 12 on the loop
change, a registered new-group count and the top change together (row
and record rate 100%, latency 26 cycles). Two exact strip changes were
measured and dropped: a data-side load on the run finder's 1,180 output
flops (the hold then lands there 1.9 ns later than at the gate, and the
strip grows 1.6%), and the registered relation ORed into the direct pairs
(no gain beyond the spread). The patches are in ``runs/r30/`` (against
7271195), not applied: none was placed, and equivalence, four-state, scan
and mutant checks were not run on them.

Not done
--------

- The strip's antennas (1,127 nets): see above.
- The clocks items at both levels (port skew, clock slew) need the trees
  changed, which no round does.
- Setup at both levels is as before the rounds, apart from the strip's
  sized driver and the top's slew-buffer nets above.
- ``make signoff`` from a clean checkout (about ten hours here).
