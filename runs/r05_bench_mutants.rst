R05 Bench and mutants at the top
================================

``signoff run signoff/clu_top.toml --only lock,design,bench`` on the tree of
1249d44 built the bench with the plain Verilator options (the first strip
needed about 15 GB there and could not build) and passed all twelve runs.

::

  figures: bench_row_rate_pct=100 bench_record_rate_pct=100 bench_latency_max_cycles=26
  PASS  mutants      2 of 2 items passed, 703 s

The latency figure is over the 16-cycle goal. Direct records measure 14
cycles. Joined records across one boundary measure up to 17, across four
strips 18 to 19, and 26 where the closing row unites three groups, because
the boundary merge emits a joined record at least three cycles after its
last member reaches it and serializes the unions.

Six mutants survived the first draw (4 of 30 over all modules and 2 of 20 in
control logic), within both bars:

- ``clu_strip_merge.sv:213``, ``spill[83]`` stuck at 0
- ``clu_carry_save.sv:12``, bit 13 of a lane product's carry-save sum stuck at 0
- ``clu_join.sv:174``, ``!overflow[s]`` stuck at 1 in the join candidate
- ``clu_clock_reset.sv:42``, the control-reset edge detect stuck at 0
- ``clu_join_engine.sv:466``, ``record_hit`` inverted in the close tag
- ``clu_join_capture.sv:106``, ``clo_ready`` never reset

Each needs a better test: a row whose merged-away spill reaches the upper
entries, ratio registers that exercise the top product bits, an overflow
fragment on a boundary column, a control reset during a core reset with the
divider phase checked, a grouped close on a reused entry in strip 3, and a
check of ``clo_ready`` from a random start. They are listed in Meltwater-CLU
verification.
