Test logic
==========

The test logic of DIVEST-ISL has four parts. An IEEE 1149.1 test access port (``tap_ctrl``)
runs on ``tck`` and selects the data registers. A boundary-scan register (``bsr``) observes the
functional inputs and can drive the functional outputs. A memory BIST controller (``mbist``)
runs March C- on all ten SRAMs at once when the TAP asks for it. Full scan covers the ``clk``
and sample domains through two chains. The TAP and the boundary-scan register sit in the chip
top ``divest_isl`` beside ``isl_core``, and the BIST controller sits inside ``isl_core``.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on ``tck``. Its registers capture and shift on
the rising edge. The instruction, the boundary-scan update cells and the BIST request are
updated on the falling edge in Update-IR or Update-DR. ``tdo`` changes only on falling edges.
It is driven from the falling edge in Shift-IR or Shift-DR to the falling edge after the state
is left, and is high impedance otherwise.

``trst_n`` resets the TAP asynchronously. Its release passes through a ``reset_sync`` on
``tck``, so the first two rising edges of ``tck`` after ``trst_n`` rises leave the state machine
in Test-Logic-Reset whatever ``tms`` is. A tester must therefore hold ``tms`` high for those two
cycles. In Test-Logic-Reset the instruction is IDCODE and the BIST request is cleared.

Instructions
~~~~~~~~~~~~

The instruction register is four bits long and captures 0001 in Capture-IR.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - register between ``tdi`` and ``tdo``
     - length
   * - 0000
     - EXTEST
     - boundary scan, outputs driven from the update cells
     - 49
   * - 0001
     - IDCODE (after reset)
     - identification
     - 32
   * - 0010
     - SAMPLE/PRELOAD
     - boundary scan, outputs driven by the core
     - 49
   * - 1000
     - MBIST_CTL
     - BIST control
     - 1
   * - 1001
     - MBIST_STATUS
     - BIST status
     - 12
   * - 1111 and every other code
     - BYPASS
     - bypass, captures 0
     - 1

The identification register captures 0x11501001. That is version 0x1, part number 0x1501, a
manufacturer field of zero because we have no JEDEC manufacturer code, and bit 0 set.

Update-IR also loads two select registers of the TAP with the new instruction, on the same
falling edge as the instruction itself.

.. list-table::
   :header-rows: 1

   * - register
     - set under
     - effect
   * - ``extest``
     - EXTEST
     - the output pads are driven from the update cells
   * - ``pin_capture``
     - EXTEST, SAMPLE/PRELOAD
     - the input cells capture their pins; otherwise they capture 0

Both are cleared by ``trst_n`` and in Test-Logic-Reset. The constraints hold them at 0 in the
functional, shift and BIST modes. Boundary-scan operations run only while the pins are out of
functional use, and a snapshot of pins that are asynchronous to ``tck`` has no timing to meet,
so the paths from the pins into the register and from the update cells to the pads are not
timed.

Boundary-scan register
----------------------

Every functional signal pad has a boundary-scan cell except the clock pads (``clk``,
``adc_clk``, ``tck``, ``mod_clk``, ``host_clk``), the TAP pins and the test pins. Input cells
are observe-only. They capture the pad value and never change what the core sees, so they add
nothing to the converter's pin-to-timestamp path. Output cells capture the value that the core
drives and have an update cell that drives the pad under EXTEST. Under every other instruction
the core drives the pads. The choice is one kit mux per output pad (sg13g2_mux2_2,
``u_bsr.g_drive[n].u_mux``), so a single cell sits between each pin flop of the core and its
pad. The update cells are cleared by ``trst_n`` only, so SAMPLE/PRELOAD
before EXTEST sets the first driven values.

The register is 49 bits long. We ordered it along the pad ring, starting at ``tdi`` on the
south edge and going round through the west, north and east edges back to ``tdo``. Bit 0 is
nearest ``tdo`` and is shifted out first, so bit n of the register is bit n of an SVF scan
value.

.. list-table::
   :header-rows: 1

   * - bits
     - pad
     - cell
   * - 48
     - ``rst_n``
     - input
   * - 47
     - ``adc_rst_n``
     - input
   * - 46 to 39
     - ``adc_i[7]`` to ``adc_i[0]``
     - input
   * - 38 to 31
     - ``adc_q[7]`` to ``adc_q[0]``
     - input
   * - 30
     - ``slot_pulse``
     - input
   * - 29 to 22
     - ``host_rx_data[7]`` to ``host_rx_data[0]``
     - input
   * - 21
     - ``host_rx_valid``
     - input
   * - 20
     - ``host_rx_ready``
     - output
   * - 19
     - ``host_tx_valid``
     - output
   * - 18
     - ``host_tx_ready``
     - input
   * - 17 to 10
     - ``host_tx_data[7]`` to ``host_tx_data[0]``
     - output
   * - 9 to 2
     - ``mod_sym[7]`` to ``mod_sym[0]``
     - output
   * - 1
     - ``mod_valid``
     - output
   * - 0
     - ``mod_tx_en``
     - output

Memory BIST
-----------

Registers
~~~~~~~~~

MBIST_CTL holds one bit, the run request. ``tap_ctrl`` drives it to ``isl_core`` as the level
``mbist_start_tck``. Capture-DR loads the current request, so every scan reads it back. The
request is cleared by ``trst_n`` and in Test-Logic-Reset.

MBIST_STATUS captures the controller's status through a two-flop synchronizer on ``tck``.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - a run is in progress and the functional units are held in reset
   * - 1
     - done
     - the last run completed; cleared when a run starts and left clear by an aborted run
   * - 2, 3
     - fail[1:0]
     - ``srch_sram0``, ``srch_sram1``
   * - 4, 5
     - fail[3:2]
     - ``rec_sram0``, ``rec_sram1``
   * - 6, 7
     - fail[5:4]
     - ``sched_sram0``, ``sched_sram1``
   * - 8 to 11
     - fail[9:6]
     - ``rq_sram0`` to ``rq_sram3``

The twelve bits cross into ``tck`` side by side, which is safe only because of their order in
time. The fail bits are cleared when a run starts and take their final value one ``clk`` cycle
before done rises, and none of them changes while done is set. A reader must poll until done
is set and trust the fail bits only then.

Run sequence
~~~~~~~~~~~~

The request crosses into ``clk`` through a ``sync_2ff`` that resets to one. A run starts when
the synchronized request rises while the controller is idle, so a request that is still set
when the core reset ends starts nothing. The run then goes through these steps, counted in
``clk`` cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - what happens
   * - hold
     - 4
     - ``hold`` is set, so ``isl_core`` resets every functional unit and their SRAM requests
       stop; the collars' fail bits are cleared
   * - enter
     - 2
     - A_BIST_EN is set with no access
   * - march
     - 7,680
     - March C- over word addresses 0 to 511
   * - drain
     - 3
     - A_BIST_EN stays set with no access while the last checks complete
   * - exit
     - 3
     - A_BIST_EN is clear; the fail bits are taken from the collars
   * - end
     -
     - ``hold`` is released, busy falls and done rises in the same cycle

``hold`` and busy are therefore set for 7,692 cycles. From the rise of ``mbist_start_tck`` to
done takes 7,695 cycles, give or take one for the synchronizer. That is 65.5 us at
117.5 MHz, or 1,310 ``tck`` cycles at 20 MHz.

The March C- elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and up r0. A word
is written with the background bit in every bit. The write-only element takes one cycle per
word. A read-write element takes three cycles per word (read, write, no access), and the final
read element takes two (read, no access), which gives 512 + 4 x 1,536 + 1,024 = 7,680 cycles.

The wrappers hold the registered read data three cycles after the access is on ``bist_ctl``.
The controller sets check two cycles after the access, with the expected value on the
background bit, and every wrapper registers check, background bit and clear beside its SRAM,
so the compare meets the read data in the third cycle. The background bit is also the write
data, so we give a read-write word its third cycle. Check then falls on that cycle, or on the
next read in the final element, and never on a write. A 256-word wrapper delays its range
flag, taken from the address of the read, by two cycles, so that it gates the checks of
addresses 256 and up as it gates the accesses.

Each wrapper registers the background bit once for the compare and once for every eight
A_BIST_DIN pins, which keeps every copy within the kit's fanout limit of 8.

At every macro A_BIST_EN changes with at least one idle cycle before and after it, on the BIST
port and on the functional port. ``hold`` rises six cycles before A_BIST_EN rises at the
macros and falls one cycle after it falls. The wrappers register the units' requests, so the
first functional access after a run reaches a macro two cycles after its A_BIST_EN falls at the
earliest. A_BIST_CLK and A_CLK share ``clk``, so the macro's clock select changes no edge.

Aborted runs
~~~~~~~~~~~~

If the request falls during a run, for example because ``trst_n`` was pulsed, the controller
issues no further access and leaves through the drain and exit steps, so A_BIST_EN still
changes only between idle cycles. Done stays clear. ``trst_n`` never reaches A_BIST_EN. A core
reset (``rst_n``) ends a run at once, together with everything else on ``clk``.

SVF and vector files
--------------------

``scripts/gen_mbist_svf.py`` writes ``tests/cases/mbist.svf``. The file resets the TAP with
``trst_n``, checks IDCODE, sets the BIST request, and waits 1,600 ``tck`` cycles in
Run-Test/Idle. That is the run length at 20 MHz with 20% added, rounded up to a hundred. It
then reads MBIST_STATUS and expects done set, busy clear and no fail bit, and clears the
request. Every instruction scan also checks the captured 0001.

Running the file
~~~~~~~~~~~~~~~~

The file drives ``trst_n``, ``tms`` and ``tdi`` and reads ``tdo``, starting with two cycles
of TRST ON. ``tck`` must run at 20 MHz, the file's FREQUENCY, or slower. The other pins are held
as in the BIST mode of the constraints:

- ``clk`` runs at 117.5 MHz, and ``rst_n`` is released before the first vector;
- ``test_mode`` and ``scan_en`` are low for the whole file.

The remaining inputs may sit at any level, because the run holds every functional unit in
reset. We replay the file with them low and with ``adc_clk`` running.

The file uses three instructions. Every instruction scan expects the captured 0001, and scan
values are given as in the SVF, with bit 0 shifted first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - register
     - length
     - shifted in
     - expected out
   * - IDCODE
     - 0001 (after TRST)
     - identification
     - 32
     - 0
     - 0x11501001
   * - MBIST_CTL
     - 1000
     - BIST request
     - 1
     - 1 to start, then 0 to clear
     - the request before the scan, 0 and then 1
   * - MBIST_STATUS
     - 1001
     - BIST status
     - 12
     - 0
     - 0x002

.. list-table::
   :header-rows: 1

   * - step
     - SVF
     - ``tck`` cycles
   * - TAP reset
     - TRST ON for 2 cycles, TRST OFF, 3 cycles in Test-Logic-Reset
     - 5
   * - identification
     - SDR 32
     - 38
   * - start
     - SIR MBIST_CTL, SDR 1 with 1
     - 16
   * - run
     - RUNTEST IDLE 1600 TCK
     - 1,600
   * - status
     - SIR MBIST_STATUS, SDR 12
     - 27
   * - clear
     - SIR MBIST_CTL, SDR 1 with 0, RUNTEST IDLE 16 TCK
     - 32
   * - total
     -
     - 1,718

At 20 MHz the file takes 85.9 us. The request is updated 2.9 us into the file, and the status
that the status scan captures left the controller 80.5 us later. A run takes 7,695 ``clk``
cycles, so the status is final for any ``clk`` of 96 MHz or more. A slower ``tck`` only adds
margin.

Pass and fail
~~~~~~~~~~~~~

A device passes when ``tdo`` matches at every compared bit of the file. These are 58 bits: 32
of IDCODE, 4 in each of the three instruction scans, the 2 request read-backs and the 12 bits of
the status. A passing status scan reads 0x002. A mismatch in it is read as follows.

.. list-table::
   :header-rows: 1

   * - status bit
     - expected
     - a mismatch means
   * - 0 (busy)
     - 0
     - the run was still going, because ``clk`` was below 96 MHz
   * - 1 (done)
     - 1
     - no run completed, because ``clk`` stopped, ``rst_n`` was low, or ``rst_n`` or ``trst_n``
       fell during the run
   * - 2
     - 0
     - ``srch_sram0`` failed
   * - 3
     - 0
     - ``srch_sram1`` failed
   * - 4
     - 0
     - ``rec_sram0`` failed
   * - 5
     - 0
     - ``rec_sram1`` failed
   * - 6
     - 0
     - ``sched_sram0`` failed
   * - 7
     - 0
     - ``sched_sram1`` failed
   * - 8 to 11
     - 0
     - ``rq_sram0`` to ``rq_sram3`` failed, in that order

An SRAM result counts only when busy reads 0 and done reads 1 in the same scan. A mismatch
outside the status scan (IDCODE, an instruction capture or a request read-back) points at the
TAP or the test setup, and the status of that device is then not judged.

Replay on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-bist-replay`` replays ``tests/cases/mbist.vec`` on the netlist written from the
final database (``scripts/bist_replay.py`` and ``tb/bist_replay.sv``). It first converts the SVF
again and fails if the delivered vector file differs. The bench runs in Icarus with the kit's
cell, I/O and SRAM models and the clocking above (``clk`` at 8.51 ns, ``tck`` from the SVF's
FREQUENCY). Every flop model gets 1 ns from clock to output, because the clock tree is
evaluated in zero time and a flop deep in the tree would otherwise take its neighbour's new
value. The bench holds ``trst_n`` low from power-on until the vectors release it, since the
models start unknown and an unknown request would leave the BIST controller unknown when the
core reset ends.

The bench applies each vector as a tester does, compares ``tdo`` at every compared bit, follows
the TAP state from the vectors, decodes every MBIST_STATUS scan and prints a pass or fail line
for each SRAM. The check fails on any mismatch or unknown ``tdo``, on a failed SRAM, and when no
status scan is decoded. Its fault case in ``make check-own-faults`` holds read data bit 5 of
``rq_sram3``'s macro low (``--stuck rq_sram3:5``), and the check must then report
``rq_sram3``, and no other SRAM, as failed.

.. list-table::
   :header-rows: 1

   * - netlist of run 007
     - status read
     - SRAMs
     - ``tdo``
     - replay time
   * - as built
     - 0x002
     - all ten pass
     - 58 bits compared, no mismatch
     - about 35 s, and 7 s to compile
   * - bit 5 of ``rq_sram3`` held low
     - 0x802
     - ``rq_sram3`` fails, nine pass
     - one mismatch, status bit 11
     - about 35 s

We also held one read bit low in each of the other nine SRAMs in turn (bits 0, 5, 17, 31 and 63
among them). Each run reported exactly the SRAM at fault.

Conversion to vectors
~~~~~~~~~~~~~~~~~~~~~

``scripts/svf_to_vectors.py`` turns an SVF file into ``tests/cases/mbist.vec``, one ``tck``
cycle a line. It accepts this subset and stops with an error on anything else:

- TRST ON and OFF, with at least one ``tck`` cycle between them;
- ENDIR, ENDDR and STATE, with a stable end state and optionally an explicit path;
- RUNTEST with a run state, a count of TCK and an end state; the run state and the end state
  stay in force for later RUNTEST commands, as the Serial Vector Format Specification
  describes in its section on RUNTEST;
- SIR and SDR with TDI, TDO, MASK and SMASK, where TDI and MASK are remembered while the length
  stays the same and SMASK does not change the vectors;
- FREQUENCY, and HIR, HDR, TIR and TDR of length zero.

Every scan passes through Capture-IR or Capture-DR, also from a pause state, so a scan never
resumes the previous one. Moves between states take the shortest path. For the stable states
these are the paths of the STATE table in the same specification, where a STATE command from
a pause state to itself goes through Update.

The vector file begins with one comment line naming the script, the source file and the number
of vectors, which ``$readmemh`` skips. Every other line holds one value of two hexadecimal
digits.

.. list-table::
   :header-rows: 1

   * - bit
     - meaning
   * - 0
     - compare ``tdo`` in this cycle
   * - 1
     - expected ``tdo``
   * - 2
     - ``tdi``
   * - 3
     - ``tms``
   * - 4
     - ``trst_n``
   * - 7
     - end marker; the last line is 80 and is not a vector

Each vector is one ``tck`` period that begins with a falling edge. The testbench applies
``trst_n``, ``tms`` and ``tdi`` at the start of the period and raises ``tck`` in the middle.
When bit 0 is set it compares ``tdo`` with bit 1 just before that rising edge, which is the
value that the TAP drove from the falling edge at the start of the period. The file starts with
two vectors that hold ``trst_n`` low.

Scan
----

Two chains of about 5,000 flops each run from ``scan_in[0]`` and ``scan_in[1]`` to
``scan_out[0]`` and ``scan_out[1]``. They are stitched after synthesis, so the RTL carries only
the ports. ``scan_in`` and ``scan_en`` reach no logic, and their pads are kept.
``scan_out[n]`` leaves a kit AND gate, ``u_scan_out_gate_n`` (sg13g2_and2_1), with
``test_mode`` on input B, so it is low whenever ``test_mode`` is low. The RTL ties input A low,
and the gate is a kit cell so that synthesis keeps it. The stitching step must move input A of
each gate from its tie cell to the last flop of the chain.

.. list-table::
   :header-rows: 1

   * - pin
     - shift
     - capture
     - functional
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0

With ``test_mode`` high:

- every ``reset_sync`` passes its reset pin straight through, so ``rst_n``, ``adc_rst_n`` and
  ``trst_n`` control the resets directly;
- the sample domain's registers are clocked by ``clk`` through ``clk_mux``, so the chains cross
  no clock boundary and need no lock-up latch;
- every ``clk_gate`` is enabled by its test enable;
- the SRAM wrappers return their registered write data in place of the array.

Shift runs at 20 MHz on ``clk``. The TAP and the boundary-scan register, which run on ``tck``,
and the spare flops stay off the chains, and no chain ends on the first stage of a
synchronizer.

The 20 modulator and host link pin flops and the framer's two ``mod_tx_tail`` flops load on
the falling edge of ``clk``. These 22 flops must sit at the ends of the chains, after every
rising-edge flop, so that each shift moves one bit through them and not two. In the synthesized
netlist they are the flops whose names end in ``$_DFF_NN0_`` below ``u_core``
(``u_core.u_relay.u_framer.mod_sym[7:0]``, ``mod_valid``, ``mod_tx_en`` and
``mod_tx_tail[1:0]``, ``u_core.u_host_if.rx_ready``, and ``u_core.u_host_if.u_tx.tx_data[7:0]``
and ``tx_valid``). The BIST controller and the collars run on ``clk`` and are scanned like any
other logic.
