=====================================
Table placement and global routing
=====================================

The back-end trial (record backend-trial) failed global routing with an
overflow of 11,207, over the basis and erasure-map islands and in the channels
between the three islands. These runs placed the design with other table
arrangements and placement settings and judged each by a global route of the
placed database (``global_route -allow_congestion``, 30 congestion rounds,
no clock tree), with the layer adjustments of the flow (0.30, 0.25, 0.05 and
0.05 on met1 to met4) unless the table says otherwise. Overflow is the sum
over the congestion report.

================ ======== ================================================ ========= ==========
Run              Netlist  Tables and placement                             Overflow  Note
================ ======== ================================================ ========= ==========
fp-islands       67ffcd3  Three islands, density 0.48, routability mode    15,206
fp-ends          67ffcd3  Tone and erasure maps at the band ends,          3,085
                          basis in the middle, density 0.55
fp-row           67ffcd3  Tables in a row above the south banks,           24,725
                          70 um channel, density 0.55
fp-ends-n        d7085c6  As fp-ends, on the gated netlist                 9,071
fp-ends-route    d7085c6  fp-ends-n, routability mode, density 0.60        9,443
fp-ends-n        d7085c6  Adjustments 0.45, 0.35, 0.10, 0.10               22,321
fp-ends-n        d7085c6  Adjustments 0.15, 0.10, 0, 0                     82
================ ======== ================================================ ========= ==========

In fp-row the channel between the south banks and the tables carried the read
path of every table and of the A banks, and 90% of the overflow lay there.
With the tables at the band's ends the band is open across its middle except
for the basis, and the overflow that is left lies over the basis and in the
upper sub-band, where the detector's history, the basis read data and the
write data of the tone buffer cross::

    [('u_impulse_detector.history', 2131), ('basis1_dout', 404), ('buf_wr_data', 386),
     ('u_reconstruction.coef_word', 336), ...]

Lower placement density with the placer's routability mode did not help on
either floorplan. The overflow falls from 9,071 to 82 when the layer
adjustments fall from 0.30 and 0.25 to 0.15 and 0.10 on met1 and met2, so
the tracks are there and the adjustments decide how much of them global
routing may count on. The tables stay at the band's ends
(``flow/macros.tcl``).

Not run here: detailed routing, which shows whether the lower adjustments
leave it enough room.
