014: clock tree trials with the bank gates
===========================================

Revision 2.0 adds 77 clock gates to the RTL. We ran synthesis to the clock tree stage
(``make cts``, eight threads) on the gated RTL seven times, each time after reading the late
sinks of the run before, and judged each on the clock arrival over every ``clk`` register and
SRAM clock pin at the slow corner (placement parasitics, 5% late derate), which the stage
prints. The 1.1 tree gave 2.99 to 3.60 ns on the same estimate, and its routed insertion was
3.31 ns against the 3.5 ns limit, so the latest arrival has to stay near 3.6 ns here.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - latest arrival (ns)
     - spread (ns)
     - cause of the latest sinks
   * - a
     - bank gates behind the unit gates in series (lanes, tracking channel), 1.1 tree
     - 5.299
     - 2.342
     - the tracking loop's gate at the leaf level of the channel's tree, its own tree below
   * - a2
     - a, with a nested gate's registers counted for its unit gate
     - 4.190
     - 1.209
     - still two gate trees in series
   * - b
     - bank gates inside a gated unit on the free-running clock with the unit's enable ANDed in
     - 4.419
     - about 1.4
     - the tracking channel's unit gate, now with 236 registers, on an H-tree node with a
       1.7 mm tree below
   * - c
     - b, gates wider than 800 um on the trunk, buf_4 leaves and tile trees
     - 4.185
     - 1.172
     - the small gates' registers, 0.5 to 0.8 ns after the taps': seven buffer levels behind a
       gate of 133 registers
   * - d
     - c, the small gates' trees clustered by place (leaves of 8, levels of 8)
     - 4.050
     - 1.037
     - three slew repeaters between a gate and its tree, the gate 0.5 mm from its registers
   * - e
     - d, each small gate moved to its registers' centroid after the trunk was built
     - 3.998
     - 0.985
     - the gate buffers and repeaters on the H-tree placed for the gates' old places
   * - f
     - d, every gate moved to its registers' centroid before the trunk is built
     - 3.625
     - 0.611
     - ungated leaves of the busiest tiles, as in 1.1

In trial a the balance step added 847 buffers chasing the latest sink, and the worst internal
setup path ran from the tracking loop's registers to the host read register (-0.97 ns). In
trial f the balance step added 157 buffers, the worst internal setup slack at the tree stage is
+0.25 ns, and the only negative setup endpoints are the modulator outputs (-0.58 ns), as in 1.1
at the same stage (-0.75 ns), where post-route repair and the extracted clocks close them.

From the stage log of trial f::

   trees behind 78 small gates: 763 buffers
   clock balance round 0: latest 3.718 ns, 99 buffers added
   clk arrival over 8550 pins: min 3.013 max 3.625 spread 0.611

Two checks were made on trial f's database. No input port has a timing path to any of the 82
gate enable pins (``find_timing_paths`` from every input but the clocks, resets and test
controls), and every one of the 82 is reached from registers.

The tree buffers were chosen on the 1.1 placement before the gates went in, with the tree
stage run three times on the 1.1 ``3_place.odb`` and its power read at the typical corner with
the run 013 activity and clock pins at the clock rate:

.. list-table::
   :header-rows: 1

   * - tree
     - power (mW)
     - latest arrival, slow (ns)
     - spread, slow (ns)
   * - 1.1, every builder buffer sg13g2_buf_8, dummy loads
     - 32.17
     - 3.480
     - 0.584
   * - every inner buffer and leaf sg13g2_buf_4
     - 22.65
     - 4.035
     - 1.049
   * - buf_4 leaves and tile trees, buf_8 behind the trunk's gates and on tck, no dummy loads
     - 22.27
     - 3.507
     - 0.519

The reset trees were tried on the 1.1 stitched database through the place and tree stages.
The worst recovery slack at slow went from +0.305 to +1.757 ns in func at the tree stage, and
the 1.1 recovery miss in shift (-0.340 ns on the test-mode bypass, on the placement estimate)
became +3.261 ns. Removal at fast went from +0.364 to +0.528 ns.

Not checked in these trials: routing, extracted timing and power on the gated design. The
whole run 015 does that.
