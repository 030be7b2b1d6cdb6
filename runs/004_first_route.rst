004: first detailed route
=========================

The RTL of commit 1e4f466 (port outputs launched on the falling edge of ``clk``) was taken
through every stage to a routed database with the flow of commit 1a31909, at eight threads.
The new stages were spares, scan stitching by placement, decap and detailed routing with
antenna repair, then the GDS merge with the seal ring and fill.

What was built
--------------

- 76 spare groups on a grid of at most 280 um. The farthest core point is 196.4 um from a
  group by the own check (192.9 um in the stage's own report), against 200 um.
- Two chains of 3,995 flops each, stitched by location. The ten falling-edge flops of each
  chain stand at its head, so a chain has no lockup latch. Chain 0 carries the 156 flops of the
  sample domain, which run on ``clk`` through the test clock mux in shift mode.
- Starting utilization 52.46%. Decap covers 10.50% of the standard-cell area
  (9,173 cells, 105,738 um^2 of 1,007,046 um^2), none in an SRAM halo.
- Global route finished with no overflow. Detailed routing took 12.3 minutes, and 24.3
  minutes with two rounds of antenna repair. It ended with 0 router violations and 0 antenna
  violations, and 157,331 cells including fill at 56% utilization.

::

   [INFO DRT-0199]   Number of violations = 15593.
   [INFO DRT-0199]   Number of violations = 2953.
   [INFO DRT-0199]   Number of violations = 2289.
   ...
   clk arrival over 7864 pins: min 2.258 max 4.129 spread 1.870

What the routed database showed
-------------------------------

The timing below was read with one corner loaded at a time on extracted parasitics, as the
sign-off timing reads it. The flow's own report with both corners loaded mixes the corners on
the forwarded clocks and shows -1.56 ns setup there, which is not a real path.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - func hold at the SRAM inputs (ns)
     - -0.92
     - -0.41
   * - shift hold at the SRAM inputs (ns)
     - -2.01
     - -0.91
   * - func setup, ``scan_in`` to the chain heads (ns)
     - -14.66
     -
   * - func hold, ``adc_q[0]`` (ns)
     -
     - -0.07

- About 400 SRAM input endpoints miss hold. The SRAM clock pins arrive late against the
  registers that launch their address and data, and there is no hold repair after
  extraction yet.
- ``scan_in`` is timed against the core period in func mode, although ``scan_en`` is held at
  0 there. The SDC needs an exception for it.
- The clock spread of 1.87 ns comes from the falling-edge port registers. The pad's
  ``p2c`` output falls 1.19 ns after its input against 0.13 ns for the rising edge, so these
  registers see their edge 3.9 ns after the pad. The rising-edge sinks alone spread by about
  0.93 ns, with the search bank at 2.59 ns and the tracking channel at 3.52 ns.

GDS
---

The kit's DRC deck (49 minutes) gave 62,368 markers on the merged GDS, all on routed metal.
Fill density passed on every layer with the mesh fill, and the seal ring and fill added no
markers.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - M2.d (Metal2 minimum area 0.144 um^2)
     - 52,357
   * - M3.d
     - 7,426
   * - M4.d
     - 2,583
   * - M2.b (Metal2 spacing)
     - 2

The router reports none of the area markers, so the small shapes are not seen by it as the
deck sees them. LVS and the stricter antenna deck were not run.

Not checked
-----------

- The trunk and H-tree nets carried their buffers' names, which made the written netlist
  illegal Verilog and left at least 29 clock nets without parasitics when a SPEF was read
  back (STA-1652). The trunk's output nets now carry an ``_out`` suffix.
- No whole ``make signoff`` run was made on this database.
