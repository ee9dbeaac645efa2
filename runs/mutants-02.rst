mutants-02: the nine survivors of the last sign-off draw
========================================================

The last full sign-off run caught 26 of 30 mutants in the ``all`` draw and 15
of 20 in ``control``. Nine survived. Since that run the RTL has changed in
three places (the engine's duplicated drop register, the expander's
eight-entry fill queue with ``staging_busy``, and the lane's registered clock
request), so we placed every survivor again by its text in the current RTL.

All nine went into one mutated copy of the RTL outside the repository, each
behind a plusarg, so that one build serves every mutant. The bench was built
with the Verilator flags of the sign-off bench (``build.log.cmd``), except for
split output and ``-O0``, which cut the build from 16 minutes to under 2. Every
run of ``design.json`` was repeated for each mutant with
``+verilator+seed+1 +verilator+rand+reset+1``, as the sign-off's mutant runs
do, and with no mutant selected every run passes.

Results
-------

=======  =======  ==========================================  =========================================
mutant   draw     site                                        now
=======  =======  ==========================================  =========================================
3        all      dispatcher, ``header_last`` value inverted  cannot change an output (proof)
9        all      MBIST ``clock_enable`` never reset          lane clock checker, ``resets`` run
22       all      lane 0 expander busy stuck at 1 in the      lane clock checker, every run
                  clock request
24       all      lane 2 gate SCE stuck at 0                  lane clock checker, ``spi`` run;
                                                              ``make scan-sim`` on the netlist
93       control  engine ``state != STATE_LINE_END`` stuck    cannot change an output (proof and
                  at 1 in ``token_ready``                     inspection)
94       control  lane 2 raster ``bist_in_range`` stuck at 1  cannot change an output (inspection)
95       control  lane 2 ``have[22]`` stuck at 1 in the EOL   ``errors`` run, edge codes
                  check
102      control  lane 1 ``|target[10:0]`` stuck at 0         ``errors`` run, edge codes
106      control  lane 3 makeup 1792 case item stuck at 0     ``errors`` run, edge codes
=======  =======  ==========================================  =========================================

Killed at the pins
------------------

The ``errors`` run on ``errors`` now ends with four bands that the bench
builds, in lanes 0 to 3 (tb/README.rst, Codes at the edges of a line). M's
VR1 over the all-white reference gives a1 = 2,049. Y ends its data after an
EOL and nine zeros with a pad bit of 1 behind it. K has the only 1792 makeup
code in lane 3. The lines seen on the mutants:

.. code-block:: text

   95:  BENCH FAIL 543264.0 ns: BAND_ERROR after the edge codes: register 05 reads 0006, expected 0042
   102: BENCH FAIL 543264.0 ns: BAND_ERROR after the edge codes: register 05 reads 0040, expected 0042
        BENCH FAIL 551064.0 ns: BANDS_DONE after the edge codes: register 07 reads 0003, expected 0004
   106: BENCH FAIL 494285.0 ns: plane 3 line 20 word 1: got effc0, expected e0000

Mutant 95 calls the cut band a bad code. Mutant 102 takes the VR1, and lane 1
then waits forever for a b1 right of 2,049, so M never finishes. Mutant 106
reads the makeup code as a run of 0 and draws the black run at pixel 0.

Killed by the lane clock checker
--------------------------------

Mutants 9, 22 and 24 change only when a lane clock runs. An idle lane does the
same with its clock running as with it stopped, and the pin trace of every
run with mutant 22 is identical to the original's (see below). So
``tb/clock_check.sv`` looks inside ``dut`` and checks the gating against the
lane's boundary (tb/README.rst, Lane clock checker). Two pin-level steps give
it something to see: the ``resets`` run now cuts an MBIST run with ``rst_n``
and checks that STATUS and MBIST_STATUS read 0 and ``short`` decodes, and the
``spi`` run holds ``scan_en`` high for 1 us with the link idle.

.. code-block:: text

   9:   BENCH FAIL 2440.0 ns: lane 0 clock runs 257 core_clk cycles into an idle stretch
        (without the all-ones start, in the resets run after rst_n in MBIST:)
        BENCH FAIL 610061.0 ns: lane 0 clock runs 257 core_clk cycles into an idle stretch
   22:  BENCH FAIL 2440.0 ns: lane 0 clock runs 257 core_clk cycles into an idle stretch
   24:  BENCH FAIL 298085.0 ns: lane 2 clock stopped with scan_en high

On the real RTL every run passes with the checker. Its longest idle stretch
per lane lies between 793 and 38,347 cycles across the runs, and it checks 117
cycles with ``scan_en`` high in the ``spi`` run.

The checker cannot join the bench list of ``design.json``. The sign-off
forbids a bench that reaches inside the design, and its mutant build
simulates a flattened netlist with no hierarchical names. The sign-off's
mutant check will therefore still count 9, 22 and 24 as survivors.

Mutant 24 is also caught on the netlist, where the chains exist. We tied SCE
of ``u_core.g_lane[2].u_clock_gate.u_cell`` to 0 in a copy of
``build/flow/placed.v`` and ran the shift simulation of ``make scan-sim`` by
hand on both netlists:

.. code-block:: text

   placed.v:          SCAN PASS: 8 chains shift exactly the delay expected from the list (1403 to 1409 cycles) with 8 lockup latches
   placed.v, SCE=0:   SCAN SHIFT FAIL: 6 of 8 chains lose the pattern

Cannot change an output
-----------------------

Mutant 3 makes ``header_last`` load the inverse of the header bit and then
toggle in every cycle without a header pop. Every read of ``header_last`` is
qualified by ``go``, which needs state DECIDE, and DECIDE always lies an even
number of cycles after the pop (TAKE_HEADER to DECODE on the pop, DECODE to
DECIDE, DECIDE back to DECODE on a retry). We added the mutant's register as
a shadow to a copy of the dispatcher, with the lane records and the queue SRAM
as free inputs, and proved by k-induction from reset:

.. code-block:: text

   assert: go -> shadow == header_last
   assert: state == DECIDE -> shadow == header_last
   assert: state == DECODE -> shadow != header_last
   SBY [proof3] summary: successful proof by k-induction.   (both covers of go reached in 4 steps)

Mutant 93 lets the engine take a token in a line-end cycle. That cycle
clears the head, the spare and both slot pointers, so the take only writes
the spare fields and the slot under the old write pointer. We marked those
entries in a shadow of the engine and proved, from reset, that a marked slot
is never the head while ``head_valid`` is set and a marked spare is never
valid:

.. code-block:: text

   assert: !(head_valid && slot_marked[read_slot])
   assert: !(spare_valid && spare_marked)
   assert: !spare_valid || head_valid
   assert: !(spare_valid && slot_marked[!read_slot])
   assert: write_slot == read_slot ^ head_valid ^ spare_valid
   SBY [proof93_prove] summary: successful proof by k-induction.   (covers reached in 5 and 7 steps)

The rest is by inspection. A stale slot still reaches ``event_data`` through
``a0_next`` while ``event_valid`` is low. The engine's write buffer takes
``event_data`` only with ``change_valid``. The expander loads it into its
head only together with ``head_valid <= event_valid``, and every use of the
head's data and word flags is under ``apply``, which needs ``head_valid``. On
the decoder side the mutant's ``token_ready`` in a line-end cycle meets
``pop = token_valid && token_ready && !restart`` with ``restart`` high, so
nothing is popped.

Mutant 94 enables port B of lane 2's raster SRAM for MBIST reads at addresses
256 to 511, which alias 0 to 255. Reads change no SRAM content, and the
sequencer never reads and writes in the same cycle. The collar compares only
reads whose registered address has bit 8 clear, and the merger takes
``raster_data`` into its data buffer only two cycles after a read of its own,
never during MBIST or the hold after it. This is the "reads that no output
uses" case that the sign-off sets aside when its analysis finishes.

As a run, a bound pin monitor hashed every output pin (``rx_stall``,
``out_clk``, ``out_data``, ``out_valid``, ``out_header``, ``out_plane``,
``out_band_last``, ``tdo``, ``spi_miso`` and ``rx_data``) on both core_clk
edges. Over the twelve runs mutants 3, 22, 93 and 94 give the original's
hash in every run, while mutant 106 changes the hash of the ``errors`` run.

Bench on the real RTL
---------------------

.. code-block:: text

   signoff run signoff/goldenrod.toml -j 4 --only lock,design,bench --out /var/cache/goldenrod/h3/bench2

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/engine_check.sv:172 bind change_engine, tb/engine_check.sv:194 bind goldenrod_core
   PASS  bench        17 of 17 items passed, 120 s
   figures: bench_press_lines_per_s=51607 bench_mixed_press_lines_per_s=54763

The twelve runs take 14.6 s together. The ``errors`` run grew from about 1.3 s
to 2.0 s, ``resets`` and ``spi`` stayed under 2 s. The design failure comes from
``tb/engine_check.sv``, which another change put in the bench list at the
same time and which this work does not touch.

A first version of the MBIST reset step sat in the ``mbist`` run and set its
``rx_stall`` check before the stop had reached the pin, which is the
``mbist`` failure that rtl-fill-02 records. The step now lives in the
``resets`` run, so that the MBIST power workload is unchanged, and the
``mbist`` run passes.

Not checked
-----------

The sign-off's own mutant check was not rerun, so its new counts are not
measured. If the draw stays where it was, ``control`` should reach 18 of 20
and ``all`` stays at 26 of 30, since none of 3, 9, 22 and 24 can fail a run
of the pin-level bench. The lane clock checker has no make target yet and
runs only by hand. The proofs for 3 and 93 and the hand scan simulation were
run outside the repository and are not part of CI.
