.. ====================================================================
.. runs/README.rst : table of implementation runs
.. ====================================================================

######
Runs
######

Each run below was made from the commit named in its row. Slack is in ns at
the slow corner with 5% OCV and 0.34 ns setup uncertainty. Hold slack is at
the fast corner. Placement figures use ideal clocks and estimated wires. A
record of each run that decided something follows the table.

.. table:: Implementation runs
   :widths: auto

   ===  ============  ==========  ============  =========  =======  ========  ===========  =========  ===========  ====================================
   Run  Commit        Level       Stage         WNS        TNS      Hold WNS  GR overflow  DRC        Cell area    Note
   ===  ============  ==========  ============  =========  =======  ========  ===========  =========  ===========  ====================================
   R1   0168907       vrx_tile    synthesis     n/a        n/a      n/a       n/a          n/a        267,019 um2  21,934 cells, 20,653 without buffers
   R2   0168907       vrx_slice   synthesis     n/a        n/a      n/a       n/a          n/a        248,476 um2  13,559 cells, 12,551 without buffers
   R3   3deed9e       vrx_tile    placement     +0.465     0.00     -0.178    0            n/a        307,700 um2  Estimated after global route: -0.40
   R4   3deed9e       vrx_slice   placement     -2.48      -661     n/a       5,449        n/a        n/a          Estimated after global route: -16.7
   R5   8674c22       vrx_tile    synthesis     n/a        n/a      n/a       n/a          n/a        212,444 um2  Booth, area mapping: 15,059 cells
   R6   30bfd9b       vrx_tile    placement     0.00       0.00     n/a       n/a          n/a        265,648 um2  470.88 x 1,000 um at 58%
   R7   30bfd9b       vrx_tile    clock tree    -1.14      -9.03    +0.05     n/a          n/a        n/a          Lockup latch to scan_out in func
   R8   30bfd9b       vrx_tile    sign-off      -0.583     -2.68    +0.03     0            0          n/a          Also structure and rtl failed (fixed)
   R9   30bfd9b       vrx_slice   global place  n/a        n/a      n/a       n/a          n/a        n/a          Diverged; soft blockage the cause
   R10  8d894a2       vrx_slice   placement     0.00       0.00     n/a       n/a          n/a        n/a          Timing-driven, placed tile's views
   R11  39751f5       vrx_tile    sign-off      -0.727     -7.35    +0.030    0            0          292,527 um2  make signoff, clean checkout; OPEN
   R11  39751f5       vrx_slice   placement     0.00       0.00     n/a       n/a          n/a        n/a          Routed tile's views
   R11  39751f5       vrx_slice   clock tree    -0.25      -1.05    +0.04     n/a          n/a        n/a          1,478 hold cells
   R11  39751f5       vrx_slice   global route  n/a        n/a      n/a       143,580      n/a        n/a          Did not converge; RAM strip
   R12  d224d07       vrx_tile    sign-off      -0.379     -2.46    +0.033    0            0          292,790 um2  Slews held to half the limit
   R13  3847d14       vrx_tile    sign-off      -0.294     -0.97    +0.004    0            0          293,430 um2  No sg13g2_buf_1 in repair trees
   R14  2ab47a5       vrx_slice   global route  0.00       0.00     n/a       16,630       n/a        n/a          Trial: 129.3 um RAM channels, placed
   R15  de592b5       vrx_slice   global route  n/a        n/a      n/a       308          n/a        n/a          Floorplan trials, placed; 420 after the tree
   R16  0f77411       vrx_tile    sign-off      +0.096     n/a      -0.059    0            n/a        296,132 um2  Trial: useful skew, timing checks only
   R17  76d8d93       vrx_tile    sign-off      -0.294     -0.97    +0.004    0            0          293,434 um2  make signoff, clean clone; OPEN
   R17  76d8d93       vrx_slice   clock tree    0.00       0.00     +0.04     n/a          n/a        n/a          1,184 hold cells
   R17  76d8d93       vrx_slice   global route  -1.01      -54.0    -1.96     85 gcells    n/a        n/a          Congestion left to the detailed router
   R17  76d8d93       vrx_slice   sign-off      -1.382     -161.5   -0.242    0            n/a        430,523 um2  First routed top; DRC unfinished
   R18  1e8e912       vrx_slice   global route  0.00       0.00     -1.24     n/a          n/a        n/a          Trial: RAM clock taps at the pins
   R19  1e8e912       vrx_slice   global route  -0.21      n/a      +0.03     n/a          n/a        n/a          Trial: hold leftovers, antennas on R18
   R20  74c0fc5       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,611 um2  Useful skew, hold leftovers; PASS
   R21  39561b5       vrx_slice   global route  -1.354     n/a      n/a       n/a          n/a        n/a          Trial: stopped in repair after ~1 h
   R22  3410cac       vrx_slice   global route  -1.340     -952     +0.030    n/a          n/a        n/a          Trial: one west tree; placement RC
   R23  3410cac       vrx_slice   global route  -1.392     -546     +0.030    n/a          n/a        n/a          Trial: a tree per RAM column; placement RC
   R24  4902cb2       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,611 um2  make signoff, fresh clone; PASS
   R24  4ed899c       vrx_slice   clock tree    0.00       0.00     +0.05     n/a          n/a        n/a          Column trees; 1,502 hold cells
   R24  2beda4b       vrx_slice   global route  0.00       0.00     -0.03     congested    n/a        n/a          Repairs on placement RC; 1,220 hold cells
   R24  2beda4b       vrx_slice   sign-off      -1.210     -38.2    -0.026    n/a          open       449,441 um2  6 router misses; 2 DRC decks open
   R25  b7b2387       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,611 um2  make signoff, fresh clone; PASS
   R25  4c57862       vrx_slice   clock tree    0.00       0.00     +0.03     n/a          n/a        n/a          AHB leaves at registers; 1,641 hold cells
   R25  4c57862       vrx_slice   global route  -0.25      -2.23    -0.10     congested    n/a        n/a          Repairs on placement RC; 1,265 hold cells
   R25  4c57862       vrx_slice   sign-off      -1.457     -7.49    -0.045    n/a          420        456,860 um2  Full report; 5 router misses, 1 short
   R26  b7b2387       vrx_slice   sign-off DRC  n/a        n/a      n/a       n/a          420        n/a          Trial: R24 layout with RAM copies
   R27  4c57862       vrx_slice   clock tree    n/a        n/a      n/a       n/a          n/a        n/a          Trial: AHB leaves on R24 placement
   R28  2d9080b       vrx_slice   ECO           +0.124     n/a      +0.074    n/a          n/a        n/a          Trial on R24 route; 441 router misses
   R29  ac32790       vrx_slice   global route  -0.26      -8.61    -0.00     congested    n/a        n/a          Trial: rows 3.06 um from macros
   R30  9b80cdf       vrx_slice   ECO           +0.246     n/a      +0.034    n/a          n/a        n/a          Trial on R25 route; 3 router misses
   R31  9c4ef30       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          n/a          make signoff, fresh clone; PASS
   R31  c3b1d81       vrx_slice   clock tree    n/a        n/a      n/a       n/a          n/a        n/a          1,871 hold cells
   R31  c3b1d81       vrx_slice   global route  -0.96      n/a      n/a       congested    n/a        n/a          1,346 hold cells, 987 diodes
   R31  c3b1d81       vrx_slice   ECO           +0.113     n/a      +0.080    n/a          n/a        n/a          Estimate; 328 nets rerouted, 2 shorts
   R31  c3b1d81       vrx_slice   sign-off      -0.337     n/a      pass      n/a          lost       n/a          Partial: 27 slew, 13 load, 84 antenna
   R32  d58752b       vrx_slice   bench         n/a        n/a      n/a       n/a          n/a        n/a          reset_alone fails: 9 wait states
   R32  4547f3e       vrx_slice   scan sim      n/a        n/a      n/a       n/a          n/a        n/a          Isolation on R25's placement, 7 RAMs
   R33  ed93a82       vrx_slice   clock tree    0.00       0.00     +0.04     n/a          n/a        n/a          Trial: RAM leads; 1,983 hold cells
   R34  cb3abc7       vrx_slice   clock tree    0.00       0.00     +0.04     n/a          n/a        n/a          Trial: pad undone; 1,955 hold cells
   R35  011bc4a       vrx_slice   global route  -6.03      -242     n/a       3,223        n/a        349,196 um2  Trial: 5.883 mm2 at 51.8% placed
   R36  3abb8a6       vrx_slice   global route  -4.12      -206     n/a       2,914        n/a        346,750 um2  Trial: port registers at the RAM pins
   R37  98a91f1       vrx_slice   global route  -0.58      -1.12    n/a       920          n/a        345,679 um2  Trial: low west pins, wider straps
   R37  98a91f1       vrx_slice   clock tree    0.00       0.00     +0.05     n/a          n/a        n/a          1,984 hold cells; clk_west0 fanout 16
   R37  98a91f1       vrx_slice   global route  -1.83      n/a      +0.03     3,766        n/a        n/a          Flow stage stopped: DPL-0036
   R38  c3b1d81       vrx_slice   ECO           +0.011     n/a      +0.081    n/a          n/a        n/a          Trial on R25 route; 3 router misses
   R39  lost          vrx_slice   global route  -2.77      n/a      n/a       n/a          n/a        n/a          Trial: 4,770 diodes first; repair crashed
   R40  c3b1d81       vrx_slice   global route  -0.85      n/a      -0.16     congested    n/a        n/a          Trial: clock RC on Metal4; 1 hold cell
   R41  c3b1d81       vrx_slice   ECO           +0.113     n/a      n/a       n/a          n/a        n/a          Trial: second pass, diodes; route lost
   R42  c3b1d81       vrx_slice   ECO           n/a        n/a      n/a       n/a          n/a        n/a          Trial: second pass, leftovers; lost
   R43  2da7527       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,611 um2  make signoff, fresh clone; PASS, release PASS
   R43  2da7527       vrx_slice   clock tree    0.00       0.00     +0.04     n/a          n/a        n/a          1,871 hold cells
   R43  2da7527       vrx_slice   global route  -0.85      -101.8   -0.16     congested    n/a        n/a          Clock RC on Metal4: 1 hold cell
   R43  2da7527       vrx_slice   detail route  n/a        n/a      n/a       n/a          10         n/a          64 passes, 2 h 33 min; 61 antenna nets
   R43  2da7527       vrx_slice   ECO           +0.221     0.00     +0.074    n/a          2          n/a          First pass, extracted after; 71 antenna nets
   R43  2da7527       vrx_slice   ECO           +0.217     0.00     +0.081    n/a          0          n/a          Second pass, extracted after; 4 antenna nets
   R43  2da7527       vrx_slice   sign-off      +0.405     0.00     +0.081    n/a          0          448,350 um2  DRC, LVS, routing pass; 26 slew, 8 load pins
   R43  2da7527       flat        flat timing   +0.101     0.00     +0.036    n/a          n/a        n/a          Skew 0.608 ns slow; PASS
   R44  0ba4539       vrx_slice   sign-off      +0.426     0.00     +0.081    n/a          0          448,420 um2  Third ECO pass: 0 antenna nets; 26 slew, 7 load
   R45  0fdd76f       vrx_slice   global route  0.00       0.00     -0.21     0            n/a        n/a          One-row pads over the turned RAMs
   R45  0fdd76f       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          22 passes, 46 min at 6 threads; 53 antenna nets
   R45  0fdd76f       vrx_slice   sign-off      +0.269     0.00     +0.068    n/a          0          436,697 um2  Slew, load pass; clock slew 205 ps; 1 antenna net
   R46  aff83d8       vrx_slice   sign-off      +0.329     0.00     +0.064    n/a          0          436,811 um2  R45's route, clock-leaf rule; clock slew 193 ps
   R46  aff83d8       flat        flat timing   +0.101     0.00     +0.036    n/a          n/a        n/a          Skew 0.661 ns slow; PASS
   R47  a7c3b6b       vrx_slice   ECO trial     +0.328     0.00     +0.064    n/a          0          n/a          Fourth pass on R46: clock slew 53.2 ps
   R48  9d222b1       vrx_slice   ECO           n/a        n/a      n/a       n/a          0          n/a          4 leaves moved; stopped in third pass
   R49  n/a           vrx_slice   n/a           n/a        n/a      n/a       n/a          n/a        n/a          Stopped before sign-off; not kept
   R50  e1455e3       vrx_tile    mutants       n/a        n/a      n/a       n/a          n/a        n/a          30 of 30, 18 of 20; build lost
   R51  b3da237       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,610 um2  make signoff, fresh clone; PASS
   R51  b3da237       vrx_slice   global route  -4.35      -48.83   -0.18     0            n/a        n/a          One net detoured to x = 3,022 um
   R51  b3da237       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          22 passes, 42 min; 58 antenna nets
   R51  b3da237       vrx_slice   ECO           +0.490     0.00     +0.078    n/a          0          n/a          Third pass, extracted; 0 antenna nets
   R51  b3da237       vrx_slice   sign-off      +0.496     0.00     +0.068    n/a          0          439,996 um2  Fails electrical: fanout 16, 2 nets
   R51  b3da237       flat        flat timing   +0.101     0.00     +0.036    n/a          n/a        n/a          Skew 0.619 ns slow; PASS
   R51  ba6deb2       vrx_slice   ECO limits    n/a        n/a      n/a       n/a          0          n/a          4 drivers cloned, 2 nets buffered
   R51  ba6deb2       vrx_slice   sign-off      n/a        n/a      n/a       n/a          n/a        n/a          Partial: electrical 19 of 19; lost
   R52  ba6deb2       vrx_tile    sign-off      +0.069     0.00     +0.012    0            0          296,610 um2  make signoff, fresh clone; PASS
   R52  ba6deb2       vrx_slice   global route  -4.35      -48.83   -0.18     0            n/a        n/a          As R51
   R52  ba6deb2       vrx_slice   ECO           +0.297     0.00     +0.047    n/a          0          n/a          Second pass, extracted before; stopped
   R53  445ae62       vrx_tile    sign-off      -0.013     -0.02    +0.013    0            0          300,420 um2  Link diodes; setup misses 2 endpoints
   R53  ecdefb3       vrx_tile    sign-off      +0.092     0.00     +0.018    0            0          300,555 um2  Tile ECO pass; PASS
   R53  ecdefb3       vrx_slice   global route  0.00       0.00     -0.28     0            n/a        n/a          454 diodes; no detour
   R53  ecdefb3       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          63 min beside R52
   R53  ecdefb3       vrx_slice   ECO           +0.400     0.00     +0.057    n/a          0          n/a          First pass, extracted after; 80 antenna nets
   R53  ecdefb3       vrx_slice   ECO           +0.400     0.00     +0.079    n/a          0          n/a          Second pass, extracted after; 10 antenna nets
   R53  ecdefb3       vrx_slice   ECO           n/a        n/a      n/a       n/a          0          n/a          Third pass: 35 diodes; 0 antenna nets
   R53  ecdefb3       vrx_slice   ECO limits    n/a        n/a      n/a       n/a          0          n/a          4 cloned, 7 buffered; 0 after 7 passes
   R53  ecdefb3       vrx_slice   sign-off      +0.353     0.00     +0.006    n/a          0          444,947 um2  Fails electrical: 1 pin at 301.2 fF
   R53  2c28679       vrx_slice   ECO limits    n/a        n/a      n/a       n/a          0          n/a          Margin 5%: 4 cloned, 11 buffered
   R53  2c28679       vrx_slice   sign-off      +0.353     0.00     +0.001    n/a          0          445,052 um2  OPEN: die-area goal alone
   R53  2c28679       flat        flat timing   +0.092     0.00     +0.001    n/a          n/a        n/a          Skew 0.727 ns slow; PASS
   R54  361f371       vrx_tile    sign-off      +0.092     0.00     +0.018    0            0          300,555 um2  make signoff, fresh clone; PASS
   R54  2c28679       vrx_slice   ECO           +0.400     0.00     +0.057    n/a          0          n/a          First pass, extracted after; as R53
   R54  2c28679       vrx_slice   ECO           n/a        n/a      n/a       n/a          0          n/a          Third pass as R53; stopped after it
   R54  2c28679       vrx_slice   ECO limits    n/a        n/a      n/a       n/a          0          n/a          Same make resumed; 4 cloned, 11 buffered
   R54  2c28679       vrx_slice   sign-off      +0.353     0.00     +0.001    n/a          0          445,052 um2  OPEN: die-area goal alone; as R53
   R54  2c28679       flat        flat timing   +0.092     0.00     +0.001    n/a          n/a        n/a          Skew 0.727 ns slow; PASS
   R55  8f6117c       vrx_tile    global route  n/a        n/a      n/a       congested    n/a        n/a          Strip pins two tracks apart
   R55  e790f6c       vrx_tile    sign-off      -0.285     n/a      -0.023    0            0          301,380 um2  Strip pins, one ECO pass; FAIL 24
   R55  b3ed7db       vrx_tile    sign-off      -0.254     n/a      -0.021    0            0          301,880 um2  Four ECO passes; FAIL 26 (slack)
   R55  125d455       vrx_tile    sign-off      -0.254     n/a      pass      0            0          n/a          With the stage's hold repair; setup only
   R56  eec5bed       vrx_slice   global route  -0.32      -3.81    n/a       0            n/a        350,179 um2  Strip A, trial at placement; 51.9%
   R57  6eb27a0       vrx_slice   global route  -3.86      -25.76   n/a       3            n/a        349,617 um2  Strip B, trial at placement; 51.9%
   R57  6eb27a0       vrx_slice   clock tree    n/a        n/a      n/a       n/a          n/a        n/a          DPL-0036 on 34 cells after hold repair
   R58  3d5e894       vrx_slice   global route  -2.15      -16.91   n/a       69           n/a        349,101 um2  Strip C, trial at placement; 51.8%
   R59  47799e8       vrx_slice   clock tree    n/a        n/a      n/a       n/a          n/a        366,857 um2  Strip D, falling edge: 44 hold cells
   R60  905d2f0       vrx_slice   global route  -2.59      -260.1   n/a       94           n/a        350,183 um2  Strip E, whole patch, trial; 51.9%
   R61  905d2f0       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        357,885 um2  Strip E2, channels 95/62/65/54
   R62  98c1d80       vrx_slice   clock tree    -0.30      -6.27    +0.05     n/a          n/a        351,636 um2  Strip E4: 63 hold cells, all legal
   R62  98c1d80       vrx_slice   global route  n/a        n/a      n/a       1,582        n/a        n/a          1,211 gcells; channel 0, south channel
   R63  929f501       vrx_slice   global route  -2.71      -75.79   n/a       0            n/a        n/a          Strip F, trial at placement
   R63  3df1666       vrx_slice   clock tree    -1.24      -44.40   +0.05     n/a          n/a        n/a          27 hold cells; inverted trees padded
   R63  3df1666       vrx_slice   global route  n/a        n/a      n/a       1,705        n/a        n/a          1,478 gcells; as R62
   R64  e7c5bcc       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        352,235 um2  Strip G, host registers in west strip
   R64  e7c5bcc       vrx_slice   clock tree    -1.60      -65.88   +0.04     n/a          n/a        n/a          171 hold cells, none at a RAM input
   R64  e7c5bcc       vrx_slice   global route  n/a        n/a      n/a       32           n/a        n/a          32 gcells; DPL-0036 on 8 antenna cells
   R65  c419353       vrx_slice   ECO limits    +0.400     n/a      +0.019    n/a          0          n/a          On R54's third pass: 17 hold cells
   R66  e7c5bcc       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        354,429 um2  Strip G2, 34 um west strip; 52.6%
   R66  e7c5bcc       vrx_slice   clock tree    -1.23      -23.81   +0.03     n/a          n/a        n/a          182 hold cells, none at a RAM input
   R66  e7c5bcc       vrx_slice   global route  n/a        n/a      n/a       84           n/a        n/a          79 gcells; DPL-0036 on 1 cell, antennas
   R67  3851585       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        353,861 um2  Strip G3, read-back in channel 0; 52.5%
   R67  3851585       vrx_slice   clock tree    -2.02      -146.7   +0.05     n/a          n/a        n/a          161 hold cells, none at a RAM input
   R67  3851585       vrx_slice   global route  -2.54      -320.2   -0.41     0            n/a        n/a          No overflow; 0 antenna violations
   R67  cc0f960       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          17 passes, 44 min at 12 threads; 54 antenna nets
   R67  cf68a60       vrx_slice   ECO           -4.370     n/a      +0.081    n/a          n/a        n/a          First pass; 968 half-period misses; stopped
   R68  6e5035e       vrx_tile    sign-off      -0.025     n/a      +0.018    0            0          301,890 um2  Weak drivers buffered; FAIL 26 (slack, record)
   R69  88430fb       vrx_tile    sign-off      +0.053     n/a      +0.018    0            0          302,120 um2  PASS 27 with the record renewed
   R70  6e5035e       vrx_slice   synthesis     n/a        n/a      n/a       n/a          n/a        223,857 um2  Registered update requests; 11,607 cells
   R70  6e5035e       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        323,649 um2  R67's outline; 48.0%, ch 2 at 0.84
   R70  6e5035e       vrx_slice   clock tree    -0.39      -7.38    +0.05     n/a          n/a        n/a          120 hold cells; R68's tile views
   R70  6e5035e       vrx_slice   global route  -0.91      -33.22   -0.15     0            n/a        n/a          61 misses, 59 on the accumulator's add
   R71  88430fb       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        324,433 um2  Strip I, 30 um narrower; 50.4%; R69's tile
   R71  88430fb       vrx_slice   clock tree    -0.72      -2.15    +0.04     n/a          n/a        n/a          116 hold cells
   R71  88430fb       vrx_slice   global route  -1.28      -28.20   -0.29     0            n/a        n/a          Host select to err_ram0 strobes; stopped
   R72  0b63924       vrx_slice   placement     n/a        n/a      n/a       n/a          n/a        328,960 um2  Strip J, registered write backs; 51.1%
   R72  0b63924       vrx_slice   clock tree    0.00       0.00     +0.04     n/a          n/a        n/a          163 hold cells
   R72  6ff8629       vrx_slice   global route  -0.48      -3.88    -0.77     0            n/a        n/a          18 misses; host mask, reset budgets
   R72  6ff8629       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          1 h 26 min at 12 threads; 71 antenna nets
   R72  6ff8629       vrx_slice   ECO           -0.150     n/a      +0.080    n/a          14,935     n/a          Estimate after repair; 1,075 hold cells; stopped
   R73  2ff6f54       vrx_tile    sign-off      +0.0925    0.00     +0.0179   0            0          300,555 um2  Clean build; SIGNOFF PASS 28
   R73  29fa24f       vrx_slice   clock tree    -0.21      -0.42    +0.04     n/a          n/a        n/a          Edge-timed reset; 1,897 hold cells
   R73  29fa24f       vrx_slice   global route  -1.81      -3.55    -0.23     0            n/a        n/a          One weak nand4_1 on 162 fF
   R73  29fa24f       vrx_slice   ECO           -0.188     n/a      +0.054    n/a          0          n/a          Third pass; ahb_hresetn recovery
   R73  dd54edc       vrx_slice   sign-off      -0.0011    -0.0017  +0.0656   0            0          454,429 um2  FAIL: gatesim, crossings, slack
   R74  092ee73       vrx_slice   clock tree    -0.16      -0.32    +0.04     n/a          n/a        n/a          RTL of bcee865; 1,937 hold cells
   R74  092ee73       vrx_slice   global route  0.00       0.00     -0.16     0            n/a        n/a          33 nets listed as detours
   R74  50f1125       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          Restarted from the global route; 58 min
   R74  50f1125       vrx_slice   ECO           -0.538     -1.1     +0.080    n/a          0          n/a          First pass; ahb_hresetn recovery; 68 min
   R74  50f1125       vrx_slice   ECO           -0.546     n/a      +0.080    n/a          0          n/a          Third pass; 22 nets in 2 min
   R74  6fa1467       vrx_slice   ECO           0.00       0.00     +0.06     n/a          0          n/a          Fourth stage; AHB clock root to its pin
   R74  50f1125       vrx_tile    sign-off      +0.0925    0.00     +0.0179   0            0          300,555 um2  Tile of 2ff6f54; SIGNOFF PASS 27
   R74  6fa1467       vrx_slice   sign-off      +0.606     0.00     +0.0599   0            0          447,340 um2  FAIL: clock slew 386 ps; 3 stale rows
   R75  2cf4f1a       vrx_slice   ECO           0.00       0.00     +0.079    n/a          0          n/a          Fourth stage again; sink buffer
   R75  2cf4f1a       vrx_slice   sign-off      +0.616     0.00     +0.0599   0            0          447,366 um2  OPEN: goals; 28 passed
   R76  7fdc81d       vrx_slice   synthesis     n/a        n/a      n/a       n/a          n/a        n/a          Mended handshake; 15,086 cells
   R76  7fdc81d       vrx_slice   clock tree    -0.23      -0.46    +0.04     n/a          n/a        n/a          1,885 hold cells
   R76  7fdc81d       vrx_slice   global route  0.00       0.00     -0.26     0            n/a        n/a          37 nets listed as detours
   R76  7fdc81d       vrx_slice   detail route  n/a        n/a      n/a       n/a          0          n/a          36 min at 12 threads
   R76  7fdc81d       vrx_slice   ECO           -0.771     n/a      +0.080    n/a          0          n/a          First pass; 191 hold cells; 46 min
   R76  7fdc81d       vrx_slice   ECO           -0.622     n/a      +0.079    n/a          0          n/a          Third pass
   R76  7fdc81d       vrx_slice   ECO           n/a        n/a      +0.055    n/a          0          n/a          Fourth stage; SDC before extraction
   R76  5d85764       vrx_slice   sign-off      +0.520     0.00     -0.0189   0            0          449,730 um2  FAIL: slack (ahb_hwdata[30]), record
   R77  c7c1a4e       vrx_slice   ECO           n/a        n/a      -0.0189   n/a          0          n/a          Fourth stage again, SDC after extraction; hold before its repair; 4 hold cells
   R77  c7c1a4e       vrx_tile    sign-off      +0.0925    0.00     +0.0179   0            0          300,555 um2  Tile of 2ff6f54; SIGNOFF PASS 28
   R77  c7c1a4e       vrx_slice   sign-off      +0.533     0.00     +0.0211   0            0          449,761 um2  OPEN: goals; 28 passed
   ===  ============  ==========  ============  =========  =======  ========  ===========  =========  ===========  ====================================

Records
=======

- r01_first_synthesis.rst: first synthesis of both levels and the choice of U
- r02_tile_placement.rst: first placement of the tile
- r03_top_placement.rst: first placements of the top level
- r04_tile_area.rst: tile synthesis mapped for area (R5, R6)
- r05_tile_route.rst: first routed tile and its sign-off (R7, R8)
- r06_top_placement.rst: top placement that converges (R9, R10)
- r07_first_full_pass.rst: first make signoff from a clean checkout (R11 to R14)
- r08_top_floorplan.rst: routing room in the RAM strip (R15)
- r09_tile_setup_trial.rst: tile setup trial with useful skew (R16)
- r10_first_routed_top.rst: first routed top and its sign-off (R17, R18)
- r11_closing_trials.rst: hold leftovers, antennas, tile timing, top repairs and clock columns (R19 to R23), and the second full pass (R24)
- r12_third_pass.rst: the third full pass (R25), the RAM copies in the stream (R26), the AHB clock's leaves (R27) and an ECO stage on the routed top (R28) the wider row margin at the macros (R29) and the ECO stage on R25's route (R30)
- r13_floorplan.rst: the top's floorplan against the die-area goal (R35 to R37)
- r14_reset_and_scan_checks.rst: the bench run of each reset alone and the top's scan isolation with a shaped stimulus (R32)
- r15_hold_skew.rst: the top's flat hold miss, the RAM clock leads, the tile-pin pads and the top's hold cells by cause (R33, R34)
- r16_fourth_pass.rst: the fourth full pass (R31) with the ECO stage in make, and the trials on its route (R38 to R42)
- r17_fifth_pass.rst: the fifth full pass (R43), the run of release 1.0, to its sign-off
- r18_sixth_pass.rst: a third ECO pass (R44), and the one-row-pad grid over the turned RAMs with long nets split in the ECO stage (R45)
- r19_clean_build.rst: clean builds (R49 to R52, R54), the stage for limit misses after the ECO passes, the tile's link diodes with its ECO pass, the top's sign-off with the stage's margin (R53), and the strict antenna deck on R54 with the RAM-tie trials
- r20_bit_sliced_strip.rst: the bit-sliced RAM strip on the goal's outline: the tile with its pins by bit windows (R55, R68, R69, signed off in R69) and top candidates judged by the cut-line budget and the trial route, through the tree and the global route (R56 to R64, R66, R67, R70 to R72), R67's and R72's detailed routes and first ECO passes, and the fourth ECO stage's hold repair on R54 (R65)
- r21_reset_edge_clear.rst: the RAM clients cleared at a clock edge, the RAM pin fan-in check, and the clean build R73 of both levels with its sign-off
- r22_revision_layout.rst: the layout of revision 1.1 (R74) with the AHB clock's root buffer moved to its pin, and its sign-off
- r23_link_reset_layout.rst: the handshake's core side cleared at a clock edge by the link reset, the link reset skew check, the layout of revision 1.2 (R76), its sign-off's hold miss from the fourth ECO stage's port budgets, and that stage again (R77)
