28: ID register (release 1.2, function)
=======================================

Release 1.2 adds the read-only ID register at 0x01C, which reads 0x0000_0102
(specification, Release 1.2). The RTL change is confined to ``pse_apb_regs``:
the address, the two field constants, the decode into ``mapped`` and one line
of the read mux. Release 1.1's patches are now part of ``rtl/``, ``tb/`` and
``model/``, so every run below reads the head's sources directly, with no
patched copies.

The reference model gains the register map as the host sees it
(``RegisterFile``), with ID mapped from release 1.2 on and unmapped before, and
eight unit tests. The testbench reads ID in six runs: after the power-on
resets and with a write among the read-only registers (registers), while
``rst_n`` is low and in the first access after it (reset_core), in the first
cycle after one more ``presetn`` pulse at the end of reset_apb, after both
resets at power-on and in mid-traffic (reset_both_random), and among other
accesses during a sweep with a write to it (workload, config_phase). The
registers run had 0x01C in its list of unmapped addresses, which now holds
0x020 instead. The case generator replays the extra ``presetn`` pulse, and the
case folders that it writes are byte for byte those in ``tests/cases``
(``diff -r`` against a fresh generation), so no case changes.

Failing cases
-------------

The new testbench was run on release 1.1's RTL in a scratch copy of the tree
with only ``rtl/pse_apb_regs.sv`` taken from the last commit. Eight runs fail
at their first ID check, each raised by ``id_check`` (``tb/pse_tb.sv`` line
903), the registers run from line 1661:

::

   FAIL  bench        8 of 16 items passed, 42 s
           fail run/test=registers,then=capture: BENCH FAIL, after: BENCH ERROR [registers] at 1120000: ID after reset: reads 00000000 with pslverr 1, expected 00000102 with pslverr 0
           fail run/test=reset_core: BENCH FAIL, after: BENCH ERROR [reset_core] at 26100000: ID while rst_n is low: reads 00000000 with pslverr 1, expected 00000102 with pslverr 0
           fail run/test=reset_apb: BENCH FAIL, after: BENCH ERROR [reset_apb] at 320480000: first access to 01c after presetn failed

The workload, both config_phase runs, the second reset_core run and
reset_both_random fail in the same way. The fault
``tests/faults/id_minor_bit.patch`` sets the minor field to 3. Applied by hand
to a scratch copy, it fails the same eight runs with ``reads 00000103 with
pslverr 0``, and sign-off's fault check catches it in the workload run.

Passing runs
------------

::

   signoff run signoff/pse_top.toml --only lock,design,bench --out build/bench -j 4
   PASS  bench        16 of 16 items passed, 38 s
   signoff run signoff/pse_top.toml --only lock,design,bench,coverage,mutants --out build/function -j 4
   coverage lines 99.293 % (at least 90), 562 of 566 covered
   coverage branches 98.739 % (at least 90), 235 of 238 covered
   mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   signoff run signoff/pse_top.toml --only faults --out build/faults -j 4
   PASS  faults       2 of 2 items passed, 85 s
   python3 model/test_pse_model.py
   Ran 45 tests in 0.958s
   OK

The twelve runs also pass in the simulator, with reset_both_random started
from a random two-state value in every register of the top.

The first function run showed control mutant 105 (the condition of the APB
side's status copy in ``pse_cdc_status`` stuck at 1) as a new survivor. Release
1.1's sources with the same draw catch it in the capture run, which reads
SWEEP_COUNT back to back after ``presetn``. With that mutant the old sample of
the first capture after ``presetn`` shows for one ``pclk`` cycle, and the
reads, every second edge, had caught it only because of the phase at which the
run reached it. The added accesses of the registers run moved that phase, so
the capture run now leaves one idle cycle after its first read. The reads then
fall on that edge at every ``pclk`` phase tried in the simulator (0, 3.1, 9.1,
13.1 and 17.0 ns), and the mutant is caught again. The design is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Top, function
     - Release 1.1
     - Release 1.2
   * - ID at 0x01C
     - 0, ``apb_pslverr`` = 1
     - 0x0000_0102
   * - ``presetn`` pulses in reset_apb
     - 29
     - 30
   * - ``clk`` cycles of registers, capture
     - 5,498, 11,849
     - 5,516, 11,867
   * - ``clk`` cycles of reset_apb
     - 41,794
     - 41,832
   * - lines, branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants caught (all)
     - 27 of 30
     - 27 of 30
   * - mutants caught (control)
     - 17 of 20
     - 17 of 20
   * - model unit tests
     - 37
     - 45

The survivors are those of release 1.1. In the whole draw they are
``u_cdc_status.startup_count`` compared at 3, the trigger relay and a filter slot
without reset. In the control draw they are ``u_sweep.last_q`` without reset,
which no test with running clocks reaches (run 03), ``startup_count[1]``
inverted, and the dead-time capture of one lane with its condition inverted.

Not checked: ``make eco-sources`` now fails, because the patches in ``eco/``
are already applied to the sources, and so do the make targets that depend on
it (``bench``, ``function``, ``model-check``, ``bench-lanes1``, ``ci``). The runs
above were made with ``signoff`` directly. The one-lane bench, gate-level runs,
equivalence and the layout of release 1.2 (run 29) are not part of this run.
