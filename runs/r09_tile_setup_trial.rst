.. ====================================================================
.. r09_tile_setup_trial.rst : tile setup trial with useful skew
.. ====================================================================

###########################################
R16: tile setup trial with useful skew
###########################################

The tile misses setup at the slow corner by 0.294 ns (R13, and the same in
the clean build of commit 0f77411). Two trials were made from a copy of
commit 0f77411 with the tile flow changed as below, and timed with
``signoff run --only timing``. Neither change is in the flow yet.

Reading the R13 paths gave three causes:

- Timing-driven global placement keeps its own repair buffers, 1,181 cells,
  all ``sg13g2_buf_1``, because that cell was left out of the later stages
  but not of global placement. Trees of them cost up to 0.89 ns a stage.
- A feed-through register drove 202 fF at global route unrepaired.
- After those, every violator ended at the feedforward product registers,
  which are clocked 0.23 ns before their launch registers, while the paths
  out of them had 1.5 to 1.8 ns to spare and hold into them 0.15 ns.

The trials left ``sg13g2_buf_1`` out of global placement, raised the
capacitance margin at global route from 20 to 40%, and delayed two gated
branches by ``sg13g2_buf_16`` cells between the gate and its tree (three on
``u_feedforward.u_product.gated_clk`` and one on
``u_detect.u_scaled.gated_clk``) before timing repair. Trial 2 also repaired
hold twice at global route with a 0.05 ns margin.

.. table:: Tile timing, sign-off's timing checks
   :widths: auto

   ==================================  ==============  ==============  ==============
   Figure                              Clean build     Trial 1         Trial 2
   ==================================  ==============  ==============  ==============
   Flow global route WNS / TNS (ns)    -0.56 / -6.16   -0.02 / -0.03   -0.15 / -0.54
   Setup, func, slow (ns)              -0.294          +0.096          +0.044
   Hold, func, fast (ns)               +0.004          -0.059          -0.074
   Output hold, fast                   pass            -0.003 ns       pass
   Clock skew / mean latency (ns)      0.284 / 1.592   0.435 / 1.627   0.455 / 1.648
   Cell area (um2)                     293,434         296,132         296,616
   ==================================  ==============  ==============  ==============

Setup closes, but a hold miss appears on the scan path from ``_26617_/Q`` to
``_26705_/SCD``, which holds no logic. The capture branch of the
``u_entries.g_entry[2].u_accumulator`` tree became slow after routing, and the
flow's hold repair at global route leaves the endpoint (RSZ-0064). A
separate ``repair_timing -hold`` on the same database fixed it with two
buffers, for reasons not yet found. The tile's skew rises by 0.15 to
0.17 ns, to about 0.44 ns, which leaves little of the block's 0.8 ns once the
RAMs' 0.3 ns offset is added.

Not run on the trials: the rest of sign-off, the tile views and the top.
