==========================================
Routing of the frozen netlist (run route-fb)
==========================================

The RTL of commit 4d0947e (that of d7085c6) synthesized again to the same
97,096 cells, on the placed database of run fp-ends-n, with the tree and
flow scripts of this record's commit. The stages ran in a separate work
folder: the tree step with 4 threads, global and detailed routing with 14.

Global route
------------

The flow's global route left an overflow of 1,132 (record
tree-band-97ca208), at most 5 on a horizontal and 8 on a vertical edge::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            335177        200298           59.76%             2 /  1 / 457
    met2            313022        204814           65.43%             1 /  4 / 393
    met3            279002        131222           47.03%             2 /  1 / 203
    met4            182882         58669           32.08%             0 /  2 / 79
    Total          1110083        595003           53.60%             5 /  8 / 1132

Two attempts stopped before detailed routing:

1. Repair at global route buffered 472 long nets, and detailed placement
   could not legalize 12 of the new buffers (``wire21569`` and others), which
   stood over macros: ``[ERROR DPL-0036] Detailed placement failed``. The
   step took 48 minutes. The flow now skips that repair
   (``SKIP_INCREMENTAL_REPAIR = 1``); timing was repaired after the tree
   with +0.840 ns of setup slack left at the slow corner.
2. The flow's power-recovery step ends with an incremental global route that
   does not take ``GLOBAL_ROUTE_ARGS``, and it stopped on the same overflow:
   ``[ERROR GRT-0116] Global routing finished with congestion``.
   flow/global_route.tcl now gives every incremental end
   ``-allow_congestion``.
