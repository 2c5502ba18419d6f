==================
Bench and mutants
==================

The first mutant run of the bench at the lane level caught 24 of 30
(80%, needs 85%). Survivors sat in single slots of the adders (a NaN test in
slot 5, an infinity test, the sticky bits of slots 1 and 7), the BIST
address and pattern registers, and a chip enable stuck at 1. At the top five
survived: bit 4 of job table entry 8's count, an address decode of
BIST_CYCLES, the reset synchronizer's test-mode bypass, the AXI read response
with ``s_axi_rready`` low, and an access held during a core reset.

The bench gained directed cases for each: 33 adder cases in every slot of
every lane, the job with 63 contributions in entry 8, every register read as
0 and 1, response holds on both AXI channels, accesses inside a core reset,
test-mode resets, a count of macro reads per op, and BIST faults on one read
of one row. The egress-bound run now judges the rate at the egress, because
merges taken in the window ran up to 1.3% ahead while buffers filled.

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - top, before
     - passed, 5 survivors
     - passed
     - passed
     - passed
   * - top, after
     - 29 of 30
     - 20 of 20
     - 100%
     - 99.76%
   * - lane, before
     - 24 of 30
     - passed
     - passed
     - passed
   * - lane, after
     - 30 of 30
     - 20 of 20
     - 100%
     - 99.2%

The remaining top survivor changes only bit 8 of BIST_CYCLES, which is 0 in
every complete run (5,126 cycles) and after reset. The specification does
not state the register's value during a run, so no test reads it then.
