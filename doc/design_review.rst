Meltwater-CLU design review
===========================

The plan was reviewed before design work by readers who had no part in it
and who worked concrete cases through it. A second set of cases came from a
later reading of the plan. Each row gives the failing case, its severity,
what the design does about it, and the test or run that covers it. Run names
are the testbench runs (``+test=NAME``) listed in Meltwater-CLU
verification, and the flow runs recorded under ``runs/``.

First review
------------

====  ==============================================  ========  ================================================  ==========================================
id    failing case                                    severity  fix                                               covered by
====  ==============================================  ========  ================================================  ==========================================
R1    A registered ``clo_ready`` cannot run a         serious   The capture queue under each strip holds 8        ``stalls`` (``rd_ready`` toggling), and
      plain valid/ready handshake. A record offered             records. ``clo_ready`` is registered and stays    ``one_strip`` (one record per row from one
      as ready falls is lost, taken twice, or the               high while the queue has room for every record   strip at full rate)
      stream runs at half rate.                                 that the last three ready cycles can still
                                                                bring, plus one.
R2    One strip's hold puts the strips out of step,   serious   ``link_*`` carries the row number and edge        ``joins`` (join while one strip holds)
      and a fixed-latency merge pairs row n of one              owners. Each strip's link words wait in a queue,
      strip with row n+1 of its neighbour.                      and a row is taken only when all four queues
                                                                have it.
R3    A close queue shorter than the open table       serious   The close queue holds 16 records at every         ``gaps`` (a full table closing in one row,
      deadlocks when a full table closes in one row.            depth, and the hold uses the row's exact record   then traffic resuming)
                                                                count.
R4    Allocating only from entries free at the        serious   Allocation also uses entries that close in the    ``workload`` and ``gaps`` (gaps and wraps
      start of the row takes a second cycle within              row and, below depth 16, those merged away. A     at full table), ``overflow``
      the depth envelope.                                       row that does not fit closes its extra new
                                                                fragments as one-row overflow records.
R5    Eight group accumulators split legal traffic.   serious   64 group accumulators (4 x ``OPEN_DEPTH``), and   ``live_groups`` (16, 17 and 18 live groups,
                                                                the boundary merge waits instead of splitting.    none split)
R6    A core reset alone can hang the AXI bus.        serious   Table requests are held on the control side and   ``resets`` (table access as the core reset
                                                                answered with SLVERR in and into core reset.      arrives and right after it ends)
R7    An AXI table write meets a lane read of the     serious   A table access holds both lanes of that table     ``tables`` (write to the word a lane reads)
      same word on the other port.                              for the cycle.
R8    ``rst_ctrl_n`` alone clears registers that the  serious   Registers are cleared through the control reset   ``resets`` (control reset alone in
      core reads through an untimed clear.                      synchronizer on a ``clk_ctrl`` edge, with reset   mid-traffic), sign-off crossings
                                                                values on which the datapath runs.
R9    The one-cycle merge loop needs about 13 ns of   serious   Hit-only work is in the run finder, a cycle       placed slow-corner timing of the strip
      slow-corner delay against 11.0 ns.                        ahead of the loop.                                (``runs/``), ``merges`` (chain through all
                                                                                                                  entries)
R10   The accumulate stage is a second one-cycle      serious   Group sums are pre-added in the run finder and    placed slow-corner timing of the strip
      loop of up to 32 operands.                                the loop adds them in carry-save form.            (``runs/``)
R11   A 50 um north band holds 84 to 87% of its       serious   Band heights are derived from their contents at   floorplan check in CI, placed band
      area in cells.                                            no more than 60%.                                 utilization
R12   The table row sits on the buffer row, and the   serious   An 80 um channel between the SRAM rows, at least  floorplan check in CI, global route
      tables' port 0 pins face the buffers' write               60 um between macros both ways.                   overflow (``runs/``)
      pins.
R13   ``addr1[8:7]`` of the buffer macro are on its   minor     A corridor for them in the SRAM channel.          placed timing of the ``rd_ready`` to
      bottom edge.                                                                                                ``addr1`` path (``runs/``)
====  ==============================================  ========  ================================================  ==========================================

Second review
-------------

====  ==============================================  ========  ================================================  ==========================================
id    failing case                                    severity  fix                                               covered by
====  ==============================================  ========  ================================================  ==========================================
S1    Sixteen group accumulators are too few. Three   serious   As R5. Every live group holds an open entry or a  ``live_groups`` (the 18-group pattern)
      boundaries with six staggered joined clusters             pending record, so 4 x ``OPEN_DEPTH`` groups
      each give 18 live groups, with at most 7 open             never run out while the strips stay within
      fragments in any strip.                                   depth.
S2    A reused entry overwrites the group tag that    serious   A closing grouped entry queues a ticket with its  ``joins`` (odd columns 1 to 31 and 32, an
      its queued record still needs.                            group for the strip, in record order, and a       empty row, then the same row again)
                                                                reallocated entry starts without a group.
S3    Below depth 16 one row can produce more         serious   The close queue holds 16 records at every depth,  ``overflow``
      records than a close queue of ``OPEN_DEPTH``              and the hold counts the overflow records too.
      holds.
S4    A room-for-two ``clo_ready`` gives one record   serious   As R1: an 8-record capture queue with a ready     ``one_strip``
      every two cycles from one strip.                          that accounts for three cycles in flight.
S5    An asynchronous core reset changes flops that   serious   Reset assertion passes the domain's synchronizer  ``resets``, sign-off crossings
      the running control domain samples.                       as well as release, so every clear happens on a
                                                                clock edge and is timed.
S6    The ``clk_ctrl`` divider has no safe reset.     serious   The divider runs through every reset and gets     ``resets`` (control reset alone with AXI
                                                                one ``clk_core`` cycle of synchronous clear when  traffic), four-state reset simulation
                                                                the core side sees ``rst_ctrl_n`` assert.
====  ==============================================  ========  ================================================  ==========================================
