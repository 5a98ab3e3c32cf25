.. ====================================================================
.. r08_top_floorplan.rst : routing room in the RAM strip
.. ====================================================================

###########################################
R15: routing room in the RAM strip
###########################################

The top's global route did not converge in R11. A separate global route of
the placed top (30 rounds, congestion allowed, the flow's layer adjustments
of 0.65, 0.50 and 0.15) put most of the overflow at y = 100 to 500 um across
the whole RAM strip, the band of the south channel and the lower halves of
the R90 RAMs:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          160029         92753           57.96%             3 /  8 / 13560
   Metal5          557586        311277           55.83%             9 /  2 / 12839
   Total          1104490        619177           56.06%            22 / 20 / 38033

The south channel carries the strip's east-west traffic: the error RAMs'
capture registers, the accumulator, the update engine and the host's data to
the arbiters. Over the MX RAMs only Metal5 runs east to west, and the 45.3 um
RAM channels leave the placer no room near the coefficient RAMs' pins, so
logic spills into the south channel. Each floorplan below was placed by the
flow and routed in the same way. Only the settings named changed.

.. table:: Global-route overflow by floorplan
   :widths: auto

   ==========================================  ======================  ============  ===============
   Floorplan                                   Outline (um)            Placed        After the tree
   ==========================================  ======================  ============  ===============
   45.3 um RAM channels, 60 um south channel   5,693.76 x 1,029.84     38,033        143,580 (flow)
   129.3 um RAM channels                       6,029.76 x 1,029.84     4,543         not run
   160 um south channel, 120 um north margin   5,693.76 x 1,131.90     11,388        not run
   Both                                        6,029.76 x 1,131.90     308           420
   Both, south RAMs 120 um apart               6,029.76 x 1,131.90     not run       426
   ==========================================  ======================  ============  ===============

Both changes together were taken (commit de592b5). The outline becomes
5.3 to 1, the plan's own ratio. The flow's global route of that top, with
100 rounds, still ended with 382 congested gcells (GRT-0116), all in the
south channel around ``err_ram2``. Spreading the south RAMs did not move the
figure. With smaller layer adjustments (0.50 on Metal2, 0.30 on Metal3, 0.15
on Metal4 and 0.10 above) the same database overflowed in 74 gcells after 30
rounds, and those were taken for the top (commit adf6e29).

The top's utilization falls from 51.4% to 21.2% (344,000 um2 of cells in
1.63 mm2 of free core), because the free core grows with the channels and
with the north margin over the tiles, which holds no logic. The 52% target
cannot be met by a routable outline with these RAMs, so it stays open.
