Run records
===========

Each run that decided something has a short record here. The table lists
every run in order, with the stage it reached and its main figures. Slack is
setup at ss_100C_1v60 with 5% derate and 0.4 ns uncertainty unless the record
says otherwise. Cells are synthesized cells, buffers and ties included.

=====  ==========================  =========  ===========  ======  ========  =========  ========  =====  ==========  ===========================
run    what                        level      stage        WNS ns  TNS ns    hold ns    overflow  DRC    cells       record
=====  ==========================  =========  ===========  ======  ========  =========  ========  =====  ==========  ===========================
